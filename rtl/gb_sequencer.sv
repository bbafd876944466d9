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
endmodule
