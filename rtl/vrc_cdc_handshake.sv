// Request/acknowledge word transfer between clock domains
module vrc_cdc_handshake #(
  parameter int FWD_WIDTH = 1,
  parameter int BWD_WIDTH = 1
) (
  input  logic                 src_clk,
  input  logic                 src_rst_n,
  input  logic                 src_start,
  input  logic                 src_abort,
  input  logic [FWD_WIDTH-1:0] src_fwd_data,
  output logic                 src_idle,
  output logic                 src_done,
  output logic [BWD_WIDTH-1:0] src_bwd_data,
  input  logic                 dst_clk,
  input  logic                 dst_rst_n,
  output logic                 dst_take,
  output logic [FWD_WIDTH-1:0] dst_fwd_hold,
  output logic [FWD_WIDTH-1:0] dst_fwd_data,
  input  logic [BWD_WIDTH-1:0] dst_bwd_data
);

  logic                 request;
  logic [FWD_WIDTH-1:0] fwd_hold;
  logic                 ack_seen;
  logic [1:0]           src_settle;
  logic                 req_seen;
  logic                 acknowledge;
  logic                 armed;
  logic [1:0]           dst_settle;
  logic [BWD_WIDTH-1:0] bwd_hold;

  // Requesting side
  vrc_sync u_ack_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (acknowledge),
    .q     (ack_seen)
  );

  // Wait after reset until the acknowledge synchronizer shows the other side again
  assign src_idle = !request & !ack_seen & (src_settle == 2'd3) & !src_abort;
  assign src_done = request & ack_seen & !src_abort;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      request <= 1'b0;
      src_settle <= 2'd0;
    end else begin
      if (src_settle != 2'd3) begin
        src_settle <= src_settle + 2'd1;
      end
      if (src_abort | src_done) begin
        request <= 1'b0;
      end else if (src_start & src_idle) begin
        request <= 1'b1;
      end
    end
  end

  // The word is held from the request until the next start; it is not reset.
  always_ff @(posedge src_clk) begin
    if (src_start & src_idle) begin
      fwd_hold <= src_fwd_data;
    end
  end

  assign src_bwd_data = bwd_hold;

  // Responding side
  vrc_sync u_req_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request),
    .q     (req_seen)
  );

  // After its own reset the responder first waits for the request to be seen low, so that it
  // never changes its word while the requester may still be taking an answer from before.
  assign dst_take = req_seen & !acknowledge & armed;

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
      armed <= 1'b0;
      dst_settle <= 2'd0;
    end else begin
      if (dst_settle != 2'd3) begin
        dst_settle <= dst_settle + 2'd1;
      end
      if ((dst_settle == 2'd3) & !req_seen) begin
        armed <= 1'b1;
      end
      if (dst_take) begin
        acknowledge <= 1'b1;
      end else if (!req_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge dst_clk) begin
    if (dst_take) begin
      dst_fwd_data <= fwd_hold;
      bwd_hold <= dst_bwd_data;
    end
  end

  assign dst_fwd_hold = fwd_hold;

endmodule
