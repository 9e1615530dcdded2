// Tile sequencing and counters
module vrc_tile_ctrl (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cfg_valid,
  input  logic [7:0]       cfg_density_lo,
  input  logic [7:0]       cfg_density_hi,
  input  logic [8:0]       cfg_step_limit,
  input  logic [23:0]      cfg_t_far,
  output logic [7:0]       work_density_lo,
  output logic [7:0]       work_density_hi,
  output logic [8:0]       work_step_limit,
  output logic [23:0]      work_t_far,
  input  logic             bist_hold,
  output logic             port_enable,
  output logic             fill_reopen,
  output logic             ray_reopen,
  output logic             depth_reopen,
  output logic             dispatch_enable,
  input  logic             fill_first_accept,
  input  logic             fill_last_accept,
  input  logic             fill_last_sent,
  input  logic             fill_idle,
  input  logic [3:0]       part_busy,
  input  logic [3:0][2:0]  part_error,
  input  logic             ray_sent,
  input  logic             ray_last_sent,
  input  logic [3:0]       arrive_valid,
  input  logic [3:0][95:0] arrive_data,
  input  logic             resolved,
  input  logic             merge_busy,
  output logic             merge_enable,
  input  logic             depth_complete,
  input  logic             depth_error_short,
  input  logic             depth_error_long,
  output logic             read_start,
  input  logic             read_done,
  input  logic             first_beat_valid,
  input  logic             tile_done,
  output logic             tile_in_progress,
  output logic [15:0]      tile_count,
  output logic [31:0]      tile_samples,
  output logic [31:0]      tile_skips,
  output logic [31:0]      tile_lookups,
  output logic [31:0]      tile_replays,
  output logic [31:0]      tile_cycles,
  output logic             event_tile_done,
  output logic [4:0]       event_error
);

  typedef enum logic [2:0] {
    WAIT_START = 3'd0,
    FILL       = 3'd1,
    SETTLE     = 3'd2,
    MARCH      = 3'd3,
    DRAIN      = 3'd4
  } phase_t;

  phase_t      phase;
  logic [2:0]  settle_count;
  logic [15:0] in_flight;
  logic        start_tile;
  logic        cfg_frozen;
  logic        tile_resolved;
  logic        buffer_behind;
  logic        reading;
  logic [1:0]  tiles_open;
  logic [1:0]  tiles_open_up;
  logic [1:0]  tiles_open_down;
  logic [2:0]  fill_error;
  logic [2:0]  fill_error_seen;

  logic        tile_low_full;
  logic        fill_last_seen;
  logic        fill_parity;
  logic        result_parity;
  logic [1:0]  timing;
  logic [31:0] cycle_count [2];
  logic [6:0]  ones_below [2];
  logic [6:0]  ones_next [2];

  logic [3:0][8:0] message_samples;
  logic [3:0][7:0] message_skips;
  logic [3:0][7:0] message_lookups;
  logic [3:0][7:0] message_replays;
  logic [1:0][9:0] pair_samples;
  logic [1:0][8:0] pair_skips;
  logic [1:0][8:0] pair_lookups;
  logic [1:0][8:0] pair_replays;
  logic [10:0] cycle_samples;
  logic [9:0]  cycle_skips;
  logic [9:0]  cycle_lookups;
  logic [9:0]  cycle_replays;
  logic [31:0] sum_samples;
  logic [31:0] sum_skips;
  logic [31:0] sum_lookups;
  logic [31:0] sum_replays;

  // A new tile's fill opens once the previous tile is resolved and every partition is idle
  assign start_tile = (phase == WAIT_START) & cfg_valid & !bist_hold & (part_busy == 4'b0000);
  assign tile_resolved = (phase == DRAIN) & (in_flight == 16'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= WAIT_START;
      settle_count <= 3'd0;
      port_enable <= 1'b0;
      fill_reopen <= 1'b0;
      ray_reopen <= 1'b0;
    end else begin
      port_enable <= cfg_valid & !bist_hold;
      fill_reopen <= start_tile;
      ray_reopen <= (phase == FILL) & fill_last_sent;
      case (phase)
        WAIT_START: begin
          if (start_tile) begin
            phase <= FILL;
          end
        end
        FILL: begin
          settle_count <= 3'd0;
          if (fill_last_sent) begin
            phase <= SETTLE;
          end
        end
        // Let the last fill beats reach the partitions and their busy flags come back
        SETTLE: begin
          if (!fill_idle) begin
            settle_count <= 3'd0;
          end else if (settle_count != 3'd4) begin
            settle_count <= settle_count + 3'd1;
          end else if (part_busy == 4'b0000) begin
            phase <= MARCH;
          end
        end
        MARCH: begin
          if (ray_last_sent) begin
            phase <= DRAIN;
          end
        end
        default: begin
          if (tile_resolved) begin
            phase <= WAIT_START;
          end
        end
      endcase
    end
  end

  assign dispatch_enable = (phase == MARCH);

  // Hold the configuration from a tile's first fill beat until the tile resolves, and follow the
  // transferred values between tiles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_frozen <= 1'b0;
    end else if (tile_resolved) begin
      cfg_frozen <= 1'b0;
    end else if (fill_first_accept) begin
      cfg_frozen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!cfg_frozen) begin
      work_density_lo <= cfg_density_lo;
      work_density_hi <= cfg_density_hi;
      work_step_limit <= cfg_step_limit;
      work_t_far <= cfg_t_far;
    end
  end

  // Rays dispatched and not yet through the merge write stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 16'd0;
    end else begin
      in_flight <= in_flight + 16'(ray_sent) - 16'(resolved);
    end
  end

  // The buffer still holds the previous tile from its resolution to its read start; the next
  // tile's hits and misses are held back for that time.
  assign read_start = buffer_behind & depth_complete & !merge_busy & !reading & !bist_hold;
  assign merge_enable = !buffer_behind;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_behind <= 1'b0;
      reading <= 1'b0;
      depth_reopen <= 1'b0;
    end else begin
      if (tile_resolved) begin
        buffer_behind <= 1'b1;
      end else if (read_start) begin
        buffer_behind <= 1'b0;
      end
      if (read_start) begin
        reading <= 1'b1;
      end else if (read_done) begin
        reading <= 1'b0;
      end
      depth_reopen <= read_done;
    end
  end

  // Tiles started and finished; the fill port only selects the next count
  assign tiles_open_up = tiles_open + 2'd1 - 2'(tile_done);
  assign tiles_open_down = tiles_open - 2'(tile_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tiles_open <= 2'd0;
      tile_count <= 16'd0;
      tile_low_full <= 1'b0;
      event_tile_done <= 1'b0;
    end else begin
      tiles_open <= fill_first_accept ? tiles_open_up : tiles_open_down;
      tile_count[7:0] <= tile_count[7:0] + 8'(tile_done);
      tile_low_full <= tile_done ? (tile_count[7:0] == 8'hFE) : (tile_count[7:0] == 8'hFF);
      if (tile_done & tile_low_full) begin
        tile_count[15:8] <= tile_count[15:8] + 8'd1;
      end
      event_tile_done <= tile_done;
    end
  end

  assign tile_in_progress = (tiles_open != 2'd0);

  // Fill errors are held by the partitions until the next fill; a rising flag is a new error
  always_comb begin
    fill_error = 3'b000;
    for (int i = 0; i < 4; i++) begin
      fill_error = fill_error | part_error[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_error_seen <= 3'b000;
      event_error <= 5'b00000;
    end else begin
      fill_error_seen <= fill_error;
      event_error <= {depth_error_long, depth_error_short, fill_error & ~fill_error_seen};
    end
  end

  // Cycles from the last fill beat to the first result beat; two tiles can overlap. The fill event is
  // registered to keep the fill port off the counters, and the count then starts at 2, not 1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_last_seen <= 1'b0;
      fill_parity <= 1'b0;
      result_parity <= 1'b0;
      timing <= 2'b00;
      tile_cycles <= 32'd0;
    end else begin
      fill_last_seen <= fill_last_accept;
      for (int p = 0; p < 2; p++) begin
        if (fill_last_seen & (fill_parity == 1'(p))) begin
          timing[p] <= 1'b1;
        end else if (first_beat_valid & (result_parity == 1'(p))) begin
          timing[p] <= 1'b0;
        end
      end
      if (fill_last_seen) begin
        fill_parity <= !fill_parity;
      end
      if (first_beat_valid) begin
        result_parity <= !result_parity;
        tile_cycles <= cycle_count[result_parity];
      end
    end
  end

  // Count in nibbles. Nibble k steps when nibbles 0 to k-1 read all ones, which ones_below holds
  // in a register, so no carry runs further than four bits.
  for (genvar p = 0; p < 2; p++) begin : g_ones
    assign ones_next[p][0] = (cycle_count[p][3:0] == 4'hE);
    for (genvar k = 1; k < 7; k++) begin : g_nibble
      assign ones_next[p][k] = (cycle_count[p][3:0] == 4'hE) & (&cycle_count[p][4*k+3:4]);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (fill_last_seen & (fill_parity == 1'(p))) begin
        cycle_count[p] <= 32'd2;
        ones_below[p] <= 7'd0;
      end else if (timing[p]) begin
        cycle_count[p][3:0] <= cycle_count[p][3:0] + 4'd1;
        for (int k = 1; k < 8; k++) begin
          if (ones_below[p][k - 1]) begin
            cycle_count[p][4*k +: 4] <= cycle_count[p][4*k +: 4] + 4'd1;
          end
        end
        ones_below[p] <= ones_next[p];
      end
    end
  end

  // Per-tile sums of the hit message counters, in three stages
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      message_samples[i] = arrive_valid[i] ? arrive_data[i][71:63] : 9'd0;
      message_skips[i] = arrive_valid[i] ? arrive_data[i][79:72] : 8'd0;
      message_lookups[i] = arrive_valid[i] ? arrive_data[i][87:80] : 8'd0;
      message_replays[i] = arrive_valid[i] ? arrive_data[i][95:88] : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_samples <= '0;
      pair_skips <= '0;
      pair_lookups <= '0;
      pair_replays <= '0;
      cycle_samples <= 11'd0;
      cycle_skips <= 10'd0;
      cycle_lookups <= 10'd0;
      cycle_replays <= 10'd0;
      sum_samples <= 32'd0;
      sum_skips <= 32'd0;
      sum_lookups <= 32'd0;
      sum_replays <= 32'd0;
      tile_samples <= 32'd0;
      tile_skips <= 32'd0;
      tile_lookups <= 32'd0;
      tile_replays <= 32'd0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        pair_samples[h] <= 10'(message_samples[2*h]) + 10'(message_samples[2*h + 1]);
        pair_skips[h] <= 9'(message_skips[2*h]) + 9'(message_skips[2*h + 1]);
        pair_lookups[h] <= 9'(message_lookups[2*h]) + 9'(message_lookups[2*h + 1]);
        pair_replays[h] <= 9'(message_replays[2*h]) + 9'(message_replays[2*h + 1]);
      end
      cycle_samples <= 11'(pair_samples[0]) + 11'(pair_samples[1]);
      cycle_skips <= 10'(pair_skips[0]) + 10'(pair_skips[1]);
      cycle_lookups <= 10'(pair_lookups[0]) + 10'(pair_lookups[1]);
      cycle_replays <= 10'(pair_replays[0]) + 10'(pair_replays[1]);
      // Every message of a tile arrives at least six cycles before the tile resolves.
      if (tile_resolved) begin
        tile_samples <= sum_samples;
        tile_skips <= sum_skips;
        tile_lookups <= sum_lookups;
        tile_replays <= sum_replays;
        sum_samples <= 32'(cycle_samples);
        sum_skips <= 32'(cycle_skips);
        sum_lookups <= 32'(cycle_lookups);
        sum_replays <= 32'(cycle_replays);
      end else begin
        sum_samples <= sum_samples + 32'(cycle_samples);
        sum_skips <= sum_skips + 32'(cycle_skips);
        sum_lookups <= sum_lookups + 32'(cycle_lookups);
        sum_replays <= sum_replays + 32'(cycle_replays);
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      no_read_with_merge_busy: assert (!(read_start && merge_busy));
      no_resolve_behind: assert (!(tile_resolved && buffer_behind));
    end
  end

endmodule
