// Unit testbench of the ORed store responses, with both lists and four tiles built as in the top.

// Revision 1 has no signature codes. Its package then lacks STORE_SIGNATURE_0, and the name
// used below falls through to this stand-in, which no store can carry in its four bits.
localparam logic [4:0] STORE_SIGNATURE_0 = 5'h1F;

module gb_response_bus_tb;
  import gb_pkg::*;

  localparam bit SIGNATURES     = STORE_SIGNATURE_0 != 5'h1F;
  localparam int TILES          = NUM_LOGS;
  localparam int STORES         = SIGNATURES ? int'(STORE_SIGNATURE_0) + TILES : int'(STORE_LOG_0) + TILES;
  localparam int WORDS          = 8;              // words loaded in each store
  localparam int LIST_LATENCY   = 2;              // cycles from the access bus to the ORed bus
  localparam int TILE_LATENCY   = 4;              // plus a repeater register each way
  localparam int LONGEST_GAP    = 6;
  localparam int SHORTEST_RESET = 2;              // cycles, the least that the reset synchronizer gives
  localparam int WATCHDOG       = 200_000;

  // CLOCK, RESET AND BUS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  access_t     access = '0;
  access_rsp_t access_rsp;
  mbist_cmd_t  mbist_cmd = '0;

  always #5 clk = ~clk;

  // LISTS
  access_rsp_t boot_list_rsp;
  access_rsp_t run_list_rsp;

  gb_list_store #(
    .STORE_ID    (STORE_BOOT_LIST),
    .MACRO_INDEX (0)
  ) u_boot_list (
    .clk            (clk),
    .rst_n          (rst_n),
    .owner          (OWNER_WINDOW),
    .access         (access),
    .access_rsp     (boot_list_rsp),
    .seq_ce         (1'b0),
    .seq_addr       (8'd0),
    .seq_rdata      (),
    .mbist_cmd      (mbist_cmd),
    .bist_done      (),
    .bist_fail      (),
    .bist_fail_addr ()
  );

  gb_list_store #(
    .STORE_ID    (STORE_RUN_LIST),
    .MACRO_INDEX (1)
  ) u_run_list (
    .clk            (clk),
    .rst_n          (rst_n),
    .owner          (OWNER_WINDOW),
    .access         (access),
    .access_rsp     (run_list_rsp),
    .seq_ce         (1'b0),
    .seq_addr       (8'd0),
    .seq_rdata      (),
    .mbist_cmd      (mbist_cmd),
    .bist_done      (),
    .bist_fail      (),
    .bist_fail_addr ()
  );

  // TILES
  // The controllers are not built, so each MISR and its LT_STATUS.DONE are inputs here, and a
  // core reset leaves them as they are. DONE is clear in the last tile, whose signature reads 0.
  // Records enter the fail logs on slot 0 alone.
  logic [2:0]       record_valid [TILES];
  logic [2:0][31:0] record [TILES];
  logic [63:0]      signature [TILES];
  logic             signature_done [TILES];
  access_rsp_t      tile_rsp [TILES];

  for (genvar k = 0; k < TILES; k++) begin : g_tile
    access_t     tile_access;
    owner_t      tile_owner;
    logic        tile_sequence_start;
    access_rsp_t log_rsp;
    access_rsp_t seed_rsp;
    access_rsp_t tile_rsp_in;

    gb_fail_log #(
      .STORE_ID    (4'(STORE_LOG_0 + k)),
      .MACRO_INDEX (6 + k),
      .ENGINES     (first_engine_of_log(k + 1, 10) - first_engine_of_log(k, 10))
    ) u_fail_log (
      .clk            (clk),
      .rst_n          (rst_n),
      .owner          (tile_owner),
      .sequence_start (tile_sequence_start),
      .record_valid   (record_valid[k]),
      .record         (record[k]),
      .record_pop     (),
      .busy           (),
      .count          (),
      .access         (tile_access),
      .access_rsp     (log_rsp),
      .mbist_cmd      (mbist_cmd),
      .bist_done      (),
      .bist_fail      (),
      .bist_fail_addr ()
    );

    if (SIGNATURES) begin : g_signature
      gb_seed_store #(
        .STORE_ID     (4'(STORE_SEED_0 + k)),
        .MACRO_INDEX  (2 + k),
        .SIGNATURE_ID (4'(STORE_SIGNATURE_0 + k))
      ) u_seed (
        .clk            (clk),
        .rst_n          (rst_n),
        .owner          (tile_owner),
        .access         (tile_access),
        .access_rsp     (seed_rsp),
        .ctrl_ce        (1'b0),
        .ctrl_addr      (7'd0),
        .ctrl_rdata     (),
        .mbist_cmd      (mbist_cmd),
        .bist_done      (),
        .bist_fail      (),
        .bist_fail_addr (),
        .signature      (signature[k]),
        .signature_done (signature_done[k])
      );
    end else begin : g_plain
      gb_seed_store #(
        .STORE_ID    (4'(STORE_SEED_0 + k)),
        .MACRO_INDEX (2 + k)
      ) u_seed (
        .clk            (clk),
        .rst_n          (rst_n),
        .owner          (tile_owner),
        .access         (tile_access),
        .access_rsp     (seed_rsp),
        .ctrl_ce        (1'b0),
        .ctrl_addr      (7'd0),
        .ctrl_rdata     (),
        .mbist_cmd      (mbist_cmd),
        .bist_done      (),
        .bist_fail      (),
        .bist_fail_addr ()
      );
    end

    assign tile_rsp_in = log_rsp | seed_rsp;

    gb_tile_repeater #(
      .CONTROLLER_MASK (4'(1 << k))
    ) u_tile (
      .clk                 (clk),
      .rst_n               (rst_n),
      .dispatch_in         ('0),
      .dispatch_out        (),
      .access_in           (access),
      .access_out          (tile_access),
      .owner_in            (OWNER_WINDOW),
      .owner_out           (tile_owner),
      .sequence_start_in   (1'b0),
      .sequence_start_out  (tile_sequence_start),
      .access_rsp_in       (tile_rsp_in),
      .access_rsp_out      (tile_rsp[k]),
      .engine_done_in      ('0),
      .engine_fail_in      ('0),
      .controller_done_in  ('0),
      .controller_fail_in  ('0),
      .logs_busy_in        (1'b0),
      .engine_done_out     (),
      .engine_fail_out     (),
      .controller_done_out (),
      .controller_fail_out (),
      .logs_busy_out       ()
    );
  end

  assign access_rsp = boot_list_rsp | run_list_rsp | tile_rsp[0] | tile_rsp[1] | tile_rsp[2] | tile_rsp[3];

  // STORES BY CODE
  function automatic bit is_list(int code);
    return code == int'(STORE_BOOT_LIST) || code == int'(STORE_RUN_LIST);
  endfunction

  function automatic bit is_log(int code);
    return code >= int'(STORE_LOG_0) && code < int'(STORE_LOG_0) + TILES;
  endfunction

  function automatic bit is_signature(int code);
    return SIGNATURES && code >= int'(STORE_SIGNATURE_0) && code < STORES;
  endfunction

  function automatic string store_name(int code);
    if (code == int'(STORE_BOOT_LIST)) begin
      return "boot list";
    end else if (code == int'(STORE_RUN_LIST)) begin
      return "run list";
    end else if (is_log(code)) begin
      return $sformatf("fail log %0d", code - int'(STORE_LOG_0));
    end else if (is_signature(code)) begin
      return $sformatf("signature %0d", code - int'(STORE_SIGNATURE_0));
    end
    return $sformatf("seed store %0d", code - int'(STORE_SEED_0));
  endfunction

  function automatic int latency(int code);
    return is_list(code) ? LIST_LATENCY : TILE_LATENCY;
  endfunction

  // CONTENTS
  // Words are spread over all 64 bits, so that a stale word nearly always adds bits to the
  // next answer. A fail log holds 32-bit words.
  bit [63:0] contents [STORES][WORDS];

  function automatic bit [63:0] pattern(int code, int address);
    bit [63:0] word;
    word = 64'h9E37_79B9_7F4A_7C15 * 64'(code * WORDS + address + 1);
    return is_log(code) ? {32'h0, word[63:32]} : word;
  endfunction

  function automatic bit [63:0] read_word(int code, int address);
    int k;
    if (is_signature(code)) begin
      k = code - int'(STORE_SIGNATURE_0);
      return signature_done[k] ? signature[k] : 64'h0;
    end
    return contents[code][address];
  endfunction

  int    errors = 0;
  int    step_errors = 0;
  int    cycle = 0;
  string step = "reset";

  task automatic error(string message);
    errors++;
    step_errors++;
    if (step_errors <= 10) begin
      $display("ERROR at cycle %0d (%s): %s", cycle, step, message);
    end
  endtask

  // PLAN
  // Accesses and reset cycles are planned by cycle and driven at the falling edge. Every
  // access is answered a fixed number of cycles later. A reset that acts while the answer is
  // under way may drop it, so such an answer may still come up to its due cycle, whole and
  // with or without valid, or not at all.
  access_t   planned_access [int];
  bit [63:0] planned_word [int];                 // word that a planned read asks for
  bit        planned_reset [int];
  bit [63:0] due_word [int];                     // by due cycle
  int        due_store [int];
  int        due_sent [int];                     // cycle of the access
  bit [63:0] cut_word [int];                     // answers that a reset may drop

  task automatic expect_answer(int due, int code, int sent, bit [63:0] word);
    if (due_word.exists(due)) begin
      $display("ERROR: two answers planned for cycle %0d", due);
      $display("BENCH FAIL");
      $finish;
    end
    due_word[due]  = word;
    due_store[due] = code;
    due_sent[due]  = sent;
  endtask

  task automatic plan_access(int at, int code, bit write, int address);
    access_t item;
    item.valid = 1'b1;
    item.store = 4'(code);
    item.write = write;
    item.addr  = 8'(address);
    item.wdata = write ? contents[code][address] : 64'hFFFF_FFFF_FFFF_FFFF;
    planned_access[at] = item;
    planned_word[at]   = write ? 64'h0 : read_word(code, address);
    expect_answer(at + latency(code), code, at, planned_word[at]);
  endtask

  // A reset acts on every answer whose access has reached the bus and which is not yet due.
  task automatic plan_reset(int at, int length);
    int dues [$];
    for (int c = at; c < at + length; c++) begin
      planned_reset[c] = 1'b1;
    end
    foreach (due_word[due]) begin
      if (due_sent[due] < at + length && due > at) begin
        dues.push_back(due);
      end
    end
    foreach (dues[n]) begin
      cut_word[dues[n]] = due_word[dues[n]];
      due_word.delete(dues[n]);
      due_store.delete(dues[n]);
      due_sent.delete(dues[n]);
    end
  endtask

  task automatic wait_until(int at);
    while (cycle < at) begin
      @(negedge clk);
    end
  endtask

  bit [63:0] asked_word [STORES];                // last word read from each store

  always @(negedge clk) begin
    rst_n <= !planned_reset.exists(cycle);
    access <= planned_access.exists(cycle) ? planned_access[cycle] : '0;
    if (planned_access.exists(cycle) && planned_word[cycle] != 64'h0) begin
      asked_word[planned_access[cycle].store] = planned_word[cycle];
    end
  end

  // BUS CHECK
  // In every cycle the ORed bus carries exactly the answer due, or zero. Extra bits that
  // all come from words read earlier are reported as stale, with the stores that gave them.
  int checked_from = 0;
  int answers = 0;

  task automatic report(string expected, bit [63:0] expected_data);
    bit [63:0] extra;
    bit [63:0] covered;
    string     sources;
    int        count;
    extra   = access_rsp.rdata & ~expected_data;
    covered = 64'h0;
    sources = "";
    count   = 0;
    if (!$isunknown(access_rsp)) begin
      for (int code = 0; code < STORES; code++) begin
        if ((asked_word[code] & extra) != 64'h0 && (asked_word[code] & ~access_rsp.rdata) == 64'h0) begin
          covered |= asked_word[code];
          sources = {sources, count == 0 ? "" : " and ", store_name(code)};
          count++;
        end
      end
    end
    if (extra != 64'h0 && (extra & ~covered) == 64'h0) begin
      error($sformatf("%s of %s on the bus: valid %b data %h, expected %s", count == 1 ? "stale word" : "stale words",
                      sources, access_rsp.valid, access_rsp.rdata, expected));
    end else begin
      error($sformatf("bus valid %b data %h, expected %s", access_rsp.valid, access_rsp.rdata, expected));
    end
  endtask

  function automatic bit cut_allows();
    foreach (cut_word[due]) begin
      if (due >= cycle && access_rsp.rdata === cut_word[due]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic check_bus();
    int code;
    if (due_word.exists(cycle)) begin
      code = due_store[cycle];
      if (access_rsp !== {1'b1, due_word[cycle]}) begin
        report($sformatf("%s word %h", store_name(code), due_word[cycle]), due_word[cycle]);
      end
      answers++;
    end else if (access_rsp !== '0 && !cut_allows()) begin
      report("no answer", 64'h0);
    end
  endtask

  always @(posedge clk) begin
    if (cycle >= checked_from) begin
      check_bus();
    end
    due_word.delete(cycle);
    due_store.delete(cycle);
    due_sent.delete(cycle);
    cut_word.delete(cycle);
    planned_access.delete(cycle);
    planned_word.delete(cycle);
    planned_reset.delete(cycle);
    cycle++;
    if (cycle > WATCHDOG) begin
      $display("ERROR: watchdog expired at cycle %0d", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // STEPS
  task automatic begin_step(string name);
    step        = name;
    step_errors = 0;
  endtask

  task automatic finish_step(int count, string what);
    $display("%s: %0d %s, %s", step, count, what, step_errors == 0 ? "ok" : "FAILED");
  endtask

  task automatic load_stores();
    int at;
    at = cycle + 2;
    for (int code = 0; code < STORES; code++) begin
      if (!is_log(code) && !is_signature(code)) begin
        for (int address = 0; address < WORDS; address++) begin
          plan_access(at, code, 1'b1, address);
          at++;
        end
      end
    end
    for (int address = 0; address < WORDS; address++) begin
      @(negedge clk);
      for (int k = 0; k < TILES; k++) begin
        record_valid[k] = 3'b001;
        record[k][0]    = contents[int'(STORE_LOG_0) + k][address][31:0];
      end
    end
    @(negedge clk);
    for (int k = 0; k < TILES; k++) begin
      record_valid[k] = 3'b000;
    end
    wait_until(at + TILE_LATENCY + 2);
  endtask

  initial begin
    int start;
    int count;

    for (int code = 0; code < STORES; code++) begin
      for (int address = 0; address < WORDS; address++) begin
        contents[code][address] = pattern(code, address);
      end
    end
    contents[STORE_LOG_0][0]     = 64'h0012_3456;
    contents[STORE_BOOT_LIST][1] = 64'h0000_0100;
    for (int k = 0; k < TILES; k++) begin
      record_valid[k]   = 3'b000;
      record[k]         = '0;
      signature[k]      = pattern(int'(STORE_SIGNATURE_0) + k, 0);
      signature_done[k] = k != TILES - 1;
    end

    // reset, then the stores loaded back to back
    plan_reset(0, 6);
    checked_from = 6;
    wait_until(8);
    begin_step("load");
    load_stores();
    finish_step(answers, "write answers");

    // fail log read, then a boot-list read once it has answered
    begin_step("log then list");
    start = cycle + 2;
    plan_access(start, STORE_LOG_0, 1'b0, 0);
    plan_access(start + TILE_LATENCY + 1, STORE_BOOT_LIST, 1'b0, 1);
    wait_until(start + 2 * TILE_LATENCY + 2);
    finish_step(2, "reads");

    // every store, then another one read or written, at each gap whose answers do not meet
    begin_step("pairs");
    count = 0;
    for (int first = 0; first < STORES; first++) begin
      for (int second = 0; second < STORES; second++) begin
        for (int write = 0; write < 2; write++) begin
          for (int gap = 1; gap <= LONGEST_GAP; gap++) begin
            if (second == first || (write && (is_log(second) || is_signature(second)))
                || latency(first) == gap + latency(second)) begin
              continue;
            end
            start = cycle + 2;
            plan_access(start, first, 1'b0, count % WORDS);
            plan_access(start + gap, second, 1'(write), (count + 3) % WORDS);
            wait_until(start + gap + TILE_LATENCY + 2);
            count++;
          end
        end
      end
    end
    finish_step(count, "pairs");

    // a core reset from the read's own cycle up to its answer, and a read of another store in
    // the first cycle after the reset
    begin_step("reset after a read");
    count = 0;
    for (int first = 0; first < STORES; first++) begin
      for (int second = 0; second < STORES; second++) begin
        if (second == first) begin
          continue;
        end
        for (int offset = 0; offset <= latency(first); offset++) begin
          for (int length = SHORTEST_RESET; length <= SHORTEST_RESET + 1; length++) begin
            start = cycle + 2;
            plan_access(start, first, 1'b0, count % WORDS);
            plan_reset(start + offset, length);
            plan_access(start + offset + length, second, 1'b0, (count + 5) % WORDS);
            wait_until(start + offset + length + TILE_LATENCY + 2);
            count++;
          end
        end
      end
    end
    finish_step(count, "resets");

    $display("%0d cycles, %0d answers, %0d stores%s", cycle, answers, STORES,
             SIGNATURES ? " with the signature codes" : "");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
