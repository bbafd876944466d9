// Seed store of one logic-test controller: a 128x64 macro with its collar.
module gb_seed_store
  import gb_pkg::*;
#(
  parameter logic [3:0] STORE_ID    = STORE_SEED_0,
  parameter int         MACRO_INDEX = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  owner_t      owner,

  // boot load and window accesses
  input  access_t     access,
  output access_rsp_t access_rsp,

  // controller read port, data one cycle after the read
  input  logic        ctrl_ce,
  input  logic [6:0]  ctrl_addr,
  output logic [63:0] ctrl_rdata,

  // macro BIST
  input  mbist_cmd_t  mbist_cmd,
  output logic        bist_done,
  output logic        bist_fail,
  output logic [7:0]  bist_fail_addr
);
endmodule
