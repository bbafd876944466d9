// Reset synchronizer: asserts at once, releases on the clock, bypassed in test mode.
module gb_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage_1;
  logic stage_2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // TEST BYPASS
  // The bypass is built from cells, because a synthesized mux gains a redundant
  // term through which the raw reset would reach the core's flops in functional mode.
  logic functional_mode;

  INVx1_ASAP7_75t_L u_mode_inv (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (functional_mode),
    .B2 (stage_2),
    .Y  (rst_out_n)
  );

endmodule
