// Memory collar: macro-BIST March generator and compare in front of one macro.
module gb_mbist_collar
  import gb_pkg::*;
#(
  parameter int DEPTH       = 256,
  parameter int WIDTH       = 64,
  parameter int MACRO_INDEX = 0,        // bit of the macro in mbist_cmd_t.select
  localparam int ADDR_BITS  = $clog2(DEPTH)
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // functional port, read data one cycle after the read
  input  logic                 func_ce,
  input  logic                 func_we,
  input  logic [ADDR_BITS-1:0] func_addr,
  input  logic [WIDTH-1:0]     func_wdata,
  output logic [WIDTH-1:0]     func_rdata,

  // macro BIST
  input  mbist_cmd_t           mbist_cmd,
  output logic                 bist_active,     // the collar drives the macro
  output logic                 bist_done,       // results below hold until the next start
  output logic                 bist_fail,
  output logic [7:0]           bist_fail_addr
);
endmodule
