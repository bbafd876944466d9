// Logic-test controller: PRPG, phase shifter, X mask, compactor and MISR.
module gb_lbist_ctrl
  import gb_pkg::*;
#(
  parameter int CONTROLLER_INDEX = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  dispatch_t    dispatch,

  // seed store, data one cycle after the read
  output logic         seed_ce,
  output logic [6:0]   seed_addr,
  input  logic [63:0]  seed_rdata,

  // CPU cluster chains
  output logic [127:0] lt_si,
  input  logic [127:0] lt_so,
  output logic         lt_se,

  // done event, a one-cycle pulse
  output logic         done,
  output logic         fail,

  output logic [12:0]  status                      // LT_STATUS bits 12:0
);
endmodule
