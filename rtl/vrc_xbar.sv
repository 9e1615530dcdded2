// Lane to bank and map crossbar
module vrc_xbar #(
  parameter int NUM_LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_bank_valid [NUM_LANES],
  input  logic [2:0]  req_bank [NUM_LANES],
  input  logic [7:0]  req_bank_addr [NUM_LANES],
  input  logic        req_map_valid [NUM_LANES],
  input  logic [1:0]  req_map [NUM_LANES],
  input  logic [7:0]  req_map_addr [NUM_LANES],
  output logic        grant [NUM_LANES],
  output logic [63:0] lane_bank_rdata [NUM_LANES],
  output logic [31:0] lane_map_rdata [NUM_LANES],
  input  logic        ext_en,
  input  logic [7:0]  ext_bank_ce,
  input  logic [7:0]  ext_bank_we,
  input  logic [7:0]  ext_bank_addr [8],
  input  logic [63:0] ext_bank_wdata [8],
  input  logic [3:0]  ext_map_ce,
  input  logic [3:0]  ext_map_we,
  input  logic [7:0]  ext_map_addr [4],
  input  logic [31:0] ext_map_wdata [4],
  output logic [7:0]  bank_ce,
  output logic [7:0]  bank_we,
  output logic [7:0]  bank_addr [8],
  output logic [63:0] bank_wdata [8],
  input  logic [63:0] bank_rdata [8],
  output logic [3:0]  map_ce,
  output logic [3:0]  map_we,
  output logic [7:0]  map_addr [4],
  output logic [31:0] map_wdata [4],
  input  logic [31:0] map_rdata [4]
);

  // Rotate the first lane every cycle
  logic [NUM_LANES-1:0] first_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_lane <= NUM_LANES'(1);
    end else begin
      first_lane <= {first_lane[NUM_LANES-2:0], first_lane[NUM_LANES-1]};
    end
  end

  // Find lanes that need a common bank or map macro
  logic [NUM_LANES-1:0] active;
  logic [NUM_LANES-1:0] conflict [NUM_LANES];

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      active[lane] = req_bank_valid[lane] | req_map_valid[lane];
      for (int other = 0; other < NUM_LANES; other++) begin
        conflict[lane][other] = (req_bank_valid[lane] & req_bank_valid[other] & (req_bank[lane] == req_bank[other]))
                              | (req_map_valid[lane] & req_map_valid[other] & (req_map[lane] == req_map[other]));
      end
    end
  end

  // Grant in priority order a lane whose every resource is still free, for each first lane
  logic [NUM_LANES-1:0] order_grant [NUM_LANES];
  logic [NUM_LANES-1:0] granted;
  logic [NUM_LANES-1:0] winners;

  always_comb begin
    for (int first = 0; first < NUM_LANES; first++) begin
      order_grant[first] = '0;
      for (int rank = 0; rank < NUM_LANES; rank++) begin
        logic blocked;
        blocked = 1'b0;
        for (int earlier = 0; earlier < rank; earlier++) begin
          blocked = blocked | (order_grant[first][(first + earlier) % NUM_LANES] & conflict[(first + rank) % NUM_LANES][(first + earlier) % NUM_LANES]);
        end
        order_grant[first][(first + rank) % NUM_LANES] = active[(first + rank) % NUM_LANES] & !blocked;
      end
    end
  end

  always_comb begin
    winners = '0;
    for (int first = 0; first < NUM_LANES; first++) begin
      winners = winners | (first_lane[first] ? order_grant[first] : '0);
    end
  end

  // The fill writer and the memory test own every macro while ext_en is high. It only squashes the
  // grants and steers the pin muxes, so its flop stays off the arbitration path.
  assign granted = ext_en ? '0 : winners;

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      grant[lane] = granted[lane];
    end
  end

  // Decode the granted bank and map macro of each lane
  logic [7:0] lane_bank_select [NUM_LANES];
  logic [3:0] lane_map_select [NUM_LANES];

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      for (int bank = 0; bank < 8; bank++) begin
        lane_bank_select[lane][bank] = winners[lane] & req_bank_valid[lane] & (req_bank[lane] == 3'(bank));
      end
      for (int macro = 0; macro < 4; macro++) begin
        lane_map_select[lane][macro] = winners[lane] & req_map_valid[lane] & (req_map[lane] == 2'(macro));
      end
    end
  end

  // Drive the bank pins from the winners or the external owner
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      logic       lane_enable;
      logic [7:0] lane_addr;
      lane_enable = 1'b0;
      lane_addr = '0;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        lane_enable = lane_enable | lane_bank_select[lane][bank];
        lane_addr = lane_addr | (lane_bank_select[lane][bank] ? req_bank_addr[lane] : '0);
      end
      bank_ce[bank] = ext_en ? ext_bank_ce[bank] : lane_enable;
      bank_we[bank] = ext_en & ext_bank_we[bank];
      bank_addr[bank] = ext_en ? ext_bank_addr[bank] : lane_addr;
      bank_wdata[bank] = ext_bank_wdata[bank];
    end
  end

  // Drive the map pins likewise
  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      logic       lane_enable;
      logic [7:0] lane_addr;
      lane_enable = 1'b0;
      lane_addr = '0;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        lane_enable = lane_enable | lane_map_select[lane][macro];
        lane_addr = lane_addr | (lane_map_select[lane][macro] ? req_map_addr[lane] : '0);
      end
      map_ce[macro] = ext_en ? ext_map_ce[macro] : lane_enable;
      map_we[macro] = ext_en & ext_map_we[macro];
      map_addr[macro] = ext_en ? ext_map_addr[macro] : lane_addr;
      map_wdata[macro] = ext_map_wdata[macro];
    end
  end

  // Hold the selects for the data cycle
  logic [7:0] return_bank [NUM_LANES];
  logic [3:0] return_map [NUM_LANES];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (!rst_n || ext_en) begin
        return_bank[lane] <= '0;
        return_map[lane] <= '0;
      end else begin
        return_bank[lane] <= lane_bank_select[lane];
        return_map[lane] <= lane_map_select[lane];
      end
    end
  end

  // Return read data to the lanes
  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lane_bank_rdata[lane] = '0;
      lane_map_rdata[lane] = '0;
      for (int bank = 0; bank < 8; bank++) begin
        lane_bank_rdata[lane] = lane_bank_rdata[lane] | (return_bank[lane][bank] ? bank_rdata[bank] : '0);
      end
      for (int macro = 0; macro < 4; macro++) begin
        lane_map_rdata[lane] = lane_map_rdata[lane] | (return_map[lane][macro] ? map_rdata[macro] : '0);
      end
    end
  end

  // Assertions, at most one lane per bank and per map macro
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank_check
    logic [NUM_LANES-1:0] users;
    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_user
      assign users[lane] = lane_bank_select[lane][bank];
    end
    always @(posedge clk) begin
      if (rst_n) begin
        assert ((users & (users - 1'b1)) == '0);
      end
    end
  end

  for (genvar macro = 0; macro < 4; macro++) begin : g_map_check
    logic [NUM_LANES-1:0] users;
    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_user
      assign users[lane] = lane_map_select[lane][macro];
    end
    always @(posedge clk) begin
      if (rst_n) begin
        assert ((users & (users - 1'b1)) == '0);
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!ext_en || (active == '0));
      assert ((winners & ~active) == '0);
      assert (first_lane != '0 && (first_lane & (first_lane - 1'b1)) == '0);
    end
  end

endmodule
