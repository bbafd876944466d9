// Register bank: key, watchdog, control and status registers, and the windows.
module gb_reg_bank
  import gb_pkg::*;
#(
  parameter int NUM_ENGINES = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  // four-phase link from the AHB bridge; request and its data are fabric-domain
  input  logic             bus_req,
  input  logic             bus_write,
  input  logic [15:2]      bus_addr,
  input  logic [31:0]      bus_wdata,
  output logic             bus_ack,
  output logic [31:0]      bus_rdata,         // held stable while bus_ack is high
  output logic             bus_error,
  output logic             bus_abort,
  output logic             core_alive,        // low in core reset

  // owner register
  input  owner_t           owner,
  output logic             run_request,
  output logic [7:0]       run_head,
  input  logic             run_grant,
  input  logic             run_refuse,
  output logic             window_request,
  output access_t          window_access,
  input  logic             window_grant,
  input  logic             window_refuse,
  input  access_rsp_t      access_rsp,

  // configuration
  output logic             fail_log_en,
  output logic [1:0]       capture_cycles,

  // faults and status
  input  logic             busy,
  input  logic             done,
  input  logic             boot_fault,
  input  logic             seq_fault,
  input  logic             test_fail,
  output logic             cfg_fault,
  output logic             clear_faults,      // one-cycle pulse
  input  logic [9:0]       engine_result,
  input  logic [3:0]       controller_result,
  input  logic [3:0][12:0] lt_status,
  input  logic [9:0][15:0] drop_count,
  input  logic [3:0][8:0]  log_count
);

  localparam logic [31:0] ID_VALUE   = 32'h4742_5354;
  localparam logic [31:0] KEY_FIRST  = 32'h4B45_5931;
  localparam logic [31:0] KEY_SECOND = 32'h4B45_5932;
  localparam logic [10:0] CFG_RESET  = 11'h100;

  localparam int WATCHDOG_BITS = $clog2(WATCHDOG_CYCLES);

  // STATUS ENTRY REGISTERS
  // Status arrives from across the strip, so it is registered before any use.
  owner_t           status_owner;
  logic             status_busy;
  logic             status_done;
  logic             status_boot_fault;
  logic             status_seq_fault;
  logic             status_test_fail;
  logic [9:0]       status_engine_result;
  logic [3:0]       status_controller_result;
  logic [3:0][12:0] status_lt;
  logic [9:0][15:0] status_drop;
  logic [3:0][8:0]  status_log_count;

  always_ff @(posedge clk) begin
    status_owner             <= owner;
    status_busy              <= busy;
    status_done              <= done;
    status_boot_fault        <= boot_fault;
    status_seq_fault         <= seq_fault;
    status_test_fail         <= test_fail;
    status_engine_result     <= engine_result;
    status_controller_result <= controller_result;
    status_lt                <= lt_status;
    status_drop              <= drop_count;
    status_log_count         <= log_count;
  end

  // CORE ALIVE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  // REQUEST SYNCHRONIZER
  logic req_sync;

  gb_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bus_req),
    .q     (req_sync)
  );

  // TRANSFER STATE
  // The synchronizer is cleared with the bank, so after reset the bank waits
  // two cycles for it before judging whether a request was left high. Such a
  // request is answered as aborted and never executed. A request that the
  // bridge withdraws before its answer is finished but not answered, so that
  // a late answer never meets the bridge's next request.
  typedef enum logic [3:0] {
    BANK_SETTLE_0,
    BANK_SETTLE_1,
    BANK_CHECK,
    BANK_IDLE,
    BANK_DECODE,
    BANK_EXECUTE,
    BANK_RUN,
    BANK_WINDOW_ASK,
    BANK_WINDOW_WAIT,
    BANK_REPLY,
    BANK_ANSWER
  } bank_state_t;

  typedef enum logic [3:0] {
    KIND_NONE,
    KIND_ID,
    KIND_KEY,
    KIND_CTRL,
    KIND_CFG,
    KIND_STATUS,
    KIND_RESULT,
    KIND_LT_STATUS,
    KIND_DROP,
    KIND_LOG_COUNT,
    KIND_STORE,                               // 64-bit list or seed store window
    KIND_LOG                                  // fail-log window
  } kind_t;

  bank_state_t state;

  logic withdrawn;                            // the request fell before its answer

  always_ff @(posedge clk) begin
    if (!rst_n || state == BANK_IDLE) begin
      withdrawn <= 1'b0;
    end else if (!req_sync) begin
      withdrawn <= 1'b1;
    end
  end

  // REQUEST CAPTURE
  // Taken once, while the synchronized request shows the bridge's data held.
  logic        request_write;
  logic [15:2] request_addr;
  logic [31:0] request_wdata;

  always_ff @(posedge clk) begin
    if (state == BANK_IDLE && req_sync) begin
      request_write <= bus_write;
      request_addr  <= bus_addr;
      request_wdata <= bus_wdata;
    end
  end

  // DECODE
  kind_t      kind;
  logic [3:0] index;                          // k or e of the register
  logic [3:0] store;
  logic [7:0] word;
  logic       high_half;
  logic       key_first;
  logic       key_second;

  logic [5:0] block;                          // 1 KB block of the byte address
  logic [7:0] offset;                         // word within block 0

  assign block  = request_addr[15:10];
  assign offset = request_addr[9:2];

  always_ff @(posedge clk) begin
    if (state == BANK_DECODE) begin
      kind       <= KIND_NONE;
      index      <= 4'd0;
      store      <= 4'd0;
      word       <= request_addr[10:3];
      high_half  <= request_addr[2];
      key_first  <= request_wdata == KEY_FIRST;
      key_second <= request_wdata == KEY_SECOND;

      case (block)
        6'd0: begin
          if (offset == 8'd0) begin
            kind <= KIND_ID;
          end else if (offset == 8'd1) begin
            kind <= KIND_KEY;
          end else if (offset == 8'd2) begin
            kind <= KIND_CTRL;
          end else if (offset == 8'd3) begin
            kind <= KIND_CFG;
          end else if (offset == 8'd4) begin
            kind <= KIND_STATUS;
          end else if (offset == 8'd5) begin
            kind <= KIND_RESULT;
          end else if (offset[7:2] == 6'd2) begin
            kind  <= KIND_LT_STATUS;
            index <= {2'b00, offset[1:0]};
          end else if (offset[7:4] == 4'd1 && int'(offset[3:0]) < NUM_ENGINES) begin
            kind  <= KIND_DROP;
            index <= offset[3:0];
          end else if (offset[7:2] == 6'd8) begin
            kind  <= KIND_LOG_COUNT;
            index <= {2'b00, offset[1:0]};
          end
        end

        6'd2, 6'd3: begin
          kind  <= KIND_STORE;
          store <= STORE_BOOT_LIST;
        end

        6'd4, 6'd5: begin
          kind  <= KIND_STORE;
          store <= STORE_RUN_LIST;
        end

        6'd6, 6'd7, 6'd8, 6'd9: begin
          kind  <= KIND_STORE;
          store <= STORE_SEED_0 + 4'(block - 6'd6);
          word  <= {1'b0, request_addr[9:3]};
        end

        6'd10, 6'd11, 6'd12, 6'd13: begin
          kind      <= KIND_LOG;
          store     <= STORE_LOG_0 + 4'(block - 6'd10);
          word      <= request_addr[9:2];
          high_half <= 1'b0;
        end

        default: begin
        end
      endcase
    end
  end

  // READ DATA OF THE REGISTERS
  // The drop counters are read through a table of 16 so that every index
  // names an entry. Decode never selects one past NUM_ENGINES.
  logic [15:0][15:0] drop_table;

  assign drop_table = {96'd0, status_drop};

  logic [10:0] cfg;
  logic        unlocked;
  logic        start_refused;
  logic [31:0] register_rdata;

  assign run_head       = cfg[7:0];
  assign fail_log_en    = cfg[8];
  assign capture_cycles = cfg[10:9];

  always_comb begin
    case (kind)
      KIND_ID:        register_rdata = ID_VALUE;
      KIND_CFG:       register_rdata = 32'(cfg);
      KIND_STATUS:    register_rdata = 32'({start_refused, status_test_fail, cfg_fault,
                                            status_seq_fault, status_boot_fault, unlocked,
                                            status_owner, status_done, status_busy});
      KIND_RESULT:    register_rdata = {12'd0, status_controller_result, 6'd0, status_engine_result};
      KIND_LT_STATUS: register_rdata = 32'(status_lt[index[1:0]]);
      KIND_DROP:      register_rdata = 32'(drop_table[index]);
      KIND_LOG_COUNT: register_rdata = 32'(status_log_count[index[1:0]]);
      default:        register_rdata = '0;
    endcase
  end

  // EXECUTION
  logic [WATCHDOG_BITS-1:0] watchdog;
  logic                     key_armed;        // the last transfer wrote the first key word
  logic                     expiry;
  logic                     writable;         // a key-protected write may go ahead
  logic                     read_only;
  logic [31:0]              window_low;
  logic [3:0]               window_store;
  logic                     window_write;
  logic [7:0]               window_addr;
  logic [63:0]              window_wdata;

  // The owner register takes the access in the cycle in which it grants it,
  // so the fields are held for as long as the request.
  assign window_access = '{
    valid: window_request,
    store: window_store,
    write: window_write,
    addr:  window_addr,
    wdata: window_wdata
  };

  assign expiry    = unlocked && watchdog == '0;
  assign writable  = unlocked && !expiry;
  assign read_only = kind == KIND_ID || kind == KIND_STATUS || kind == KIND_RESULT ||
                     kind == KIND_LT_STATUS || kind == KIND_DROP ||
                     kind == KIND_LOG_COUNT || kind == KIND_LOG;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= BANK_SETTLE_0;
      bus_ack        <= 1'b0;
      run_request    <= 1'b0;
      window_request <= 1'b0;
      clear_faults   <= 1'b0;
      cfg            <= CFG_RESET;
      key_armed      <= 1'b0;
    end else begin
      run_request  <= 1'b0;
      clear_faults <= 1'b0;

      case (state)
        BANK_SETTLE_0: begin
          state <= BANK_SETTLE_1;
        end

        BANK_SETTLE_1: begin
          state <= BANK_CHECK;
        end

        BANK_CHECK: begin
          if (req_sync) begin
            bus_ack   <= 1'b1;
            bus_error <= 1'b0;
            bus_abort <= 1'b1;
            state     <= BANK_ANSWER;
          end else begin
            state <= BANK_IDLE;
          end
        end

        BANK_IDLE: begin
          if (req_sync) begin
            state <= BANK_DECODE;
          end
        end

        BANK_DECODE: begin
          state <= BANK_EXECUTE;
        end

        BANK_EXECUTE: begin
          key_armed <= request_write && kind == KIND_KEY && key_first;
          bus_error <= 1'b0;
          bus_abort <= 1'b0;
          state     <= BANK_REPLY;

          if (kind == KIND_NONE || (request_write && read_only)) begin
            bus_error <= 1'b1;
          end else if ((kind == KIND_STORE && !request_write) || kind == KIND_LOG) begin
            window_request <= 1'b1;
            state          <= BANK_WINDOW_ASK;
          end else if (!request_write) begin
            bus_rdata <= register_rdata;
          end else if (kind != KIND_KEY && !writable) begin
            bus_error <= 1'b1;
          end else if (kind == KIND_CFG) begin
            cfg <= request_wdata[10:0];
          end else if (kind == KIND_CTRL) begin
            clear_faults <= request_wdata[1];
            if (request_wdata[0]) begin
              run_request <= 1'b1;
              state       <= BANK_RUN;
            end
          end else if (kind == KIND_STORE && !high_half) begin
            if (status_owner == OWNER_IDLE) begin
              window_low <= request_wdata;
            end else begin
              bus_error <= 1'b1;
            end
          end else if (kind == KIND_STORE) begin
            window_request <= 1'b1;
            state          <= BANK_WINDOW_ASK;
          end

          window_store <= store;
          window_write <= request_write;
          window_addr  <= word;
          window_wdata <= {request_wdata, window_low};
        end

        BANK_RUN: begin
          if (run_grant || run_refuse) begin
            state <= BANK_REPLY;
          end
        end

        BANK_WINDOW_ASK: begin
          if (window_grant) begin
            window_request <= 1'b0;
            state          <= BANK_WINDOW_WAIT;
          end else if (window_refuse) begin
            window_request <= 1'b0;
            bus_error      <= 1'b1;
            state          <= BANK_REPLY;
          end
        end

        BANK_WINDOW_WAIT: begin
          if (access_rsp.valid) begin
            bus_rdata <= high_half ? access_rsp.rdata[63:32] : access_rsp.rdata[31:0];
            state     <= BANK_REPLY;
          end
        end

        BANK_REPLY: begin
          if (withdrawn || !req_sync) begin
            state <= BANK_IDLE;
          end else begin
            bus_ack <= 1'b1;
            state   <= BANK_ANSWER;
          end
        end

        BANK_ANSWER: begin
          if (!req_sync) begin
            bus_ack <= 1'b0;
            state   <= BANK_IDLE;
          end
        end

        default: begin
          state <= BANK_SETTLE_0;
        end
      endcase
    end
  end

  // KEY AND WATCHDOG
  logic executing;

  assign executing = state == BANK_EXECUTE && request_write && kind != KIND_NONE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unlocked      <= 1'b0;
      watchdog      <= '0;
      cfg_fault     <= 1'b0;
      start_refused <= 1'b0;
    end else begin
      if (expiry) begin
        unlocked  <= 1'b0;
        cfg_fault <= 1'b1;
      end else if (unlocked) begin
        watchdog <= watchdog - 1'b1;
      end

      if (executing && kind == KIND_KEY) begin
        if (key_second && (key_armed || writable)) begin
          unlocked <= 1'b1;
          watchdog <= WATCHDOG_BITS'(WATCHDOG_CYCLES - 1);
        end else if (!key_second) begin
          unlocked <= 1'b0;
        end
      end

      if (executing && kind == KIND_CTRL && writable) begin
        if (request_wdata[0]) begin
          unlocked <= 1'b0;
        end
        if (request_wdata[1]) begin
          cfg_fault     <= 1'b0;
          start_refused <= 1'b0;
        end
      end

      if (state == BANK_RUN && run_grant) begin
        start_refused <= 1'b0;
      end else if (state == BANK_RUN && run_refuse) begin
        start_refused <= 1'b1;
      end
    end
  end

endmodule
