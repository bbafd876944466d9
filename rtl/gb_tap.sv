// IEEE 1149.1 test access port with IDCODE, BYPASS and the macro-BIST registers.
module gb_tap (
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  // macro-BIST request, held while mbist_req is high
  output logic         mbist_req,
  output logic [9:0]   mbist_select,
  output logic         mbist_set,

  // core-domain answer and results
  input  logic         mbist_ack,
  input  logic [1:0]   mbist_outcome,         // 0 accepted, 1 refused, 2 aborted
  input  logic         mbist_running,
  input  logic         mbist_valid,           // results below are held while high
  input  logic [9:0]   mbist_done,
  input  logic [9:0]   mbist_fail,
  input  logic [79:0]  mbist_fail_addr
);

  localparam logic [31:0] IDCODE_VALUE = 32'h1047_B001;

  localparam logic [3:0] IR_IDCODE     = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STAT = 4'b1001;

  localparam int STAT_BITS = 106;

  // CONTROLLER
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

  tap_state_t tap_state;
  tap_state_t tap_next;

  always_comb begin
    case (tap_state)
      TEST_LOGIC_RESET: tap_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    tap_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        tap_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       tap_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         tap_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         tap_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         tap_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         tap_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        tap_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        tap_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       tap_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         tap_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         tap_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         tap_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         tap_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        tap_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          tap_next = TEST_LOGIC_RESET;
    endcase
  end

  // TCK may be stopped in mission mode, so the controller, the instruction
  // and the request flop reset asynchronously on trst_n.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TEST_LOGIC_RESET;
    end else begin
      tap_state <= tap_next;
    end
  end

  logic test_logic_reset;

  assign test_logic_reset = tap_state == TEST_LOGIC_RESET;

  // INSTRUCTION
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck) begin
    if (tap_state == CAPTURE_IR) begin
      ir_shift <= 4'b0101;
    end else if (tap_state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (test_logic_reset) begin
      instruction <= IR_IDCODE;
    end else if (tap_state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  logic select_idcode;
  logic select_ctrl;
  logic select_stat;
  logic select_bypass;

  assign select_idcode = instruction == IR_IDCODE;
  assign select_ctrl   = instruction == IR_MBIST_CTRL;
  assign select_stat   = instruction == IR_MBIST_STAT;
  assign select_bypass = !select_idcode && !select_ctrl && !select_stat;

  // SYNCHRONIZERS
  // The synchronizers are cleared in Test-Logic-Reset, which trst_n forces
  // at once, so they need no TCK-domain copy of trst_n. With TCK stopped they
  // hold stale values, which is harmless because the request is already withdrawn.
  logic ack_sync;
  logic running_sync;
  logic valid_sync;

  gb_sync u_ack_sync (
    .clk   (tck),
    .rst_n (!test_logic_reset),
    .d     (mbist_ack),
    .q     (ack_sync)
  );

  gb_sync #(
    .WIDTH (2)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (!test_logic_reset),
    .d     ({mbist_valid, mbist_running}),
    .q     ({valid_sync, running_sync})
  );

  // DATA REGISTERS
  logic [STAT_BITS-1:0] dr_shift;
  logic [11:0]          ctrl_register;
  logic [2:0]           last_outcome;     // one-hot: aborted, refused, accepted
  logic                 pending;
  logic [STAT_BITS-1:0] stat_capture;

  assign pending = mbist_req | ack_sync;

  // Results are taken only while the synchronized valid shows them held.
  assign stat_capture = {
    mbist_fail_addr & {80{valid_sync}},
    mbist_fail & {10{valid_sync}},
    mbist_done & {10{valid_sync}},
    valid_sync,
    running_sync,
    last_outcome,
    pending
  };

  always_ff @(posedge tck) begin
    if (tap_state == CAPTURE_DR) begin
      if (select_idcode) begin
        dr_shift <= STAT_BITS'(IDCODE_VALUE);
      end else if (select_ctrl) begin
        dr_shift <= STAT_BITS'(ctrl_register);
      end else if (select_stat) begin
        dr_shift <= stat_capture;
      end else begin
        dr_shift <= '0;
      end
    end else if (tap_state == SHIFT_DR) begin
      dr_shift <= {tdi, dr_shift[STAT_BITS-1:1]};
      if (select_idcode) begin
        dr_shift[31] <= tdi;
      end else if (select_ctrl) begin
        dr_shift[11] <= tdi;
      end else if (select_bypass) begin
        dr_shift[0] <= tdi;
      end
    end
  end

  always_ff @(posedge tck) begin
    if (test_logic_reset) begin
      ctrl_register <= '0;
    end else if (tap_state == UPDATE_DR && select_ctrl) begin
      ctrl_register <= dr_shift[11:0];
    end
  end

  // REQUEST
  logic start_request;

  assign start_request = tap_state == UPDATE_DR && select_ctrl && dr_shift[11] && !pending;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_req <= 1'b0;
    end else if (test_logic_reset) begin
      mbist_req <= 1'b0;
    end else if (start_request) begin
      mbist_req <= 1'b1;
    end else if (ack_sync) begin
      mbist_req <= 1'b0;
    end
  end

  // The select and set change only when a request is raised, so they are
  // held for the whole of its handshake.
  always_ff @(posedge tck) begin
    if (test_logic_reset) begin
      mbist_select <= '0;
      mbist_set    <= 1'b0;
    end else if (start_request) begin
      mbist_select <= dr_shift[9:0];
      mbist_set    <= dr_shift[10];
    end
  end

  always_ff @(posedge tck) begin
    if (test_logic_reset) begin
      last_outcome <= '0;
    end else if (mbist_req && ack_sync) begin
      last_outcome <= {mbist_outcome == 2'd2, mbist_outcome == 2'd1, mbist_outcome == 2'd0};
    end
  end

  // TDO
  always_ff @(negedge tck) begin
    if (tap_state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (tap_state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
