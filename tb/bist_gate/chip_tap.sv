`timescale 1ns/1ps

// Chip TAP controller in front of the user register, for the BIST bench
module chip_tap #(
  parameter int IR_LENGTH = 4,
  parameter logic [IR_LENGTH-1:0] USER_INSTRUCTION = 4'b1000
) (
  input  logic tck,
  input  logic tms,
  input  logic tdi,
  input  logic trst_n,
  output logic tdo,
  input  logic user_tdo,
  output logic user_sel,
  output logic user_capture,
  output logic user_shift,
  output logic user_update
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  localparam logic [IR_LENGTH-1:0] BYPASS = '1;

  state_t state;
  state_t next_state;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  // The state and the decodes change 1 ns after the rising edge, as a
  // register's output would. The netlist's zero-delay clock tree samples the
  // decodes at that same edge, so without the delay the new state would race it.
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= #1 next_state;
    end
  end

  // Instruction register
  logic [IR_LENGTH-1:0] instruction_shift;
  logic [IR_LENGTH-1:0] instruction;

  always @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      instruction_shift <= #1 IR_LENGTH'(1);
    end else if (state == SHIFT_IR) begin
      instruction_shift <= #1 {tdi, instruction_shift[IR_LENGTH-1:1]};
    end
  end

  always @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= BYPASS;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= BYPASS;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // Bypass register
  logic bypass;

  always @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      bypass <= #1 1'b0;
    end else if (state == SHIFT_DR) begin
      bypass <= #1 tdi;
    end
  end

  // User register controls
  assign user_sel     = instruction == USER_INSTRUCTION;
  assign user_capture = state == CAPTURE_DR;
  assign user_shift   = state == SHIFT_DR;
  assign user_update  = state == UPDATE_DR;

  // TDO, retimed on the falling edge
  always @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= user_sel ? user_tdo : bypass;
    end
  end

endmodule
