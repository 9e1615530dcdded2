// Ray setup and lane dispatch
module vrc_ray_setup
  import vrc_pkg::*;
  import vrc_lane_pkg::*;
#(
  parameter int NUM_LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [127:0]         in_data,
  output logic                 in_ready,
  input  logic [3:0]           lane_inflight [NUM_LANES],
  output logic [NUM_LANES-1:0] insert_valid,
  output ray_state_t           insert_ray,
  output logic                 busy
);

  // Pipeline control
  logic decode_valid;
  logic multiply_valid;
  logic all_full;
  logic multiply_move;
  logic decode_move;
  logic take;

  assign multiply_move = multiply_valid & !all_full;
  assign decode_move = decode_valid & (!multiply_valid | multiply_move);
  assign in_ready = !decode_valid | decode_move;
  assign take = in_valid & in_ready;
  assign busy = decode_valid | multiply_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
      multiply_valid <= 1'b0;
    end else begin
      decode_valid <= take | (decode_valid & !decode_move);
      multiply_valid <= decode_move | (multiply_valid & !multiply_move);
    end
  end

  // Decode origin, start voxel and distance to the first boundary
  logic [2:0][5:0]  start_voxel;
  logic [2:0]       start_outside;
  logic [2:0][6:0]  start_distance;
  logic [2:0]       start_positive;
  logic [2:0][24:0] start_magnitude;
  logic [2:0]       start_inactive;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      logic [12:0] origin;
      logic [25:0] inverse;
      logic        on_face;
      logic [7:0]  voxel;
      origin = in_data[10 + 13 * axis +: 13];
      inverse = in_data[49 + 26 * axis +: 26];
      start_positive[axis] = !inverse[25];
      start_magnitude[axis] = inverse[24:0];
      start_inactive[axis] = &inverse[24:0];
      on_face = inverse[25] & (origin[5:0] == 6'd0);
      voxel = {1'b0, origin[12:6]} - {7'b0, on_face};
      start_voxel[axis] = voxel[5:0];
      start_outside[axis] = |voxel[7:6];
      if (!inverse[25]) begin
        start_distance[axis] = 7'd64 - {1'b0, origin[5:0]};
      end else if (on_face) begin
        start_distance[axis] = 7'd64;
      end else begin
        start_distance[axis] = {1'b0, origin[5:0]};
      end
    end
  end

  logic             decode_clk;
  logic [9:0]       decode_pixel;
  logic [2:0][5:0]  decode_voxel;
  logic             decode_outside;
  logic [2:0][6:0]  decode_distance;
  logic [2:0]       decode_positive;
  logic [2:0][24:0] decode_magnitude;
  logic [2:0]       decode_inactive;

  vrc_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    decode_pixel <= in_data[9:0];
    decode_voxel <= start_voxel;
    decode_outside <= |start_outside;
    decode_distance <= start_distance;
    decode_positive <= start_positive;
    decode_magnitude <= start_magnitude;
    decode_inactive <= start_inactive;
  end

  // Multiply distance by the inverse direction, and scale the voxel crossing time
  logic [2:0][23:0] setup_tmax;
  logic [2:0][23:0] setup_tdelta;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      logic [29:0] scaled;
      scaled = 30'(({25'b0, decode_distance[axis]} * {7'b0, decode_magnitude[axis]}) >> 2);
      if (decode_inactive[axis] | (|scaled[29:24])) begin
        setup_tmax[axis] = T_INF;
      end else begin
        setup_tmax[axis] = scaled[23:0];
      end
      if (decode_inactive[axis] | (|decode_magnitude[axis][24:20])) begin
        setup_tdelta[axis] = T_INF;
      end else begin
        setup_tdelta[axis] = {decode_magnitude[axis][19:0], 4'b0};
      end
    end
  end

  logic multiply_clk;

  vrc_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (decode_move),
    .test_enable (scan_en),
    .gclk        (multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    insert_ray.pixel <= decode_pixel;
    insert_ray.outside <= decode_outside;
    insert_ray.positive <= decode_positive;
    insert_ray.voxel <= decode_voxel;
    insert_ray.tdelta <= setup_tdelta;
    insert_ray.tmax <= setup_tmax;
  end

  // Pick the lane with the fewest rays in flight, ties to the lowest lane
  logic [NUM_LANES-1:0] fewest;

  always_comb begin
    all_full = 1'b1;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      all_full = all_full & lane_inflight[lane][3];
      fewest[lane] = 1'b1;
      for (int other = 0; other < NUM_LANES; other++) begin
        if (other < lane) begin
          fewest[lane] = fewest[lane] & (lane_inflight[lane] < lane_inflight[other]);
        end else if (other > lane) begin
          fewest[lane] = fewest[lane] & (lane_inflight[lane] <= lane_inflight[other]);
        end
      end
    end
  end

  assign insert_valid = multiply_move ? fewest : '0;

  // Assertions
  always @(posedge clk) begin
    if (rst_n) begin
      assert ((insert_valid & (insert_valid - 1'b1)) == '0);
    end
  end

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_insert_check
    always @(posedge clk) begin
      if (rst_n) begin
        assert (!insert_valid[lane] || !lane_inflight[lane][3]);
      end
    end
  end

endmodule
