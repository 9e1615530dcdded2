// Occupancy bits at the 8- and 16-voxel levels
module vrc_occupancy (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic         wipe,
  input  logic         row_valid,
  input  logic [2:0]   row_y8,
  input  logic [2:0]   row_z8,
  input  logic [127:0] row_entries,
  output logic [511:0] occ8,
  output logic [63:0]  occ16
);

  logic         occ_clk;
  logic [15:0]  row_occupied;
  logic [7:0]   pair_occupied;
  logic [3:0]   quad_occupied;
  logic [511:0] set8;
  logic [63:0]  set16;

  // Fold the row of 16 bricks into 8-cells and 16-cells
  always_comb begin
    for (int x = 0; x < 16; x++) begin
      row_occupied[x] = row_entries[8 * x +: 8] != 8'hFF;
    end
    for (int x8 = 0; x8 < 8; x8++) begin
      pair_occupied[x8] = row_occupied[2 * x8] | row_occupied[2 * x8 + 1];
    end
    for (int x16 = 0; x16 < 4; x16++) begin
      quad_occupied[x16] = pair_occupied[2 * x16] | pair_occupied[2 * x16 + 1];
    end
  end

  // Place the row at its 8-cell y and z
  // Decode the row onto constant slices rather than writing a slice at a variable offset. Yosys turns
  // the variable slice into a select at a negative offset, which Verilator reads as zero.
  always_comb begin
    for (int row = 0; row < 64; row++) begin
      set8[8 * row +: 8] = row_valid && {row_z8, row_y8} == 6'(row) ? pair_occupied : '0;
    end
    for (int row16 = 0; row16 < 16; row16++) begin
      set16[4 * row16 +: 4] = row_valid && {row_z8[2:1], row_y8[2:1]} == 4'(row16) ? quad_occupied : '0;
    end
  end

  // Clock the bits only while a fill changes them
  vrc_clock_gate u_gate (
    .clk         (clk),
    .enable      (!rst_n || start || wipe || row_valid),
    .test_enable (scan_en),
    .gclk        (occ_clk)
  );

  always_ff @(posedge occ_clk) begin
    if (!rst_n || wipe) begin
      occ8 <= '0;
      occ16 <= '0;
    end else begin
      occ8 <= (start ? '0 : occ8) | set8;
      occ16 <= (start ? '0 : occ16) | set16;
    end
  end

endmodule
