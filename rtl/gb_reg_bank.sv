// Register bank: key, watchdog, control and status registers, and the windows.
module gb_reg_bank
  import gb_pkg::*;
#(
  parameter int NUM_ENGINES = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  // four-phase link from the AHB bridge; request and its data are fabric-domain
  input  logic             bus_req,
  input  logic             bus_write,
  input  logic [15:2]      bus_addr,
  input  logic [31:0]      bus_wdata,
  output logic             bus_ack,
  output logic [31:0]      bus_rdata,         // held stable while bus_ack is high
  output logic             bus_error,
  output logic             bus_abort,
  output logic             core_alive,        // low in core reset

  // owner register
  input  owner_t           owner,
  output logic             run_request,
  output logic [7:0]       run_head,
  input  logic             run_grant,
  input  logic             run_refuse,
  output logic             window_request,
  output access_t          window_access,
  input  logic             window_grant,
  input  logic             window_refuse,
  input  access_rsp_t      access_rsp,

  // configuration
  output logic             fail_log_en,
  output logic [1:0]       capture_cycles,

  // faults and status
  input  logic             busy,
  input  logic             done,
  input  logic             boot_fault,
  input  logic             seq_fault,
  input  logic             test_fail,
  output logic             cfg_fault,
  output logic             clear_faults,      // one-cycle pulse
  input  logic [9:0]       engine_result,
  input  logic [3:0]       controller_result,
  input  logic [3:0][12:0] lt_status,
  input  logic [9:0][15:0] drop_count,
  input  logic [3:0][8:0]  log_count
);
endmodule
