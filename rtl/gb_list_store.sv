// Sequence list store: one 256x64 macro with its collar and port selection.
module gb_list_store
  import gb_pkg::*;
#(
  parameter logic [3:0] STORE_ID    = STORE_BOOT_LIST,
  parameter int         MACRO_INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  owner_t      owner,

  // boot load and window accesses
  input  access_t     access,
  output access_rsp_t access_rsp,

  // sequencer read port, data one cycle after the read
  input  logic        seq_ce,
  input  logic [7:0]  seq_addr,
  output logic [63:0] seq_rdata,

  // macro BIST
  input  mbist_cmd_t  mbist_cmd,
  output logic        bist_done,
  output logic        bist_fail,
  output logic [7:0]  bist_fail_addr
);
endmodule
