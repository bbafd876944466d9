// March engine driving one remote memory collar at one operation a cycle.
module gb_march_engine
  import gb_pkg::*;
#(
  parameter int         ENGINE_INDEX = 0,
  parameter logic [1:0] LOG_SLOT     = 2'd0       // engine within its fail log
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  dispatch_t   dispatch,

  // remote memory collar
  output logic        mt_ce,
  output logic        mt_we,
  output logic [15:0] mt_addr,
  output logic [71:0] mt_wdata,
  input  logic [71:0] mt_rdata,

  // done event, a one-cycle pulse
  output logic        done,
  output logic        fail,

  // head of the fail FIFO
  output logic        record_valid,
  output logic [31:0] record,
  input  logic        record_pop,

  output logic [15:0] drop_count
);
endmodule
