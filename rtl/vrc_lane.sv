// March lane
module vrc_lane
  import vrc_pkg::*;
  import vrc_lane_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         insert_valid,
  input  ray_state_t   insert_ray,
  output logic [3:0]   inflight,
  input  logic [63:0]  occ16,
  input  logic [511:0] occ8,
  input  logic [7:0]   cfg_density_lo,
  input  logic [7:0]   cfg_density_hi,
  input  logic [8:0]   cfg_step_limit,
  input  logic [23:0]  cfg_t_far,
  output logic         req_bank_valid,
  output logic [2:0]   req_bank,
  output logic [7:0]   req_bank_addr,
  output logic         req_map_valid,
  output logic [1:0]   req_map,
  output logic [7:0]   req_map_addr,
  input  logic         grant,
  input  logic [63:0]  bank_rdata,
  input  logic [31:0]  map_rdata,
  output logic         hit_valid,
  output logic [95:0]  hit_data,
  input  logic         hit_ready,
  output logic         busy
);

  // Lane clock
  logic [ENTRIES-1:0] occupied;
  logic               lane_enable;
  logic               lane_clk;

  assign lane_enable = !rst_n | insert_valid | (|occupied);

  vrc_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gclk        (lane_clk)
  );

  // Ray table status
  logic [ENTRIES-1:0] issued;
  logic [ENTRIES-1:0] retired;
  logic [ENTRIES-1:0] insert_onehot;
  logic [ENTRIES-1:0] issue_onehot;
  logic [ENTRIES-1:0] writeback_onehot;
  logic [ENTRIES-1:0] retire_onehot;
  logic [ENTRIES-1:0] free_onehot;
  logic               accept;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      occupied <= '0;
      issued <= '0;
      retired <= '0;
      inflight <= '0;
    end else begin
      occupied <= (occupied | insert_onehot) & ~free_onehot;
      issued <= (issued | issue_onehot) & ~writeback_onehot;
      retired <= (retired | retire_onehot) & ~free_onehot;
      inflight <= inflight + 4'(insert_valid) - 4'(accept);
    end
  end

  assign busy = |occupied;

  // Insert into the lowest free entry
  assign insert_onehot = insert_valid ? lowest_bit(~occupied) : '0;

  // Ray table fields
  logic [9:0]       entry_pixel [ENTRIES];
  logic             entry_outside [ENTRIES];
  logic [2:0]       entry_positive [ENTRIES];
  logic [2:0][23:0] entry_tdelta [ENTRIES];
  logic [2:0][5:0]  entry_voxel [ENTRIES];
  logic [2:0][23:0] entry_tmax [ENTRIES];
  logic [23:0]      entry_time [ENTRIES];
  logic [63:0]      entry_word [ENTRIES];
  logic [2:0]       entry_word_tag [ENTRIES];
  step_state_t      entry_state [ENTRIES];

  // Write ports, the word cache from S5 and the rest from S6
  logic [ENTRIES-1:0] word_write_onehot;
  logic [63:0]        next_word;
  logic [2:0]         next_word_tag;
  logic               write_position;
  logic [2:0][5:0]    next_voxel;
  logic [2:0][23:0]   next_tmax;
  logic [23:0]        next_time;
  step_state_t        next_state;

  // Table entries, one clock gate per field group.
  // Fields are grouped by the events that write them, so that no field needs a hold multiplexer.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic constant_clk;
    logic position_clk;
    logic word_clk;
    logic state_clk;

    vrc_clock_gate u_constant_gate (
      .clk         (lane_clk),
      .enable      (insert_onehot[e]),
      .test_enable (scan_en),
      .gclk        (constant_clk)
    );

    vrc_clock_gate u_position_gate (
      .clk         (lane_clk),
      .enable      (insert_onehot[e] | (writeback_onehot[e] & write_position)),
      .test_enable (scan_en),
      .gclk        (position_clk)
    );

    vrc_clock_gate u_word_gate (
      .clk         (lane_clk),
      .enable      (word_write_onehot[e]),
      .test_enable (scan_en),
      .gclk        (word_clk)
    );

    vrc_clock_gate u_state_gate (
      .clk         (lane_clk),
      .enable      (insert_onehot[e] | writeback_onehot[e]),
      .test_enable (scan_en),
      .gclk        (state_clk)
    );

    logic [9:0]       pixel;
    logic             outside;
    logic [2:0]       positive;
    logic [2:0][23:0] tdelta;
    logic [2:0][5:0]  voxel;
    logic [2:0][23:0] tmax;
    logic [23:0]      time_entry;
    logic [63:0]      word;
    logic [2:0]       word_tag;
    step_state_t      state;

    always_ff @(posedge constant_clk) begin
      pixel <= insert_ray.pixel;
      outside <= insert_ray.outside;
      positive <= insert_ray.positive;
      tdelta <= insert_ray.tdelta;
    end

    always_ff @(posedge position_clk) begin
      if (insert_onehot[e]) begin
        voxel <= insert_ray.voxel;
        tmax <= insert_ray.tmax;
        time_entry <= '0;
      end else begin
        voxel <= next_voxel;
        tmax <= next_tmax;
        time_entry <= next_time;
      end
    end

    always_ff @(posedge word_clk) begin
      word <= next_word;
      word_tag <= next_word_tag;
    end

    always_ff @(posedge state_clk) begin
      if (insert_onehot[e]) begin
        state <= '0;
      end else begin
        state <= next_state;
      end
    end

    assign entry_pixel[e] = pixel;
    assign entry_outside[e] = outside;
    assign entry_positive[e] = positive;
    assign entry_tdelta[e] = tdelta;
    assign entry_voxel[e] = voxel;
    assign entry_tmax[e] = tmax;
    assign entry_time[e] = time_entry;
    assign entry_word[e] = word;
    assign entry_word_tag[e] = word_tag;
    assign entry_state[e] = state;
  end

  // S0 issue
  logic [ENTRIES-1:0] ready;
  logic [ENTRIES-1:0] ready_after;
  logic [ENTRIES-1:0] issue_mask;
  logic               issue_valid;

  assign ready = occupied & ~issued & ~retired;
  assign ready_after = ready & issue_mask;
  assign issue_onehot = (|ready_after) ? lowest_bit(ready_after) : lowest_bit(ready);
  assign issue_valid = |ready;

  // Move the round-robin pointer past the winner
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      issue_mask <= '1;
    end else if (issue_valid) begin
      issue_mask <= ~((issue_onehot << 1) - 1'b1);
    end
  end

  // S1 classify
  logic               s1_valid;
  logic [ENTRIES-1:0] s1_onehot;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      s1_onehot <= '0;
    end else begin
      s1_onehot <= issue_onehot;
    end
  end

  // Read the entry, which holds still while it is in the pipeline
  logic [2:0][5:0]  s1_voxel;
  logic [2:0]       s1_positive;
  logic [2:0][23:0] s1_tmax;
  logic [2:0][23:0] s1_tdelta;
  logic             s1_outside;
  logic [7:0]       s1_slot;
  logic             s1_slot_valid;
  logic             s1_word_valid;
  logic [2:0]       s1_word_tag;
  logic [63:0]      s1_word;
  logic [2:0]       s1_index;
  logic [7:0]       s1_word_byte;

  always_comb begin
    s1_voxel = '0;
    s1_positive = '0;
    s1_tmax = '0;
    s1_tdelta = '0;
    s1_outside = 1'b0;
    s1_slot = '0;
    s1_slot_valid = 1'b0;
    s1_word_valid = 1'b0;
    s1_word_tag = '0;
    s1_word = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      s1_voxel = s1_voxel | (s1_onehot[e] ? entry_voxel[e] : '0);
      s1_positive = s1_positive | (s1_onehot[e] ? entry_positive[e] : '0);
      s1_tmax = s1_tmax | (s1_onehot[e] ? entry_tmax[e] : '0);
      s1_tdelta = s1_tdelta | (s1_onehot[e] ? entry_tdelta[e] : '0);
      s1_outside = s1_outside | (s1_onehot[e] & entry_outside[e]);
      s1_slot = s1_slot | (s1_onehot[e] ? entry_state[e].slot : '0);
      s1_slot_valid = s1_slot_valid | (s1_onehot[e] & entry_state[e].slot_valid);
      s1_word_valid = s1_word_valid | (s1_onehot[e] & entry_state[e].word_valid);
      s1_word_tag = s1_word_tag | (s1_onehot[e] ? entry_word_tag[e] : '0);
      s1_word = s1_word | (s1_onehot[e] ? entry_word[e] : '0);
    end
  end

  assign s1_index = encode_entry(s1_onehot);
  assign s1_word_byte = s1_word[8 * {s1_voxel[2][0], s1_voxel[1][0], s1_voxel[0][0]} +: 8];

  // Look up occupancy at 16 and 8 voxels
  logic       occupied16;
  logic       occupied8;
  step_kind_t s1_kind;
  logic       skip16;
  logic       skip8;
  logic       skip4;
  logic [3:0] s1_mask;

  assign occupied16 = occ16[{s1_voxel[2][5:4], s1_voxel[1][5:4], s1_voxel[0][5:4]}];
  assign occupied8 = occ8[{s1_voxel[2][5:3], s1_voxel[1][5:3], s1_voxel[0][5:3]}];

  // Classify the step
  assign skip16 = !s1_outside & !occupied16;
  assign skip8 = !s1_outside & occupied16 & !occupied8;
  assign skip4 = !s1_outside & occupied16 & occupied8 & s1_slot_valid & (s1_slot == 8'hFF);
  assign s1_kind.outside = s1_outside;
  assign s1_kind.skip = skip16 | skip8 | skip4;
  assign s1_kind.lookup = !s1_outside & occupied16 & occupied8 & !s1_slot_valid;
  assign s1_kind.sample = !s1_outside & occupied16 & occupied8 & s1_slot_valid & (s1_slot != 8'hFF);
  assign s1_mask = {skip16, skip16 | skip8, skip16 | skip8 | skip4, skip16 | skip8 | skip4};

  // Boundary of each level on every axis, chosen once the occupancy is known
  logic [2:0][23:0] s1_limit;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      logic [3:0]  mirror;
      logic [27:0] part0;
      logic [27:0] part1;
      logic [27:0] part2;
      logic [27:0] part3;
      logic [27:0] level4;
      logic [27:0] level8;
      logic [27:0] level16;
      mirror = s1_positive[axis] ? ~s1_voxel[axis][3:0] : s1_voxel[axis][3:0];
      part0 = mirror[0] ? {4'b0, s1_tdelta[axis]} : '0;
      part1 = mirror[1] ? {3'b0, s1_tdelta[axis], 1'b0} : '0;
      part2 = mirror[2] ? {2'b0, s1_tdelta[axis], 2'b0} : '0;
      part3 = mirror[3] ? {1'b0, s1_tdelta[axis], 3'b0} : '0;
      level4 = {4'b0, s1_tmax[axis]} + part0 + part1;
      level8 = {4'b0, s1_tmax[axis]} + part0 + part1 + part2;
      level16 = {4'b0, s1_tmax[axis]} + part0 + part1 + part2 + part3;
      if (skip16) begin
        s1_limit[axis] = saturate(level16);
      end else if (skip8) begin
        s1_limit[axis] = saturate(level8);
      end else if (skip4) begin
        s1_limit[axis] = saturate(level4);
      end else begin
        s1_limit[axis] = s1_tmax[axis];
      end
    end
  end

  // Check the word cache
  logic s1_word_hit;

  assign s1_word_hit = s1_word_valid & (s1_word_tag == {s1_voxel[2][1], s1_voxel[1][1], s1_voxel[0][1]});

  // S2 select
  logic             s2_valid;
  logic [2:0]       s2_index;
  step_kind_t       s2_kind;
  logic [3:0]       s2_mask;
  logic [2:0][23:0] s2_limit;
  logic [2:0][23:0] s2_tmax;
  logic [2:0][23:0] s2_tdelta;
  logic [2:0][5:0]  s2_voxel;
  logic [2:0]       s2_positive;
  logic [7:0]       s2_slot;
  logic             s2_word_hit;
  logic [7:0]       s2_word_byte;
  logic             stage2_clk;

  vrc_clock_gate u_stage2_gate (
    .clk         (lane_clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gclk        (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    s2_index <= s1_index;
    s2_kind <= s1_kind;
    s2_mask <= s1_mask;
    s2_limit <= s1_limit;
    s2_tmax <= s1_tmax;
    s2_tdelta <= s1_tdelta;
    s2_voxel <= s1_voxel;
    s2_positive <= s1_positive;
    s2_slot <= s1_slot;
    s2_word_hit <= s1_word_hit;
    s2_word_byte <= s1_word_byte;
  end

  // Compare the three axes, ties to x then y
  logic       x_before_y;
  logic       x_before_z;
  logic       y_before_z;
  logic [2:0] s2_axis;
  logic [23:0] s2_time;

  assign x_before_y = s2_limit[0] <= s2_limit[1];
  assign x_before_z = s2_limit[0] <= s2_limit[2];
  assign y_before_z = s2_limit[1] <= s2_limit[2];
  assign s2_axis[0] = x_before_y & x_before_z;
  assign s2_axis[1] = !x_before_y & y_before_z;
  assign s2_axis[2] = !(x_before_y & x_before_z) & !(!x_before_y & y_before_z);

  always_comb begin
    s2_time = '0;
    for (int axis = 0; axis < 3; axis++) begin
      s2_time = s2_time | (s2_axis[axis] ? s2_limit[axis] : '0);
    end
  end

  // Start the boundary count of every axis eight crossings ahead
  logic [2:0][23:0] eighth_boundary;
  logic [2:0]       eighth_over;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      logic [27:0] sum;
      sum = {4'b0, s2_tmax[axis]} + {1'b0, s2_tdelta[axis], 3'b0};
      eighth_boundary[axis] = sum[23:0];
      eighth_over[axis] = |sum[27:24];
    end
  end

  // Route the two other axes, first is x or y, second is y or z
  logic [1:0][1:0] other_axis;

  assign other_axis[0] = s2_axis[0] ? 2'd1 : 2'd0;
  assign other_axis[1] = s2_axis[2] ? 2'd1 : 2'd2;

  // S3 advance
  logic             s3_valid;
  logic [2:0]       s3_index;
  step_kind_t       s3_kind;
  logic [3:0]       s3_mask;
  logic [2:0]       s3_axis;
  logic [23:0]      s3_time;
  logic [23:0]      s3_tdelta_axis;
  logic [2:0][5:0]  s3_voxel;
  logic [2:0]       s3_positive;
  logic [7:0]       s3_slot;
  logic             s3_word_hit;
  logic [7:0]       s3_word_byte;
  logic [1:0][23:0] s3_other_tmax;
  logic [1:0][23:0] s3_other_tdelta;
  logic [1:0][23:0] s3_other_eighth;
  logic [1:0]       s3_other_over;
  logic [1:0][5:0]  s3_other_voxel;
  logic [1:0]       s3_other_positive;
  logic             stage3_clk;

  vrc_clock_gate u_stage3_gate (
    .clk         (lane_clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gclk        (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    s3_index <= s2_index;
    s3_kind <= s2_kind;
    s3_mask <= s2_mask;
    s3_axis <= s2_axis;
    s3_time <= s2_time;
    s3_voxel <= s2_voxel;
    s3_positive <= s2_positive;
    s3_slot <= s2_slot;
    s3_word_hit <= s2_word_hit;
    s3_word_byte <= s2_word_byte;
    s3_tdelta_axis <= (s2_axis[0] ? s2_tdelta[0] : '0) | (s2_axis[1] ? s2_tdelta[1] : '0) | (s2_axis[2] ? s2_tdelta[2] : '0);
    for (int other = 0; other < 2; other++) begin
      s3_other_tmax[other] <= s2_tmax[other_axis[other]];
      s3_other_tdelta[other] <= s2_tdelta[other_axis[other]];
      s3_other_eighth[other] <= eighth_boundary[other_axis[other]];
      s3_other_over[other] <= eighth_over[other_axis[other]];
      s3_other_voxel[other] <= s2_voxel[other_axis[other]];
      s3_other_positive[other] <= s2_positive[other_axis[other]];
    end
  end

  // Step the selected axis past the level cell
  logic [5:0]  voxel_axis;
  logic        positive_axis;
  logic [6:0]  grown;
  logic [6:0]  shrunk;
  logic [6:0]  s3_next_axis;
  logic        s3_exit;
  logic        s3_far;
  logic [24:0] tmax_axis_sum;
  logic [23:0] s3_next_tmax_axis;

  always_comb begin
    voxel_axis = '0;
    for (int axis = 0; axis < 3; axis++) begin
      voxel_axis = voxel_axis | (s3_axis[axis] ? s3_voxel[axis] : '0);
    end
  end

  assign positive_axis = |(s3_axis & s3_positive);
  assign grown = {1'b0, voxel_axis | {2'b0, s3_mask}} + 7'd1;
  assign shrunk = {1'b0, voxel_axis & ~{2'b0, s3_mask}} - 7'd1;
  assign s3_next_axis = positive_axis ? grown : shrunk;
  assign s3_exit = s3_next_axis[6];
  assign s3_far = s3_time >= cfg_t_far;
  assign tmax_axis_sum = {1'b0, s3_time} + {1'b0, s3_tdelta_axis};
  assign s3_next_tmax_axis = tmax_axis_sum[24] ? 24'hFFFFFF : tmax_axis_sum[23:0];

  // Form the bank request of a sample
  logic [2:0] s3_subcube;
  logic [2:0] s3_byte_index;
  logic       need_bank;

  assign s3_subcube = {s3_voxel[2][1], s3_voxel[1][1], s3_voxel[0][1]};
  assign s3_byte_index = {s3_voxel[2][0], s3_voxel[1][0], s3_voxel[0][0]};
  assign need_bank = s3_kind.sample & !s3_word_hit;

  // Form the map request of a lookup, or of a sample that enters another brick
  logic [2:0][3:0] map_brick;
  logic            s3_new_brick;
  logic            need_map;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      map_brick[axis] = (s3_axis[axis] & s3_kind.sample) ? s3_next_axis[5:2] : s3_voxel[axis][5:2];
    end
  end

  assign s3_new_brick = s3_next_axis[6:2] != {1'b0, voxel_axis[5:2]};
  assign need_map = s3_kind.lookup | (s3_kind.sample & s3_new_brick & !s3_exit);

  // Count boundaries of the other axes, bit 3 from the precomputed eighth
  follow_axis_t [1:0] s3_follow;

  always_comb begin
    for (int other = 0; other < 2; other++) begin
      logic below;
      below = !s3_other_over[other] & (s3_other_eighth[other] < s3_time);
      s3_follow[other].tdelta = s3_other_tdelta[other];
      s3_follow[other].positive = s3_other_positive[other];
      s3_follow[other].crossed = s3_other_tmax[other] < s3_time;
      s3_follow[other].boundary = below ? s3_other_eighth[other] : s3_other_tmax[other];
      if (below) begin
        s3_follow[other].voxel = s3_other_positive[other] ? s3_other_voxel[other] + 6'd8 : s3_other_voxel[other] - 6'd8;
      end else begin
        s3_follow[other].voxel = s3_other_voxel[other];
      end
    end
  end

  // S4 request
  logic               s4_valid;
  logic [2:0]         s4_index;
  step_kind_t         s4_kind;
  logic [2:0]         s4_axis;
  logic [23:0]        s4_time;
  logic               s4_exit;
  logic               s4_far;
  logic               s4_new_brick;
  logic [5:0]         s4_next_axis;
  logic [23:0]        s4_next_tmax_axis;
  logic               s4_word_hit;
  logic [7:0]         s4_word_byte;
  logic [2:0]         s4_subcube;
  logic [2:0]         s4_byte_index;
  logic [1:0]         s4_map_byte;
  follow_axis_t [1:0] s4_follow;
  logic [3:0]         s4_mask;
  logic [1:0][5:0]    s4_other_voxel;
  logic               stage4_clk;

  vrc_clock_gate u_stage4_gate (
    .clk         (lane_clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gclk        (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    s4_index <= s3_index;
    s4_kind <= s3_kind;
    s4_axis <= s3_axis;
    s4_time <= s3_time;
    s4_exit <= s3_exit;
    s4_far <= s3_far;
    s4_new_brick <= s3_new_brick;
    s4_next_axis <= s3_next_axis[5:0];
    s4_next_tmax_axis <= s3_next_tmax_axis;
    s4_word_hit <= s3_word_hit;
    s4_word_byte <= s3_word_byte;
    s4_subcube <= s3_subcube;
    s4_byte_index <= s3_byte_index;
    s4_map_byte <= map_brick[0][3:2];
    s4_follow <= s3_follow;
    s4_mask <= s3_mask;
    s4_other_voxel <= s3_other_voxel;
    req_bank <= s3_subcube ^ slot_hash(s3_slot);
    req_bank_addr <= s3_slot;
    req_map <= map_brick[0][1:0] ^ map_brick[1][1:0] ^ map_brick[2][1:0];
    req_map_addr <= {map_brick[2], map_brick[1]};
  end

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      req_bank_valid <= 1'b0;
      req_map_valid <= 1'b0;
    end else begin
      req_bank_valid <= s3_valid & need_bank;
      req_map_valid <= s3_valid & need_map;
    end
  end

  // Count boundary bit 2
  follow_axis_t [1:0] s4_follow_next;

  always_comb begin
    for (int other = 0; other < 2; other++) begin
      s4_follow_next[other] = follow_step(s4_follow[other], s4_time, 2);
    end
  end

  // S5 data
  logic               s5_valid;
  logic [2:0]         s5_index;
  step_kind_t         s5_kind;
  logic [2:0]         s5_axis;
  logic [23:0]        s5_time;
  logic               s5_exit;
  logic               s5_far;
  logic               s5_new_brick;
  logic [5:0]         s5_next_axis;
  logic [23:0]        s5_next_tmax_axis;
  logic               s5_word_hit;
  logic [7:0]         s5_word_byte;
  logic [2:0]         s5_subcube;
  logic [2:0]         s5_byte_index;
  logic [1:0]         s5_map_byte;
  logic               s5_lost;
  logic               s5_bank_read;
  follow_axis_t [1:0] s5_follow;
  logic [3:0]         s5_mask;
  logic [1:0][5:0]    s5_other_voxel;
  logic               stage5_clk;

  vrc_clock_gate u_stage5_gate (
    .clk         (lane_clk),
    .enable      (s4_valid),
    .test_enable (scan_en),
    .gclk        (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    s5_index <= s4_index;
    s5_kind <= s4_kind;
    s5_axis <= s4_axis;
    s5_time <= s4_time;
    s5_exit <= s4_exit;
    s5_far <= s4_far;
    s5_new_brick <= s4_new_brick;
    s5_next_axis <= s4_next_axis;
    s5_next_tmax_axis <= s4_next_tmax_axis;
    s5_word_hit <= s4_word_hit;
    s5_word_byte <= s4_word_byte;
    s5_subcube <= s4_subcube;
    s5_byte_index <= s4_byte_index;
    s5_map_byte <= s4_map_byte;
    s5_lost <= (req_bank_valid | req_map_valid) & !grant;
    s5_bank_read <= req_bank_valid & grant;
    s5_follow <= s4_follow_next;
    s5_mask <= s4_mask;
    s5_other_voxel <= s4_other_voxel;
  end

  // Fill the word cache of a sample that stays in its brick.
  // The word is written a cycle ahead of the write-back, and a ray that retires never reads it.
  logic [ENTRIES-1:0] s5_onehot;

  always_comb begin
    s5_onehot = '0;
    s5_onehot[s5_index] = 1'b1;
  end

  assign word_write_onehot = (s5_valid & s5_bank_read & !s5_new_brick) ? s5_onehot : '0;
  assign next_word = bank_rdata;
  assign next_word_tag = s5_subcube;

  // Pick the density byte and the map entry
  logic [7:0] s5_density;
  logic [7:0] s5_map_entry;

  assign s5_density = s5_word_hit ? s5_word_byte : bank_rdata[8 * s5_byte_index +: 8];
  assign s5_map_entry = map_rdata[8 * s5_map_byte +: 8];

  // Count boundary bit 1
  follow_axis_t [1:0] s5_follow_next;

  always_comb begin
    for (int other = 0; other < 2; other++) begin
      s5_follow_next[other] = follow_step(s5_follow[other], s5_time, 1);
    end
  end

  // S6 write back
  logic               s6_valid;
  logic [2:0]         s6_index;
  step_kind_t         s6_kind;
  logic [2:0]         s6_axis;
  logic [23:0]        s6_time;
  logic               s6_exit;
  logic               s6_far;
  logic               s6_new_brick;
  logic [5:0]         s6_next_axis;
  logic [23:0]        s6_next_tmax_axis;
  logic               s6_lost;
  logic [7:0]         s6_density;
  logic [7:0]         s6_map_entry;
  follow_axis_t [1:0] s6_follow;
  logic [3:0]         s6_mask;
  logic [1:0][5:0]    s6_other_voxel;
  logic               stage6_clk;

  vrc_clock_gate u_stage6_gate (
    .clk         (lane_clk),
    .enable      (s5_valid),
    .test_enable (scan_en),
    .gclk        (stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    s6_index <= s5_index;
    s6_kind <= s5_kind;
    s6_axis <= s5_axis;
    s6_time <= s5_time;
    s6_exit <= s5_exit;
    s6_far <= s5_far;
    s6_new_brick <= s5_new_brick;
    s6_next_axis <= s5_next_axis;
    s6_next_tmax_axis <= s5_next_tmax_axis;
    s6_lost <= s5_lost;
    s6_density <= s5_density;
    s6_map_entry <= s5_map_entry;
    s6_follow <= s5_follow_next;
    s6_mask <= s5_mask;
    s6_other_voxel <= s5_other_voxel;
  end

  // Finish the boundary count with bit 0
  logic [1:0][5:0]  follow_voxel;
  logic [1:0][23:0] follow_tmax;

  always_comb begin
    for (int other = 0; other < 2; other++) begin
      logic [27:0] one_ahead;
      logic [27:0] two_ahead;
      logic        below;
      logic [5:0]  crossings;
      one_ahead = {4'b0, s6_follow[other].boundary} + {4'b0, s6_follow[other].tdelta};
      two_ahead = {4'b0, s6_follow[other].boundary} + {3'b0, s6_follow[other].tdelta, 1'b0};
      below = one_ahead < {4'b0, s6_time};
      crossings = {4'b0, below, !below & s6_follow[other].crossed};
      if (!s6_follow[other].crossed) begin
        follow_tmax[other] = s6_follow[other].boundary;
      end else if (below) begin
        follow_tmax[other] = saturate(two_ahead);
      end else begin
        follow_tmax[other] = saturate(one_ahead);
      end
      if (s6_follow[other].positive) begin
        follow_voxel[other] = s6_follow[other].voxel + crossings;
      end else begin
        follow_voxel[other] = s6_follow[other].voxel - crossings;
      end
    end
  end

  // Read the step state of the entry
  logic [ENTRIES-1:0] s6_onehot;
  step_state_t        s6_state;

  always_comb begin
    s6_onehot = '0;
    s6_onehot[s6_index] = 1'b1;
  end

  always_comb begin
    s6_state = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      s6_state = s6_state | (s6_onehot[e] ? entry_state[e] : '0);
    end
  end

  // Resolve the outcome
  logic       density_hit;
  logic [8:0] steps_next;
  logic       counted;
  logic       advance;
  logic       retire_hit;
  logic       retire_exit;
  logic       retire_far;
  logic       retire_limit;
  logic       retire;
  logic       proceed;

  assign density_hit = (s6_density >= cfg_density_lo) & (s6_density <= cfg_density_hi);
  assign steps_next = s6_state.steps + 9'd1;
  assign counted = !s6_kind.outside & !s6_lost;
  assign advance = s6_kind.skip | s6_kind.sample;
  assign retire_hit = counted & s6_kind.sample & density_hit;
  assign retire_exit = counted & !retire_hit & advance & s6_exit;
  assign retire_far = counted & !retire_hit & advance & !s6_exit & s6_far;
  assign retire_limit = counted & !retire_hit & !(advance & (s6_exit | s6_far)) & (steps_next == cfg_step_limit);
  assign retire = s6_kind.outside | retire_hit | retire_exit | retire_far | retire_limit;
  assign proceed = counted & !retire;

  // Update the step state
  always_comb begin
    next_state = s6_state;
    if (s6_lost) begin
      next_state.replays = s6_state.replays + {7'b0, s6_state.replays != 8'hFF};
    end
    if (counted) begin
      next_state.steps = steps_next;
      next_state.samples = s6_state.samples + {8'b0, s6_kind.sample};
      next_state.skips = s6_state.skips + {7'b0, s6_kind.skip & (s6_state.skips != 8'hFF)};
      next_state.lookups = s6_state.lookups + {7'b0, s6_kind.lookup & (s6_state.lookups != 8'hFF)};
    end
    if (retire_hit) begin
      next_state.reason = REASON_HIT;
      next_state.slot = s6_density;
    end else if (retire_far) begin
      next_state.reason = REASON_FAR;
    end else if (retire_limit) begin
      next_state.reason = REASON_LIMIT;
    end else begin
      next_state.reason = REASON_EXIT;
    end
    if (proceed) begin
      if (s6_kind.lookup | (s6_kind.sample & s6_new_brick)) begin
        next_state.slot = s6_map_entry;
      end
      next_state.slot_valid = s6_kind.lookup | s6_kind.sample;
      next_state.word_valid = s6_kind.sample & !s6_new_brick;
    end
  end

  // Update position and time
  assign write_position = proceed & advance;
  assign next_time = s6_time;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      logic [0:0] other;
      other = (axis == 0) ? 1'b0 : (axis == 2) ? 1'b1 : !s6_axis[0];
      if (s6_axis[axis]) begin
        next_voxel[axis] = s6_next_axis;
        next_tmax[axis] = s6_next_tmax_axis;
      end else begin
        next_voxel[axis] = follow_voxel[other];
        next_tmax[axis] = follow_tmax[other];
      end
    end
  end

  assign writeback_onehot = s6_valid ? s6_onehot : '0;
  assign retire_onehot = (s6_valid & retire) ? s6_onehot : '0;

  // Pipeline valid
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
    end else begin
      s1_valid <= issue_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
    end
  end

  // Hit messages
  logic [ENTRIES-1:0] output_onehot;
  logic [ENTRIES-1:0] output_mask;
  logic [ENTRIES-1:0] waiting;
  logic [ENTRIES-1:0] waiting_after;
  logic [ENTRIES-1:0] output_pick;

  assign accept = hit_valid & hit_ready;
  assign free_onehot = accept ? output_onehot : '0;
  assign waiting = retired & ~(hit_valid ? output_onehot : '0);
  assign waiting_after = waiting & output_mask;
  assign output_pick = (|waiting_after) ? lowest_bit(waiting_after) : lowest_bit(waiting);

  // Offer retired entries in round-robin order, holding each until it is taken
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
      output_onehot <= '0;
      output_mask <= '1;
    end else if (!hit_valid | hit_ready) begin
      hit_valid <= |waiting;
      output_onehot <= output_pick;
      if (|waiting) begin
        output_mask <= ~((output_pick << 1) - 1'b1);
      end
    end
  end

  // Build the message of the offered entry
  logic [9:0]      out_pixel;
  logic [23:0]     out_time;
  logic [2:0][5:0] out_voxel;
  step_state_t     out_state;
  logic            out_hit;

  always_comb begin
    out_pixel = '0;
    out_time = '0;
    out_voxel = '0;
    out_state = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      out_pixel = out_pixel | (output_onehot[e] ? entry_pixel[e] : '0);
      out_time = out_time | (output_onehot[e] ? entry_time[e] : '0);
      out_voxel = out_voxel | (output_onehot[e] ? entry_voxel[e] : '0);
      out_state = out_state | (output_onehot[e] ? entry_state[e] : '0);
    end
  end

  assign out_hit = out_state.reason == REASON_HIT;

  always_comb begin
    hit_data = '0;
    hit_data[HIT_PIXEL_LSB +: 10] = out_pixel;
    hit_data[HIT_FLAG_BIT] = out_hit;
    hit_data[HIT_T_LSB +: 24] = out_hit ? out_time : T_INF;
    hit_data[HIT_DENSITY_LSB +: 8] = out_hit ? out_state.slot : '0;
    hit_data[HIT_X_LSB +: 6] = out_hit ? out_voxel[0] : '0;
    hit_data[HIT_Y_LSB +: 6] = out_hit ? out_voxel[1] : '0;
    hit_data[HIT_Z_LSB +: 6] = out_hit ? out_voxel[2] : '0;
    hit_data[HIT_REASON_LSB +: 2] = out_state.reason;
    hit_data[HIT_SAMPLES_LSB +: 9] = out_state.samples;
    hit_data[HIT_SKIPS_LSB +: 8] = out_state.skips;
    hit_data[HIT_LOOKUPS_LSB +: 8] = out_state.lookups;
    hit_data[HIT_REPLAYS_LSB +: 8] = out_state.replays;
  end

  // Assertions
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!insert_valid || !(&occupied));
      assert (((issued | retired) & ~occupied) == '0);
      assert ((issued & retired) == '0);
      assert (!s6_valid || issued[s6_index]);
      assert (inflight == count_entries(occupied));
      assert (!hit_valid || ((output_onehot & retired) == output_onehot && output_onehot != '0));
      assert ((output_onehot & (output_onehot - 1'b1)) == '0);
    end
  end

  // The boundary count of a following axis never leaves the level cell (j <= m).
  for (genvar other = 0; other < 2; other++) begin : g_level_cell
    always @(posedge clk) begin
      if (rst_n) begin
        assert (!(s6_valid & proceed & advance)
                || (((follow_voxel[other] ^ s6_other_voxel[other]) & ~{2'b0, s6_mask}) == '0));
      end
    end
  end

endmodule
