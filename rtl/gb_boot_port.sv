// Boot port: record handshake, header check, load and checksum, and the east-edge outputs.
module gb_boot_port
  import gb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // pins
  input  logic        sys_boot_valid,
  input  logic [63:0] sys_boot_record,
  output logic        sys_boot_ready,
  output logic        sys_busy,
  output logic        sys_done,
  output logic [3:0]  sys_fault,

  // owner register
  input  owner_t      owner,
  output logic        boot_request,
  input  logic        boot_grant,
  output logic        boot_release,
  output logic        boot_run,
  output logic [7:0]  boot_head,
  output logic        boot_set,
  output access_t     boot_access,

  // status
  output logic        boot_load_start,
  output logic        boot_skip,
  output logic        boot_fault,
  input  logic        clear_faults,
  input  logic        busy,
  input  logic        done,
  input  logic        seq_fault,
  input  logic        cfg_fault,
  input  logic        test_fail
);

  typedef enum logic [2:0] {
    PORT_HEADER  = 3'd0,                     // waiting for a header
    PORT_REQUEST = 3'd1,                     // header accepted, waiting for the macros
    PORT_LOAD    = 3'd2,
    PORT_ABORT   = 3'd3,                     // fault, waiting for the macros to be released
    PORT_LOADED  = 3'd4                      // correct load, no further header until reset
  } port_state_t;

  port_state_t state;
  port_state_t state_next;
  logic        boot_skip_code;               // header SKIP is 0xA

  // INPUT REGISTER
  // Ready falls in the cycle after a valid header is taken and in the cycle
  // after the checksum is taken. The one record that can still arrive while a
  // header waits for the macros stays here until the load starts.
  logic        take;
  logic        held;
  logic        held_next;
  logic [63:0] record;
  logic        header_word;
  logic        consume;

  assign take        = sys_boot_valid && sys_boot_ready;
  assign header_word = state == PORT_HEADER && held;
  assign consume     = header_word || (state == PORT_LOAD && held);
  assign held_next   = take || (held && !consume);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held   <= 1'b0;
      record <= '0;
    end else begin
      held <= held_next;
      if (take) begin
        record <= sys_boot_record;
      end
    end
  end

  // HEADER CHECK
  logic       header_ok;
  logic [8:0] list_field;
  logic [7:0] seed_field [4];
  logic [3:0] seed_field_ok;
  logic [4:0] header_segments;               // segments with a non-zero length

  assign list_field = record[42:34];

  for (genvar k = 0; k < 4; k++) begin : g_seed_field
    assign seed_field[k]    = record[33 - 8*k -: 8];
    assign seed_field_ok[k] = !(seed_field[k][7] && seed_field[k][6:0] != '0);
  end

  assign header_ok = record[63:56] == 8'hB5
                  && record[1:0] == 2'b00
                  && !(list_field[8] && list_field[7:0] != '0)
                  && &seed_field_ok;

  assign header_segments = {seed_field[3] != '0, seed_field[2] != '0, seed_field[1] != '0,
                            seed_field[0] != '0, list_field != '0};

  // LOAD ADDRESS
  // Segment 0 is the boot list and segment 1 + k seed store k. Only segments
  // with a non-zero length are pending, and the lowest pending one is loaded
  // while left counts its remaining words. Counting down keeps the segment end,
  // and with it ready, off the length select.
  logic [8:0]  list_length;
  logic [7:0]  seed_length [4];
  logic [4:0]  pending;
  logic [4:0]  pending_next;
  logic [4:0]  segment;                      // one-hot, lowest pending segment
  logic [4:0]  following;                    // pending segments after it
  logic [4:0]  upcoming;                     // one-hot, the segment whose length is loaded next
  logic [8:0]  upcoming_length;
  logic [3:0]  segment_store;
  logic [8:0]  left;
  logic [7:0]  word;
  logic        segment_end;
  logic        load_word;
  logic        check_word;
  logic [63:0] checksum;
  logic        checksum_ok;

  assign segment   = pending & ~(pending - 5'd1);
  assign following = pending & ~segment;

  always_comb begin
    logic [4:0] source;
    source   = state == PORT_LOAD ? following : pending;
    upcoming = source & ~(source - 5'd1);
  end

  always_comb begin
    upcoming_length = upcoming[0] ? list_length : '0;
    segment_store   = STORE_BOOT_LIST;
    for (int k = 0; k < 4; k++) begin
      if (upcoming[k + 1]) begin
        upcoming_length = upcoming_length | 9'(seed_length[k]);
      end
      if (segment[k + 1]) begin
        segment_store = STORE_SEED_0 + 4'(k);
      end
    end
  end

  assign segment_end  = left == 9'd1;
  assign load_word    = state == PORT_LOAD && held && pending != '0;
  assign check_word   = state == PORT_LOAD && held && pending == '0;
  assign pending_next = load_word && segment_end ? following : pending;

  // The checksum record is folded in like the others, so it matches when the
  // running XOR becomes zero.
  assign checksum_ok = (checksum ^ record) == '0;

  assign boot_access.valid = load_word;
  assign boot_access.store = segment_store;
  assign boot_access.write = 1'b1;
  assign boot_access.addr  = word;
  assign boot_access.wdata = record;

  // STATE
  always_comb begin
    state_next = state;
    case (state)
      PORT_HEADER: begin
        if (header_word && header_ok) begin
          state_next = PORT_REQUEST;
        end
      end
      PORT_REQUEST: begin
        if (boot_grant) begin
          state_next = PORT_LOAD;
        end
      end
      PORT_LOAD: begin
        if (check_word) begin
          state_next = checksum_ok ? PORT_LOADED : PORT_ABORT;
        end
      end
      PORT_ABORT: begin
        if (owner != OWNER_BOOT) begin
          state_next = PORT_HEADER;
        end
      end
      default: begin
      end
    endcase
  end

  assign boot_request = state == PORT_REQUEST;
  assign boot_run     = state == PORT_LOADED && !boot_skip_code;
  assign boot_release = state == PORT_ABORT || (state == PORT_LOADED && boot_skip_code);

  // Headers are the only requests that the owner register grants to this port.
  assign boot_load_start = boot_grant;

  // READY
  // During a load ready stays high while more records are due than the input
  // register holds, so it falls exactly after the checksum is taken. At the end
  // of each segment it may drop for one cycle, as the interface allows.
  logic loads_left;
  logic ready_next;

  assign loads_left = pending != '0 && !(load_word && segment_end);

  always_comb begin
    case (state_next)
      PORT_HEADER: ready_next = owner != OWNER_MBIST;
      PORT_LOAD:   ready_next = loads_left || !held_next;
      default:     ready_next = 1'b0;
    endcase
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= PORT_HEADER;
      sys_boot_ready <= 1'b0;
      pending        <= '0;
      left           <= '0;
      word           <= '0;
      boot_head      <= '0;
      boot_set       <= 1'b0;
      boot_skip_code <= 1'b0;
      boot_skip      <= 1'b0;
    end else begin
      state          <= state_next;
      sys_boot_ready <= ready_next;
      pending        <= pending_next;
      boot_skip      <= check_word && checksum_ok && boot_skip_code;

      if (header_word && header_ok) begin
        pending        <= header_segments;
        boot_head      <= record[50:43];
        boot_set       <= record[51];
        boot_skip_code <= record[55:52] == 4'hA;
      end

      // The word count returns to zero at the end of every segment, so it is
      // zero whenever a header arrives.
      if (state == PORT_REQUEST || (load_word && segment_end)) begin
        left <= upcoming_length;
      end else if (load_word) begin
        left <= left - 9'd1;
      end

      if (load_word) begin
        word <= segment_end ? '0 : word + 8'd1;
      end
    end
  end

  // Lengths and the checksum are written by every accepted header before they are read.
  always_ff @(posedge clk) begin
    if (header_word && header_ok) begin
      list_length <= list_field;
      seed_length <= seed_field;
      checksum    <= record;
    end else if (state == PORT_LOAD && held) begin
      checksum <= checksum ^ record;
    end
  end

  // EAST-EDGE OUTPUTS
  // The boot fault register is itself the pin register of sys_fault[0].
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sys_busy  <= 1'b0;
      sys_done  <= 1'b0;
      sys_fault <= '0;
    end else begin
      sys_busy     <= busy;
      sys_done     <= done;
      sys_fault[3] <= test_fail;
      sys_fault[2] <= cfg_fault;
      sys_fault[1] <= seq_fault;
      sys_fault[0] <= (sys_fault[0] && !clear_faults)
                   || (header_word && !header_ok)
                   || (check_word && !checksum_ok);
    end
  end

  assign boot_fault = sys_fault[0];

endmodule
