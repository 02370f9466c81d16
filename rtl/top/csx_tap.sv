// IEEE 1149.1 test access port with the test control and BIST status registers.
module csx_tap (
  input  logic        clk_tck,
  input  logic        rst_tck_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic [29:0] bist_status,    // {fail[28:0], done}, in the clk_tck domain
  output logic        test_mode,
  output logic        bist_mode
);

  localparam logic [3:0]  IR_CAPTURE = 4'b0101;
  localparam logic [3:0]  IR_IDCODE = 4'b0001;
  localparam logic [3:0]  IR_TESTCTRL = 4'b0010;
  localparam logic [3:0]  IR_BISTSTAT = 4'b0011;
  localparam logic [31:0] IDCODE = 32'h1C5A_0001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  // CONTROLLER
  // The controller, instruction and test control registers reset asynchronously,
  // so that the test modes are off after TRST even with clk_tck stopped.
  tap_state_t state_q;
  tap_state_t state_next;

  always_comb begin
    case (state_q)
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
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge clk_tck or negedge rst_tck_n) begin
    if (!rst_tck_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0] ir_shift_q;
  logic [3:0] ir_q;

  always_ff @(posedge clk_tck) begin
    if (state_q == CAPTURE_IR) begin
      ir_shift_q <= IR_CAPTURE;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tdi, ir_shift_q[3:1]};
    end
  end

  // Instruction and test control outputs change on the falling edge in the
  // update states, as IEEE 1149.1 asks, so they are stable for a whole rising edge.
  always_ff @(negedge clk_tck or negedge rst_tck_n) begin
    if (!rst_tck_n) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == TEST_LOGIC_RESET) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == UPDATE_IR) begin
      ir_q <= ir_shift_q;
    end
  end

  // DATA REGISTERS
  // One shift register serves every data register. TDI enters at the length of
  // the selected register, and TDO always leaves from bit 0.
  logic [31:0] dr_shift_q;
  logic [1:0]  testctrl_q;

  always_ff @(posedge clk_tck) begin
    if (state_q == CAPTURE_DR) begin
      case (ir_q)
        IR_IDCODE:   dr_shift_q <= IDCODE;
        IR_TESTCTRL: dr_shift_q <= {30'd0, testctrl_q};
        IR_BISTSTAT: dr_shift_q <= {2'd0, bist_status};
        default:     dr_shift_q <= '0;
      endcase
    end else if (state_q == SHIFT_DR) begin
      case (ir_q)
        IR_IDCODE:   dr_shift_q <= {tdi, dr_shift_q[31:1]};
        IR_TESTCTRL: dr_shift_q[1:0] <= {tdi, dr_shift_q[1]};
        IR_BISTSTAT: dr_shift_q[29:0] <= {tdi, dr_shift_q[29:1]};
        default:     dr_shift_q[0] <= tdi;
      endcase
    end
  end

  always_ff @(negedge clk_tck or negedge rst_tck_n) begin
    if (!rst_tck_n) begin
      testctrl_q <= 2'b00;
    end else if (state_q == TEST_LOGIC_RESET) begin
      testctrl_q <= 2'b00;
    end else if (state_q == UPDATE_DR && ir_q == IR_TESTCTRL) begin
      testctrl_q <= dr_shift_q[1:0];
    end
  end

  assign test_mode = testctrl_q[0];
  assign bist_mode = testctrl_q[1];

  // TDO
  logic tdo_q;

  always_ff @(negedge clk_tck or negedge rst_tck_n) begin
    if (!rst_tck_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= dr_shift_q[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;

endmodule
