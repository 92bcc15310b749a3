// ============================================================================
// tap_controller.sv
// IEEE 1149.1 test access port with memory BIST registers
// ============================================================================

module tap_controller (
  input  logic        jtag_tck,
  input  logic        jtag_rst_n,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,

  output logic        mbist_start_request,
  input  logic [10:0] mbist_status
);

  localparam logic [31:0] IDCODE_VALUE = 32'h1F0C_0001;

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE      = 4'b0001;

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

  // --------------------------------------------------------------------------
  // Controller state machine
  // --------------------------------------------------------------------------

  // The controller, the instruction register and the TDO flop stay out of the
  // scan chains: they run the test, and shifting them would lose the
  // instruction that the tester has loaded.
  tap_state_t tap_state;
  tap_state_t tap_next;

  always_comb begin
    case (tap_state)
      TEST_LOGIC_RESET: tap_next = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    tap_next = jtag_tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   tap_next = jtag_tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       tap_next = jtag_tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         tap_next = jtag_tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         tap_next = jtag_tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         tap_next = jtag_tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         tap_next = jtag_tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        tap_next = jtag_tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   tap_next = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       tap_next = jtag_tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         tap_next = jtag_tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         tap_next = jtag_tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         tap_next = jtag_tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         tap_next = jtag_tms ? UPDATE_IR        : SHIFT_IR;
      default:          tap_next = jtag_tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge jtag_tck or negedge jtag_rst_n) begin
    if (!jtag_rst_n) begin
      tap_state <= TEST_LOGIC_RESET;
    end else begin
      tap_state <= tap_next;
    end
  end

  // --------------------------------------------------------------------------
  // Instruction register
  // --------------------------------------------------------------------------

  logic [3:0] instruction_shift;
  logic [3:0] instruction;

  always_ff @(posedge jtag_tck or negedge jtag_rst_n) begin
    if (!jtag_rst_n) begin
      instruction_shift <= IR_CAPTURE;
      instruction       <= IR_IDCODE;
    end else begin
      case (tap_state)
        TEST_LOGIC_RESET: instruction       <= IR_IDCODE;
        CAPTURE_IR:       instruction_shift <= IR_CAPTURE;
        SHIFT_IR:         instruction_shift <= {jtag_tdi, instruction_shift[3:1]};
        UPDATE_IR:        instruction       <= instruction_shift;
        default:          ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Status crossing from clk
  // --------------------------------------------------------------------------

  // The status bits are quasi-static: the sequencer settles done and fail
  // several clk cycles before busy falls, so a capture that sees busy low
  // also sees the final done and fail bits.
  logic [10:0] status_tck;

  sync_2ff #(.WIDTH(11)) u_status_sync (
    .clk   (jtag_tck),
    .rst_n (jtag_rst_n),
    .d     (mbist_status),
    .q     (status_tck)
  );

  // --------------------------------------------------------------------------
  // Data registers
  // --------------------------------------------------------------------------

  // One shift register serves every data register. Its length follows the
  // instruction: 32 bits for IDCODE, 11 for MBIST_STATUS and one for the
  // others. BYPASS (1111) and every unused opcode take the one-bit path.
  logic [31:0] data_shift;

  always_ff @(posedge jtag_tck) begin
    if (tap_state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:       data_shift       <= IDCODE_VALUE;
        IR_MBIST_STATUS: data_shift[10:0] <= status_tck;
        default:         data_shift[0]    <= 1'b0;
      endcase
    end else if (tap_state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE:       data_shift       <= {jtag_tdi, data_shift[31:1]};
        IR_MBIST_STATUS: data_shift[10:0] <= {jtag_tdi, data_shift[10:1]};
        default:         data_shift[0]    <= jtag_tdi;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // BIST start request
  // --------------------------------------------------------------------------

  // The request is a level from the update of a 1 until the next capture or
  // test-logic reset, which is at least two TCK cycles. The sequencer starts
  // on its rising edge, so a TAP reset that ends it early never looks like a
  // new start.
  logic start_write;
  logic start_end;

  assign start_write = (tap_state == UPDATE_DR) && (instruction == IR_MBIST_CTRL) && data_shift[0];
  assign start_end   = (tap_state == CAPTURE_DR) || (tap_state == CAPTURE_IR) || (tap_state == TEST_LOGIC_RESET);

  always_ff @(posedge jtag_tck or negedge jtag_rst_n) begin
    if (!jtag_rst_n) begin
      mbist_start_request <= 1'b0;
    end else if (start_write) begin
      mbist_start_request <= 1'b1;
    end else if (start_end) begin
      mbist_start_request <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // TDO
  // --------------------------------------------------------------------------

  // TDO changes on the falling edge of TCK, as the standard requires.
  always_ff @(negedge jtag_tck or negedge jtag_rst_n) begin
    if (!jtag_rst_n) begin
      jtag_tdo <= 1'b0;
    end else if (tap_state == SHIFT_IR) begin
      jtag_tdo <= instruction_shift[0];
    end else if (tap_state == SHIFT_DR) begin
      jtag_tdo <= data_shift[0];
    end else begin
      jtag_tdo <= 1'b0;
    end
  end

endmodule
