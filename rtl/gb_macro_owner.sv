// Owner register of the ten macros, and the access bus that it drives.
module gb_macro_owner
  import gb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // boot port
  input  logic        boot_request,          // a valid header waits
  output logic        boot_grant,            // one-cycle pulse
  input  logic        boot_release,          // load ended with a fault or a skip
  input  logic        boot_run,              // load ended correctly, run the boot sequence
  input  logic [7:0]  boot_head,
  input  logic        boot_set,
  input  access_t     boot_access,

  // register bank
  input  logic        run_request,           // one-cycle pulse
  input  logic [7:0]  run_head,
  output logic        run_grant,
  output logic        run_refuse,
  input  logic        window_request,        // held until granted or refused
  input  access_t     window_access,
  output logic        window_grant,
  output logic        window_refuse,

  // macro BIST
  input  logic        mbist_request,         // one-cycle pulse
  output logic        mbist_grant,
  output logic        mbist_refuse,
  input  logic        mbist_release,

  // sequencer
  output logic        seq_start,
  output logic        seq_start_boot,
  output logic [7:0]  seq_head,
  output logic        seq_set_override,
  output logic        seq_set,
  input  logic        seq_finished,

  // stores
  input  access_rsp_t access_rsp,            // ends a window access
  output owner_t      owner,
  output access_t     access
);

  // DECISION
  // The bank still holds its window request in the cycle of the answer, so the
  // request is not seen again then.
  logic idle;
  logic window_open;
  logic take_boot;
  logic take_mbist;
  logic take_run;
  logic take_window;

  assign idle        = owner == OWNER_IDLE;
  assign window_open = window_request && !window_grant && !window_refuse;
  assign take_boot   = idle && boot_request;
  assign take_mbist  = idle && !boot_request && mbist_request;
  assign take_run    = idle && !boot_request && !mbist_request && run_request;
  assign take_window = idle && !boot_request && !mbist_request && !run_request && window_open;

  // BOOT HAND-OVER
  // Boot-load writes to the seed stores are answered through the tile
  // repeaters, several cycles after the last one is issued. The macros pass on
  // only when every access has been answered, so that no late write meets a
  // list read and no late response ends a window access. One answer a cycle is
  // counted, which holds because the load writes the boot list before the seed
  // stores and every tile store answers with the same latency.
  logic [2:0] unanswered;                    // accesses issued and not yet answered
  logic       quiet;
  logic       boot_end;

  assign quiet    = unanswered == '0 && !access.valid;
  assign boot_end = owner == OWNER_BOOT && quiet && (boot_run || boot_release);

  // OWNER REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner <= OWNER_IDLE;
    end else begin
      unique case (owner)
        OWNER_IDLE: begin
          if (take_boot) begin
            owner <= OWNER_BOOT;
          end else if (take_mbist) begin
            owner <= OWNER_MBIST;
          end else if (take_run) begin
            owner <= OWNER_SEQ;
          end else if (take_window) begin
            owner <= OWNER_WINDOW;
          end
        end
        OWNER_BOOT: begin
          if (boot_end) begin
            owner <= boot_run ? OWNER_SEQ : OWNER_IDLE;
          end
        end
        OWNER_WINDOW: begin
          if (access_rsp.valid) begin
            owner <= OWNER_IDLE;
          end
        end
        OWNER_SEQ: begin
          if (seq_finished) begin
            owner <= OWNER_IDLE;
          end
        end
        OWNER_MBIST: begin
          if (mbist_release) begin
            owner <= OWNER_IDLE;
          end
        end
      endcase
    end
  end

  // ANSWERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      boot_grant    <= 1'b0;
      mbist_grant   <= 1'b0;
      mbist_refuse  <= 1'b0;
      run_grant     <= 1'b0;
      run_refuse    <= 1'b0;
      window_grant  <= 1'b0;
      window_refuse <= 1'b0;
    end else begin
      boot_grant    <= take_boot;
      mbist_grant   <= take_mbist;
      mbist_refuse  <= mbist_request && !take_mbist;
      run_grant     <= take_run;
      run_refuse    <= run_request && !take_run;
      window_grant  <= take_window;
      window_refuse <= window_open && !take_window;
    end
  end

  // SEQUENCE START
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_start      <= 1'b0;
      seq_start_boot <= 1'b0;
      seq_head       <= '0;
    end else begin
      seq_start      <= take_run || (boot_end && boot_run);
      seq_start_boot <= owner == OWNER_BOOT;
      seq_head       <= owner == OWNER_BOOT ? boot_head : run_head;
    end
  end

  // The boot sequence is the only one whose March set is forced, and the boot
  // port holds its header until the next header.
  assign seq_set_override = seq_start_boot;
  assign seq_set          = boot_set;

  // ACCESS BUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access     <= '0;
      unanswered <= '0;
    end else begin
      access.valid <= boot_access.valid || take_window;
      if (take_window) begin
        access.store <= window_access.store;
        access.write <= window_access.write;
        access.addr  <= window_access.addr;
        access.wdata <= window_access.wdata;
      end else begin
        access.store <= boot_access.store;
        access.write <= boot_access.write;
        access.addr  <= boot_access.addr;
        access.wdata <= boot_access.wdata;
      end
      unanswered <= unanswered + 3'(access.valid) - 3'(access_rsp.valid);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(access_rsp.valid && unanswered == '0));
  assert property (@(posedge clk) disable iff (!rst_n) !(access.valid && unanswered == '1));
  assert property (@(posedge clk) disable iff (!rst_n) !(boot_access.valid && owner != OWNER_BOOT));

endmodule
