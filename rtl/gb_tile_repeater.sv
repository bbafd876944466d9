// Repeater registers of one tile on the dispatch, access and done buses.
module gb_tile_repeater
  import gb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // towards the tile
  input  dispatch_t   dispatch_in,
  output dispatch_t   dispatch_out,
  input  access_t     access_in,
  output access_t     access_out,
  input  owner_t      owner_in,
  output owner_t      owner_out,
  input  logic        sequence_start_in,
  output logic        sequence_start_out,

  // from the tile
  input  access_rsp_t access_rsp_in,
  output access_rsp_t access_rsp_out,
  input  logic [9:0]  engine_done_in,
  input  logic [9:0]  engine_fail_in,
  input  logic [3:0]  controller_done_in,
  input  logic [3:0]  controller_fail_in,
  input  logic        logs_busy_in,
  output logic [9:0]  engine_done_out,
  output logic [9:0]  engine_fail_out,
  output logic [3:0]  controller_done_out,
  output logic [3:0]  controller_fail_out,
  output logic        logs_busy_out
);
endmodule
