// March engine driving one remote memory collar at one operation a cycle.
module gb_march_engine
  import gb_pkg::*;
#(
  parameter int         ENGINE_INDEX = 0,
  parameter logic [1:0] LOG_SLOT     = 2'd0       // engine within its fail log
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  dispatch_t   dispatch,

  // remote memory collar
  output logic        mt_ce,
  output logic        mt_we,
  output logic [15:0] mt_addr,
  output logic [71:0] mt_wdata,
  input  logic [71:0] mt_rdata,

  // done event, a one-cycle pulse
  output logic        done,
  output logic        fail,

  // head of the fail FIFO
  output logic        record_valid,
  output logic [31:0] record,
  input  logic        record_pop,

  output logic [15:0] drop_count
);

  localparam int DELAY = MT_LATENCY + 1;          // port register to compare stage

  // read metadata
  typedef struct packed {
    logic [15:0] address;
    logic [2:0]  element;
    logic [1:0]  read_index;
  } read_tag_t;

  // Background and slot are fixed for a run, so they are added at the FIFO
  // output and not stored.
  typedef struct packed {
    read_tag_t   tag;
    logic [6:0]  first_bit;
    logic        multi_bit;
  } fifo_entry_t;

  // START AND CLOCK GATE
  logic start;
  logic busy;
  logic finish;
  logic gate_enable;
  logic gated_clk;

  assign start       = dispatch.valid && !dispatch.to_logic && dispatch.unit == 4'(ENGINE_INDEX);
  assign gate_enable = busy || start || !rst_n;

  gb_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // RUN SETTINGS
  // Loaded at start and read only while busy, so they carry no reset.
  logic        march_ss;
  logic        checkerboard;
  logic [15:0] first_address;
  logic [15:0] last_address;
  logic        log_enable;

  always_ff @(posedge gated_clk) begin
    if (start) begin
      march_ss      <= dispatch.set;
      checkerboard  <= dispatch.background;
      first_address <= dispatch.first;
      last_address  <= dispatch.last;
      log_enable    <= dispatch.fail_log_en;
    end
  end

  // ELEMENT SEQUENCER
  // element and operation describe the operation now on the port registers.
  // Both return to zero at the end of a run, so a start needs to load neither.
  logic [2:0]  element;
  logic [2:0]  operation;
  logic        descending;                      // elements 3 and 4, a flop to shorten the end compare
  logic        last_operation;
  logic        at_end;
  logic        stopping;
  logic [1:0]  read_index;
  logic [2:0]  next_element;
  logic [15:0] next_address;
  logic [15:0] start_address;                   // of the next element

  assign at_end         = mt_addr == (descending ? first_address : last_address);
  assign last_operation = element == 3'd0 || element == 3'd5 || operation == (march_ss ? 3'd4 : 3'd1);
  assign stopping       = element == 3'd5 && at_end;
  assign read_index     = {operation == 3'd3, operation == 3'd1};
  assign next_element   = element == 3'd5 ? 3'd0 : element + 3'd1;
  assign start_address  = element == 3'd2 || element == 3'd3 ? last_address : first_address;

  // Each carry is written as its own AND term, so that synthesis builds a tree
  // and not a ripple chain ahead of the address mux.
  logic [14:0] carry_bits;
  logic [15:0] stepped_address;

  assign carry_bits = descending ? ~mt_addr[14:0] : mt_addr[14:0];

  for (genvar i = 0; i < 16; i++) begin : g_step
    if (i == 0) begin : g_low
      assign stepped_address[i] = !mt_addr[i];
    end else begin : g_high
      assign stepped_address[i] = mt_addr[i] ^ &carry_bits[i - 1:0];
    end
  end

  always_comb begin
    if (!last_operation) begin
      next_address = mt_addr;
    end else if (!at_end) begin
      next_address = stepped_address;
    end else begin
      next_address = start_address;
    end
  end

  // Operation kind as {write, value}. Elements 1 to 4 read their base value
  // (1 in elements 2 and 4), and their last operation writes its complement.
  // March SS also writes the base value back as its third operation.
  function automatic logic [1:0] operation_kind(logic ss, logic [2:0] element_number, logic [2:0] step);
    logic base;
    base = !element_number[0];
    if (element_number == 3'd0) begin
      return 2'b10;
    end else if (element_number == 3'd5) begin
      return 2'b00;
    end else if (ss) begin
      return {step == 3'd2 || step == 3'd4, base ^ (step == 3'd4)};
    end else begin
      return {step == 3'd1, base ^ (step == 3'd1)};
    end
  endfunction

  // NEXT OPERATION
  // The same word, next word and next element cases are formed side by side,
  // and at_end, the latest signal, picks among them last.
  logic [1:0] same_word;
  logic [1:0] next_word;
  logic [1:0] element_start;
  logic       next_write;
  logic       next_even;
  logic       next_odd;

  assign same_word     = operation_kind(march_ss, element, operation + 3'd1);
  assign next_word     = operation_kind(march_ss, element, 3'd0);
  assign element_start = operation_kind(march_ss, next_element, 3'd0);

  always_comb begin
    if (!last_operation) begin
      next_write = same_word[1];
      next_even  = same_word[0] ^ (checkerboard & mt_addr[0]);
      next_odd   = same_word[0] ^ (checkerboard & !mt_addr[0]);
    end else if (!at_end) begin
      next_write = next_word[1];
      next_even  = next_word[0] ^ (checkerboard & !mt_addr[0]);
      next_odd   = next_word[0] ^ (checkerboard & mt_addr[0]);
    end else begin
      next_write = element_start[1];
      next_even  = element_start[0] ^ (checkerboard & start_address[0]);
      next_odd   = element_start[0] ^ (checkerboard & !start_address[0]);
    end
  end

  // PORT REGISTERS
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      mt_ce      <= 1'b0;
      mt_we      <= 1'b0;
      mt_addr    <= '0;
      mt_wdata   <= '0;
      element    <= '0;
      operation  <= '0;
      descending <= 1'b0;
    end else if (start) begin
      mt_ce    <= 1'b1;
      mt_we    <= 1'b1;
      mt_addr  <= dispatch.first;
      mt_wdata <= {36{dispatch.background & !dispatch.first[0], dispatch.background & dispatch.first[0]}};
    end else if (mt_ce) begin
      mt_ce <= !stopping;
      mt_we <= !stopping && next_write;
      if (!last_operation) begin
        operation <= operation + 3'd1;
      end else begin
        operation <= 3'd0;
      end
      if (last_operation && at_end) begin
        element    <= next_element;
        descending <= next_element == 3'd3 || next_element == 3'd4;
      end
      if (!stopping) begin
        mt_addr  <= next_address;
        mt_wdata <= {36{next_odd, next_even}};
      end
    end
  end

  // READ DELAY LINE
  // Only the values of the even and odd bits travel with a read, and the
  // expected word is rebuilt from them at the compare.
  logic      read_valid [DELAY];
  read_tag_t read_tag [DELAY];
  logic      even_value [DELAY];
  logic      odd_value [DELAY];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < DELAY; stage++) begin
        read_valid[stage] <= 1'b0;
      end
    end else begin
      read_valid[0] <= mt_ce && !mt_we;
      for (int stage = 1; stage < DELAY; stage++) begin
        read_valid[stage] <= read_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    read_tag[0]   <= '{address: mt_addr, element: element, read_index: read_index};
    even_value[0] <= mt_wdata[0];
    odd_value[0]  <= mt_wdata[1];
    for (int stage = 1; stage < DELAY; stage++) begin
      read_tag[stage]   <= read_tag[stage - 1];
      even_value[stage] <= even_value[stage - 1];
      odd_value[stage]  <= odd_value[stage - 1];
    end
  end

  // COMPARE
  logic [71:0] read_data;
  logic [71:0] expected;
  logic [71:0] difference;
  logic        compare_valid;
  read_tag_t   compare_tag;

  for (genvar i = 0; i < 72; i++) begin : g_expected
    assign expected[i] = i % 2 == 1 ? odd_value[DELAY - 1] : even_value[DELAY - 1];
  end

  always_ff @(posedge gated_clk) begin
    read_data   <= mt_rdata;
    difference  <= read_data ^ expected;
    compare_tag <= read_tag[DELAY - 1];
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_valid[DELAY - 1];
    end
  end

  // FIRST FAILING BIT
  // A binary tree over 128 leaves: each node keeps whether any bit below it
  // differs, whether more than one does, and the lowest such index.
  logic [127:0]      node_any [8];
  logic [127:0]      node_multi [8];
  logic [127:0][6:0] node_index [8];

  always_comb begin
    for (int level = 0; level < 8; level++) begin
      node_any[level]   = '0;
      node_multi[level] = '0;
      node_index[level] = '0;
    end
    node_any[0][71:0] = difference;
    for (int level = 1; level < 8; level++) begin
      for (int node = 0; node < (128 >> level); node++) begin
        node_any[level][node]   = node_any[level - 1][2 * node] || node_any[level - 1][2 * node + 1];
        node_multi[level][node] = node_multi[level - 1][2 * node] || node_multi[level - 1][2 * node + 1]
                                  || (node_any[level - 1][2 * node] && node_any[level - 1][2 * node + 1]);
        node_index[level][node] = node_any[level - 1][2 * node]
                                  ? node_index[level - 1][2 * node]
                                  : node_index[level - 1][2 * node + 1] | 7'(1 << (level - 1));
      end
    end
  end

  logic        failing;
  fifo_entry_t failing_entry;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      failing <= 1'b0;
    end else begin
      failing <= compare_valid && node_any[7][0];
    end
  end

  always_ff @(posedge gated_clk) begin
    failing_entry <= '{tag: compare_tag, first_bit: node_index[7][0], multi_bit: node_multi[7][0]};
  end

  // FAIL FIFO
  // A record is dropped when four entries are held at the start of its cycle,
  // even if the head is popped in that cycle.
  fifo_entry_t fifo [4];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic        fifo_empty;
  logic        fifo_full;
  logic        push;
  logic        drop;
  logic        failed;                          // a read of this run failed, cleared at start

  assign fifo_empty = write_pointer == read_pointer;
  assign fifo_full  = write_pointer == (read_pointer ^ 3'b100);
  assign push       = failing && log_enable && !fifo_full;
  assign drop       = failing && log_enable && fifo_full;

  always_ff @(posedge gated_clk) begin
    if (push) begin
      fifo[write_pointer[1:0]] <= failing_entry;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (record_pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  fifo_entry_t  head;
  fail_record_t head_record;

  assign head = fifo[read_pointer[1:0]];

  always_comb begin
    head_record.addr       = head.tag.address;
    head_record.element    = head.tag.element;
    head_record.read_index = head.tag.read_index;
    head_record.first_bit  = head.first_bit;
    head_record.multi_bit  = head.multi_bit;
    head_record.background = checkerboard;
    head_record.engine     = LOG_SLOT;
  end

  assign record_valid = !fifo_empty;
  assign record       = head_record;

  // DROPS AND RUN RESULT
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (start) begin
      drop_count <= '0;
    end else if (drop && !(&drop_count)) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      failed <= 1'b0;
    end else if (failing) begin
      failed <= 1'b1;
    end
  end

  // BUSY AND DONE
  // These run on the free clock, because done must fall in the cycle after
  // busy has closed the gate.
  logic pipeline_empty;

  always_comb begin
    pipeline_empty = !mt_ce && !compare_valid && !failing;
    for (int stage = 0; stage < DELAY; stage++) begin
      pipeline_empty = pipeline_empty && !read_valid[stage];
    end
  end

  assign finish = busy && pipeline_empty && fifo_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      busy <= start || (busy && !finish);
      done <= finish;
      fail <= finish && failed;
    end
  end

endmodule
