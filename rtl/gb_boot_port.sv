// Boot port: record handshake, header check, load and checksum, and the east-edge outputs.
module gb_boot_port
  import gb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // pins
  input  logic        sys_boot_valid,
  input  logic [63:0] sys_boot_record,
  output logic        sys_boot_ready,
  output logic        sys_busy,
  output logic        sys_done,
  output logic [3:0]  sys_fault,

  // owner register
  input  owner_t      owner,
  output logic        boot_request,
  input  logic        boot_grant,
  output logic        boot_release,
  output logic        boot_run,
  output logic [7:0]  boot_head,
  output logic        boot_set,
  output access_t     boot_access,

  // status
  output logic        boot_load_start,
  output logic        boot_skip,
  output logic        boot_fault,
  input  logic        clear_faults,
  input  logic        busy,
  input  logic        done,
  input  logic        seq_fault,
  input  logic        cfg_fault,
  input  logic        test_fail
);
endmodule
