// Depth and record tile buffer
module vrc_tile_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             read_valid,
  input  logic [7:0]       read_addr,
  input  logic             merge_read_valid,
  input  logic [1:0]       merge_read_macro,
  input  logic [7:0]       merge_read_addr,
  input  logic             merge_write_valid,
  input  logic [1:0]       merge_write_macro,
  input  logic [7:0]       merge_write_addr,
  input  logic [23:0]      merge_write_depth,
  input  logic [31:0]      merge_write_record,
  input  logic [3:0]       depth_request,
  input  logic [3:0][7:0]  depth_addr,
  input  logic [3:0][23:0] depth_data,
  output logic [3:0]       depth_grant,
  input  logic             bist_active,
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic             bist_wbit,
  input  logic             bist_expect,
  output logic [7:0]       bist_mismatch,
  output logic [3:0][31:0] depth_rdata,
  output logic [3:0][31:0] record_rdata
);

  logic [3:0]       merge_read_here;
  logic [3:0]       merge_write_here;
  logic [3:0]       macro_ce;
  logic [3:0]       macro_we;
  logic [3:0][7:0]  macro_addr;
  logic [3:0][31:0] depth_wdata;
  logic [3:0][31:0] record_wdata;

  // Port select: BIST, result read, merge write, merge read, depth write
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      merge_read_here[m] = merge_read_valid & (merge_read_macro == 2'(m));
      merge_write_here[m] = merge_write_valid & (merge_write_macro == 2'(m));
      depth_grant[m] = depth_request[m] & !read_valid & !merge_read_here[m] & !merge_write_here[m] & !bist_active;
      macro_ce[m] = 1'b0;
      macro_we[m] = 1'b0;
      macro_addr[m] = depth_addr[m];
      depth_wdata[m] = {8'd0, depth_data[m]};
      record_wdata[m] = 32'd0;
      if (bist_active) begin
        macro_ce[m] = bist_ce;
        macro_we[m] = bist_we;
        macro_addr[m] = bist_addr;
        depth_wdata[m] = {32{bist_wbit}};
        record_wdata[m] = {32{bist_wbit}};
      end else if (read_valid) begin
        macro_ce[m] = 1'b1;
        macro_addr[m] = read_addr;
      end else if (merge_write_here[m]) begin
        macro_ce[m] = 1'b1;
        macro_we[m] = 1'b1;
        macro_addr[m] = merge_write_addr;
        depth_wdata[m] = {8'd0, merge_write_depth};
        record_wdata[m] = merge_write_record;
      end else if (merge_read_here[m]) begin
        macro_ce[m] = 1'b1;
        macro_addr[m] = merge_read_addr;
      end else if (depth_request[m]) begin
        macro_ce[m] = 1'b1;
        macro_we[m] = 1'b1;
      end
    end
  end

  // Macros
  vrc_sram_256x32 u_depth0 (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (macro_we[0]),
    .addr  (macro_addr[0]),
    .wdata (depth_wdata[0]),
    .rdata (depth_rdata[0])
  );

  vrc_sram_256x32 u_depth1 (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (macro_we[1]),
    .addr  (macro_addr[1]),
    .wdata (depth_wdata[1]),
    .rdata (depth_rdata[1])
  );

  vrc_sram_256x32 u_depth2 (
    .clk   (clk),
    .ce    (macro_ce[2]),
    .we    (macro_we[2]),
    .addr  (macro_addr[2]),
    .wdata (depth_wdata[2]),
    .rdata (depth_rdata[2])
  );

  vrc_sram_256x32 u_depth3 (
    .clk   (clk),
    .ce    (macro_ce[3]),
    .we    (macro_we[3]),
    .addr  (macro_addr[3]),
    .wdata (depth_wdata[3]),
    .rdata (depth_rdata[3])
  );

  vrc_sram_256x32 u_record0 (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (macro_we[0]),
    .addr  (macro_addr[0]),
    .wdata (record_wdata[0]),
    .rdata (record_rdata[0])
  );

  vrc_sram_256x32 u_record1 (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (macro_we[1]),
    .addr  (macro_addr[1]),
    .wdata (record_wdata[1]),
    .rdata (record_rdata[1])
  );

  vrc_sram_256x32 u_record2 (
    .clk   (clk),
    .ce    (macro_ce[2]),
    .we    (macro_we[2]),
    .addr  (macro_addr[2]),
    .wdata (record_wdata[2]),
    .rdata (record_rdata[2])
  );

  vrc_sram_256x32 u_record3 (
    .clk   (clk),
    .ce    (macro_ce[3]),
    .we    (macro_we[3]),
    .addr  (macro_addr[3]),
    .wdata (record_wdata[3]),
    .rdata (record_rdata[3])
  );

  // Compare against the BIST background: depth0..3, then record0..3
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      bist_mismatch[m] = (depth_rdata[m] != {32{bist_expect}});
      bist_mismatch[m + 4] = (record_rdata[m] != {32{bist_expect}});
    end
  end

  // No macro is read and written in one cycle, and no two readers meet
  always @(posedge clk) begin
    if (rst_n && !bist_active) begin
      no_depth_during_read: assert (!(read_valid && (|depth_request)));
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_check
    always @(posedge clk) begin
      if (rst_n && !bist_active) begin
        no_read_write: assert (!((read_valid || merge_read_here[m])
                                 && (merge_write_here[m] || depth_grant[m])));
        no_two_reads: assert (!(read_valid && merge_read_here[m]));
        no_two_writes: assert (!(merge_write_here[m] && depth_grant[m]));
      end
    end
  end

endmodule
