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

  // PORT SELECTION
  // The select is decoded from the access register alone, so the sequencer's
  // next-entry address passes a single mux here.
  logic        selected;
  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_rdata;

  assign selected   = access.valid && access.store == STORE_ID;
  assign macro_ce   = selected || seq_ce;
  assign macro_we   = selected && access.write;
  assign macro_addr = selected ? access.addr : seq_addr;

  gb_mbist_collar #(
    .DEPTH       (256),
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

  assign seq_rdata = macro_rdata;

  // RESPONSE
  logic        answer;
  logic        answer_read;
  logic        answer_valid;
  logic [63:0] answer_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer       <= 1'b0;
      answer_read  <= 1'b0;
      answer_valid <= 1'b0;
    end else begin
      answer       <= selected;
      answer_read  <= selected && !access.write;
      answer_valid <= answer;
    end
  end

  // Data is zero except in the answer to a read, because the stores' answers
  // are ORed. answer_read is low from the first cycle of reset, so the data
  // needs no reset of its own.
  always_ff @(posedge clk) begin
    answer_data <= answer_read ? macro_rdata : '0;
  end

  assign access_rsp = '{valid: answer_valid, rdata: answer_data};

  // The owner register keeps the sequencer off the lists while it grants the access bus.
  assert property (@(posedge clk) disable iff (!rst_n) !(selected && seq_ce));

endmodule
