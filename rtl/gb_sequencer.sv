// Sequencer: walks a list, dispatches entries and collects done events.
module gb_sequencer
  import gb_pkg::*;
#(
  parameter int NUM_ENGINES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // start from the owner register
  input  logic        start,                 // one-cycle pulse
  input  logic        start_boot,            // walk the boot list, else the run-time list
  input  logic [7:0]  start_head,
  input  logic        set_override,          // boot sequence: every March entry uses set_value
  input  logic        set_value,

  // configuration, sampled at dispatch
  input  logic        fail_log_en,
  input  logic [1:0]  capture_cycles,

  output dispatch_t   dispatch,

  // list read ports, data one cycle after the read
  output logic        boot_list_ce,
  output logic [7:0]  boot_list_addr,
  input  logic [63:0] boot_list_rdata,
  output logic        run_list_ce,
  output logic [7:0]  run_list_addr,
  input  logic [63:0] run_list_rdata,

  // done events back through the tile repeaters
  input  logic [9:0]  engine_done,
  input  logic [9:0]  engine_fail,
  input  logic [3:0]  controller_done,
  input  logic [3:0]  controller_fail,
  input  logic        logs_busy,

  // sequence state
  input  logic        boot_load_start,       // header accepted: clears done
  input  logic        boot_skip,             // boot self-test skipped: sets done
  input  logic        clear_faults,
  output logic        finished,              // one-cycle pulse, the owner register may release
  output logic        done_flag,
  output logic        seq_fault,
  output logic        test_fail,
  output logic [9:0]  engine_result,
  output logic [3:0]  controller_result
);

  typedef enum logic [1:0] {
    WALK_IDLE  = 2'd0,
    WALK_FIRST = 2'd1,                       // reading the head entry
    WALK_RUN   = 2'd2,
    WALK_DRAIN = 2'd3                        // walk stopped, waiting for the units and the logs
  } walk_state_t;

  walk_state_t state;

  // CLOCK GATE
  logic gate_enable;
  logic walk_clk;

  assign gate_enable = state != WALK_IDLE || start || !rst_n;

  gb_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  // OUTSTANDING UNITS
  logic [NUM_ENGINES-1:0] engine_outstanding;
  logic [3:0]             controller_outstanding;
  logic [15:0]            engine_lookup;
  logic                   all_clear;

  assign engine_lookup = 16'(engine_outstanding);
  assign all_clear     = engine_outstanding == '0 && controller_outstanding == '0;

  // DECODE STAGE
  // The entry register holds the entry read in the previous cycle. Its type
  // reads as wait-for-all after a start, and since no unit is outstanding
  // between sequences that lets the head entry in at once.
  logic [2:0]  entry_type;
  logic [3:0]  entry_unit;
  logic        entry_set;
  logic        entry_background;
  logic [15:0] entry_first;
  logic [15:0] entry_last;
  logic        entry_ordered;                // LAST is at least FIRST

  logic is_march;
  logic is_logic;
  logic is_wait;
  logic is_end;
  logic march_ok;
  logic logic_ok;
  logic target_busy;
  logic walking;
  logic accept;
  logic fire;
  logic entry_fault;
  logic loop_fault;
  logic stop;
  logic drained;
  logic [8:0] entry_count;

  assign is_march    = entry_type == ENTRY_MARCH;
  assign is_logic    = entry_type == ENTRY_LOGIC;
  assign is_wait     = entry_type == ENTRY_WAIT;
  assign is_end      = entry_type == ENTRY_END;
  assign march_ok    = is_march && entry_unit < 4'(NUM_ENGINES) && entry_ordered;
  assign logic_ok    = is_logic && entry_unit[3:2] == 2'b00;
  assign target_busy = is_logic ? controller_outstanding[entry_unit[1:0]] : engine_lookup[entry_unit];
  assign walking     = state == WALK_RUN;

  // Accept moves the entry on the read data into the decode stage and selects
  // the next read address, so it is decoded from registers alone. The count
  // reaches 256 with the 256th entry taken, so taking another means a loop.
  assign accept      = walking && ((is_march || is_logic) ? !target_busy : is_wait && all_clear);
  assign fire        = walking && (march_ok || logic_ok) && !target_busy;
  assign entry_fault = walking && !(march_ok || logic_ok || is_wait || is_end);
  assign loop_fault  = accept && entry_count[8];
  assign stop        = (walking && is_end) || entry_fault || loop_fault;
  assign drained     = all_clear && !logs_busy;

  // LIST READ
  // A held entry is read again from its own address, because the macro output
  // is not kept while its enable is low.
  logic        walk_boot;
  logic [7:0]  read_addr;
  logic [63:0] list_rdata;
  logic        reading;

  assign reading        = state == WALK_FIRST || walking;
  assign boot_list_ce   = reading && walk_boot;
  assign run_list_ce    = reading && !walk_boot;
  assign boot_list_addr = accept ? boot_list_rdata[63:56] : read_addr;
  assign run_list_addr  = accept ? run_list_rdata[63:56] : read_addr;
  assign list_rdata     = walk_boot ? boot_list_rdata : run_list_rdata;

  // WALK REGISTERS
  logic override;                          // March entries take override_set
  logic override_set;

  always_ff @(posedge walk_clk) begin
    if (!rst_n) begin
      state        <= WALK_IDLE;
      walk_boot    <= 1'b0;
      override     <= 1'b0;
      override_set <= 1'b0;
      read_addr    <= '0;
      entry_count  <= '0;
      entry_type   <= ENTRY_WAIT;
    end else begin
      unique case (state)
        WALK_IDLE: begin
          if (start) begin
            state <= WALK_FIRST;
          end
        end
        WALK_FIRST: begin
          state <= WALK_RUN;
        end
        WALK_RUN: begin
          if (stop) begin
            state <= WALK_DRAIN;
          end
        end
        WALK_DRAIN: begin
          if (drained) begin
            state <= WALK_IDLE;
          end
        end
      endcase

      if (start) begin
        walk_boot    <= start_boot;
        override     <= set_override;
        override_set <= set_value;
        read_addr    <= start_head;
        entry_count  <= '0;
        entry_type   <= ENTRY_WAIT;
      end else if (accept) begin
        read_addr    <= list_rdata[63:56];
        entry_count  <= entry_count + 9'd1;
        entry_type   <= list_rdata[55:53];
      end
    end
  end

  // Entry parameters are always written by accept before a dispatch reads them.
  // The address range is compared here, on the way in, because the compare
  // would otherwise lie on the path from the entry to the dispatch enable.
  always_ff @(posedge walk_clk) begin
    if (accept) begin
      entry_unit       <= list_rdata[52:49];
      entry_set        <= list_rdata[48];
      entry_background <= list_rdata[47];
      entry_first      <= list_rdata[46:31];
      entry_last       <= list_rdata[30:15];
      entry_ordered    <= list_rdata[30:15] >= list_rdata[46:31];
    end
  end

  // DISPATCH
  // BASE shares its low bits with BG and the top of FIRST in the entry, so only
  // its top bit has a register of its own.
  logic        dispatch_valid;
  logic        dispatch_logic;
  logic [3:0]  dispatch_unit;
  logic        dispatch_set;
  logic        dispatch_background;
  logic [15:0] dispatch_first;
  logic [15:0] dispatch_last;
  logic        dispatch_base_top;
  logic        dispatch_fail_log_en;
  logic [1:0]  dispatch_capture_cycles;

  always_ff @(posedge walk_clk) begin
    if (!rst_n) begin
      dispatch_valid          <= 1'b0;
      dispatch_logic          <= 1'b0;
      dispatch_unit           <= '0;
      dispatch_set            <= 1'b0;
      dispatch_background     <= 1'b0;
      dispatch_first          <= '0;
      dispatch_last           <= '0;
      dispatch_base_top       <= 1'b0;
      dispatch_fail_log_en    <= 1'b0;
      dispatch_capture_cycles <= '0;
    end else begin
      dispatch_valid <= fire;
      if (fire) begin
        dispatch_logic          <= is_logic;
        dispatch_unit           <= entry_unit;
        dispatch_set            <= override ? override_set : entry_set;
        dispatch_background     <= entry_background;
        dispatch_first          <= entry_first;
        dispatch_last           <= entry_last;
        dispatch_base_top       <= entry_set;
        dispatch_fail_log_en    <= fail_log_en;
        dispatch_capture_cycles <= capture_cycles;
      end
    end
  end

  assign dispatch = '{
    valid:          dispatch_valid,
    to_logic:       dispatch_logic,
    unit:           dispatch_unit,
    set:            dispatch_set,
    background:     dispatch_background,
    first:          dispatch_first,
    last:           dispatch_last,
    base:           {dispatch_base_top, dispatch_background, dispatch_first[15:11]},
    fail_log_en:    dispatch_fail_log_en,
    capture_cycles: dispatch_capture_cycles
  };

  // DONE EVENTS AND RESULTS
  logic [NUM_ENGINES-1:0] engine_sent;
  logic [3:0]             controller_sent;
  logic [NUM_ENGINES-1:0] engine_failed;
  logic                   new_sequence;

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine_sent
    assign engine_sent[e] = fire && is_march && entry_unit == 4'(e);
  end

  for (genvar k = 0; k < 4; k++) begin : g_controller_sent
    assign controller_sent[k] = fire && is_logic && entry_unit[1:0] == 2'(k);
  end

  assign new_sequence = start || boot_load_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_outstanding     <= '0;
      controller_outstanding <= '0;
      engine_failed          <= '0;
      controller_result      <= '0;
      finished               <= 1'b0;
      done_flag              <= 1'b0;
      seq_fault              <= 1'b0;
      test_fail              <= 1'b0;
    end else begin
      engine_outstanding     <= (engine_outstanding & ~engine_done[NUM_ENGINES-1:0]) | engine_sent;
      controller_outstanding <= (controller_outstanding & ~controller_done) | controller_sent;

      if (new_sequence) begin
        engine_failed     <= '0;
        controller_result <= '0;
      end else begin
        engine_failed     <= engine_failed | (engine_done[NUM_ENGINES-1:0] & engine_fail[NUM_ENGINES-1:0]);
        controller_result <= controller_result | (controller_done & controller_fail);
      end

      finished  <= state == WALK_DRAIN && drained;
      done_flag <= (done_flag && !new_sequence) || finished || boot_skip;
      seq_fault <= (seq_fault && !clear_faults) || entry_fault || loop_fault;
      test_fail <= (test_fail && !clear_faults) || (finished && (engine_failed != '0 || controller_result != '0));
    end
  end

  assign engine_result = 10'(engine_failed);

endmodule
