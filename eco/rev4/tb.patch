diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -94,7 +94,7 @@
                runs the lists already loaded, with March SS; a header offered
                during a run-time sequence, which waits for it. No load record
                after the third waits more than a cycle.
-regs           ID and reset values; locked writes; a key broken by a read and   R5; Register interface
+regs           ID and reset values; locked writes; a key broken by a read and   R5, R35, R36; Register interface
                by a wrong word; unlock, CFG fields, lock by another key word;
                watchdog kept alive over 6,000 cycles, then expiry 4,096 cycles
                after the last key word and again with no traffic after unlock;
@@ -103,6 +103,14 @@
                size, misalignment, unmapped offsets and writes to read-only
                registers; a run-time start at CFG.RUN_HEAD 40; START refused
                while busy, cleared by an accepted start and by CLEAR_FAULTS.
+               Revision 4: the configuration fault (STATUS.CFG_FAULT and
+               ``sys_fault[2]``, which rises before the ERROR answer) for each
+               refused write to CFG, CTRL and the three kinds of store window,
+               locked after a core reset and after a wrong key word, cleared
+               by CLEAR_FAULTS; none for reads, a halfword or byte write,
+               misaligned, read-only and unmapped writes, locked or not; a
+               store write while locked with the owner busy (fault) and
+               while unlocked with the owner busy (none).
 sequencing     Back-to-back entries for one engine with a wait-for-all right    R1, R15; Sequences
                after a dispatch; every unit alone in turn, each controller's
                test longer than all after it; an end entry right after a
@@ -156,7 +164,7 @@
                load (refused); a TAP start and a run-time start at seven
                offsets from -9 ns to 9 ns (exactly one accepted, the other
                refused and visible).
-resets         Core reset during a sequence with a transfer in flight, outputs  R3, R4, R17, R18; Resets
+resets         Core reset during a sequence with a transfer in flight, outputs  R3, R4, R17, R18, R35; Resets
                and ERROR in reset, a header taken in the first cycle after it;
                fabric reset during a transfer while the core runs, a transfer
                taken in reset, a write in the first fabric cycle after it;
@@ -165,16 +173,24 @@
                BIST handshake (aborted, then a new request works); ``trst_n``
                during an accepted run, which goes on to its end; a request held
                through a core reset (aborted, lists untouched); a key write cut
-               by a short core reset (ERROR, not executed late).
+               by a short core reset (ERROR, not executed late). Revision 4: a
+               write answered by the bridge while the core settles (no fault)
+               and the first write executed after core reset (fault); a
+               refused write cut by a core reset at its address phase, by a
+               short core reset and by one after its fault rose (fault clear
+               after the reset); a fabric reset before its request (no fault)
+               and after its fault rose (no answer, fault kept).
 ============== ================================================================ ==================================
 
 The sign-off configuration runs each of these once, except ``signature``,
 whose cases ``logic`` runs, and ``mbist`` and ``resets`` again with
 ``+seed=2`` and ``+seed=3`` for other clock phases. Sign-off allows twelve
 runs, so ``signature`` alone is for running by hand. The
-twelve runs simulate 495 us together and take about 14 s in Verilator
+twelve runs simulate 500 us together and take about 15 s in Verilator
 (sign-off's ``rtl_simulation_s``). The stopped-clock case of ``mbist`` and the
-full log of log 2 account for 24 us of that, about 5%.
+full log of log 2 account for 24 us of that, about 5%. Revision 4's cases of
+the refused-write fault add about 2 us to ``regs`` and 1 us to each ``resets``
+run.
 
 Assertions inside the RTL
 -------------------------
@@ -240,6 +256,106 @@
 ``$error``, so there the testbench prints failed checks as error lines and
 carries on to the verdict.
 
+Core reset around a locked write
+--------------------------------
+
+``gb_core_reset_tb`` checks a rule of revision 4 and the six-engine derivative
+(interface specification, section "Core reset"): a transfer whose address phase
+is taken before a core reset is released is answered ERROR, is not executed and
+raises nothing. The block stands once as ``dut`` with its own engine count. The
+bench leaves the collar and logic-test outputs open and ties their inputs to
+zero, so it fits both revisions. The boot port stays idle, scan is off and the
+TAP is held in reset with TCK stopped.
+
+Each case is one locked word write, to CFG (``0x1xx``) or to CTRL (START). Its
+address phase is taken at fabric edge F0, and ``rst_core_n`` is pulsed low from
+F0 + d for a width W:
+
+* W is 0.5, 0.7, 1.0, 1.5, 2.0, 2.6, 3.5 and 5.0 ns.
+* d runs from -(W + 0.5 ns) to +0.5 ns in steps of 100 ps, so the reset is
+  released at most 0.5 ns before F0 and starts at most 0.5 ns after it.
+* Every point runs at 8 core clock phases, one from each eighth of the core
+  period with a seeded offset. The phase is the time from the last rising core
+  edge to F0. The bench sets it by stretching one low phase of the core clock
+  before the case, which is one slower core cycle and within the clock range.
+* Three cases that break a block without the link run first, at 16 phases
+  each: W 0.71 ns from 0.22 ns before F0, W 2.6 ns from 2.4 ns before F0, and W
+  1.93 ns released 61 ps before F0.
+
+Every case must end in the two-cycle ERROR response. After a core reset the
+bridge answers ERROR by itself until it has seen the link to the bank up again,
+and a transfer whose address phase is taken 5 core cycles plus 8 fabric cycles
+or more after the release of ``rst_core_n`` must be forwarded. STATUS is read
+with its address phase at the first fabric edge at or after that time, and it
+must be answered OKAY at once. A case that fails this reads STATUS again, at
+most 64 times, so that the other checks still see it. CFG_FAULT and UNLOCKED
+must be clear. From the end of the first reset on, ``sys_fault[2]`` must never
+be high. Every wait is bounded, and a watchdog ends a run that takes far longer
+than its cases should.
+
+After the sweep, 64 polled cases measure how long the bridge keeps answering
+ERROR. Each is a CFG write with the pulse centred on F0, one for every width and
+core phase. STATUS is read back to back from the end of the write until it is
+answered OKAY, after a wait of 0 to 3 fabric cycles that moves the reads of one
+case against those of the next. Reads answered ERROR are four fabric cycles
+apart, so the first OKAY after an ERROR can come up to four fabric cycles after
+the bridge forwards again, and it can pass the bound without a fault. A polled
+read answered ERROR at or after the bound fails its case.
+
+A failing case prints one line with the register, the data, W, d, the core
+phase, the time of F0 and the checks that failed. The run ends with a count of
+failed cases by register and by check, a line with the longest time from the
+release to a polled read answered ERROR and to a first OKAY after an ERROR, and
+``BENCH PASS`` or ``BENCH FAIL``. The count of failed cases leaves out the
+polled cases, which that line counts, while the count by check includes them.
+
+========================= ===========================================
+plusarg                   meaning
+========================= ===========================================
+``+core_ps``              core clock period in ps (943)
+``+fabric_ps``            fabric clock period in ps (2500)
+``+seed``                 clock start phases, phase offsets and data (1)
+``+phases``               core clock phases at every point (8)
+``+watchdog_us``          time limit of the run
+========================= ===========================================
+
+``make core-reset-sim REVISION=rev4`` (or ``REVISION=e6``) runs three clock
+configurations side by side, with logs in ``build/REVISION/core_reset/``.
+
+=============== ============ ============== =====================================
+configuration   core clock   fabric clock   note
+=============== ============ ============== =====================================
+rated           943 ps       2.5 ns
+slow_fabric     943 ps       40 ns          slowest fabric clock of the range
+slow_core       10 ns        2.5 ns         slowest core clock of the range
+=============== ============ ============== =====================================
+
+Each configuration has 4,144 cases and 64 polled cases, and takes about a
+second. The polled times below run from the release to the address phase of a
+STATUS read, and are the same for revision 4 and the derivative (run
+``core_reset_rev4``, seed 1).
+
+=============== ====================== =========================== ===========
+configuration   longest ERROR window   first OKAY after an ERROR   bound
+=============== ====================== =========================== ===========
+rated           14.75 ns               24.75 ns                    24.715 ns
+slow_fabric     none                   none                        324.715 ns
+slow_core       52.25 ns               62.25 ns                    70 ns
+=============== ====================== =========================== ===========
+
+At the 40 ns fabric clock the bridge forwards again before the write's ERROR
+response has ended, so no polled read is answered ERROR.
+
+``make core-reset-sim-fails`` runs the same configurations on a copy of the
+revision's RTL with ``tests/cases/core_reset_unmended/rtl.patch`` applied,
+which gives the bank, the bridge and their connection without the link. It passes only if the copy fails and every
+failing case fails on ``sys_fault[2]`` and STATUS.CFG_FAULT alone. On that copy
+650 cases and 5 polled cases fail at the rated clocks (widths 0.5 to 3.5 ns,
+released from 0.5 ns before F0 to just after it) and all 4,144 cases and 64
+polled cases at the 40 ns fabric clock. None fails at the 10 ns core clock,
+where a core reset lasts at least two core cycles and the bridge always sees
+it. The copy has no link, and its reads at the bound are answered OKAY.
+
 Case files
 ----------
 
diff -ruN a/tb/grackle_bist_tb.sv b/tb/grackle_bist_tb.sv
--- a/tb/grackle_bist_tb.sv
+++ b/tb/grackle_bist_tb.sv
@@ -30,7 +30,7 @@
   localparam logic [31:0] ID_VALUE     = 32'h4742_5354;
   localparam logic [31:0] KEY_FIRST    = 32'h4B45_5931;
   localparam logic [31:0] KEY_SECOND   = 32'h4B45_5932;
-  localparam logic [31:0] IDCODE_VALUE = 32'h3047_B001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h4047_B001;
   localparam logic [31:0] CFG_RESET    = 32'h0000_0100;
   localparam logic [31:0] CTRL_START   = 32'h1;
   localparam logic [31:0] CTRL_CLEAR   = 32'h2;
@@ -639,6 +639,11 @@
       waited++;
     end
     check(sys_boot_ready === 1'b1, $sformatf("sys_boot_ready low %0d cycles after reset", waited));
+    // Revision 4: the bridge answers ERROR by itself until it has seen the link to the register
+    // bank up again, which can take longer than the boot port.
+    repeat (6) begin
+      @(posedge clk_fabric);
+    end
   endtask
 
   task automatic power_on_reset();
@@ -1506,6 +1511,62 @@
     ahb_write(REG_CFG, 32'h1FF, 1'b1);
   endtask
 
+  // REFUSED WRITES (revision 4)
+  // A write that the register bank executes and refuses for the key raises the configuration
+  // fault, seen at sys_fault[2] and in STATUS.CFG_FAULT. sys_fault[2] rises before the ERROR
+  // answer reaches the bus. The two rises are taken at the clock edges that show them.
+  realtime cfg_fault_rise_time;
+  realtime error_rise_time;
+  logic    cfg_fault_seen;
+  logic    error_seen;
+
+  always @(posedge clk_core) begin
+    if (sys_fault[2] === 1'b1 && cfg_fault_seen !== 1'b1) begin
+      cfg_fault_rise_time = $realtime;
+    end
+    cfg_fault_seen = sys_fault[2];
+  end
+
+  always @(posedge clk_fabric) begin
+    if (ahb_hresp === 1'b1 && error_seen !== 1'b1) begin
+      error_rise_time = $realtime;
+    end
+    error_seen = ahb_hresp;
+  end
+
+  task automatic expect_cfg_fault(input bit expected, input string what);
+    logic [31:0] status;
+    read_status(status);
+    check(status[STATUS_CFG_FAULT] === expected && sys_fault[2] === expected,
+          $sformatf("%s: STATUS.CFG_FAULT %b and sys_fault[2] %b, expected %b", what,
+                    status[STATUS_CFG_FAULT], sys_fault[2], expected));
+  endtask
+
+  task automatic refused_write(input logic [15:0] address, input logic [31:0] data, input string what);
+    realtime start;
+    check(sys_fault[2] === 1'b0, $sformatf("%s: sys_fault[2] high before the write", what));
+    start = $realtime;
+    ahb_write(address, data, 1'b1);
+    check(sys_fault[2] === 1'b1 && cfg_fault_rise_time > start && error_rise_time > cfg_fault_rise_time,
+          $sformatf("%s: sys_fault[2] %b did not rise before the ERROR answer", what, sys_fault[2]));
+    expect_cfg_fault(1'b1, what);
+  endtask
+
+  // Each write ends in ERROR and raises nothing.
+  task automatic writes_without_fault(input logic [15:0] addresses [$], input string what);
+    foreach (addresses[i]) begin
+      ahb_write(addresses[i], 32'hFFFF_FFFF, 1'b1);
+    end
+    expect_cfg_fault(1'b0, what);
+  endtask
+
+  task automatic core_reset_settled();
+    core_reset();
+    repeat (16) begin
+      @(posedge clk_core);
+    end
+  endtask
+
   task automatic test_registers();
     logic [31:0] data;
     logic [63:0] word;
@@ -1517,15 +1578,59 @@
     ahb_expect(REG_STATUS, 32'h0);
     ahb_expect(REG_KEY, 32'h0);
     ahb_expect(REG_CTRL, 32'h0);
+    ahb_read(WINDOW_RUN_LIST + 16'd4, data);
+    check(sys_fault === 4'b0000, $sformatf("sys_fault %b after reads while locked", sys_fault));
 
     // LOCKED WRITES
-    ahb_write(REG_CFG, 32'h7FF, 1'b1);
-    ahb_write(REG_CTRL, CTRL_START, 1'b1);
-    ahb_write(WINDOW_RUN_LIST + 16'd4, 32'h1, 1'b1);
-    ahb_write(WINDOW_SEED + 16'h400, 32'h1, 1'b1);
+    // Revision 4: a write that the bank refuses for the key raises the configuration fault,
+    // for each key-protected register. Transfers that the bridge answers, and writes to
+    // read-only or unmapped offsets, raise nothing. A core reset clears the fault and locks.
+    ahb_transfer(1'b1, REG_CFG, 32'h1FF, 3'd1, data, error);
+    check(error, "halfword write while locked ended OKAY");
+    ahb_transfer(1'b1, WINDOW_SEED, 32'h1, 3'd0, data, error);
+    check(error, "byte write while locked ended OKAY");
+    writes_without_fault('{REG_CFG + 16'd2, REG_CTRL + 16'd1, REG_ID, REG_STATUS, REG_RESULT,
+                           REG_LT_STATUS + 16'd4, REG_DROP + 16'd8, REG_LOG_COUNT,
+                           REG_LT_SIGNATURE + 16'd4, WINDOW_LOG + 16'h404, 16'h0018, 16'h0030,
+                           16'h0040 + 16'(4 * NUM_ENGINES), 16'h00C0, 16'h0400, 16'h3800,
+                           16'hFFFC}, "bridge answers and read-only and unmapped writes while locked");
+    refused_write(REG_CFG, 32'h7FF, "CFG locked after reset");
+    core_reset_settled();
+    refused_write(REG_CTRL, CTRL_START, "CTRL.START locked after reset");
+    core_reset_settled();
+    refused_write(REG_CTRL, CTRL_CLEAR, "CTRL.CLEAR_FAULTS locked after reset");
+    core_reset_settled();
+    refused_write(WINDOW_RUN_LIST + 16'd4, 32'h1, "run list high half locked after reset");
+    core_reset_settled();
+    refused_write(WINDOW_SEED + 16'h400, 32'h1, "seed store 1 low half locked after reset");
+    core_reset_settled();
+    refused_write(WINDOW_BOOT_LIST + 16'h7F8, 32'h1, "boot list low half locked after reset");
+    ahb_write(WINDOW_SEED + 16'hC04, 32'h1, 1'b1);
+    expect_cfg_fault(1'b1, "a second refused write");
+    core_reset_settled();
+    expect_cfg_fault(1'b0, "core reset after a refused write");
     ahb_expect(REG_CFG, CFG_RESET);
     check(sys_busy === 1'b0, "a locked START ran");
 
+    // after a wrong key word, each refused write raises the fault, and CLEAR_FAULTS clears it
+    begin
+      logic [15:0] refused [6];
+      refused = '{REG_CFG, REG_CTRL, WINDOW_BOOT_LIST + 16'd12, WINDOW_RUN_LIST + 16'h7F8,
+                  WINDOW_SEED + 16'h808, WINDOW_SEED + 16'hFFC};
+      foreach (refused[i]) begin
+        unlock();
+        ahb_write(REG_KEY, 32'h1234_5678);
+        refused_write(refused[i], (refused[i] == REG_CTRL) ? CTRL_START : 32'h1,
+                      $sformatf("write to %h after a wrong key word", refused[i]));
+        unlock();
+        ahb_write(REG_CTRL, CTRL_CLEAR);
+        expect_cfg_fault(1'b0, $sformatf("CLEAR_FAULTS after the write to %h", refused[i]));
+      end
+    end
+    ahb_write(REG_KEY, 32'h0);
+    ahb_expect(REG_CFG, CFG_RESET);
+    check(sys_busy === 1'b0, "a START after a wrong key word ran");
+
     // KEY SEQUENCES
     ahb_write(REG_KEY, KEY_FIRST);
     ahb_read(REG_ID, data);
@@ -1535,10 +1640,12 @@
     ahb_write(REG_KEY, 32'h1234_5678);
     ahb_write(REG_KEY, KEY_SECOND);
     ahb_expect(REG_STATUS, 32'h0, 32'h1 << STATUS_UNLOCKED);
-    ahb_write(REG_CFG, 32'h1, 1'b1);
+    refused_write(REG_CFG, 32'h1, "CFG after broken key sequences");
 
     // CONFIGURATION
     unlock();
+    ahb_write(REG_CTRL, CTRL_CLEAR);
+    expect_cfg_fault(1'b0, "CLEAR_FAULTS after the refused CFG write");
     ahb_expect(REG_STATUS, 32'h1 << STATUS_UNLOCKED, 32'h1 << STATUS_UNLOCKED);
     ahb_write(REG_CFG, 32'hFFFF_FFFF);
     ahb_expect(REG_CFG, 32'h7FF);
@@ -1546,11 +1653,13 @@
     ahb_expect(REG_CFG, 32'h105);
     ahb_write(REG_KEY, 32'h0);
     ahb_expect(REG_STATUS, 32'h0, 32'h1 << STATUS_UNLOCKED);
-    ahb_write(REG_CFG, 32'h100, 1'b1);
+    refused_write(REG_CFG, 32'h100, "CFG after another value written to KEY");
     ahb_expect(REG_CFG, 32'h105);
 
     // WATCHDOG
     unlock();
+    ahb_write(REG_CTRL, CTRL_CLEAR);
+    expect_cfg_fault(1'b0, "CLEAR_FAULTS before the watchdog");
     repeat (3) begin
       repeat (2000) begin
         @(posedge clk_core);
@@ -1622,6 +1731,8 @@
       end
     end
     ahb_expect(REG_DROP + 16'd28, 32'h0, 32'hFFFF_0000);
+    writes_without_fault('{16'h0018, 16'h007C, 16'h009C, 16'h0400, 16'h07FC, 16'h3800},
+                         "transfer errors and read-only and unmapped writes while unlocked");
 
     // RUN-TIME START
     run_time_case("regs_run");
@@ -1638,6 +1749,17 @@
       @(posedge clk_core);
     end
     ahb_read(WINDOW_RUN_LIST, data, 1'b1);
+    // Revision 4: the START locked the interface, and the key check comes before the owner
+    // check, so a store write raises the fault while the owner is busy. Unlocked, the same
+    // writes end in ERROR for the owner alone and raise nothing.
+    expect_cfg_fault(1'b0, "a window read while the owner is busy");
+    refused_write(WINDOW_RUN_LIST + 16'd4, 32'h1, "store write while locked, owner busy");
+    unlock();
+    ahb_write(REG_CTRL, CTRL_CLEAR);
+    expect_cfg_fault(1'b0, "CLEAR_FAULTS while the owner is busy");
+    ahb_write(WINDOW_RUN_LIST, 32'h1, 1'b1);
+    ahb_write(WINDOW_SEED + 16'h404, 32'h1, 1'b1);
+    expect_cfg_fault(1'b0, "store writes while unlocked, owner busy");
     unlock();
     ahb_write(REG_CTRL, CTRL_START);
     ahb_expect(REG_STATUS, (32'h1 << STATUS_START_REFUSED) | (32'h1 << STATUS_BUSY),
@@ -2400,6 +2522,173 @@
     ahb_write(REG_KEY, KEY_SECOND);
     ahb_expect(REG_STATUS, 32'h0, 32'h1 << STATUS_UNLOCKED);
 
+    // REFUSED WRITES ACROSS RESETS (revision 4)
+    // A write taken at the fabric edge before the core reset is released is answered by the
+    // bridge, which still sees the core in reset, and raises nothing. The first write that the
+    // bank executes after the reset is refused and raises the fault.
+    @(negedge clk_core);
+    core_reset_assert();
+    repeat (12) begin
+      @(posedge clk_core);
+    end
+    @(negedge clk_fabric);
+    ahb_hsel   = 1'b1;
+    ahb_htrans = 2'b10;
+    ahb_haddr  = REG_CFG;
+    ahb_hwrite = 1'b1;
+    ahb_hsize  = 3'd2;
+    @(posedge clk_fabric);
+    #0.2;
+    rst_core_n = 1'b1;
+    clear_engine_checks();
+    ahb_hsel   = 1'b0;
+    ahb_htrans = 2'b00;
+    ahb_hwdata = 32'h1FF;
+    waited = 0;
+    do begin
+      @(posedge clk_fabric);
+      waited++;
+    end while (ahb_hreadyout !== 1'b1 && waited < 100);
+    check(ahb_hresp === 1'b1, "write answered while the core settles ended OKAY");
+    repeat (40) begin
+      @(posedge clk_core);
+      check(sys_fault[2] === 1'b0, "a write answered while the core settles raised the fault");
+    end
+    expect_cfg_fault(1'b0, "write answered while the core settles");
+    refused_write(REG_CFG, 32'h1FF, "first write the bank executes after core reset");
+    ahb_expect(REG_CFG, CFG_RESET);
+
+    // A core reset that begins just after the address phase: the write is never executed, and
+    // the fault stays clear after the reset.
+    fork
+      ahb_transfer(1'b1, REG_CFG, 32'h1FF, 3'd2, data, error);
+      begin
+        @(posedge clk_fabric iff (ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1));
+        #1.0;
+        core_reset_assert();
+      end
+    join
+    check(error, "refused write cut by a core reset ended OKAY");
+    repeat (4) begin
+      @(posedge clk_core);
+    end
+    core_reset_release();
+    repeat (40) begin
+      @(posedge clk_core);
+      check(sys_fault[2] === 1'b0, "a write cut by a core reset raised the fault after the reset");
+    end
+    expect_cfg_fault(1'b0, "refused write cut by a core reset");
+
+    // A short core reset during the transfer: answered as aborted or by the bridge, never
+    // executed, so nothing is raised.
+    fork
+      ahb_transfer(1'b1, REG_CFG, 32'h1FF, 3'd2, data, error);
+      begin
+        @(posedge clk_fabric iff (ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1));
+        #2.5;
+        @(negedge clk_core);
+        core_reset_assert();
+        repeat (3) begin
+          @(posedge clk_core);
+        end
+        core_reset_release();
+      end
+    join
+    check(error, "refused write cut by a short core reset ended OKAY");
+    repeat (20) begin
+      @(posedge clk_core);
+    end
+    expect_cfg_fault(1'b0, "refused write cut by a short core reset");
+
+    // A core reset after the fault has risen: the transfer ends in ERROR and the reset clears
+    // the fault.
+    fork
+      ahb_transfer(1'b1, REG_CTRL, CTRL_START, 3'd2, data, error);
+      begin
+        waited = 0;
+        while (sys_fault[2] !== 1'b1 && waited < 200) begin
+          @(posedge clk_core);
+          waited++;
+        end
+        check(sys_fault[2] === 1'b1, "refused write before a core reset raised no fault");
+        @(negedge clk_core);
+        core_reset_assert();
+        repeat (12) begin
+          @(posedge clk_core);
+        end
+        core_reset_release();
+      end
+    join
+    check(error, "refused write with a core reset after its fault ended OKAY");
+    repeat (20) begin
+      @(posedge clk_core);
+    end
+    expect_cfg_fault(1'b0, "core reset after the fault of a refused write");
+    check(sys_busy === 1'b0, "a refused START ran");
+
+    // A fabric reset just after the address phase: the bridge never raises the request, so
+    // the write is not executed and raises nothing.
+    @(posedge clk_fabric);
+    #0.2;
+    ahb_hsel   = 1'b1;
+    ahb_htrans = 2'b10;
+    ahb_haddr  = REG_CFG;
+    ahb_hwrite = 1'b1;
+    ahb_hsize  = 3'd2;
+    @(posedge clk_fabric);
+    #0.2;
+    ahb_hsel   = 1'b0;
+    ahb_htrans = 2'b00;
+    ahb_hwdata = 32'h1FF;
+    #0.8;
+    rst_fabric_n = 1'b0;
+    repeat (20) begin
+      @(posedge clk_core);
+      check(sys_fault[2] === 1'b0, "a write cut by a fabric reset before its request raised the fault");
+    end
+    @(negedge clk_fabric);
+    rst_fabric_n = 1'b1;
+    repeat (4) begin
+      @(posedge clk_fabric);
+    end
+    expect_cfg_fault(1'b0, "refused write cut by a fabric reset before its request");
+
+    // A fabric reset after the fault has risen: the master gets no answer, and the fault stays.
+    @(posedge clk_fabric);
+    #0.2;
+    ahb_hsel   = 1'b1;
+    ahb_htrans = 2'b10;
+    ahb_haddr  = WINDOW_SEED + 16'h800;
+    ahb_hwrite = 1'b1;
+    ahb_hsize  = 3'd2;
+    @(posedge clk_fabric);
+    #0.2;
+    ahb_hsel   = 1'b0;
+    ahb_htrans = 2'b00;
+    ahb_hwdata = 32'h1;
+    waited = 0;
+    while (sys_fault[2] !== 1'b1 && waited < 200) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    check(sys_fault[2] === 1'b1 && ahb_hreadyout === 1'b0 && ahb_hresp === 1'b0,
+          "refused write before a fabric reset: no fault, or answered before it");
+    rst_fabric_n = 1'b0;
+    repeat (6) begin
+      @(posedge clk_fabric);
+    end
+    check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0, "bridge in reset not answering idle");
+    @(negedge clk_fabric);
+    rst_fabric_n = 1'b1;
+    repeat (4) begin
+      @(posedge clk_fabric);
+    end
+    expect_cfg_fault(1'b1, "fabric reset after the fault of a refused write");
+    unlock();
+    ahb_write(REG_CTRL, CTRL_CLEAR);
+    expect_cfg_fault(1'b0, "CLEAR_FAULTS after a fabric reset");
+    ahb_write(REG_KEY, 32'h0);
+
     run_boot_case("resets_short");
   endtask
 
diff -ruN a/tb/unit/gb_ahb_reg_tb.sv b/tb/unit/gb_ahb_reg_tb.sv
--- a/tb/unit/gb_ahb_reg_tb.sv
+++ b/tb/unit/gb_ahb_reg_tb.sv
@@ -69,6 +69,7 @@
   logic [31:0] bus_rdata;
   logic        bus_error;
   logic        bus_abort;
+  logic        bus_link;
   logic        core_alive;
 
   owner_t           owner = OWNER_IDLE;
@@ -104,15 +105,16 @@
     .ahb_hreadyout (ahb_hreadyout), .ahb_hresp (ahb_hresp),
     .bus_req (bus_req), .bus_write (bus_write), .bus_addr (bus_addr),
     .bus_wdata (bus_wdata), .bus_ack (bus_ack), .bus_rdata (bus_rdata),
-    .bus_error (bus_error), .bus_abort (bus_abort), .core_alive (core_alive)
+    .bus_error (bus_error), .bus_abort (bus_abort), .bus_link (bus_link),
+    .core_alive (core_alive)
   );
 
   gb_reg_bank #(.NUM_ENGINES (NUM_ENGINES_TB)) u_regs (
     .clk (clk_core), .rst_n (rst_n),
     .bus_req (bus_req), .bus_write (bus_write), .bus_addr (bus_addr),
     .bus_wdata (bus_wdata), .bus_ack (bus_ack), .bus_rdata (bus_rdata),
-    .bus_error (bus_error), .bus_abort (bus_abort), .core_alive (core_alive),
-    .owner (owner), .run_request (run_request), .run_head (run_head),
+    .bus_error (bus_error), .bus_abort (bus_abort), .bus_link (bus_link),
+    .core_alive (core_alive), .owner (owner), .run_request (run_request), .run_head (run_head),
     .run_grant (run_grant), .run_refuse (run_refuse),
     .window_request (window_request), .window_access (window_access),
     .window_grant (window_grant), .window_refuse (window_refuse),
@@ -363,6 +365,17 @@
   // Counts answers that report a request found high after a core reset.
   int abort_answers = 0;
 
+  // Revision 4: whether the bank has executed a write since the last core reset.
+  logic executed_since_reset = 1'b0;
+
+  always @(posedge clk_core) begin
+    if (!rst_n) begin
+      executed_since_reset <= 1'b0;
+    end else if (u_regs.state == u_regs.BANK_EXECUTE && u_regs.request_write) begin
+      executed_since_reset <= 1'b1;
+    end
+  end
+
   always @(posedge clk_core) begin
     if (bus_ack && bus_abort && u_regs.state == u_regs.BANK_ANSWER && $past(u_regs.state) == u_regs.BANK_CHECK) begin
       abort_answers++;
@@ -411,12 +424,27 @@
     drain();
 
     // locked writes and errors without a key
-    write(16'h000C, 32'h0000_0255, 1'b1);
+    // Revision 4: each write refused for the key raises cfg_fault in the execute step, which
+    // the transfer's ERROR follows. The fault stays set until CLEAR_FAULTS below.
+    check(cfg_fault === 1'b0, "cfg_fault before the locked writes");
+    queue_write(16'h000C, 32'h0000_0255, 1'b1);
+    fork
+      drain();
+      begin
+        wait (u_regs.state == u_regs.BANK_EXECUTE);
+        check(cfg_fault === 1'b0, "cfg_fault set before the execute step");
+        @(posedge clk_core);
+        #1;
+        check(cfg_fault === 1'b1 && bus_ack === 1'b0 && bus_error === 1'b1,
+              "cfg_fault not set by the execute step of a locked write");
+      end
+    join
     write(16'h0008, 32'h0000_0001, 1'b1);
     write(16'h0800, 32'h1234_5678, 1'b1);
     write(16'h0804, 32'h1234_5678, 1'b1);
     read(16'h000C, 32'h0000_0100);
     check(run_requests == 0 && window_accesses == 0, "a locked write reached the owner register");
+    check(cfg_fault === 1'b1, "locked writes left cfg_fault low");
 
     // bad size, misaligned, unmapped, read-only, engines not built
     transfer = make(1'b0, 16'h0000, 32'd0, 1'b1);
@@ -461,7 +489,7 @@
       drop_count[e] = 16'hF000 + 16'(e);
     end
     core_cycles(4);
-    read(16'h0010, 32'h0000_024F);
+    read(16'h0010, 32'h0000_034F);                  // CFG_FAULT from the locked writes
     read(16'h0014, 32'h000A_02A5);
     for (int k = 0; k < 4; k++) begin
       queue_read(16'(16'h0020 + 4 * k), 32'h1000 + 32'(k * 37));
@@ -548,8 +576,24 @@
     write(16'h000C, 32'h0000_0142);
     write(16'h0008, 32'h0000_0001);
     check(run_requests == 1 && last_run_head == 8'h42, "run request with its head");
-    read(16'h0010, 32'h0000_0410);
+    read(16'h0010, 32'h0000_0510);                  // CFG_FAULT still set
     expect_unlocked(1'b0, "after a refused start");
+
+    // Revision 4: the start locked the interface, so a store write now fails the key check
+    // first and raises the fault even while the owner is busy; CLEAR_FAULTS clears it.
+    unlock();
+    write(16'h0008, 32'h0000_0002);
+    check(cfg_fault === 1'b0, "CLEAR_FAULTS after the locked writes");
+    write(16'h0800, 32'h1, 1'b1);
+    check(cfg_fault === 1'b0, "a store write while unlocked, owner busy, raised the fault");
+    write(16'h0004, 32'h0000_0000);
+    write(16'h0804, 32'h1, 1'b1);
+    check(cfg_fault === 1'b1, "a store write while locked, owner busy, raised no fault");
+    unlock();
+    write(16'h0008, 32'h0000_0002);
+    check(cfg_fault === 1'b0, "CLEAR_FAULTS while the owner is busy");
+    write(16'h0004, 32'h0000_0000);
+
     owner = OWNER_IDLE;
     core_cycles(4);
     unlock();
@@ -640,6 +684,68 @@
     read(16'h0000, 32'h4742_5354);
     expect_unlocked(1'b0, "short core reset locks the interface");
 
+    // Revision 4: locked CFG writes cut by short core resets at several phases, first with the
+    // request already high (answered as aborted), then issued from the reset's start to after
+    // its end (answered by the bridge, or executed after the reset). A write that the bank
+    // answers as aborted, or that the bridge answers, raises nothing; one that the bank
+    // executes after the reset is refused and raises the fault, which the next reset clears.
+    begin
+      int aborts_before;
+      int faults_raised;
+      int faults_not_raised;
+      aborts_before     = abort_answers;
+      faults_raised     = 0;
+      faults_not_raised = 0;
+      for (int phase = 0; phase < 32; phase++) begin
+        if (phase < 16) begin
+          queue_write(16'h000C, 32'h0000_0177, 1'b1);
+          fork
+            drain();
+            begin
+              wait (bus_req === 1'b1);
+              #(phase * 250);
+              rst_core_n = 1'b0;
+              #(phase % 2 == 0 ? 1500 : 200);
+              rst_core_n = 1'b1;
+            end
+          join
+        end else begin
+          fork
+            begin
+              #((phase - 16) * 1500);
+              queue_write(16'h000C, 32'h0000_0177, 1'b1);
+              drain();
+            end
+            begin
+              rst_core_n = 1'b0;
+              #(phase % 2 == 0 ? 1500 : 200);
+              rst_core_n = 1'b1;
+            end
+          join
+        end
+        core_cycles(30);
+        check(cfg_fault === executed_since_reset,
+              $sformatf("phase %0d: cfg_fault %b, but the bank %s a write since the core reset", phase,
+                        cfg_fault, executed_since_reset ? "executed" : "executed no"));
+        if (cfg_fault === 1'b1) begin
+          faults_raised++;
+        end else begin
+          faults_not_raised++;
+        end
+      end
+      check(abort_answers > aborts_before && faults_raised > 0 && faults_not_raised > 0,
+            $sformatf("cut writes: %0d aborted, %0d raised the fault, %0d did not",
+                      abort_answers - aborts_before, faults_raised, faults_not_raised));
+      $display("cut locked writes: %0d answered as aborted, %0d raised the fault, %0d did not",
+               abort_answers - aborts_before, faults_raised, faults_not_raised);
+    end
+    check(u_regs.cfg == 11'h100, "a cut locked write changed CFG");
+    rst_core_n = 1'b0;
+    core_cycles(12);
+    rst_core_n = 1'b1;
+    core_cycles(8);
+    check(cfg_fault === 1'b0, "core reset left cfg_fault set");
+
     // fabric reset alone with a window read in flight, then a clean read
     unlock();
     grant_delay  = 40;
diff -ruN a/tb/unit/gb_tap_tb.sv b/tb/unit/gb_tap_tb.sv
--- a/tb/unit/gb_tap_tb.sv
+++ b/tb/unit/gb_tap_tb.sv
@@ -293,7 +293,7 @@
     // IDCODE after reset, BYPASS, and an unused code acting as BYPASS
     step(1'b0);
     scan(1'b0, 32, '0, captured);
-    check(captured[31:0] === 32'h3047_B001, $sformatf("IDCODE read %h", captured[31:0]));
+    check(captured[31:0] === 32'h4047_B001, $sformatf("IDCODE read %h", captured[31:0]));
     load_ir(IR_BYPASS);
     scan(1'b0, 9, 128'h1AD, captured);
     check(captured[8:0] === 9'h15A, $sformatf("BYPASS returned %h", captured[8:0]));
@@ -302,7 +302,7 @@
     check(captured[8:0] === 9'h1E6, $sformatf("unused code returned %h", captured[8:0]));
     load_ir(IR_IDCODE);
     scan(1'b0, 40, 128'hAB, captured);
-    check(captured[39:0] === 40'hAB_3047_B001, $sformatf("IDCODE scan of 40 gave %h", captured[39:0]));
+    check(captured[39:0] === 40'hAB_4047_B001, $sformatf("IDCODE scan of 40 gave %h", captured[39:0]));
 
     // MBIST_CTRL captures its own contents, and a write without start runs nothing
     load_ir(IR_CTRL);
@@ -401,7 +401,7 @@
     starts_before = collar_starts;
     step(1'b0);
     scan(1'b0, 32, '0, captured);
-    check(captured[31:0] === 32'h3047_B001, "IDCODE after trst_n");
+    check(captured[31:0] === 32'h4047_B001, "IDCODE after trst_n");
     read_stat(stat);
     check(stat[3:0] === 4'b0000 && collar_starts == starts_before, $sformatf("MBIST_STAT after trst_n %h", stat));
 
@@ -410,7 +410,7 @@
     scan(1'b0, 12, 128'h155, captured);
     reset_by_tms();
     scan(1'b0, 32, '0, captured);
-    check(captured[31:0] === 32'h3047_B001, "IDCODE after reset by TMS");
+    check(captured[31:0] === 32'h4047_B001, "IDCODE after reset by TMS");
     load_ir(IR_CTRL);
     scan(1'b0, 12, '0, captured);
     check(captured[11:0] === 12'h000, "MBIST_CTRL after reset by TMS");
