// Register FIFO
module vrc_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  parameter bit GATED = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             valid,
  output logic [WIDTH-1:0] data,
  output logic             full
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  // One-hot pointers, so that each entry's clock gate and read select come from a single flop
  logic [DEPTH-1:0]   write_sel;
  logic [DEPTH-1:0]   read_sel;
  logic [COUNT_W-1:0] count;
  logic [WIDTH-1:0]   entry [DEPTH];

  // Advance pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_sel <= DEPTH'(1);
      read_sel <= DEPTH'(1);
      count <= '0;
    end else begin
      if (push) begin
        write_sel <= {write_sel[DEPTH-2:0], write_sel[DEPTH-1]};
      end
      if (pop) begin
        read_sel <= {read_sel[DEPTH-2:0], read_sel[DEPTH-1]};
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // Store entries, one clock gate each where they are wide enough to pay for it
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] value;

    if (GATED) begin : g_gated
      logic entry_clk;

      vrc_clock_gate u_gate (
        .clk         (clk),
        .enable      (push && write_sel[i]),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= push_data;
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (push && write_sel[i]) begin
          value <= push_data;
        end
      end
    end

    assign entry[i] = value;
  end

  // Read the head
  always_comb begin
    data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      data = data | ({WIDTH{read_sel[i]}} & entry[i]);
    end
  end

  assign valid = count != '0;
  assign full = count == COUNT_W'(DEPTH);

  // Check flow control
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && full))
        else $error("vrc_fifo: push into a full FIFO, the sender overran its credits");
      assert (!(pop && !valid))
        else $error("vrc_fifo: pop from an empty FIFO");
    end
  end

endmodule
