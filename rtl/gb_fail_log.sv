// Fail log of one group of engines: round-robin arbiter and a 256x32 macro.
module gb_fail_log
  import gb_pkg::*;
#(
  parameter logic [3:0] STORE_ID    = STORE_LOG_0,
  parameter int         MACRO_INDEX = 6,
  parameter int         ENGINES     = 2          // engines that log here, 1 to 3
) (
  input  logic            clk,
  input  logic            rst_n,
  input  owner_t          owner,
  input  logic            sequence_start,        // clears the record count

  // heads of the engines' fail FIFOs, slot j is engine j within the log
  input  logic [2:0]      record_valid,
  input  logic [2:0][31:0] record,
  output logic [2:0]      record_pop,

  output logic            busy,                  // a taken record is not yet written
  output logic [8:0]      count,

  // window reads
  input  access_t         access,
  output access_rsp_t     access_rsp,

  // macro BIST
  input  mbist_cmd_t      mbist_cmd,
  output logic            bist_done,
  output logic            bist_fail,
  output logic [7:0]      bist_fail_addr
);
endmodule
