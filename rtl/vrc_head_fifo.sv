// FIFO with a registered head
module vrc_head_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [WIDTH-1:0] refill_data
);

  localparam int STORE = DEPTH - 1;
  localparam int PTR_WIDTH = (STORE > 1) ? $clog2(STORE) : 1;
  localparam int COUNT_WIDTH = $clog2(STORE + 1);
  localparam logic [PTR_WIDTH-1:0] LAST_SLOT = PTR_WIDTH'(STORE - 1);

  logic [WIDTH-1:0]       store [STORE];
  logic [PTR_WIDTH-1:0]   write_ptr;
  logic [PTR_WIDTH-1:0]   read_ptr;
  logic [COUNT_WIDTH-1:0] stored;
  logic                   head_load;
  logic                   store_empty;
  logic                   take_store;
  logic                   push_store;
  logic [WIDTH-1:0]       store_head;

  assign head_load = !head_valid | pop;
  assign store_empty = (stored == '0);
  assign take_store = head_load & !store_empty;

  // A push goes straight to the head when the head is free and nothing waits
  assign push_store = push & !(head_load & store_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      write_ptr <= '0;
      read_ptr <= '0;
      stored <= '0;
    end else begin
      if (head_load) begin
        head_valid <= !store_empty | push;
      end
      if (push_store) begin
        write_ptr <= (write_ptr == LAST_SLOT) ? '0 : write_ptr + 1'b1;
      end
      if (take_store) begin
        read_ptr <= (read_ptr == LAST_SLOT) ? '0 : read_ptr + 1'b1;
      end
      if (push_store & !take_store) begin
        stored <= stored + 1'b1;
      end else if (take_store & !push_store) begin
        stored <= stored - 1'b1;
      end
    end
  end

  // Read the oldest stored entry; the loop keeps the index inside the array
  always_comb begin
    store_head = store[0];
    for (int i = 1; i < STORE; i++) begin
      if (read_ptr == PTR_WIDTH'(i)) begin
        store_head = store[i];
      end
    end
  end

  // The entry that becomes the head when the head is loaded
  assign refill_data = store_empty ? push_data : store_head;

  // Data path
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= refill_data;
    end
    if (push_store) begin
      store[write_ptr] <= push_data;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      no_overflow: assert (!(push && head_valid && !pop && (stored == COUNT_WIDTH'(STORE))));
    end
  end

endmodule
