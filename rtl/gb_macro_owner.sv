// Owner register of the ten macros, and the access bus that it drives.
module gb_macro_owner
  import gb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // boot port
  input  logic        boot_request,          // a valid header waits
  output logic        boot_grant,            // one-cycle pulse
  input  logic        boot_release,          // load ended with a fault or a skip
  input  logic        boot_run,              // load ended correctly, run the boot sequence
  input  logic [7:0]  boot_head,
  input  logic        boot_set,
  input  access_t     boot_access,

  // register bank
  input  logic        run_request,           // one-cycle pulse
  input  logic [7:0]  run_head,
  output logic        run_grant,
  output logic        run_refuse,
  input  logic        window_request,        // held until granted or refused
  input  access_t     window_access,
  output logic        window_grant,
  output logic        window_refuse,

  // macro BIST
  input  logic        mbist_request,         // one-cycle pulse
  output logic        mbist_grant,
  output logic        mbist_refuse,
  input  logic        mbist_release,

  // sequencer
  output logic        seq_start,
  output logic        seq_start_boot,
  output logic [7:0]  seq_head,
  output logic        seq_set_override,
  output logic        seq_set,
  input  logic        seq_finished,

  // stores
  input  access_rsp_t access_rsp,            // ends a window access
  output owner_t      owner,
  output access_t     access
);
endmodule
