// JTAG test access port
module vrc_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        test_mode,
  output logic        bist_run,
  input  logic        bist_done,
  input  logic [55:0] bist_fail
);

  localparam logic [31:0] IDCODE_VALUE = 32'h05643001;

  localparam logic [3:0] INSTR_IDCODE = 4'h1;
  localparam logic [3:0] INSTR_SCAN_MODE = 4'h2;
  localparam logic [3:0] INSTR_MBIST_RUN = 4'h3;
  localparam logic [3:0] INSTR_MBIST_STATUS = 4'h4;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'h0,
    RUN_TEST_IDLE    = 4'h1,
    SELECT_DR        = 4'h2,
    CAPTURE_DR       = 4'h3,
    SHIFT_DR         = 4'h4,
    EXIT1_DR         = 4'h5,
    PAUSE_DR         = 4'h6,
    EXIT2_DR         = 4'h7,
    UPDATE_DR        = 4'h8,
    SELECT_IR        = 4'h9,
    CAPTURE_IR       = 4'hA,
    SHIFT_IR         = 4'hB,
    EXIT1_IR         = 4'hC,
    PAUSE_IR         = 4'hD,
    EXIT2_IR         = 4'hE,
    UPDATE_IR        = 4'hF
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [56:0] dr_shift;
  logic [5:0]  dr_msb;
  logic        done_seen;
  logic [55:0] fail_qualified;

  // State transitions
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // Controller state, instruction and test controls reset straight from trst_n
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= INSTR_IDCODE;
      instruction <= INSTR_IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        ir_shift <= 4'b0001;
      end else if (state == SHIFT_IR) begin
        ir_shift <= {tdi, ir_shift[3:1]};
      end
      if (state == TEST_LOGIC_RESET) begin
        instruction <= INSTR_IDCODE;
      end else if (state == UPDATE_IR) begin
        instruction <= ir_shift;
      end
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      test_mode <= 1'b0;
      bist_run <= 1'b0;
    end else begin
      test_mode <= (instruction == INSTR_SCAN_MODE);
      bist_run <= (instruction == INSTR_MBIST_RUN);
    end
  end

  // Bring the engines' done flag into tck; the fail bits are only taken once it is seen
  vrc_sync u_done_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (bist_done),
    .q     (done_seen)
  );

  assign fail_qualified = bist_fail & {56{done_seen}};

  // Data register length follows the instruction
  always_comb begin
    case (instruction)
      INSTR_IDCODE:       dr_msb = 6'd31;
      INSTR_MBIST_STATUS: dr_msb = 6'd56;
      default:            dr_msb = 6'd0;
    endcase
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        INSTR_IDCODE:       dr_shift <= {25'd0, IDCODE_VALUE};
        INSTR_MBIST_STATUS: dr_shift <= {fail_qualified, done_seen};
        default:            dr_shift <= 57'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      for (int i = 0; i < 56; i++) begin
        if (dr_msb == 6'(i)) begin
          dr_shift[i] <= tdi;
        end else begin
          dr_shift[i] <= dr_shift[i + 1];
        end
      end
      dr_shift[56] <= tdi;
    end
  end

  // Drive TDO on the falling edge
  always_ff @(negedge tck) begin
    if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
