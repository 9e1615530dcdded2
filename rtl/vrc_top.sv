// Rosebay-VRC block top
module vrc_top (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            ray_valid,
  input  logic                            ray_last,
  input  logic [127:0]                    ray_data,
  output logic                            ray_ready,
  input  logic                            depth_valid,
  input  logic                            depth_last,
  input  logic [255:0]                    depth_data,
  output logic                            depth_ready,
  input  logic                            fill_valid,
  input  logic                            fill_last,
  input  logic [255:0]                    fill_data,
  output logic                            fill_ready,
  output logic                            res_valid,
  output logic                            res_last,
  output logic [255:0]                    res_data,
  input  logic                            res_ready,
  input  logic                            pclk,
  input  logic                            presetn,
  input  logic                            psel,
  input  logic                            penable,
  input  logic                            pwrite,
  input  logic [11:0]                     paddr,
  input  logic [31:0]                     pwdata,
  input  logic [3:0]                      pstrb,
  input  logic [2:0]                      pprot,
  output logic [31:0]                     prdata,
  output logic                            pready,
  output logic                            pslverr,
  output logic                            irq,
  input  logic                            tck,
  input  logic                            trst_n,
  input  logic                            tms,
  input  logic                            tdi,
  output logic                            tdo,
  input  logic                            scan_en,
  input  logic [vrc_pkg::SCAN_CHAINS-1:0] scan_in,
  output logic [vrc_pkg::SCAN_CHAINS-1:0] scan_out
);

  localparam int PART_CHAINS = vrc_pkg::SCAN_CHAINS_PART;

  // Clocks, resets and test controls
  logic core_rst_n;
  logic apb_clk;
  logic apb_rst_n;
  logic tap_test_mode;
  logic tap_bist_run;
  logic test_mode_core;
  logic bist_run_core;

  // Configuration and status
  logic        cfg_valid;
  logic [7:0]  cfg_density_lo;
  logic [7:0]  cfg_density_hi;
  logic [8:0]  cfg_step_limit;
  logic [23:0] cfg_t_far;
  logic [7:0]  work_density_lo;
  logic [7:0]  work_density_hi;
  logic [8:0]  work_step_limit;
  logic [23:0] work_t_far;
  logic        tile_in_progress;
  logic [15:0] tile_count;
  logic [31:0] tile_samples;
  logic [31:0] tile_skips;
  logic [31:0] tile_lookups;
  logic [31:0] tile_replays;
  logic [31:0] tile_cycles;
  logic        event_tile_done;
  logic [4:0]  event_error;

  // Tile sequence
  logic port_enable;
  logic fill_reopen;
  logic ray_reopen;
  logic depth_reopen;
  logic dispatch_enable;
  logic fill_first_accept;
  logic fill_last_accept;
  logic fill_last_sent;
  logic fill_idle;
  logic ray_sent;
  logic ray_last_sent;
  logic resolved;
  logic merge_busy;
  logic merge_enable;
  logic depth_complete;
  logic depth_error_short;
  logic depth_error_long;
  logic read_start;
  logic read_done;
  logic first_beat_valid;
  logic tile_done;

  // Tile buffer ports
  logic             result_read_valid;
  logic [7:0]       result_read_addr;
  logic             merge_read_valid;
  logic [1:0]       merge_read_macro;
  logic [7:0]       merge_read_addr;
  logic             merge_write_valid;
  logic [1:0]       merge_write_macro;
  logic [7:0]       merge_write_addr;
  logic [23:0]      merge_write_depth;
  logic [31:0]      merge_write_record;
  logic [3:0]       depth_write_request;
  logic [3:0][7:0]  depth_write_addr;
  logic [3:0][23:0] depth_write_data;
  logic [3:0]       depth_write_grant;
  logic [7:0]       written_beats;
  logic [3:0][31:0] depth_rdata;
  logic [3:0][31:0] record_rdata;

  // Memory test
  logic       bist_active;
  logic       bist_ce;
  logic       bist_we;
  logic [7:0] bist_addr;
  logic       bist_wbit;
  logic       bist_expect;
  logic [7:0] bist_mismatch;
  logic       top_bist_done;
  logic [7:0] top_bist_fail;
  logic       bist_done_all;

  // Partition boundary, top side
  logic [3:0]        part_rst_n;
  logic [3:0]        part_bist_run;
  logic [3:0]        part_test_mode;
  logic [3:0]        part_ray_valid;
  logic [3:0][127:0] part_ray_data;
  logic [3:0]        part_fill_valid;
  logic [3:0]        part_fill_last;
  logic [3:0][255:0] part_fill_data;
  logic [3:0]        part_hit_credit;
  logic [3:0]        part_ray_credit;
  logic [3:0]        part_fill_credit;
  logic [3:0]        part_hit_valid;
  logic [3:0][95:0]  part_hit_data;
  logic [3:0]        part_busy;
  logic [3:0][2:0]   part_error;
  logic [3:0]        part_bist_done;
  logic [3:0][11:0]  part_bist_fail;
  logic [3:0]        ray_credit_q;
  logic [3:0]        fill_credit_q;
  logic [3:0]        part_busy_q;
  logic [3:0][2:0]   part_error_q;
  logic [3:0]        bist_done_q;
  logic [3:0][11:0]  bist_fail_q;
  logic [3:0]        arrive_valid;
  logic [3:0][95:0]  arrive_data;
  logic [3:0][PART_CHAINS-1:0] part_scan_out;

  // Core reset
  vrc_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  // The APB side runs on clk in test mode
  vrc_clock_mux u_pclk_mux (
    .clk0    (pclk),
    .clk1    (clk),
    .sel     (test_mode_core),
    .clk_out (apb_clk)
  );

  vrc_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_in_n  (presetn),
    .rst_out_n (apb_rst_n)
  );

  // Test controller and its controls in clk; the test mode synchronizer ignores the core reset
  vrc_tap u_tap (
    .tck       (tck),
    .trst_n    (trst_n),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .test_mode (tap_test_mode),
    .bist_run  (tap_bist_run),
    .bist_done (bist_done_all),
    .bist_fail ({top_bist_fail, bist_fail_q[3], bist_fail_q[2], bist_fail_q[1], bist_fail_q[0]})
  );

  vrc_sync u_test_mode_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (tap_test_mode),
    .q     (test_mode_core)
  );

  vrc_sync u_bist_run_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (tap_bist_run),
    .q     (bist_run_core)
  );

  // Registers
  vrc_apb_regs #(
    .NUM_LANES (vrc_pkg::NUM_LANES)
  ) u_apb_regs (
    .pclk             (apb_clk),
    .apb_rst_n        (apb_rst_n),
    .presetn          (presetn),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .paddr            (paddr),
    .pwdata           (pwdata),
    .pstrb            (pstrb),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .irq              (irq),
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .cfg_valid        (cfg_valid),
    .cfg_density_lo   (cfg_density_lo),
    .cfg_density_hi   (cfg_density_hi),
    .cfg_step_limit   (cfg_step_limit),
    .cfg_t_far        (cfg_t_far),
    .tile_in_progress (tile_in_progress),
    .tile_count       (tile_count),
    .tile_samples     (tile_samples),
    .tile_skips       (tile_skips),
    .tile_lookups     (tile_lookups),
    .tile_replays     (tile_replays),
    .tile_cycles      (tile_cycles),
    .event_tile_done  (event_tile_done),
    .event_error      (event_error)
  );

  // Tile sequence
  vrc_tile_ctrl u_tile_ctrl (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .cfg_valid         (cfg_valid),
    .cfg_density_lo    (cfg_density_lo),
    .cfg_density_hi    (cfg_density_hi),
    .cfg_step_limit    (cfg_step_limit),
    .cfg_t_far         (cfg_t_far),
    .work_density_lo   (work_density_lo),
    .work_density_hi   (work_density_hi),
    .work_step_limit   (work_step_limit),
    .work_t_far        (work_t_far),
    .bist_hold         (bist_run_core),
    .port_enable       (port_enable),
    .fill_reopen       (fill_reopen),
    .ray_reopen        (ray_reopen),
    .depth_reopen      (depth_reopen),
    .dispatch_enable   (dispatch_enable),
    .fill_first_accept (fill_first_accept),
    .fill_last_accept  (fill_last_accept),
    .fill_last_sent    (fill_last_sent),
    .fill_idle         (fill_idle),
    .part_busy         (part_busy_q),
    .part_error        (part_error_q),
    .ray_sent          (ray_sent),
    .ray_last_sent     (ray_last_sent),
    .arrive_valid      (arrive_valid),
    .arrive_data       (arrive_data),
    .resolved          (resolved),
    .merge_busy        (merge_busy),
    .merge_enable      (merge_enable),
    .depth_complete    (depth_complete),
    .depth_error_short (depth_error_short),
    .depth_error_long  (depth_error_long),
    .read_start        (read_start),
    .read_done         (read_done),
    .first_beat_valid  (first_beat_valid),
    .tile_done         (tile_done),
    .tile_in_progress  (tile_in_progress),
    .tile_count        (tile_count),
    .tile_samples      (tile_samples),
    .tile_skips        (tile_skips),
    .tile_lookups      (tile_lookups),
    .tile_replays      (tile_replays),
    .tile_cycles       (tile_cycles),
    .event_tile_done   (event_tile_done),
    .event_error       (event_error)
  );

  // West end: rays and depth
  vrc_dispatch u_dispatch (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .port_rst_n      (rst_n),
    .ray_valid       (ray_valid),
    .ray_last        (ray_last),
    .ray_data        (ray_data),
    .ray_ready       (ray_ready),
    .port_enable     (port_enable),
    .port_reopen     (ray_reopen),
    .dispatch_enable (dispatch_enable),
    .ray_credit      (ray_credit_q),
    .hit_arrive      (arrive_valid),
    .part_ray_valid  (part_ray_valid),
    .part_ray_data   (part_ray_data),
    .ray_sent        (ray_sent),
    .ray_last_sent   (ray_last_sent)
  );

  vrc_depth_in u_depth_in (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .port_rst_n     (rst_n),
    .depth_valid    (depth_valid),
    .depth_last     (depth_last),
    .depth_data     (depth_data),
    .depth_ready    (depth_ready),
    .port_enable    (port_enable),
    .port_reopen    (depth_reopen),
    .buffer_clear   (read_start),
    .write_request  (depth_write_request),
    .write_addr     (depth_write_addr),
    .write_depth    (depth_write_data),
    .write_grant    (depth_write_grant),
    .written_beats  (written_beats),
    .depth_complete (depth_complete),
    .error_short    (depth_error_short),
    .error_long     (depth_error_long)
  );

  // Fill broadcast
  vrc_fill_bcast u_fill_bcast (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .port_rst_n      (rst_n),
    .fill_valid      (fill_valid),
    .fill_last       (fill_last),
    .fill_data       (fill_data),
    .fill_ready      (fill_ready),
    .port_enable     (port_enable),
    .port_reopen     (fill_reopen),
    .fill_credit     (fill_credit_q),
    .part_fill_valid (part_fill_valid),
    .part_fill_last  (part_fill_last),
    .part_fill_data  (part_fill_data),
    .first_accept    (fill_first_accept),
    .last_accept     (fill_last_accept),
    .last_sent       (fill_last_sent),
    .fill_idle       (fill_idle)
  );

  // Merge and tile buffer
  vrc_merge u_merge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .hit_valid     (part_hit_valid),
    .hit_data      (part_hit_data),
    .hit_credit    (part_hit_credit),
    .arrive_valid  (arrive_valid),
    .arrive_data   (arrive_data),
    .merge_enable  (merge_enable),
    .written_beats (written_beats),
    .read_valid    (merge_read_valid),
    .read_macro    (merge_read_macro),
    .read_addr     (merge_read_addr),
    .write_valid   (merge_write_valid),
    .write_macro   (merge_write_macro),
    .write_addr    (merge_write_addr),
    .write_depth   (merge_write_depth),
    .write_record  (merge_write_record),
    .depth_rdata   (depth_rdata),
    .record_rdata  (record_rdata),
    .resolved      (resolved),
    .busy          (merge_busy)
  );

  vrc_tile_buffer u_tile_buffer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .read_valid         (result_read_valid),
    .read_addr          (result_read_addr),
    .merge_read_valid   (merge_read_valid),
    .merge_read_macro   (merge_read_macro),
    .merge_read_addr    (merge_read_addr),
    .merge_write_valid  (merge_write_valid),
    .merge_write_macro  (merge_write_macro),
    .merge_write_addr   (merge_write_addr),
    .merge_write_depth  (merge_write_depth),
    .merge_write_record (merge_write_record),
    .depth_request      (depth_write_request),
    .depth_addr         (depth_write_addr),
    .depth_data         (depth_write_data),
    .depth_grant        (depth_write_grant),
    .bist_active        (bist_active),
    .bist_ce            (bist_ce),
    .bist_we            (bist_we),
    .bist_addr          (bist_addr),
    .bist_wbit          (bist_wbit),
    .bist_expect        (bist_expect),
    .bist_mismatch      (bist_mismatch),
    .depth_rdata        (depth_rdata),
    .record_rdata       (record_rdata)
  );

  vrc_mbist #(
    .N (8)
  ) u_mbist (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .run        (bist_run_core),
    .active     (bist_active),
    .ce         (bist_ce),
    .we         (bist_we),
    .addr       (bist_addr),
    .wbit       (bist_wbit),
    .check      (),
    .expect_bit (bist_expect),
    .mismatch   (bist_mismatch),
    .done       (top_bist_done),
    .fail       (top_bist_fail)
  );

  // East end: results
  vrc_result_out u_result_out (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .read_start       (read_start),
    .read_valid       (result_read_valid),
    .read_addr        (result_read_addr),
    .depth_rdata      (depth_rdata),
    .record_rdata     (record_rdata),
    .res_valid        (res_valid),
    .res_last         (res_last),
    .res_data         (res_data),
    .res_ready        (res_ready),
    .read_done        (read_done),
    .first_beat_valid (first_beat_valid),
    .tile_done        (tile_done)
  );

  // Partition boundary registers, top side
  always_ff @(posedge clk) begin
    part_rst_n <= {4{core_rst_n}};
    part_bist_run <= {4{bist_run_core}};
    part_test_mode <= {4{test_mode_core}};
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ray_credit_q <= 4'b0000;
      fill_credit_q <= 4'b0000;
      part_busy_q <= 4'b0000;
      part_error_q <= '0;
      bist_done_q <= 4'b0000;
      bist_done_all <= 1'b0;
    end else begin
      ray_credit_q <= part_ray_credit;
      fill_credit_q <= part_fill_credit;
      part_busy_q <= part_busy;
      part_error_q <= part_error;
      bist_done_q <= part_bist_done;
      bist_done_all <= (&bist_done_q) & top_bist_done;
    end
  end

  always_ff @(posedge clk) begin
    bist_fail_q <= part_bist_fail;
  end

  // Partitions: NW, NE, SW, SE
  vrc_part u_part0 (
    .clk            (clk),
    .rst_n          (part_rst_n[0]),
    .ray_valid      (part_ray_valid[0]),
    .ray_data       (part_ray_data[0]),
    .ray_credit     (part_ray_credit[0]),
    .fill_valid     (part_fill_valid[0]),
    .fill_last      (part_fill_last[0]),
    .fill_data      (part_fill_data[0]),
    .fill_credit    (part_fill_credit[0]),
    .hit_valid      (part_hit_valid[0]),
    .hit_data       (part_hit_data[0]),
    .hit_credit     (part_hit_credit[0]),
    .cfg_density_lo (work_density_lo),
    .cfg_density_hi (work_density_hi),
    .cfg_step_limit (work_step_limit),
    .cfg_t_far      (work_t_far),
    .part_busy      (part_busy[0]),
    .part_error     (part_error[0]),
    .bist_run       (part_bist_run[0]),
    .bist_done      (part_bist_done[0]),
    .bist_fail      (part_bist_fail[0]),
    .scan_en        (scan_en),
    .test_mode      (part_test_mode[0]),
    .scan_in        (scan_in[0*PART_CHAINS +: PART_CHAINS]),
    .scan_out       (part_scan_out[0])
  );

  vrc_part u_part1 (
    .clk            (clk),
    .rst_n          (part_rst_n[1]),
    .ray_valid      (part_ray_valid[1]),
    .ray_data       (part_ray_data[1]),
    .ray_credit     (part_ray_credit[1]),
    .fill_valid     (part_fill_valid[1]),
    .fill_last      (part_fill_last[1]),
    .fill_data      (part_fill_data[1]),
    .fill_credit    (part_fill_credit[1]),
    .hit_valid      (part_hit_valid[1]),
    .hit_data       (part_hit_data[1]),
    .hit_credit     (part_hit_credit[1]),
    .cfg_density_lo (work_density_lo),
    .cfg_density_hi (work_density_hi),
    .cfg_step_limit (work_step_limit),
    .cfg_t_far      (work_t_far),
    .part_busy      (part_busy[1]),
    .part_error     (part_error[1]),
    .bist_run       (part_bist_run[1]),
    .bist_done      (part_bist_done[1]),
    .bist_fail      (part_bist_fail[1]),
    .scan_en        (scan_en),
    .test_mode      (part_test_mode[1]),
    .scan_in        (scan_in[1*PART_CHAINS +: PART_CHAINS]),
    .scan_out       (part_scan_out[1])
  );

  vrc_part u_part2 (
    .clk            (clk),
    .rst_n          (part_rst_n[2]),
    .ray_valid      (part_ray_valid[2]),
    .ray_data       (part_ray_data[2]),
    .ray_credit     (part_ray_credit[2]),
    .fill_valid     (part_fill_valid[2]),
    .fill_last      (part_fill_last[2]),
    .fill_data      (part_fill_data[2]),
    .fill_credit    (part_fill_credit[2]),
    .hit_valid      (part_hit_valid[2]),
    .hit_data       (part_hit_data[2]),
    .hit_credit     (part_hit_credit[2]),
    .cfg_density_lo (work_density_lo),
    .cfg_density_hi (work_density_hi),
    .cfg_step_limit (work_step_limit),
    .cfg_t_far      (work_t_far),
    .part_busy      (part_busy[2]),
    .part_error     (part_error[2]),
    .bist_run       (part_bist_run[2]),
    .bist_done      (part_bist_done[2]),
    .bist_fail      (part_bist_fail[2]),
    .scan_en        (scan_en),
    .test_mode      (part_test_mode[2]),
    .scan_in        (scan_in[2*PART_CHAINS +: PART_CHAINS]),
    .scan_out       (part_scan_out[2])
  );

  vrc_part u_part3 (
    .clk            (clk),
    .rst_n          (part_rst_n[3]),
    .ray_valid      (part_ray_valid[3]),
    .ray_data       (part_ray_data[3]),
    .ray_credit     (part_ray_credit[3]),
    .fill_valid     (part_fill_valid[3]),
    .fill_last      (part_fill_last[3]),
    .fill_data      (part_fill_data[3]),
    .fill_credit    (part_fill_credit[3]),
    .hit_valid      (part_hit_valid[3]),
    .hit_data       (part_hit_data[3]),
    .hit_credit     (part_hit_credit[3]),
    .cfg_density_lo (work_density_lo),
    .cfg_density_hi (work_density_hi),
    .cfg_step_limit (work_step_limit),
    .cfg_t_far      (work_t_far),
    .part_busy      (part_busy[3]),
    .part_error     (part_error[3]),
    .bist_run       (part_bist_run[3]),
    .bist_done      (part_bist_done[3]),
    .bist_fail      (part_bist_fail[3]),
    .scan_en        (scan_en),
    .test_mode      (part_test_mode[3]),
    .scan_in        (scan_in[3*PART_CHAINS +: PART_CHAINS]),
    .scan_out       (part_scan_out[3])
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
