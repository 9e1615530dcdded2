// Fill beat writer
module vrc_fill_write (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Fill FIFO head
  input  logic         beat_valid,
  input  logic         beat_last,
  input  logic [255:0] beat_data,
  output logic         beat_pop,
  input  logic         hold,

  // Macro writes
  output logic [7:0]   bank_en,
  output logic [7:0]   bank_addr,
  output logic [63:0]  bank_wdata [8],
  output logic [3:0]   map_en,
  output logic [7:0]   map_addr,
  output logic [31:0]  map_wdata [4],

  // Occupancy rows
  output logic         occ_start,
  output logic         occ_wipe,
  output logic         occ_row_valid,
  output logic [2:0]   occ_row_y8,
  output logic [2:0]   occ_row_z8,
  output logic [127:0] occ_row_entries,

  output logic         writing,
  output logic [2:0]   error,
  output logic         busy
);

  typedef enum logic [1:0] {
    PHASE_MAP,
    PHASE_BRICK,
    PHASE_DROP
  } phase_t;

  localparam int ERR_SHORT = 0;
  localparam int ERR_LONG = 1;
  localparam int ERR_ODD = 2;

  phase_t       phase;
  logic         in_tile;
  logic [6:0]   map_beat;
  logic         map_row;
  logic [7:0]   slot;
  logic         half;

  logic         take;
  logic         first;
  logic         tile_end;
  logic [2:0]   hash;
  logic [127:0] row_data;
  logic [2:0]   new_error;

  logic         data_clk;
  logic         map_write;
  logic [255:0] write_data;
  logic [1:0]   write_cube [8];
  logic [1:0]   write_column [4];

  // Decode the beat at the FIFO head
  assign take = beat_valid && !hold;
  assign first = !in_tile;
  assign hash = slot[2:0] ^ slot[5:3] ^ {1'b0, slot[7:6]};
  assign row_data = map_row ? beat_data[255:128] : beat_data[127:0];

  // Hold a map beat for its second row
  assign beat_pop = take && (phase != PHASE_MAP || map_row);

  assign tile_end = beat_pop && beat_last;

  // Flag malformed fills
  always_comb begin
    new_error = '0;
    new_error[ERR_SHORT] = take && phase == PHASE_MAP && map_row && beat_last && map_beat != 7'd127;
    new_error[ERR_LONG] = take && phase == PHASE_DROP;
    new_error[ERR_ODD] = take && phase == PHASE_BRICK && beat_last && !half;
  end

  // Step through map rows, brick halves and dropped beats
  always_ff @(posedge clk) begin
    if (!rst_n || tile_end) begin
      in_tile <= 1'b0;
      phase <= PHASE_MAP;
      map_beat <= '0;
      map_row <= 1'b0;
      slot <= '0;
      half <= 1'b0;
    end else if (take) begin
      in_tile <= 1'b1;
      case (phase)
        PHASE_MAP: begin
          map_row <= !map_row;
          if (map_row) begin
            if (map_beat == 7'd127) begin
              phase <= PHASE_BRICK;
            end else begin
              map_beat <= map_beat + 1'b1;
            end
          end
        end
        PHASE_BRICK: begin
          half <= !half;
          if (half) begin
            if (slot == 8'd254) begin
              phase <= PHASE_DROP;
            end else begin
              slot <= slot + 1'b1;
            end
          end
        end
        default: begin
          // Beats past slot 254 are taken and dropped
        end
      endcase
    end
  end

  // Keep errors until the next tile starts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= '0;
    end else if (take && first) begin
      error <= new_error;
    end else begin
      error <= error | new_error;
    end
  end

  // Register write controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writing <= 1'b0;
      map_write <= 1'b0;
      bank_en <= '0;
      occ_start <= 1'b0;
      occ_wipe <= 1'b0;
    end else begin
      writing <= take && phase != PHASE_DROP;
      map_write <= take && phase == PHASE_MAP;
      for (int bank = 0; bank < 8; bank++) begin
        bank_en[bank] <= take && phase == PHASE_BRICK && (hash[2] ^ bank[2]) == half;
      end
      occ_start <= take && first;
      occ_wipe <= new_error[ERR_SHORT];
    end
  end

  // Register write data
  vrc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data <= {beat_data[255:128], row_data};
    bank_addr <= slot;
    map_addr <= {map_beat, map_row};
    for (int bank = 0; bank < 8; bank++) begin
      write_cube[bank] <= bank[1:0] ^ hash[1:0];
    end
    for (int macro = 0; macro < 4; macro++) begin
      write_column[macro] <= macro[1:0] ^ {map_beat[0], map_row} ^ map_beat[4:3];
    end
    occ_row_y8 <= map_beat[2:0];
    occ_row_z8 <= map_beat[6:4];
  end

  assign map_en = {4{map_write}};
  assign occ_row_valid = map_write;
  assign occ_row_entries = write_data[127:0];

  // Spread sub-cube words over the banks
  // Beat byte {n2, q1, n1, q0, n0} is byte {n2, n1, n0} of sub-cube {h, q1, q0}. Each bank has its own
  // registered select to keep the fan-out of the select flops low in front of the macro pins.
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      for (int n = 0; n < 8; n++) begin
        bank_wdata[bank][8 * n +: 8] = write_data[8 * {n[2], write_cube[bank][1], n[1], write_cube[bank][0], n[0]} +: 8];
      end
    end
  end

  // Spread map entries over the map macros
  // Entry bx of the row goes to macro bx[1:0] ^ by[1:0] ^ bz[1:0], byte bx[3:2], so each macro takes
  // the entries whose bx[1:0] equals its own column select.
  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      for (int j = 0; j < 4; j++) begin
        map_wdata[macro][8 * j +: 8] = write_data[8 * {j[1:0], write_column[macro]} +: 8];
      end
    end
  end

  assign busy = in_tile || writing;

endmodule
