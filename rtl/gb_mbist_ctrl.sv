// Macro-BIST control in the core domain: TAP handshake, ownership and results.
module gb_mbist_ctrl
  import gb_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             tap_rst_n,         // trst_n synchronized to the core clock

  // four-phase link from the TAP; request and its data are tck-domain
  input  logic             req,
  input  logic [9:0]       req_select,
  input  logic             req_set,
  output logic             ack,
  output logic [1:0]       outcome,           // held stable while ack is high

  // owner register
  output logic             mbist_request,
  input  logic             mbist_grant,
  input  logic             mbist_refuse,
  output logic             mbist_release,

  // collars
  output mbist_cmd_t       cmd,
  input  logic [9:0]       bist_done,
  input  logic [9:0]       bist_fail,
  input  logic [9:0][7:0]  bist_fail_addr,

  // results for the TAP
  output logic             running,
  output logic             valid,
  output logic [9:0]       done,
  output logic [9:0]       fail,
  output logic [79:0]      fail_addr
);
endmodule
