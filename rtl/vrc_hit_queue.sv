// Hit message queue
module vrc_hit_queue #(
  parameter int NUM_LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lane_valid [NUM_LANES],
  input  logic [95:0] lane_data  [NUM_LANES],
  output logic        lane_ready [NUM_LANES],
  output logic        out_valid,
  output logic [95:0] out_data,
  input  logic        out_ready,
  output logic        busy
);

  localparam int DEPTH = 4;
  localparam int LANE_W = (NUM_LANES > 1) ? $clog2(NUM_LANES) : 1;

  logic [LANE_W-1:0]    next_lane;
  logic [LANE_W-1:0]    winner;
  logic [NUM_LANES-1:0] requests;
  logic [NUM_LANES-1:0] at_or_after;
  logic [NUM_LANES-1:0] grant;
  logic                 found;
  logic                 full;
  logic                 push;
  logic [95:0]          push_data;

  // Pick the first valid lane at or after the pointer, else the first valid lane
  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      requests[lane] = lane_valid[lane];
      at_or_after[lane] = LANE_W'(lane) >= next_lane;
    end
    found = requests != '0;
    winner = '0;
    for (int lane = NUM_LANES - 1; lane >= 0; lane--) begin
      if (requests[lane]) begin
        winner = LANE_W'(lane);
      end
    end
    for (int lane = NUM_LANES - 1; lane >= 0; lane--) begin
      if (requests[lane] && at_or_after[lane]) begin
        winner = LANE_W'(lane);
      end
    end
  end

  assign push = found && !full;

  // Select the winner's message
  always_comb begin
    push_data = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      grant[lane] = push && winner == LANE_W'(lane);
      lane_ready[lane] = grant[lane];
      push_data = push_data | ({96{grant[lane]}} & lane_data[lane]);
    end
  end

  // Move the pointer past the winner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_lane <= '0;
    end else if (push) begin
      next_lane <= (winner == LANE_W'(NUM_LANES - 1)) ? '0 : winner + 1'b1;
    end
  end

  vrc_fifo #(
    .WIDTH (96),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (push_data),
    .pop       (out_valid && out_ready),
    .valid     (out_valid),
    .data      (out_data),
    .full      (full)
  );

  assign busy = out_valid;

endmodule
