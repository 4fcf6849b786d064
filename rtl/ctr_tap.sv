// IEEE 1149.1 test access port with the memory test registers.
module ctr_tap
  import ctr_pkg::*;
(
  input  logic                  tck,
  input  logic                  trst_n,
  input  logic                  tms,
  input  logic                  tdi,
  output logic                  tdo,
  output logic                  run,
  input  logic                  core_done,
  input  logic                  core_aborted,
  input  logic [BIST_FAILS-1:0] core_fail
);

  localparam int STATUS_BITS = BIST_FAILS + 2;

  localparam logic [3:0] INSTRUCTION_IDCODE       = 4'h1;
  localparam logic [3:0] INSTRUCTION_MBIST_CTRL   = 4'h8;
  localparam logic [3:0] INSTRUCTION_MBIST_STATUS = 4'h9;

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
  } tap_state_t;

  logic                   reset_meta;
  logic                   tap_rst_n;
  logic                   done_meta;
  logic                   done_sync;
  tap_state_t             state;
  tap_state_t             next_state;
  logic [3:0]             instruction;
  logic [3:0]             instruction_shift;
  logic [STATUS_BITS-1:0] data_shift;
  logic [STATUS_BITS-1:0] status_capture;

  // RESET SYNCHRONIZER
  // trst_n clears the TAP at once and is released through two tck flops.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      reset_meta <= 1'b0;
      tap_rst_n  <= 1'b0;
    end else begin
      reset_meta <= 1'b1;
      tap_rst_n  <= reset_meta;
    end
  end

  // DONE SYNCHRONIZER
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      done_meta <= 1'b0;
      done_sync <= 1'b0;
    end else begin
      done_meta <= core_done;
      done_sync <= done_meta;
    end
  end

  // Aborted and fail are sampled only while done is high. A core reset after a
  // finished run still sets aborted alone, and the capture flop has a tck
  // period to settle before the bit is shifted.
  assign status_capture = done_sync ? {core_fail, core_aborted, 1'b1} : '0;

  // STATE MACHINE
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= next_state;
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR)
      instruction_shift <= 4'b0001;
    else if (state == SHIFT_IR)
      instruction_shift <= {tdi, instruction_shift[3:1]};
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n)
      instruction <= INSTRUCTION_IDCODE;
    else if (next_state == TEST_LOGIC_RESET)
      instruction <= INSTRUCTION_IDCODE;
    else if (state == UPDATE_IR)
      instruction <= instruction_shift;
  end

  // DATA REGISTERS
  // One shift register serves every data register, shifting in at its own length.
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        INSTRUCTION_IDCODE:       data_shift[31:0] <= IDCODE;
        INSTRUCTION_MBIST_CTRL:   data_shift[0]    <= run;
        INSTRUCTION_MBIST_STATUS: data_shift       <= status_capture;
        default:                  data_shift[0]    <= 1'b0;  // BYPASS
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        INSTRUCTION_IDCODE:       data_shift[31:0] <= {tdi, data_shift[31:1]};
        INSTRUCTION_MBIST_STATUS: data_shift       <= {tdi, data_shift[STATUS_BITS-1:1]};
        default:                  data_shift[0]    <= tdi;
      endcase
    end
  end

  // RUN BIT
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n)
      run <= 1'b0;
    else if (next_state == TEST_LOGIC_RESET)
      run <= 1'b0;
    else if (state == UPDATE_DR && instruction == INSTRUCTION_MBIST_CTRL)
      run <= data_shift[0];
  end

  // TDO ON THE FALLING EDGE
  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n)
      tdo <= 1'b0;
    else if (state == SHIFT_IR)
      tdo <= instruction_shift[0];
    else if (state == SHIFT_DR)
      tdo <= data_shift[0];
    else
      tdo <= 1'b0;
  end

endmodule
