// IEEE 1149.1 test access port with IDCODE, BYPASS and the macro-BIST registers.
module gb_tap (
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  // macro-BIST request, held while mbist_req is high
  output logic         mbist_req,
  output logic [9:0]   mbist_select,
  output logic         mbist_set,

  // core-domain answer and results
  input  logic         mbist_ack,
  input  logic [1:0]   mbist_outcome,         // 0 accepted, 1 refused, 2 aborted
  input  logic         mbist_running,
  input  logic         mbist_valid,           // results below are held while high
  input  logic [9:0]   mbist_done,
  input  logic [9:0]   mbist_fail,
  input  logic [79:0]  mbist_fail_addr
);
endmodule
