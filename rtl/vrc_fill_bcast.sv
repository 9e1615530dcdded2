// Fill input and broadcast to the partitions
module vrc_fill_bcast (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,
  input  logic              fill_valid,
  input  logic              fill_last,
  input  logic [255:0]      fill_data,
  output logic              fill_ready,
  input  logic              port_enable,
  input  logic              port_reopen,
  input  logic [3:0]        fill_credit,
  output logic [3:0]        part_fill_valid,
  output logic [3:0]        part_fill_last,
  output logic [3:0][255:0] part_fill_data,
  output logic              first_accept,
  output logic              last_accept,
  output logic              last_sent,
  output logic              fill_idle
);

  logic         accept;
  logic         started;
  logic         head_valid;
  logic [256:0] head_data;
  logic         send;
  logic [3:0]   has_credit;
  logic [3:0]   full;
  logic [3:0]   credits [4];

  vrc_skid_buffer #(
    .WIDTH           (257),
    .CLOSED_AT_RESET (1'b1)
  ) u_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n),
    .enable     (port_enable),
    .reopen     (port_reopen),
    .in_valid   (fill_valid),
    .in_data    ({fill_last, fill_data}),
    .in_close   (fill_last),
    .in_ready   (fill_ready),
    .in_accept  (accept),
    .out_valid  (head_valid),
    .out_data   (head_data),
    .out_ready  (send)
  );

  // Port events for the tile sequence
  assign first_accept = accept & !started;
  assign last_accept = accept & fill_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (port_reopen) begin
      started <= 1'b0;
    end else if (accept) begin
      started <= 1'b1;
    end
  end

  // A beat leaves only when every partition has room for it
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      has_credit[i] = (credits[i] != 4'd0);
      full[i] = (credits[i] == 4'(vrc_pkg::FILL_CREDITS));
    end
  end

  assign send = head_valid & (&has_credit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        credits[i] <= 4'(vrc_pkg::FILL_CREDITS);
      end
      part_fill_valid <= 4'b0000;
      last_sent <= 1'b0;
      fill_idle <= 1'b1;
    end else begin
      for (int i = 0; i < 4; i++) begin
        credits[i] <= credits[i] - 4'(send) + 4'(fill_credit[i]);
      end
      part_fill_valid <= {4{send}};
      last_sent <= send & head_data[256];
      fill_idle <= (&full) & !send & !head_valid;
    end
  end

  // One register set per partition keeps the wide fan-out short; like the valid flags they are
  // loaded every cycle and read only with part_fill_valid.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      part_fill_last[i] <= head_data[256];
      part_fill_data[i] <= head_data[255:0];
    end
  end

endmodule
