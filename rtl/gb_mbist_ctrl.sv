// Macro-BIST control in the core domain: TAP handshake, ownership and results.
module gb_mbist_ctrl
  import gb_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             tap_rst_n,         // trst_n synchronized to the core clock

  // four-phase link from the TAP; request and its data are tck-domain
  input  logic             req,
  input  logic [9:0]       req_select,
  input  logic             req_set,
  output logic             ack,
  output logic [1:0]       outcome,           // held stable while ack is high

  // owner register
  output logic             mbist_request,
  input  logic             mbist_grant,
  input  logic             mbist_refuse,
  output logic             mbist_release,

  // collars
  output mbist_cmd_t       cmd,
  input  logic [9:0]       bist_done,
  input  logic [9:0]       bist_fail,
  input  logic [9:0][7:0]  bist_fail_addr,

  // results for the TAP
  output logic             running,
  output logic             valid,
  output logic [9:0]       done,
  output logic [9:0]       fail,
  output logic [79:0]      fail_addr
);

  localparam logic [1:0] OUTCOME_ACCEPTED = 2'd0;
  localparam logic [1:0] OUTCOME_REFUSED  = 2'd1;
  localparam logic [1:0] OUTCOME_ABORTED  = 2'd2;

  // LINK RESET
  // The link to the TAP is also held in reset by the test reset, so requests
  // are ignored while it is asserted. The run itself is reset by the core reset alone.
  logic link_rst_n;

  assign link_rst_n = rst_n & tap_rst_n;

  // REQUEST SYNCHRONIZER
  logic req_sync;

  gb_sync u_req_sync (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // LINK
  // The synchronizer is cleared with the link, so the link waits two cycles
  // for it to show the request before judging whether one was left high.
  // The outcome has no reset. It is read only under ack, and a core reset
  // must not change it while the TAP may still see the previous ack.
  typedef enum logic [2:0] {
    LINK_SETTLE_0,
    LINK_SETTLE_1,
    LINK_CHECK,
    LINK_IDLE,
    LINK_OWNER,
    LINK_ANSWER
  } link_state_t;

  link_state_t link_state;

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      link_state    <= LINK_SETTLE_0;
      mbist_request <= 1'b0;
      ack           <= 1'b0;
    end else begin
      mbist_request <= 1'b0;
      case (link_state)
        LINK_SETTLE_0: begin
          link_state <= LINK_SETTLE_1;
        end

        LINK_SETTLE_1: begin
          link_state <= LINK_CHECK;
        end

        LINK_CHECK: begin
          if (req_sync) begin
            ack        <= 1'b1;
            outcome    <= OUTCOME_ABORTED;
            link_state <= LINK_ANSWER;
          end else begin
            link_state <= LINK_IDLE;
          end
        end

        LINK_IDLE: begin
          if (req_sync) begin
            mbist_request <= 1'b1;
            link_state    <= LINK_OWNER;
          end
        end

        LINK_OWNER: begin
          if (mbist_grant) begin
            ack        <= 1'b1;
            outcome    <= OUTCOME_ACCEPTED;
            link_state <= LINK_ANSWER;
          end else if (mbist_refuse) begin
            ack        <= 1'b1;
            outcome    <= OUTCOME_REFUSED;
            link_state <= LINK_ANSWER;
          end
        end

        LINK_ANSWER: begin
          if (!req_sync) begin
            ack        <= 1'b0;
            link_state <= LINK_IDLE;
          end
        end

        default: begin
          link_state <= LINK_SETTLE_0;
        end
      endcase
    end
  end

  // COMMAND
  // The request's select and set are taken while the synchronized request
  // shows them held. During a run they are kept, because the results read
  // them and the owner register refuses that request anyway.
  // A grant starts the run even if a test reset has cleared the link meanwhile,
  // because the owner register has already passed to MBIST.
  logic collars_started;                      // every selected collar has cleared its done
  logic all_done;
  logic finishing;

  assign all_done  = &(bist_done | ~cmd.select);
  assign finishing = running & collars_started & all_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd <= '0;
    end else begin
      cmd.start <= mbist_grant;
      if (link_state == LINK_IDLE && req_sync && (!running || finishing)) begin
        cmd.select <= req_select;
        cmd.set    <= req_set;
      end
    end
  end

  // RUN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running         <= 1'b0;
      collars_started <= 1'b0;
      mbist_release   <= 1'b0;
      valid           <= 1'b0;
    end else begin
      mbist_release <= 1'b0;
      if (mbist_grant) begin
        running         <= 1'b1;
        collars_started <= 1'b0;
        valid           <= 1'b0;
      end else if (running && !collars_started) begin
        collars_started <= !(|(bist_done & cmd.select));
      end else if (finishing) begin
        running       <= 1'b0;
        mbist_release <= 1'b1;
        valid         <= 1'b1;
      end
    end
  end

  // RESULTS
  // Loaded only at the end of a run, long after valid fell, so they never
  // change while the TAP may still see the previous valid. They are read only
  // under valid, so the core reset leaves them alone for the same reason.
  always_ff @(posedge clk) begin
    if (finishing) begin
      done <= cmd.select;
      fail <= bist_fail & cmd.select;
      for (int m = 0; m < 10; m++) begin
        fail_addr[8*m +: 8] <= cmd.select[m] ? bist_fail_addr[m] : 8'd0;
      end
    end
  end

endmodule
