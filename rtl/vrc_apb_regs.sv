// APB register file and configuration transfer
module vrc_apb_regs #(
  parameter int NUM_LANES = 4
) (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        cfg_valid,
  output logic [7:0]  cfg_density_lo,
  output logic [7:0]  cfg_density_hi,
  output logic [8:0]  cfg_step_limit,
  output logic [23:0] cfg_t_far,
  input  logic        tile_in_progress,
  input  logic [15:0] tile_count,
  input  logic [31:0] tile_samples,
  input  logic [31:0] tile_skips,
  input  logic [31:0] tile_lookups,
  input  logic [31:0] tile_replays,
  input  logic [31:0] tile_cycles,
  input  logic        event_tile_done,
  input  logic [4:0]  event_error
);

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONTROL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'h003;
  localparam logic [9:0] WORD_ERROR = 10'h004;
  localparam logic [9:0] WORD_DENSITY = 10'h005;
  localparam logic [9:0] WORD_STEP_LIMIT = 10'h006;
  localparam logic [9:0] WORD_T_FAR = 10'h007;
  localparam logic [9:0] WORD_TILE_SAMPLES = 10'h008;
  localparam logic [9:0] WORD_TILE_SKIPS = 10'h009;
  localparam logic [9:0] WORD_TILE_LOOKUPS = 10'h00A;
  localparam logic [9:0] WORD_TILE_REPLAYS = 10'h00B;
  localparam logic [9:0] WORD_TILE_CYCLES = 10'h00C;

  localparam logic [31:0] ID_VALUE = {16'h5643, 8'h01, 4'd4, 4'(NUM_LANES)};

  // Snapshot selects
  localparam logic [2:0] SNAP_STATUS = 3'd0;
  localparam logic [2:0] SNAP_SAMPLES = 3'd1;
  localparam logic [2:0] SNAP_SKIPS = 3'd2;
  localparam logic [2:0] SNAP_LOOKUPS = 3'd3;
  localparam logic [2:0] SNAP_REPLAYS = 3'd4;
  localparam logic [2:0] SNAP_CYCLES = 3'd5;

  logic        sel_q;
  logic        enable_q;
  logic        write_q;
  logic [11:0] addr_q;
  logic [23:0] wdata_q;
  logic [2:0]  strb_q;

  logic        core_ready;
  logic        cfg_valid_seen;
  logic        answered;
  logic        access;
  logic        pready_q;
  logic        snap_mine;

  logic [1:0]  control;
  logic [1:0]  irq_status;
  logic [4:0]  error_flags;
  logic [7:0]  density_lo;
  logic [7:0]  density_hi;
  logic [8:0]  step_limit;
  logic [23:0] t_far;
  logic        cfg_dirty;

  logic [9:0]  word;
  logic        aligned;
  logic        is_core_read;
  logic        is_local;
  logic        decode_error;
  logic [31:0] local_rdata;
  logic [2:0]  snap_select;
  logic        local_respond;
  logic        do_write;
  logic [1:0]  irq_clear;
  logic [4:0]  error_clear;
  logic        cfg_write;
  logic        complete;

  logic        cfg_idle;
  logic        cfg_start;
  logic        cfg_done;
  logic        cfg_wait;
  logic        cfg_carried;
  logic        cfg_take;
  logic [48:0] cfg_word;

  logic        status_idle;
  logic        status_start;
  logic        status_done;
  logic [2:0]  status_select;
  logic [37:0] status_answer;
  logic        status_take;
  logic [2:0]  status_select_hold;
  logic [2:0]  status_select_unused;
  logic [37:0] status_reply;
  logic        pending_done;
  logic [4:0]  pending_error;
  logic [31:0] snapshot;
  logic [31:0] status_word;

  // Register the bus in the spine
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      sel_q <= 1'b0;
      enable_q <= 1'b0;
    end else begin
      sel_q <= psel;
      enable_q <= penable;
    end
  end

  always_ff @(posedge pclk) begin
    write_q <= pwrite;
    addr_q <= paddr;
    wdata_q <= pwdata[23:0];
    strb_q <= pstrb[2:0];
  end

  // Core reset and configuration state seen from pclk
  vrc_sync u_core_ready_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (core_rst_n),
    .q     (core_ready)
  );

  vrc_sync u_cfg_valid_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (cfg_valid),
    .q     (cfg_valid_seen)
  );

  // Decode
  assign word = addr_q[11:2];
  assign aligned = (addr_q[1:0] == 2'b00);
  assign is_core_read = aligned & !write_q & ((word == WORD_STATUS) | ((word >= WORD_TILE_SAMPLES) & (word <= WORD_TILE_CYCLES)));
  assign is_local = !is_core_read;

  always_comb begin
    local_rdata = 32'd0;
    decode_error = 1'b0;
    snap_select = SNAP_STATUS;
    case (word)
      WORD_ID: begin
        local_rdata = ID_VALUE;
        decode_error = write_q;
      end
      WORD_CONTROL:      local_rdata = {30'd0, control};
      WORD_STATUS:       decode_error = write_q;
      WORD_IRQ_STATUS:   local_rdata = {30'd0, irq_status};
      WORD_ERROR:        local_rdata = {27'd0, error_flags};
      WORD_DENSITY:      local_rdata = {16'd0, density_hi, density_lo};
      WORD_STEP_LIMIT:   local_rdata = {23'd0, step_limit};
      WORD_T_FAR:        local_rdata = {8'd0, t_far};
      WORD_TILE_SAMPLES: begin
        snap_select = SNAP_SAMPLES;
        decode_error = write_q;
      end
      WORD_TILE_SKIPS: begin
        snap_select = SNAP_SKIPS;
        decode_error = write_q;
      end
      WORD_TILE_LOOKUPS: begin
        snap_select = SNAP_LOOKUPS;
        decode_error = write_q;
      end
      WORD_TILE_REPLAYS: begin
        snap_select = SNAP_REPLAYS;
        decode_error = write_q;
      end
      WORD_TILE_CYCLES: begin
        snap_select = SNAP_CYCLES;
        decode_error = write_q;
      end
      default:           decode_error = 1'b1;
    endcase
    if (!aligned) begin
      decode_error = 1'b1;
    end
    if (decode_error) begin
      local_rdata = 32'd0;
    end
  end

  // Serve the access phase rather than the setup phase, so that a transfer started while the
  // synchronized reset is still low is not lost; the registered copy of a finished access is skipped.
  assign access = sel_q & enable_q & !answered;

  // Accesses wait while the core is in reset
  assign local_respond = access & !pready_q & !cfg_wait & core_ready & is_local;
  assign do_write = local_respond & write_q & !decode_error;

  // Clear only through an enabled byte lane
  assign irq_clear = (do_write & strb_q[0] & (word == WORD_IRQ_STATUS)) ? wdata_q[1:0] : 2'b00;
  assign error_clear = (do_write & strb_q[0] & (word == WORD_ERROR)) ? wdata_q[4:0] : 5'b00000;
  assign cfg_write = do_write & ((word == WORD_DENSITY) | (word == WORD_STEP_LIMIT) | (word == WORD_T_FAR));

  // The transfer ends in the cycle the master sees pready
  assign complete = pready_q & core_ready;
  assign pready = pready_q & core_ready & presetn;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      answered <= 1'b0;
      pready_q <= 1'b0;
      snap_mine <= 1'b0;
    end else begin
      if (!(sel_q & enable_q)) begin
        answered <= 1'b0;
      end else if (complete) begin
        answered <= 1'b1;
      end
      if (complete) begin
        pready_q <= 1'b0;
      end else if ((local_respond & !cfg_write) | (snap_mine & status_done) | (cfg_carried & cfg_done)) begin
        pready_q <= 1'b1;
      end
      if (!core_ready | status_done) begin
        snap_mine <= 1'b0;
      end else if (status_start & status_idle & access & is_core_read & !pready_q) begin
        snap_mine <= 1'b1;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      prdata <= 32'd0;
      pslverr <= 1'b0;
    end else if (local_respond) begin
      prdata <= local_rdata;
      pslverr <= decode_error;
    end else if (snap_mine & status_done) begin
      prdata <= status_answer[31:0];
      pslverr <= 1'b0;
    end
  end

  // Writable registers
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      control <= 2'b00;
      density_lo <= 8'h40;
      density_hi <= 8'hFF;
      step_limit <= 9'd0;
      t_far <= 24'hFFFFFF;
    end else if (do_write) begin
      case (word)
        WORD_CONTROL: begin
          if (strb_q[0]) begin
            control <= wdata_q[1:0];
          end
        end
        WORD_DENSITY: begin
          if (strb_q[0]) begin
            density_lo <= wdata_q[7:0];
          end
          if (strb_q[1]) begin
            density_hi <= wdata_q[15:8];
          end
        end
        WORD_STEP_LIMIT: begin
          if (strb_q[0]) begin
            step_limit[7:0] <= wdata_q[7:0];
          end
          if (strb_q[1]) begin
            step_limit[8] <= wdata_q[8];
          end
        end
        WORD_T_FAR: begin
          if (strb_q[0]) begin
            t_far[7:0] <= wdata_q[7:0];
          end
          if (strb_q[1]) begin
            t_far[15:8] <= wdata_q[15:8];
          end
          if (strb_q[2]) begin
            t_far[23:16] <= wdata_q[23:16];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Interrupt and error flags; a new event wins over a clear in the same cycle
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      irq_status <= 2'b00;
      error_flags <= 5'b00000;
      irq <= 1'b0;
    end else begin
      if (status_done) begin
        irq_status <= (irq_status & ~irq_clear) | {|status_answer[36:32], status_answer[37]};
        error_flags <= (error_flags & ~error_clear) | status_answer[36:32];
      end else begin
        irq_status <= irq_status & ~irq_clear;
        error_flags <= error_flags & ~error_clear;
      end
      irq <= |(irq_status & control);
    end
  end

  // Configuration transfer to the core, after a write and whenever the core asks
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      cfg_dirty <= 1'b1;
    end else if (cfg_write) begin
      cfg_dirty <= 1'b1;
    end else if (cfg_start & cfg_idle) begin
      cfg_dirty <= 1'b0;
    end
  end

  assign cfg_start = core_ready & (cfg_dirty | !cfg_valid_seen);

  // A configuration write completes once a transfer started after it has been acknowledged. A core
  // reset aborts that transfer, and the write then waits for the resend that follows the reset.
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      cfg_wait <= 1'b0;
      cfg_carried <= 1'b0;
    end else begin
      if (cfg_write) begin
        cfg_wait <= 1'b1;
      end else if (cfg_carried & cfg_done) begin
        cfg_wait <= 1'b0;
      end
      if (!core_ready | cfg_done) begin
        cfg_carried <= 1'b0;
      end else if (cfg_wait & cfg_start & cfg_idle) begin
        cfg_carried <= 1'b1;
      end
    end
  end

  vrc_cdc_handshake #(
    .FWD_WIDTH (49),
    .BWD_WIDTH (1)
  ) u_cfg_handshake (
    .src_clk      (pclk),
    .src_rst_n    (apb_rst_n),
    .src_start    (cfg_start),
    .src_abort    (!core_ready),
    .src_fwd_data ({t_far, step_limit, density_hi, density_lo}),
    .src_idle     (cfg_idle),
    .src_done     (cfg_done),
    .src_bwd_data (),
    .dst_clk      (clk),
    .dst_rst_n    (core_rst_n),
    .dst_take     (cfg_take),
    .dst_fwd_hold (),
    .dst_fwd_data (cfg_word),
    .dst_bwd_data (1'b0)
  );

  assign cfg_density_lo = cfg_word[7:0];
  assign cfg_density_hi = cfg_word[15:8];
  assign cfg_step_limit = cfg_word[24:16];
  assign cfg_t_far = cfg_word[48:25];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_valid <= 1'b0;
    end else if (cfg_take) begin
      cfg_valid <= 1'b1;
    end
  end

  // Status polling; a read of a core register waits for an answer it asked for itself
  assign status_select = (access & is_core_read & !pready_q) ? snap_select : SNAP_STATUS;
  assign status_start = core_ready;

  vrc_cdc_handshake #(
    .FWD_WIDTH (3),
    .BWD_WIDTH (38)
  ) u_status_handshake (
    .src_clk      (pclk),
    .src_rst_n    (apb_rst_n),
    .src_start    (status_start),
    .src_abort    (!core_ready),
    .src_fwd_data (status_select),
    .src_idle     (status_idle),
    .src_done     (status_done),
    .src_bwd_data (status_answer),
    .dst_clk      (clk),
    .dst_rst_n    (core_rst_n),
    .dst_take     (status_take),
    .dst_fwd_hold (status_select_hold),
    .dst_fwd_data (status_select_unused),
    .dst_bwd_data (status_reply)
  );

  // Core side: snapshot and pending events
  assign status_word = {tile_count, 8'd0, 6'd0, cfg_valid, tile_in_progress};

  always_comb begin
    case (status_select_hold)
      SNAP_SAMPLES: snapshot = tile_samples;
      SNAP_SKIPS:   snapshot = tile_skips;
      SNAP_LOOKUPS: snapshot = tile_lookups;
      SNAP_REPLAYS: snapshot = tile_replays;
      SNAP_CYCLES:  snapshot = tile_cycles;
      default:      snapshot = status_word;
    endcase
  end

  assign status_reply = {pending_done, pending_error, snapshot};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pending_done <= 1'b0;
      pending_error <= 5'b00000;
    end else if (status_take) begin
      pending_done <= event_tile_done;
      pending_error <= event_error;
    end else begin
      pending_done <= pending_done | event_tile_done;
      pending_error <= pending_error | event_error;
    end
  end

endmodule
