// Result read-out
module vrc_result_out (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             read_start,
  output logic             read_valid,
  output logic [7:0]       read_addr,
  input  logic [3:0][31:0] depth_rdata,
  input  logic [3:0][31:0] record_rdata,
  output logic             res_valid,
  output logic             res_last,
  output logic [255:0]     res_data,
  input  logic             res_ready,
  output logic             read_done,
  output logic             first_beat_valid,
  output logic             tile_done
);

  // Four beats cover the loop from a read decision to the beat leaving the port.
  localparam int SLOTS = 4;

  logic         active;
  logic [7:0]   next_addr;
  logic         issue;
  logic [2:0]   reserved;
  logic         capture;
  logic         capture_first;
  logic         capture_last;
  logic [257:0] beat;
  logic [257:0] head;
  logic         pop;
  logic         head_first;
  logic         first_shown;

  assign pop = res_valid & res_ready;
  assign issue = active & (reserved != 3'(SLOTS));

  // Read sequence, one address of all eight macros per beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      next_addr <= 8'd0;
      reserved <= 3'd0;
      read_valid <= 1'b0;
      capture <= 1'b0;
      read_done <= 1'b0;
    end else begin
      if (read_start) begin
        active <= 1'b1;
        next_addr <= 8'd0;
      end else if (issue) begin
        next_addr <= next_addr + 8'd1;
        if (next_addr == 8'd255) begin
          active <= 1'b0;
        end
      end
      reserved <= reserved + 3'(issue) - 3'(pop);
      read_valid <= issue;
      capture <= read_valid;
      read_done <= capture & capture_last;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_addr <= next_addr;
    end
    if (read_valid) begin
      capture_first <= (read_addr == 8'd0);
      capture_last <= (read_addr == 8'd255);
    end
  end

  // Beat layout: pixel 4k+j in bits [64j+63:64j] as {record, depth}
  always_comb begin
    beat[257] = capture_first;
    beat[256] = capture_last;
    for (int j = 0; j < 4; j++) begin
      beat[64*j +: 32] = {8'd0, depth_rdata[j][23:0]};
      beat[64*j + 32 +: 32] = {record_rdata[j][31], 5'd0, record_rdata[j][25:0]};
    end
  end

  // The head of the queue is the port register
  vrc_head_fifo #(
    .WIDTH (258),
    .DEPTH (SLOTS)
  ) u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (capture),
    .push_data   (beat),
    .pop         (pop),
    .head_valid  (res_valid),
    .head_data   (head),
    .refill_data ()
  );

  assign head_first = head[257];
  assign res_last = res_valid & head[256];
  assign res_data = head[255:0];

  // Report beat 0 once when it first shows at the port
  assign first_beat_valid = res_valid & head_first & !first_shown;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_shown <= 1'b0;
      tile_done <= 1'b0;
    end else begin
      first_shown <= res_valid & head_first & !res_ready;
      tile_done <= pop & res_last;
    end
  end

endmodule
