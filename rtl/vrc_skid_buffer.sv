// Two-entry skid buffer
module vrc_skid_buffer #(
  parameter int WIDTH = 8,
  parameter bit CLOSED_AT_RESET = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             enable,
  input  logic             reopen,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_close,
  output logic             in_ready,
  output logic             in_accept,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             ready_q;
  logic             closed;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             head_load;
  logic             head_valid_next;
  logic             spare_valid_next;
  logic             closed_next;
  logic             ready_idle;
  logic             ready_taken;
  logic             ready_next;

  // The port is gated by the raw reset so that nothing is taken in the cycle the reset arrives.
  assign in_accept = in_valid & ready_q;
  assign in_ready = ready_q & port_rst_n;

  assign head_load = !out_valid | out_ready;

  // Occupancy after this cycle
  always_comb begin
    head_valid_next = out_valid;
    spare_valid_next = spare_valid;
    if (head_load) begin
      head_valid_next = spare_valid | in_accept;
      spare_valid_next = spare_valid & in_accept;
    end else begin
      spare_valid_next = spare_valid | in_accept;
    end
  end

  // Close after a last beat until the controller reopens the port
  assign closed_next = (closed & !reopen) | (in_accept & in_close);

  // Ready for either outcome of the port, so that in_valid only selects between them
  assign ready_idle = enable & !(closed & !reopen) & !(spare_valid & !head_load);
  assign ready_taken = enable & !(closed & !reopen) & !in_close & head_load & !spare_valid;
  assign ready_next = in_accept ? ready_taken : ready_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      closed <= CLOSED_AT_RESET;
      ready_q <= 1'b0;
    end else begin
      out_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      closed <= closed_next;
      ready_q <= ready_next;
    end
  end

  // Data path
  always_ff @(posedge clk) begin
    if (head_load) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    if (!spare_valid | head_load) begin
      spare_data <= in_data;
    end
  end

endmodule
