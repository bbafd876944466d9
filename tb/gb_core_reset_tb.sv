// Short core resets around the address phase of a locked register write.
module gb_core_reset_tb;
  timeunit 1ps;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [15:0] REG_CTRL   = 16'h0008;
  localparam logic [15:0] REG_CFG    = 16'h000C;
  localparam logic [15:0] REG_STATUS = 16'h0010;
  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CFG_RESET  = 32'h100;

  localparam int STATUS_UNLOCKED  = 5;
  localparam int STATUS_CFG_FAULT = 8;

  // SWEEP
  localparam int WIDTHS = 8;
  localparam int WIDTH_PS [WIDTHS] = '{500, 700, 1000, 1500, 2000, 2600, 3500, 5000};
  localparam int OUTSIDE_PS = 500;      // the pulse may end this long before F0 or start this long after it
  localparam int STEP_PS    = 100;

  // Cases that break a block without the link: a pulse straddling the address phase, a longer
  // one released just after it, and one released 61 ps before it. Each fails only at some core
  // clock phases.
  localparam int KNOWN = 3;
  localparam int KNOWN_WIDTH_PS [KNOWN] = '{710, 2600, 1930};
  localparam int KNOWN_DELAY_PS [KNOWN] = '{-220, -2400, -1991};
  localparam int KNOWN_PHASES = 16;

  localparam int REGISTERS = 2;
  localparam logic [15:0] TARGET_ADDRESS [REGISTERS] = '{REG_CFG, REG_CTRL};
  localparam string       TARGET_NAME    [REGISTERS] = '{"CFG", "CTRL"};

  // LIMITS
  localparam int HOLD_PS         = 200;   // bus inputs change this long after a fabric edge
  localparam int TRANSFER_CYCLES = 64;    // fabric cycles from the address phase to the end of a transfer
  localparam int STATUS_TRIES    = 64;
  localparam int SETTLE_CYCLES   = 4;     // fabric cycles after the STATUS read

  // A transfer taken this long after the release of rst_core_n must be forwarded to the core.
  localparam int BOUND_CORE_CYCLES   = 5;
  localparam int BOUND_FABRIC_CYCLES = 8;

  // PORTS
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        clk_fabric = 1'b0;
  logic        rst_fabric_n = 1'b1;
  logic        trst_n = 1'b1;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [3:0]  sys_fault;

  // The collar ports are left open or tied to zero, so the bench fits any engine count.
  grackle_bist dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_fabric      (clk_fabric),
    .rst_fabric_n    (rst_fabric_n),
    .tck             (1'b0),
    .trst_n          (trst_n),
    .tms             (1'b1),
    .tdi             (1'b0),
    .tdo             (),
    .mt_ce           (),
    .mt_we           (),
    .mt_addr         (),
    .mt_wdata        (),
    .mt_rdata        ('0),
    .lt_si           (),
    .lt_so           ('0),
    .lt_se           (),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .sys_boot_valid  (1'b0),
    .sys_boot_record ('0),
    .sys_boot_ready  (),
    .sys_busy        (),
    .sys_done        (),
    .sys_fault       (sys_fault),
    .scan_in         ('0),
    .scan_out        (),
    .scan_en         (1'b0),
    .test_mode       (1'b0)
  );

  // The only slave on the bus.
  assign ahb_hready = (ahb_hreadyout === 1'b0) ? 1'b0 : 1'b1;

  // CLOCKS
  int     core_ps;
  int     fabric_ps;
  int     core_start_ps;
  int     fabric_start_ps;
  int     core_stretch_ps;              // added once to the next low phase of the core clock
  bit     clocks_ready = 1'b0;
  longint core_rise_ps;
  longint fabric_first_ps;

  function automatic longint now_ps();
    return longint'($time);
  endfunction

  // A stretched low phase is one slower core cycle. It sets the core clock's phase against
  // the fabric clock, which the periods alone may not change (10 ns against 2.5 ns).
  initial begin : core_clock
    int high_ps;
    int stretch_ps;
    wait (clocks_ready);
    high_ps = core_ps / 2;
    #(core_start_ps);
    forever begin
      clk_core = 1'b1;
      core_rise_ps = now_ps();
      #(high_ps);
      clk_core = 1'b0;
      stretch_ps = core_stretch_ps;
      core_stretch_ps = 0;
      #(core_ps - high_ps + stretch_ps);
    end
  end

  initial begin : fabric_clock
    int high_ps;
    wait (clocks_ready);
    high_ps = fabric_ps / 2;
    #(fabric_start_ps);
    fabric_first_ps = now_ps();
    forever begin
      clk_fabric = 1'b1;
      #(high_ps);
      clk_fabric = 1'b0;
      #(fabric_ps - high_ps);
    end
  end

  // FAULT MONITOR
  // From the end of the first reset on, the configuration fault must never rise.
  bit checks_on = 1'b0;
  bit case_fault;
  int fault_rises = 0;

  always @(sys_fault[2] or posedge checks_on) begin
    if (checks_on && sys_fault[2] !== 1'b0) begin
      fault_rises++;
      case_fault = 1'b1;
      if (fault_rises <= 3) begin
        $display("%t  sys_fault[2] is %b", $realtime, sys_fault[2]);
      end
    end
  end

  // AHB-LITE MASTER
  task automatic address_phase(input bit write, input logic [15:0] address);
    #(HOLD_PS);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr  = address;
    ahb_hsize  = 3'd2;
  endtask

  // Starts at the edge that took the address phase and returns at the edge that ends the transfer.
  task automatic data_phase(input logic [31:0] wdata, output bit ended, output bit error,
                            output bit two_cycle, output logic [31:0] rdata);
    int  cycles;
    bit  stalled_error;
    #(HOLD_PS);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    cycles = 0;
    stalled_error = 1'b0;
    ended = 1'b0;
    while (!ended && cycles < TRANSFER_CYCLES) begin
      @(posedge clk_fabric);
      cycles++;
      if (ahb_hreadyout === 1'b1) begin
        ended = 1'b1;
      end else begin
        stalled_error = (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1);
      end
    end
    error     = ahb_hresp !== 1'b0;
    two_cycle = ended && ahb_hresp === 1'b1 && stalled_error;
    rdata     = ahb_hrdata;
  endtask

  // Presents the address phase after the current edge and returns at the edge that ends the
  // transfer, with the time of the edge that took the address phase.
  task automatic read_now(input logic [15:0] address, output bit ended, output bit error,
                          output logic [31:0] data, output longint taken_ps);
    int waited;
    bit two_cycle;
    address_phase(1'b0, address);
    waited = 0;
    do begin
      @(posedge clk_fabric);
      waited++;
    end while (ahb_hready !== 1'b1 && waited < TRANSFER_CYCLES);
    taken_ps = now_ps();
    data_phase(32'h0, ended, error, two_cycle, data);
    ended = ended && waited < TRANSFER_CYCLES;
  endtask

  task automatic read_register(input logic [15:0] address, output bit ended, output bit error,
                               output logic [31:0] data);
    longint taken_ps;
    @(posedge clk_fabric);
    read_now(address, ended, error, data, taken_ps);
  endtask

  // Reads STATUS until it is answered OKAY, which a core reset can delay for some cycles.
  task automatic read_status(output bit answered, output logic [31:0] status);
    bit ended;
    bit error;
    int tries;
    tries = 0;
    answered = 1'b0;
    while (!answered && tries < STATUS_TRIES) begin
      read_register(REG_STATUS, ended, error, status);
      answered = ended && !error;
      tries++;
    end
  endtask

  // CASES
  int cases = 0;
  int failed = 0;
  int failed_by_target [REGISTERS];
  int failed_fault = 0;
  int failed_status_fault = 0;
  int failed_unlocked = 0;
  int failed_response = 0;
  int failed_status_read = 0;
  int failed_bound = 0;
  int failed_address = 0;

  // Polled cases, with times from the release of rst_core_n to an address phase
  int     polled = 0;
  int     polled_failed = 0;
  longint bound_ps;
  longint last_error_ps = -1;           // longest to the last read answered ERROR
  longint first_okay_ps = -1;           // longest to the first OKAY that followed an ERROR

  // A locked word write whose address phase is taken at fabric edge F0, with rst_core_n low
  // from F0 + delay for width and the last rising core edge before F0 at F0 - phase. A polled
  // case waits poll_wait fabric cycles after the write and then reads STATUS until it is
  // answered OKAY.
  task automatic run_case(input int target, input int width_ps, input int delay_ps, input int phase_ps,
                          input bit poll, input int poll_wait, input string label);
    longint      start_ps;
    longint      reference_ps;
    longint      edge_ps;
    int          lead;
    bit          taken;
    longint      phase_seen_ps;
    longint      release_ps;
    bit          ended;
    bit          error;
    bit          two_cycle;
    logic [31:0] unused;
    logic [31:0] data;
    bit          read_ended;
    bit          read_error;
    longint      read_edge_ps;
    longint      read_ps;
    longint      case_error_ps;
    bit          late;
    bit          late_ended;
    bit          answered;
    int          tries;
    logic [31:0] status;
    string       reasons;

    data = (TARGET_ADDRESS[target] == REG_CFG) ? (CFG_RESET | 32'($urandom_range(255, 1))) : CTRL_START;
    case_fault = 1'b0;
    if (poll) begin
      polled++;
    end else begin
      cases++;
    end

    // Core phase
    // Set at a rising core edge, the stretch acts at the falling edge that follows, and the
    // core edges after it are known up to F0.
    @(posedge clk_core);
    start_ps = now_ps();
    reference_ps = fabric_first_ps + ((start_ps + 2 * core_ps - fabric_first_ps) / fabric_ps + 1) * fabric_ps;
    lead = (width_ps + OUTSIDE_PS + HOLD_PS + 100) / fabric_ps + 1;
    edge_ps = reference_ps + longint'(lead) * fabric_ps;
    core_stretch_ps = int'((edge_ps - phase_ps - start_ps - core_ps) % core_ps);
    do begin
      @(posedge clk_fabric);
    end while (now_ps() < reference_ps);

    taken = 1'b0;
    phase_seen_ps = 0;
    release_ps = 0;
    fork
      begin : pulse
        #(edge_ps + delay_ps - now_ps());
        rst_core_n = 1'b0;
        #(width_ps);
        rst_core_n = 1'b1;
        release_ps = now_ps();
      end
      begin : write
        repeat (lead - 1) begin
          @(posedge clk_fabric);
        end
        address_phase(1'b1, TARGET_ADDRESS[target]);
        @(posedge clk_fabric);
        taken = ahb_hready === 1'b1 && now_ps() == edge_ps;
        phase_seen_ps = now_ps() - core_rise_ps;
        data_phase(data, ended, error, two_cycle, unused);
      end
    join

    // STATUS read at the bound
    // The address phase is taken at the first fabric edge at or after the bound. Reads answered
    // ERROR are retried so that the other checks still see STATUS.
    late = 1'b0;
    late_ended = 1'b0;
    answered = 1'b0;
    if (!poll) begin
      read_edge_ps = release_ps + bound_ps - fabric_first_ps + fabric_ps - 1;
      read_edge_ps = fabric_first_ps + read_edge_ps / fabric_ps * fabric_ps;
      while (now_ps() < read_edge_ps - fabric_ps || (now_ps() - fabric_first_ps) % fabric_ps != 0) begin
        @(posedge clk_fabric);
      end
      read_now(REG_STATUS, read_ended, read_error, status, read_ps);
      answered = read_ended && !read_error;
      late = !answered;
      late_ended = read_ended;
      if (!answered) begin
        read_status(answered, status);
      end
    end

    // STATUS polling
    // Reads answered ERROR take address phases four fabric cycles apart, and the wait before
    // the first read moves them by one cycle from case to case.
    if (poll) begin
      repeat (poll_wait) begin
        @(posedge clk_fabric);
      end
      tries = 0;
      case_error_ps = -1;
      while (!answered && tries < STATUS_TRIES) begin
        read_now(REG_STATUS, read_ended, read_error, status, read_ps);
        tries++;
        answered = read_ended && !read_error;
        if (answered) begin
          if (case_error_ps >= 0 && read_ps - release_ps > first_okay_ps) begin
            first_okay_ps = read_ps - release_ps;
          end
        end else if (read_ended) begin
          case_error_ps = read_ps - release_ps;
          late = late || case_error_ps >= bound_ps;
          late_ended = 1'b1;
        end
      end
      last_error_ps = (case_error_ps > last_error_ps) ? case_error_ps : last_error_ps;
    end
    repeat (SETTLE_CYCLES) begin
      @(posedge clk_fabric);
    end

    // Verdict
    reasons = "";
    if (!taken) begin
      reasons = {reasons, ", address phase not taken at F0"};
      failed_address++;
    end
    if (!ended) begin
      reasons = {reasons, ", write never ended"};
    end else if (!error) begin
      reasons = {reasons, ", write answered OKAY"};
    end else if (!two_cycle) begin
      reasons = {reasons, ", ERROR without its first cycle"};
    end
    if (!ended || !error || !two_cycle) begin
      failed_response++;
    end
    if (case_fault) begin
      reasons = {reasons, ", sys_fault[2] high"};
      failed_fault++;
    end
    if (late) begin
      reasons = {reasons, $sformatf(", STATUS read %s %0d core + %0d fabric cycles after the release",
                                    late_ended ? "answered ERROR" : "never ended", BOUND_CORE_CYCLES,
                                    BOUND_FABRIC_CYCLES)};
      failed_bound++;
    end
    if (!answered) begin
      reasons = {reasons, $sformatf(", STATUS not answered OKAY in %0d reads", STATUS_TRIES)};
      failed_status_read++;
    end else begin
      if (status[STATUS_CFG_FAULT] !== 1'b0) begin
        reasons = {reasons, ", STATUS.CFG_FAULT set"};
        failed_status_fault++;
      end
      if (status[STATUS_UNLOCKED] !== 1'b0) begin
        reasons = {reasons, ", STATUS.UNLOCKED set"};
        failed_unlocked++;
      end
    end
    if (reasons != "") begin
      if (poll) begin
        polled_failed++;
      end else begin
        failed++;
        failed_by_target[target]++;
      end
      $display("FAIL %s%s %h width %0.3f ns d %0.3f ns core phase %0.3f ns, F0 at %0.3f ns: %s", label,
               TARGET_NAME[target], data, width_ps / 1000.0, delay_ps / 1000.0, phase_seen_ps / 1000.0,
               edge_ps / 1000.0, reasons.substr(2, reasons.len() - 1));
    end
  endtask

  // WATCHDOG
  real watchdog_us;

  initial begin : watchdog
    wait (clocks_ready);
    #(watchdog_us * 1.0e6);
    $display("watchdog: still running after %0.0f us, %0d cases done", watchdog_us, cases);
    $display("BENCH FAIL");
    $error("core reset: watchdog expired");
    $finish;
  end

  // MAIN
  // The k-th of count core phases, drawn from its own slice of the core period.
  function automatic int core_phase(input int k, input int count);
    return (k * core_ps) / count + int'($urandom % (core_ps / count));
  endfunction

  function automatic string window_text(input longint time_ps);
    if (time_ps < 0) begin
      return "none";
    end
    return $sformatf("%0.3f ns, %0.1f core or %0.1f fabric cycles", time_ps / 1000.0,
                     real'(time_ps) / core_ps, real'(time_ps) / fabric_ps);
  endfunction

  initial begin : main
    int          seed;
    int          phases;
    int          planned;
    bit          answered;
    logic [31:0] status;
    string       window_line;

    if (!$value$plusargs("core_ps=%d", core_ps)) begin
      core_ps = 943;
    end
    if (!$value$plusargs("fabric_ps=%d", fabric_ps)) begin
      fabric_ps = 2500;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("phases=%d", phases)) begin
      phases = 8;
    end
    void'($urandom(seed));
    core_start_ps   = $urandom % core_ps;
    fabric_start_ps = 100 + $urandom % fabric_ps;

    planned = KNOWN * KNOWN_PHASES;
    for (int w = 0; w < WIDTHS; w++) begin
      planned += REGISTERS * phases * ((WIDTH_PS[w] + 2 * OUTSIDE_PS) / STEP_PS + 1);
    end
    bound_ps = longint'(BOUND_CORE_CYCLES) * core_ps + longint'(BOUND_FABRIC_CYCLES) * fabric_ps;
    // A case takes about 25 fabric cycles, or 18 core cycles at the slowest core clock.
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) begin
      watchdog_us = 2.0 + (planned + WIDTHS * phases) * (60.0 * fabric_ps + 60.0 * core_ps) / 1.0e6;
    end
    foreach (failed_by_target[i]) begin
      failed_by_target[i] = 0;
    end
    $timeformat(-9, 3, " ns", 14);
    $display("core reset: core %0d ps, fabric %0d ps, seed %0d, %0d phases, %0d cases, watchdog %0.0f us",
             core_ps, fabric_ps, seed, phases, planned, watchdog_us);

    // POWER-ON RESET
    // The TAP stays in reset with TCK stopped throughout.
    #10;
    rst_core_n   = 1'b0;
    rst_fabric_n = 1'b0;
    trst_n       = 1'b0;
    clocks_ready = 1'b1;
    repeat (4) begin
      @(posedge clk_fabric);
    end
    repeat (4) begin
      @(posedge clk_core);
    end
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    read_status(answered, status);
    if (!answered || status[STATUS_CFG_FAULT] !== 1'b0 || status[STATUS_UNLOCKED] !== 1'b0
        || sys_fault[2] !== 1'b0) begin
      $display("FAIL after power-on reset: STATUS %s %h, sys_fault %b", answered ? "reads" : "not answered",
               status, sys_fault);
      failed++;
    end
    checks_on = 1'b1;

    // KNOWN CASES
    for (int k = 0; k < KNOWN; k++) begin
      for (int j = 0; j < KNOWN_PHASES; j++) begin
        run_case(0, KNOWN_WIDTH_PS[k], KNOWN_DELAY_PS[k], core_phase(j, KNOWN_PHASES), 1'b0, 0, "known ");
      end
    end

    // SWEEP
    for (int target = 0; target < REGISTERS; target++) begin
      for (int w = 0; w < WIDTHS; w++) begin
        for (int delay_ps = -(WIDTH_PS[w] + OUTSIDE_PS); delay_ps <= OUTSIDE_PS; delay_ps += STEP_PS) begin
          for (int j = 0; j < phases; j++) begin
            run_case(target, WIDTH_PS[w], delay_ps, core_phase(j, phases), 1'b0, 0, "");
          end
        end
      end
    end

    // POLLED CASES
    // One CFG write for every width and core phase, with the pulse centred on F0
    for (int w = 0; w < WIDTHS; w++) begin
      for (int j = 0; j < phases; j++) begin
        run_case(0, WIDTH_PS[w], -WIDTH_PS[w] / 2, core_phase(j, phases), 1'b1, j % 4, "polled ");
      end
    end

    // VERDICT
    repeat (20) begin
      @(posedge clk_core);
    end
    $display("core reset: core %0d ps, fabric %0d ps, seed %0d: %0d cases, %0d failed (%s %0d, %s %0d)",
             core_ps, fabric_ps, seed, cases, failed, TARGET_NAME[0], failed_by_target[0], TARGET_NAME[1],
             failed_by_target[1]);
    $display("core reset: failed checks: %s, %s; sys_fault[2] rose %0d times",
             $sformatf("sys_fault[2] %0d, STATUS.CFG_FAULT %0d, STATUS.UNLOCKED %0d", failed_fault,
                       failed_status_fault, failed_unlocked),
             $sformatf("response %0d, STATUS read %0d, STATUS after the bound %0d, address phase %0d",
                       failed_response, failed_status_read, failed_bound, failed_address),
             fault_rises);
    window_line = {"longest ERROR window after the release ", window_text(last_error_ps)};
    window_line = {window_line, $sformatf(" (bound %0.3f ns, %0d core + %0d fabric cycles)",
                                          bound_ps / 1000.0, BOUND_CORE_CYCLES, BOUND_FABRIC_CYCLES)};
    window_line = {window_line, $sformatf(", first OKAY after an ERROR at %s, %0d polled cases, %0d failed",
                                          window_text(first_okay_ps), polled, polled_failed)};
    $display("core reset: %s", window_line);
    if (failed == 0 && polled_failed == 0 && fault_rises == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("core reset: %0d of %0d cases and %0d of %0d polled cases failed", failed, cases, polled_failed,
             polled);
    end
    $finish;
  end

endmodule
