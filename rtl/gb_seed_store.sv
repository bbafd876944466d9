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

  // PORT SELECTION
  // Accesses and controller reads never meet, because the owner register
  // grants no access while the controller runs. An access still takes precedence.
  logic        access_hit;
  logic        macro_ce;
  logic        macro_we;
  logic [6:0]  macro_addr;
  logic [63:0] macro_rdata;

  assign access_hit = access.valid && access.store == STORE_ID;
  assign macro_ce   = access_hit || ctrl_ce;
  assign macro_we   = access_hit && access.write;
  assign macro_addr = access_hit ? access.addr[6:0] : ctrl_addr;

  gb_mbist_collar #(
    .DEPTH       (128),
    .WIDTH       (64),
    .MACRO_INDEX (MACRO_INDEX)
  ) u_collar (
    .clk            (clk),
    .rst_n          (rst_n),
    .func_ce        (macro_ce),
    .func_we        (macro_we),
    .func_addr      (macro_addr),
    .func_wdata     (access.wdata),
    .func_rdata     (macro_rdata),
    .mbist_cmd      (mbist_cmd),
    .bist_active    (),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr)
  );

  assign ctrl_rdata = macro_rdata;

  // ACCESS RESPONSE
  // Every access is answered two cycles after it reaches the store.
  logic        answer_q;
  logic        read_q;
  logic        response_valid_q;
  logic [63:0] response_data_q;

  always_ff @(posedge clk)
    if (!rst_n) begin
      answer_q         <= 1'b0;
      read_q           <= 1'b0;
      response_valid_q <= 1'b0;
    end else begin
      answer_q         <= access_hit;
      read_q           <= access_hit && !access.write;
      response_valid_q <= answer_q;
    end

  // Data is zero unless it answers a read, because the stores' responses are
  // ORed. It needs no reset of its own, since read_q is low during reset.
  always_ff @(posedge clk)
    response_data_q <= read_q ? macro_rdata : '0;

  assign access_rsp = '{valid: response_valid_q, rdata: response_data_q};

endmodule
