// Logic-test controller: PRPG, phase shifter, X mask, compactor and MISR.
module gb_lbist_ctrl
  import gb_pkg::*;
#(
  parameter int CONTROLLER_INDEX = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  dispatch_t    dispatch,

  // seed store, data one cycle after the read
  output logic         seed_ce,
  output logic [6:0]   seed_addr,
  input  logic [63:0]  seed_rdata,

  // CPU cluster chains
  output logic [127:0] lt_si,
  input  logic [127:0] lt_so,
  output logic         lt_se,

  // done event, a one-cycle pulse
  output logic         done,
  output logic         fail,

  output logic [12:0]  status                      // LT_STATUS bits 12:0
);

  // DISPATCH
  logic take;

  assign take = dispatch.valid && dispatch.to_logic && dispatch.unit == 4'(CONTROLLER_INDEX);

  // BUSY FLAG AND CLOCK GATE
  logic busy_q;
  logic done_q;
  logic gate_enable;
  logic gated_clk;

  always_ff @(posedge clk)
    if (!rst_n)
      busy_q <= 1'b0;
    else if (take)
      busy_q <= 1'b1;
    else if (done_q)
      busy_q <= 1'b0;

  assign gate_enable = busy_q || take || !rst_n;

  gb_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // CONTROL STATE
  logic [5:0]   load_q;                   // word BASE+i-1 is on seed_rdata while bit i is set
  logic         block_valid_q;
  logic [6:0]   final_addr_q;             // BASE+5
  logic [1:0]   capture_cycles_q;

  logic [15:0]  shift_length_q;
  logic [15:0]  shift_left_q;
  logic         last_shift_q;
  logic         capture_q;
  logic [1:0]   capture_left_q;
  logic [15:0]  pattern_left_q;
  logic         last_window_q;
  logic         unload_q;                 // windows after the first
  logic         fold_q;

  logic [15:0]  interval_q;
  logic [15:0]  interval_left_q;
  logic [7:0]   checkpoints_left_q;
  logic [7:0]   checkpoint_index_q;
  logic         checkpoint_read_q;
  logic         checkpoint_compare_q;
  logic [2:0]   tail_q;                   // final read set up, read, compared

  logic         invalid;
  logic         window_start;
  logic         window_end;
  logic         shift_next;
  logic         capture_last;
  logic         interval_reached;
  logic         checkpoint_due;
  logic         mismatch;

  assign invalid      = load_q[5] && !block_valid_q;
  assign capture_last = capture_left_q == 2'd0;
  assign window_start = (load_q[5] && block_valid_q) || (capture_q && capture_last);
  assign window_end   = lt_se && last_shift_q;
  assign shift_next   = window_start || (lt_se && !last_shift_q);

  assign interval_reached = interval_left_q == 16'd1;
  assign checkpoint_due   = window_end && unload_q && interval_reached && checkpoints_left_q != 8'd0;

  // PARAMETER BLOCK READS
  always_ff @(posedge gated_clk)
    if (!rst_n)
      load_q <= '0;
    else
      load_q <= {load_q[4:0], take};

  always_ff @(posedge gated_clk)
    if (!rst_n)
      seed_ce <= 1'b0;
    else
      seed_ce <= take || (|load_q[3:0]) || checkpoint_due || tail_q[0];

  // The address moves on after every read, and once more past BASE+5, which
  // is read only at the end. It is loaded at dispatch before any read, so it
  // has no reset.
  always_ff @(posedge gated_clk)
    if (take)
      seed_addr <= dispatch.base;
    else if (tail_q[0])
      seed_addr <= final_addr_q;
    else if (seed_ce || load_q[5])
      seed_addr <= seed_addr + 7'd1;

  always_ff @(posedge gated_clk)
    if (load_q[5])
      final_addr_q <= seed_addr;

  always_ff @(posedge gated_clk)
    if (take)
      capture_cycles_q <= dispatch.capture_cycles;

  always_ff @(posedge gated_clk)
    if (load_q[2]) begin
      shift_length_q <= seed_rdata[63:48];
      interval_q     <= seed_rdata[31:16];
    end

  // PRPG AND PHASE SHIFTER
  logic [63:0]  prpg_q;
  logic [127:0] channels;

  always_ff @(posedge gated_clk)
    if (load_q[1])
      prpg_q <= seed_rdata;
    else if (shift_next)
      prpg_q <= {prpg_q[62:0], prpg_q[63] ^ prpg_q[62] ^ prpg_q[60] ^ prpg_q[59]};

  for (genvar i = 0; i < LT_CHANNELS; i++) begin : g_channel
    localparam int J = i % 64;
    localparam int H = i / 64;

    assign channels[i] = prpg_q[J] ^ prpg_q[(J + 17 + 20 * H) % 64] ^ prpg_q[(J + 41 + 11 * H) % 64];
  end

  // A zero seed, S or P ends the test before the first window.
  always_ff @(posedge gated_clk)
    block_valid_q <= prpg_q != '0 && shift_length_q != '0 && pattern_left_q != '0;

  // SOUTH-EDGE OUTPUT REGISTERS
  always_ff @(posedge gated_clk)
    if (!rst_n)
      lt_se <= 1'b0;
    else
      lt_se <= shift_next;

  always_ff @(posedge gated_clk)
    if (!rst_n)
      lt_si <= '0;
    else if (shift_next)
      lt_si <= channels;

  // WINDOW AND CAPTURE COUNTERS
  always_ff @(posedge gated_clk)
    if (window_start)
      shift_left_q <= shift_length_q;
    else
      shift_left_q <= shift_left_q - 16'd1;

  always_ff @(posedge gated_clk)
    if (window_start)
      last_shift_q <= shift_length_q == 16'd1;
    else
      last_shift_q <= shift_left_q == 16'd2;

  always_ff @(posedge gated_clk)
    if (!rst_n)
      capture_q <= 1'b0;
    else
      capture_q <= (window_end && !last_window_q) || (capture_q && !capture_last);

  always_ff @(posedge gated_clk)
    if (window_end)
      capture_left_q <= capture_cycles_q;
    else
      capture_left_q <= capture_left_q - 2'd1;

  always_ff @(posedge gated_clk)
    if (load_q[2])
      pattern_left_q <= seed_rdata[47:32];
    else if (window_end)
      pattern_left_q <= pattern_left_q - 16'd1;

  // The flag trails the count by a cycle, which is soon enough because two
  // window ends are always at least two cycles apart.
  always_ff @(posedge gated_clk)
    last_window_q <= pattern_left_q == '0;

  always_ff @(posedge gated_clk)
    if (load_q[0])
      unload_q <= 1'b0;
    else if (window_end)
      unload_q <= 1'b1;

  // The fold window is lt_se one cycle late, from the second window on.
  always_ff @(posedge gated_clk)
    fold_q <= lt_se && unload_q;

  // CHECKPOINT SCHEDULE
  // An interval of zero needs no flag of its own. Its count wraps to 0xFFFF and
  // would come back to one only in window 65,536, past the largest P.
  always_ff @(posedge gated_clk)
    if (load_q[3] || (window_end && unload_q && interval_reached))
      interval_left_q <= interval_q;
    else if (window_end && unload_q)
      interval_left_q <= interval_left_q - 16'd1;

  always_ff @(posedge gated_clk)
    if (load_q[2])
      checkpoints_left_q <= seed_rdata[15:8];
    else if (checkpoint_due)
      checkpoints_left_q <= checkpoints_left_q - 8'd1;

  always_ff @(posedge gated_clk)
    if (load_q[0])
      checkpoint_index_q <= '0;
    else if (checkpoint_compare_q)
      checkpoint_index_q <= checkpoint_index_q + 8'd1;

  always_ff @(posedge gated_clk)
    if (!rst_n) begin
      checkpoint_read_q    <= 1'b0;
      checkpoint_compare_q <= 1'b0;
      tail_q               <= '0;
    end else begin
      checkpoint_read_q    <= checkpoint_due;
      checkpoint_compare_q <= checkpoint_read_q;
      tail_q               <= {tail_q[1:0], window_end && last_window_q};
    end

  // X MASK, COMPACTOR AND MISR
  // Only the mask, one XOR of two channels and the MISR step lie between the
  // pin registers and the MISR, because this is the tightest path of the block.
  logic [127:0] mask_q;
  logic [127:0] lt_so_q;
  logic [127:0] kept;
  logic [63:0]  compacted;
  logic [63:0]  misr_q;

  always_ff @(posedge gated_clk) begin
    if (load_q[3])
      mask_q[63:0] <= seed_rdata;
    if (load_q[4])
      mask_q[127:64] <= seed_rdata;
  end

  always_ff @(posedge gated_clk)
    lt_so_q <= lt_so;

  assign kept      = lt_so_q & ~mask_q;
  assign compacted = kept[63:0] ^ kept[127:64];

  always_ff @(posedge gated_clk)
    if (fold_q)
      misr_q <= {misr_q[62:0], misr_q[63] ^ misr_q[62] ^ misr_q[60] ^ misr_q[59]} ^ compacted;
    else if (load_q[5])
      misr_q <= seed_rdata;

  // SIGNATURE COMPARE
  // Expected signatures are not held in a register. They are compared straight
  // off the store's read data in the cycle after their read.
  assign mismatch = |(seed_rdata ^ misr_q);

  // STATUS AND DONE
  logic [7:0] first_failing_q;
  logic       status_done_q;
  logic       fail_q;
  logic       checkpoint_fail_q;
  logic       final_fail_q;
  logic       invalid_q;

  always_ff @(posedge gated_clk)
    if (!rst_n)
      done_q <= 1'b0;
    else
      done_q <= invalid || tail_q[2];

  always_ff @(posedge gated_clk)
    if (!rst_n || take) begin
      first_failing_q   <= '0;
      status_done_q     <= 1'b0;
      fail_q            <= 1'b0;
      checkpoint_fail_q <= 1'b0;
      final_fail_q      <= 1'b0;
      invalid_q         <= 1'b0;
    end else begin
      if (invalid) begin
        status_done_q <= 1'b1;
        fail_q        <= 1'b1;
        invalid_q     <= 1'b1;
      end
      if (checkpoint_compare_q && mismatch) begin
        checkpoint_fail_q <= 1'b1;
        if (!checkpoint_fail_q)
          first_failing_q <= checkpoint_index_q;
      end
      if (tail_q[2]) begin
        status_done_q <= 1'b1;
        fail_q        <= checkpoint_fail_q || mismatch;
        final_fail_q  <= mismatch;
      end
    end

  assign done   = done_q;
  assign fail   = fail_q;
  assign status = {invalid_q, final_fail_q, checkpoint_fail_q, fail_q, status_done_q, first_failing_q};

endmodule
