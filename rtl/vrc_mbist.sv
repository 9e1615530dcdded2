// March C- memory test engine
module vrc_mbist #(
  parameter int N = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run,
  output logic         active,
  output logic         ce,
  output logic         we,
  output logic [7:0]   addr,
  output logic         wbit,
  output logic         check,
  output logic         expect_bit,
  input  logic [N-1:0] mismatch,
  output logic         done,
  output logic [N-1:0] fail
);

  // Elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) down(r0)
  localparam int LAST_ELEMENT = 5;

  logic       run_before;
  logic       start;
  logic       running;
  logic [2:0] element;
  logic [7:0] position;
  logic       down;
  logic       write_phase;
  logic       final_read;

  logic       element_reads;
  logic       element_writes;
  logic       background;
  logic       address_done;
  logic       element_done;
  logic       last_op;
  logic [2:0] next_element;
  logic       next_down;
  logic [7:0] next_position;
  logic       next_write_phase;

  assign start = run && !run_before;

  // Decode the element
  assign element_reads = element != 3'd0;
  assign element_writes = element != 3'(LAST_ELEMENT);
  assign background = element == 3'd2 || element == 3'd4;

  // Find the next operation
  // The position counts up in every element; the down elements read it inverted as the address.
  assign address_done = !element_reads || !element_writes || write_phase;
  assign element_done = address_done && position == 8'd255;
  assign last_op = element_done && element == 3'(LAST_ELEMENT);
  assign next_position = address_done ? position + 1'b1 : position;
  assign next_element = element_done ? element + 1'b1 : element;
  assign next_down = down || (element_done && element == 3'd2);

  // Write first only in up(w0), and second after each read
  assign next_write_phase = !address_done || (element == 3'd0 && !element_done);

  // Detect the rising edge of run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_before <= 1'b0;
    end else begin
      run_before <= run;
    end
  end

  // Issue one operation a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      active <= 1'b0;
      element <= '0;
      position <= '0;
      down <= 1'b0;
      addr <= '0;
      write_phase <= 1'b0;
      ce <= 1'b0;
      we <= 1'b0;
      wbit <= 1'b0;
    end else if (!run) begin
      running <= 1'b0;
      active <= 1'b0;
      ce <= 1'b0;
      we <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      active <= 1'b1;
      element <= '0;
      position <= '0;
      down <= 1'b0;
      addr <= '0;
      write_phase <= 1'b1;
      ce <= 1'b1;
      we <= 1'b1;
      wbit <= 1'b0;
    end else if (running) begin
      running <= !last_op;
      element <= next_element;
      position <= next_position;
      down <= next_down;
      addr <= next_position ^ {8{next_down}};
      write_phase <= next_write_phase;
      ce <= !last_op;
      we <= !last_op && next_write_phase;
      wbit <= next_element == 3'd1 || next_element == 3'd3;
    end
  end

  // Compare one cycle after each read
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      check <= 1'b0;
      final_read <= 1'b0;
    end else begin
      check <= running && !write_phase;
      final_read <= running && last_op;
    end
    expect_bit <= background;
  end

  // Collect failures
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      done <= 1'b0;
      fail <= '0;
    end else begin
      if (check) begin
        fail <= fail | mismatch;
      end
      if (final_read) begin
        done <= 1'b1;
      end
    end
  end

endmodule
