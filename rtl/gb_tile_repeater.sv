// Repeater registers of one tile on the dispatch, access and done buses.
module gb_tile_repeater
  import gb_pkg::*;
#(
  parameter logic [9:0] ENGINE_MASK     = '1,    // engines of this tile
  parameter logic [3:0] CONTROLLER_MASK = '1     // controllers of this tile
) (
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

  // No register here has a reset of its own. Every valid, owner, done and busy
  // bit comes from a register that is reset, so it is at its reset value from
  // the second cycle of core reset on, and data fields are read only with their
  // valid bit.

  // DOWN
  always_ff @(posedge clk) begin
    dispatch_out       <= dispatch_in;
    access_out         <= access_in;
    owner_out          <= owner_in;
    sequence_start_out <= sequence_start_in;
  end

  // UP
  always_ff @(posedge clk) begin
    access_rsp_out <= access_rsp_in;
    logs_busy_out  <= logs_busy_in;
  end

  // Done and fail bits of units in other tiles are zero here, so they get no register.
  for (genvar e = 0; e < 10; e++) begin : g_engine
    if (ENGINE_MASK[e]) begin : g_member
      logic done;
      logic fail;

      always_ff @(posedge clk) begin
        done <= engine_done_in[e];
        fail <= engine_fail_in[e];
      end

      assign engine_done_out[e] = done;
      assign engine_fail_out[e] = fail;
    end else begin : g_other
      assign engine_done_out[e] = 1'b0;
      assign engine_fail_out[e] = 1'b0;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_controller
    if (CONTROLLER_MASK[k]) begin : g_member
      logic done;
      logic fail;

      always_ff @(posedge clk) begin
        done <= controller_done_in[k];
        fail <= controller_fail_in[k];
      end

      assign controller_done_out[k] = done;
      assign controller_fail_out[k] = fail;
    end else begin : g_other
      assign controller_done_out[k] = 1'b0;
      assign controller_fail_out[k] = 1'b0;
    end
  end

endmodule
