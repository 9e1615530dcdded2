// Rosebay-VRC partition
module vrc_part #(
  parameter int NUM_LANES = vrc_pkg::NUM_LANES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ray_valid,
  input  logic [127:0] ray_data,
  output logic         ray_credit,
  input  logic         fill_valid,
  input  logic         fill_last,
  input  logic [255:0] fill_data,
  output logic         fill_credit,
  output logic         hit_valid,
  output logic [95:0]  hit_data,
  input  logic         hit_credit,
  input  logic [7:0]   cfg_density_lo,
  input  logic [7:0]   cfg_density_hi,
  input  logic [8:0]   cfg_step_limit,
  input  logic [23:0]  cfg_t_far,
  output logic         part_busy,
  output logic [2:0]   part_error,
  input  logic         bist_run,
  output logic         bist_done,
  output logic [11:0]  bist_fail,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [vrc_pkg::SCAN_CHAINS_PART-1:0] scan_in,
  output logic [vrc_pkg::SCAN_CHAINS_PART-1:0] scan_out
);

  localparam int MACROS = 12;

  // Port side
  logic         core_rst_n;
  logic         ray_in_valid;
  logic [127:0] ray_in_data;
  logic         ray_pop;
  logic         fill_in_valid;
  logic         fill_in_last;
  logic [255:0] fill_in_data;
  logic         fill_pop;
  logic [7:0]   density_lo;
  logic [7:0]   density_hi;
  logic [8:0]   step_limit;
  logic [23:0]  t_far;
  logic         core_busy;
  logic         run;
  logic         done;
  logic [MACROS-1:0] fail;

  // Ray path
  logic         ray_fifo_valid;
  logic [127:0] ray_fifo_data;
  logic         setup_valid;
  logic         setup_ready;
  logic         setup_busy;
  logic [NUM_LANES-1:0] insert_valid;
  vrc_lane_pkg::ray_state_t insert_ray;
  logic [3:0]   lane_inflight [NUM_LANES];
  logic         lane_busy [NUM_LANES];
  logic         lanes_busy;

  // Lane requests and returns
  logic         req_bank_valid [NUM_LANES];
  logic [2:0]   req_bank [NUM_LANES];
  logic [7:0]   req_bank_addr [NUM_LANES];
  logic         req_map_valid [NUM_LANES];
  logic [1:0]   req_map [NUM_LANES];
  logic [7:0]   req_map_addr [NUM_LANES];
  logic         grant [NUM_LANES];
  logic [63:0]  lane_bank_rdata [NUM_LANES];
  logic [31:0]  lane_map_rdata [NUM_LANES];

  // Hit path
  logic         lane_hit_valid [NUM_LANES];
  logic [95:0]  lane_hit_data [NUM_LANES];
  logic         lane_hit_ready [NUM_LANES];
  logic         queue_valid;
  logic [95:0]  queue_data;
  logic         queue_ready;
  logic         queue_busy;

  // Fill path
  logic         fill_fifo_valid;
  logic [255:0] fill_fifo_data;
  logic         fill_fifo_last;
  logic         fill_open;
  logic         writer_busy;
  logic         fill_writing;
  logic [2:0]   fill_error;
  logic [7:0]   fill_bank_en;
  logic [7:0]   fill_bank_addr;
  logic [63:0]  fill_bank_wdata [8];
  logic [3:0]   fill_map_en;
  logic [7:0]   fill_map_addr;
  logic [31:0]  fill_map_wdata [4];
  logic         occ_start;
  logic         occ_wipe;
  logic         occ_row_valid;
  logic [2:0]   occ_row_y8;
  logic [2:0]   occ_row_z8;
  logic [127:0] occ_row_entries;
  logic [511:0] occ8;
  logic [63:0]  occ16;

  // Memory test
  logic         bist_active;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic         bist_wbit;
  logic         bist_check;
  logic         bist_expect;
  logic [MACROS-1:0] mismatch;
  logic [MACROS-1:0] bist_select;
  logic         bist_owns;
  logic         macro_write;
  logic         marching;

  // Macro pins
  logic         ext_en;
  logic [7:0]   ext_bank_ce;
  logic [7:0]   ext_bank_we;
  logic [7:0]   ext_bank_addr [8];
  logic [63:0]  ext_bank_wdata [8];
  logic [3:0]   ext_map_ce;
  logic [3:0]   ext_map_we;
  logic [7:0]   ext_map_addr [4];
  logic [31:0]  ext_map_wdata [4];
  logic [7:0]   bank_ce;
  logic [7:0]   bank_we;
  logic [7:0]   bank_addr [8];
  logic [63:0]  bank_wdata [8];
  logic [63:0]  bank_rdata [8];
  logic [3:0]   map_ce;
  logic [3:0]   map_we;
  logic [7:0]   map_addr [4];
  logic [31:0]  map_wdata [4];
  logic [31:0]  map_rdata [4];

  // Port registers
  vrc_part_ports u_ports (
    .clk             (clk),
    .scan_en         (scan_en),
    .rst_n           (rst_n),
    .ray_valid       (ray_valid),
    .ray_data        (ray_data),
    .ray_credit      (ray_credit),
    .fill_valid      (fill_valid),
    .fill_last       (fill_last),
    .fill_data       (fill_data),
    .fill_credit     (fill_credit),
    .hit_valid       (hit_valid),
    .hit_data        (hit_data),
    .hit_credit      (hit_credit),
    .cfg_density_lo  (cfg_density_lo),
    .cfg_density_hi  (cfg_density_hi),
    .cfg_step_limit  (cfg_step_limit),
    .cfg_t_far       (cfg_t_far),
    .part_busy       (part_busy),
    .part_error      (part_error),
    .bist_run        (bist_run),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .core_rst_n      (core_rst_n),
    .ray_in_valid    (ray_in_valid),
    .ray_in_data     (ray_in_data),
    .ray_pop         (ray_pop),
    .fill_in_valid   (fill_in_valid),
    .fill_in_last    (fill_in_last),
    .fill_in_data    (fill_in_data),
    .fill_pop        (fill_pop),
    .queue_valid     (queue_valid),
    .queue_data      (queue_data),
    .queue_ready     (queue_ready),
    .core_density_lo (density_lo),
    .core_density_hi (density_hi),
    .core_step_limit (step_limit),
    .core_t_far      (t_far),
    .core_busy       (core_busy),
    .core_error      (fill_error),
    .core_bist_run   (run),
    .core_bist_done  (done),
    .core_bist_fail  (fail)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Ray FIFO
  vrc_fifo #(
    .WIDTH (128),
    .DEPTH (vrc_pkg::RAY_CREDITS)
  ) u_ray_fifo (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .push      (ray_in_valid),
    .push_data (ray_in_data),
    .pop       (ray_pop),
    .valid     (ray_fifo_valid),
    .data      (ray_fifo_data),
    .full      ()
  );

  // Hold rays back while a fill is open
  // Rays of a tile can arrive while the tail of its fill still waits in the fill FIFO, and no lane may
  // read a macro before the fill writer is done with it.
  assign fill_open = fill_in_valid || fill_fifo_valid || writer_busy;
  assign setup_valid = ray_fifo_valid && !fill_open;
  assign ray_pop = setup_valid && setup_ready;

  vrc_ray_setup #(
    .NUM_LANES (NUM_LANES)
  ) u_setup (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .in_valid      (setup_valid),
    .in_data       (ray_fifo_data),
    .in_ready      (setup_ready),
    .lane_inflight (lane_inflight),
    .insert_valid  (insert_valid),
    .insert_ray    (insert_ray),
    .busy          (setup_busy)
  );

  // March lanes
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : u_lane
    vrc_lane u_march (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .insert_valid   (insert_valid[lane]),
      .insert_ray     (insert_ray),
      .inflight       (lane_inflight[lane]),
      .occ16          (occ16),
      .occ8           (occ8),
      .cfg_density_lo (density_lo),
      .cfg_density_hi (density_hi),
      .cfg_step_limit (step_limit),
      .cfg_t_far      (t_far),
      .req_bank_valid (req_bank_valid[lane]),
      .req_bank       (req_bank[lane]),
      .req_bank_addr  (req_bank_addr[lane]),
      .req_map_valid  (req_map_valid[lane]),
      .req_map        (req_map[lane]),
      .req_map_addr   (req_map_addr[lane]),
      .grant          (grant[lane]),
      .bank_rdata     (lane_bank_rdata[lane]),
      .map_rdata      (lane_map_rdata[lane]),
      .hit_valid      (lane_hit_valid[lane]),
      .hit_data       (lane_hit_data[lane]),
      .hit_ready      (lane_hit_ready[lane]),
      .busy           (lane_busy[lane])
    );
  end

  always_comb begin
    lanes_busy = 1'b0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lanes_busy = lanes_busy | lane_busy[lane];
    end
  end

  // Hit messages
  vrc_hit_queue #(
    .NUM_LANES (NUM_LANES)
  ) u_hit_queue (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .lane_valid (lane_hit_valid),
    .lane_data  (lane_hit_data),
    .lane_ready (lane_hit_ready),
    .out_valid  (queue_valid),
    .out_data   (queue_data),
    .out_ready  (queue_ready),
    .busy       (queue_busy)
  );

  // Fill FIFO
  // The last flags have a FIFO of their own, so that the writer's control does not wait for the
  // wide read select of the data FIFO. Both move together.
  vrc_fifo #(
    .WIDTH (256),
    .DEPTH (vrc_pkg::FILL_CREDITS)
  ) u_fill_fifo (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .push      (fill_in_valid),
    .push_data (fill_in_data),
    .pop       (fill_pop),
    .valid     (),
    .data      (fill_fifo_data),
    .full      ()
  );

  vrc_fifo #(
    .WIDTH (1),
    .DEPTH (vrc_pkg::FILL_CREDITS),
    .GATED (1'b0)
  ) u_last_fifo (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .push      (fill_in_valid),
    .push_data (fill_in_last),
    .pop       (fill_pop),
    .valid     (fill_fifo_valid),
    .data      (fill_fifo_last),
    .full      ()
  );

  vrc_fill_write u_fill_write (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .beat_valid       (fill_fifo_valid),
    .beat_last        (fill_fifo_last),
    .beat_data        (fill_fifo_data),
    .beat_pop         (fill_pop),
    .hold             (run),
    .bank_en          (fill_bank_en),
    .bank_addr        (fill_bank_addr),
    .bank_wdata       (fill_bank_wdata),
    .map_en           (fill_map_en),
    .map_addr         (fill_map_addr),
    .map_wdata        (fill_map_wdata),
    .occ_start        (occ_start),
    .occ_wipe         (occ_wipe),
    .occ_row_valid    (occ_row_valid),
    .occ_row_y8       (occ_row_y8),
    .occ_row_z8       (occ_row_z8),
    .occ_row_entries  (occ_row_entries),
    .writing          (fill_writing),
    .error            (fill_error),
    .busy             (writer_busy)
  );

  vrc_occupancy u_occupancy (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .start        (occ_start),
    .wipe         (occ_wipe),
    .row_valid    (occ_row_valid),
    .row_y8       (occ_row_y8),
    .row_z8       (occ_row_z8),
    .row_entries  (occ_row_entries),
    .occ8         (occ8),
    .occ16        (occ16)
  );

  // Memory test engine
  vrc_mbist #(
    .N (MACROS)
  ) u_mbist (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .run        (run),
    .active     (bist_active),
    .ce         (bist_ce),
    .we         (bist_we),
    .addr       (bist_addr),
    .wbit       (bist_wbit),
    .check      (bist_check),
    .expect_bit (bist_expect),
    .mismatch   (mismatch),
    .done       (done),
    .fail       (fail)
  );

  // Compare read data with the background
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      mismatch[bank] = bist_check && bank_rdata[bank] != {64{bist_expect}};
    end
    for (int macro = 0; macro < 4; macro++) begin
      mismatch[8 + macro] = bist_check && map_rdata[macro] != {32{bist_expect}};
    end
  end

  // Share the macros between the memory test and the fill writer
  // The select is copied per macro to keep its fan-out low in front of the macro pins. Each copy
  // follows run one cycle late, exactly as the engine's active flag does, and the writer holds while
  // run is high.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bist_select <= '0;
      bist_owns <= 1'b0;
    end else begin
      bist_select <= {MACROS{run}};
      bist_owns <= run;
    end
  end

  assign ext_en = bist_owns || fill_writing;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      ext_bank_ce[bank] = bist_select[bank] ? bist_ce : fill_bank_en[bank];
      ext_bank_we[bank] = bist_select[bank] ? bist_we : fill_bank_en[bank];
      ext_bank_addr[bank] = bist_select[bank] ? bist_addr : fill_bank_addr;
      ext_bank_wdata[bank] = bist_select[bank] ? {64{bist_wbit}} : fill_bank_wdata[bank];
    end
    for (int macro = 0; macro < 4; macro++) begin
      ext_map_ce[macro] = bist_select[8 + macro] ? bist_ce : fill_map_en[macro];
      ext_map_we[macro] = bist_select[8 + macro] ? bist_we : fill_map_en[macro];
      ext_map_addr[macro] = bist_select[8 + macro] ? bist_addr : fill_map_addr;
      ext_map_wdata[macro] = bist_select[8 + macro] ? {32{bist_wbit}} : fill_map_wdata[macro];
    end
  end

  always @(posedge clk) begin
    if (core_rst_n) begin
      assert (bist_select == {MACROS{bist_active}} && bist_owns == bist_active)
        else $error("vrc_part: the memory test select copies differ from the engine's active flag");
    end
  end

  // Crossbar
  vrc_xbar #(
    .NUM_LANES (NUM_LANES)
  ) u_xbar (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .req_bank_valid  (req_bank_valid),
    .req_bank        (req_bank),
    .req_bank_addr   (req_bank_addr),
    .req_map_valid   (req_map_valid),
    .req_map         (req_map),
    .req_map_addr    (req_map_addr),
    .grant           (grant),
    .lane_bank_rdata (lane_bank_rdata),
    .lane_map_rdata  (lane_map_rdata),
    .ext_en          (ext_en),
    .ext_bank_ce     (ext_bank_ce),
    .ext_bank_we     (ext_bank_we),
    .ext_bank_addr   (ext_bank_addr),
    .ext_bank_wdata  (ext_bank_wdata),
    .ext_map_ce      (ext_map_ce),
    .ext_map_we      (ext_map_we),
    .ext_map_addr    (ext_map_addr),
    .ext_map_wdata   (ext_map_wdata),
    .bank_ce         (bank_ce),
    .bank_we         (bank_we),
    .bank_addr       (bank_addr),
    .bank_wdata      (bank_wdata),
    .bank_rdata      (bank_rdata),
    .map_ce          (map_ce),
    .map_we          (map_we),
    .map_addr        (map_addr),
    .map_wdata       (map_wdata),
    .map_rdata       (map_rdata)
  );

  // Brick banks
  vrc_sram_256x64 u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  vrc_sram_256x64 u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  vrc_sram_256x64 u_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  vrc_sram_256x64 u_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  vrc_sram_256x64 u_bank4 (
    .clk   (clk),
    .ce    (bank_ce[4]),
    .we    (bank_we[4]),
    .addr  (bank_addr[4]),
    .wdata (bank_wdata[4]),
    .rdata (bank_rdata[4])
  );

  vrc_sram_256x64 u_bank5 (
    .clk   (clk),
    .ce    (bank_ce[5]),
    .we    (bank_we[5]),
    .addr  (bank_addr[5]),
    .wdata (bank_wdata[5]),
    .rdata (bank_rdata[5])
  );

  vrc_sram_256x64 u_bank6 (
    .clk   (clk),
    .ce    (bank_ce[6]),
    .we    (bank_we[6]),
    .addr  (bank_addr[6]),
    .wdata (bank_wdata[6]),
    .rdata (bank_rdata[6])
  );

  vrc_sram_256x64 u_bank7 (
    .clk   (clk),
    .ce    (bank_ce[7]),
    .we    (bank_we[7]),
    .addr  (bank_addr[7]),
    .wdata (bank_wdata[7]),
    .rdata (bank_rdata[7])
  );

  // Brick map
  vrc_sram_256x32 u_map0 (
    .clk   (clk),
    .ce    (map_ce[0]),
    .we    (map_we[0]),
    .addr  (map_addr[0]),
    .wdata (map_wdata[0]),
    .rdata (map_rdata[0])
  );

  vrc_sram_256x32 u_map1 (
    .clk   (clk),
    .ce    (map_ce[1]),
    .we    (map_we[1]),
    .addr  (map_addr[1]),
    .wdata (map_wdata[1]),
    .rdata (map_rdata[1])
  );

  vrc_sram_256x32 u_map2 (
    .clk   (clk),
    .ce    (map_ce[2]),
    .we    (map_we[2]),
    .addr  (map_addr[2]),
    .wdata (map_wdata[2]),
    .rdata (map_rdata[2])
  );

  vrc_sram_256x32 u_map3 (
    .clk   (clk),
    .ce    (map_ce[3]),
    .we    (map_we[3]),
    .addr  (map_addr[3]),
    .wdata (map_wdata[3]),
    .rdata (map_rdata[3])
  );

  // Summarize activity for the top
  assign core_busy = ray_in_valid || ray_fifo_valid || setup_busy || lanes_busy || queue_busy || fill_open;

  // Check that no fill or memory test write meets a marching ray
  assign macro_write = (bank_ce & bank_we) != '0 || (map_ce & map_we) != '0;
  assign marching = setup_busy || lanes_busy || queue_busy;

  always @(posedge clk) begin
    if (core_rst_n) begin
      assert (!(macro_write && marching))
        else $error("vrc_part: a bank or map macro was written while a ray was in setup, a lane or the hit queue; the next tile's fill must wait until every ray of the partition has retired");
    end
  end

endmodule
