// Grackle-BIST, the boot-time and run-time self-test controller of the safety microcontroller.
module grackle_bist
  import gb_pkg::*;
#(
  parameter int NUM_ENGINES = 10
) (
  // CLOCKS AND RESETS
  input  logic                      clk_core,
  input  logic                      rst_core_n,
  input  logic                      clk_fabric,
  input  logic                      rst_fabric_n,

  // TAP
  input  logic                      tck,
  input  logic                      trst_n,
  input  logic                      tms,
  input  logic                      tdi,
  output logic                      tdo,

  // MEMORY-TEST COLLARS
  output logic [NUM_ENGINES-1:0]    mt_ce,
  output logic [NUM_ENGINES-1:0]    mt_we,
  output logic [NUM_ENGINES*16-1:0] mt_addr,
  output logic [NUM_ENGINES*72-1:0] mt_wdata,
  input  logic [NUM_ENGINES*72-1:0] mt_rdata,

  // LOGIC-TEST CHANNELS
  output logic [511:0]              lt_si,
  input  logic [511:0]              lt_so,
  output logic [3:0]                lt_se,

  // AHB-LITE
  input  logic                      ahb_hsel,
  input  logic [15:0]               ahb_haddr,
  input  logic [1:0]                ahb_htrans,
  input  logic                      ahb_hwrite,
  input  logic [2:0]                ahb_hsize,
  input  logic [31:0]               ahb_hwdata,
  input  logic                      ahb_hready,
  output logic [31:0]               ahb_hrdata,
  output logic                      ahb_hreadyout,
  output logic                      ahb_hresp,

  // BOOT AND FAULT
  input  logic                      sys_boot_valid,
  input  logic [63:0]               sys_boot_record,
  output logic                      sys_boot_ready,
  output logic                      sys_busy,
  output logic                      sys_done,
  output logic [3:0]                sys_fault,

  // SCAN
  input  logic [31:0]               scan_in,
  output logic [31:0]               scan_out,
  input  logic                      scan_en,
  input  logic                      test_mode
);

  // RESETS
  logic rst_n;          // core
  logic fabric_rst_n;
  logic tap_rst_n;      // trst_n in the core domain

  gb_reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  gb_reset_sync u_rst_fabric (
    .clk       (clk_fabric),
    .rst_in_n  (rst_fabric_n),
    .test_mode (test_mode),
    .rst_out_n (fabric_rst_n)
  );

  gb_reset_sync u_rst_tap (
    .clk       (clk_core),
    .rst_in_n  (trst_n),
    .test_mode (test_mode),
    .rst_out_n (tap_rst_n)
  );

  // Chains are stitched by the flow after placement.
  assign scan_out = '0;

  // OWNER REGISTER AND ACCESS BUS
  owner_t      owner;
  access_t     access;
  access_rsp_t access_rsp;

  logic        boot_request;
  logic        boot_grant;
  logic        boot_release;
  logic        boot_run;
  logic [7:0]  boot_head;
  logic        boot_set;
  access_t     boot_access;

  logic        run_request;
  logic [7:0]  run_head;
  logic        run_grant;
  logic        run_refuse;
  logic        window_request;
  access_t     window_access;
  logic        window_grant;
  logic        window_refuse;

  logic        mbist_request;
  logic        mbist_grant;
  logic        mbist_refuse;
  logic        mbist_release;

  logic        seq_start;
  logic        seq_start_boot;
  logic [7:0]  seq_head;
  logic        seq_set_override;
  logic        seq_set;
  logic        seq_finished;

  gb_macro_owner u_owner (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .boot_request     (boot_request),
    .boot_grant       (boot_grant),
    .boot_release     (boot_release),
    .boot_run         (boot_run),
    .boot_head        (boot_head),
    .boot_set         (boot_set),
    .boot_access      (boot_access),
    .run_request      (run_request),
    .run_head         (run_head),
    .run_grant        (run_grant),
    .run_refuse       (run_refuse),
    .window_request   (window_request),
    .window_access    (window_access),
    .window_grant     (window_grant),
    .window_refuse    (window_refuse),
    .mbist_request    (mbist_request),
    .mbist_grant      (mbist_grant),
    .mbist_refuse     (mbist_refuse),
    .mbist_release    (mbist_release),
    .seq_start        (seq_start),
    .seq_start_boot   (seq_start_boot),
    .seq_head         (seq_head),
    .seq_set_override (seq_set_override),
    .seq_set          (seq_set),
    .seq_finished     (seq_finished),
    .access_rsp       (access_rsp),
    .owner            (owner),
    .access           (access)
  );

  // SEQUENCER
  dispatch_t   dispatch;
  logic        fail_log_en;
  logic [1:0]  capture_cycles;
  logic        boot_list_ce;
  logic [7:0]  boot_list_addr;
  logic [63:0] boot_list_rdata;
  logic        run_list_ce;
  logic [7:0]  run_list_addr;
  logic [63:0] run_list_rdata;
  logic [9:0]  engine_done;
  logic [9:0]  engine_fail;
  logic [3:0]  controller_done;
  logic [3:0]  controller_fail;
  logic        logs_busy;
  logic        boot_load_start;
  logic        boot_skip;
  logic        clear_faults;
  logic        done_flag;
  logic        seq_fault;
  logic        test_fail;
  logic        boot_fault;
  logic        cfg_fault;
  logic [9:0]  engine_result;
  logic [3:0]  controller_result;

  gb_sequencer #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_seq (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .start             (seq_start),
    .start_boot        (seq_start_boot),
    .start_head        (seq_head),
    .set_override      (seq_set_override),
    .set_value         (seq_set),
    .fail_log_en       (fail_log_en),
    .capture_cycles    (capture_cycles),
    .dispatch          (dispatch),
    .boot_list_ce      (boot_list_ce),
    .boot_list_addr    (boot_list_addr),
    .boot_list_rdata   (boot_list_rdata),
    .run_list_ce       (run_list_ce),
    .run_list_addr     (run_list_addr),
    .run_list_rdata    (run_list_rdata),
    .engine_done       (engine_done),
    .engine_fail       (engine_fail),
    .controller_done   (controller_done),
    .controller_fail   (controller_fail),
    .logs_busy         (logs_busy),
    .boot_load_start   (boot_load_start),
    .boot_skip         (boot_skip),
    .clear_faults      (clear_faults),
    .finished          (seq_finished),
    .done_flag         (done_flag),
    .seq_fault         (seq_fault),
    .test_fail         (test_fail),
    .engine_result     (engine_result),
    .controller_result (controller_result)
  );

  // MACRO BIST COMMAND AND RESULTS
  mbist_cmd_t      mbist_cmd;
  logic [9:0]      bist_done;
  logic [9:0]      bist_fail;
  logic [9:0][7:0] bist_fail_addr;

  // LISTS
  access_rsp_t boot_list_rsp;
  access_rsp_t run_list_rsp;

  gb_list_store #(
    .STORE_ID    (STORE_BOOT_LIST),
    .MACRO_INDEX (0)
  ) u_boot_list (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .owner          (owner),
    .access         (access),
    .access_rsp     (boot_list_rsp),
    .seq_ce         (boot_list_ce),
    .seq_addr       (boot_list_addr),
    .seq_rdata      (boot_list_rdata),
    .mbist_cmd      (mbist_cmd),
    .bist_done      (bist_done[0]),
    .bist_fail      (bist_fail[0]),
    .bist_fail_addr (bist_fail_addr[0])
  );

  gb_list_store #(
    .STORE_ID    (STORE_RUN_LIST),
    .MACRO_INDEX (1)
  ) u_run_list (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .owner          (owner),
    .access         (access),
    .access_rsp     (run_list_rsp),
    .seq_ce         (run_list_ce),
    .seq_addr       (run_list_addr),
    .seq_rdata      (run_list_rdata),
    .mbist_cmd      (mbist_cmd),
    .bist_done      (bist_done[1]),
    .bist_fail      (bist_fail[1]),
    .bist_fail_addr (bist_fail_addr[1])
  );

  // TILES
  dispatch_t   tile_dispatch [NUM_LOGS];
  access_t     tile_access [NUM_LOGS];
  owner_t      tile_owner [NUM_LOGS];
  logic        tile_sequence_start [NUM_LOGS];
  access_rsp_t tile_rsp_in [NUM_LOGS];
  access_rsp_t tile_rsp_out [NUM_LOGS];
  logic [9:0]  tile_engine_done_in [NUM_LOGS];
  logic [9:0]  tile_engine_fail_in [NUM_LOGS];
  logic [9:0]  tile_engine_done_out [NUM_LOGS];
  logic [9:0]  tile_engine_fail_out [NUM_LOGS];
  logic [3:0]  tile_controller_done_out [NUM_LOGS];
  logic [3:0]  tile_controller_fail_out [NUM_LOGS];
  logic        tile_logs_busy_in [NUM_LOGS];
  logic        tile_logs_busy_out [NUM_LOGS];

  logic [9:0]       unit_engine_done;
  logic [9:0]       unit_engine_fail;
  logic [3:0]       unit_controller_done;
  logic [3:0]       unit_controller_fail;
  logic [9:0][15:0] drop_count;
  logic [3:0][12:0] lt_status;
  logic [3:0][8:0]  log_count;
  logic [9:0]       record_valid;
  logic [9:0][31:0] record;
  logic [9:0]       record_pop;

  // engines that are not built
  for (genvar e = NUM_ENGINES; e < 10; e++) begin : g_no_engine
    assign unit_engine_done[e] = 1'b0;
    assign unit_engine_fail[e] = 1'b0;
    assign drop_count[e]       = '0;
    assign record_valid[e]     = 1'b0;
    assign record[e]           = '0;
  end

  // MARCH ENGINES
  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    localparam int LOG = log_of_engine(e, NUM_ENGINES);
    localparam logic [1:0] SLOT = 2'(e - first_engine_of_log(LOG, NUM_ENGINES));

    gb_march_engine #(
      .ENGINE_INDEX (e),
      .LOG_SLOT     (SLOT)
    ) u_engine (
      .clk          (clk_core),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .dispatch     (tile_dispatch[LOG]),
      .mt_ce        (mt_ce[e]),
      .mt_we        (mt_we[e]),
      .mt_addr      (mt_addr[16*e +: 16]),
      .mt_wdata     (mt_wdata[72*e +: 72]),
      .mt_rdata     (mt_rdata[72*e +: 72]),
      .done         (unit_engine_done[e]),
      .fail         (unit_engine_fail[e]),
      .record_valid (record_valid[e]),
      .record       (record[e]),
      .record_pop   (record_pop[e]),
      .drop_count   (drop_count[e])
    );
  end

  // FAIL LOGS, CONTROLLERS AND SEED STORES BY TILE
  for (genvar k = 0; k < NUM_LOGS; k++) begin : g_tile
    localparam int FIRST = first_engine_of_log(k, NUM_ENGINES);
    localparam int LAST  = first_engine_of_log(k + 1, NUM_ENGINES);
    localparam int COUNT = LAST - FIRST;
    localparam logic [9:0] ENGINE_MASK = 10'((1 << LAST) - (1 << FIRST));

    access_rsp_t     log_rsp;
    access_rsp_t     seed_rsp;
    logic [2:0]      slot_valid;
    logic [2:0][31:0] slot_record;
    logic [2:0]      slot_pop;
    logic            seed_ce;
    logic [6:0]      seed_addr;
    logic [63:0]     seed_rdata;

    for (genvar j = 0; j < 3; j++) begin : g_slot
      if (j < COUNT) begin : g_used
        assign slot_valid[j]        = record_valid[FIRST + j];
        assign slot_record[j]       = record[FIRST + j];
        assign record_pop[FIRST + j] = slot_pop[j];
      end else begin : g_unused
        assign slot_valid[j]  = 1'b0;
        assign slot_record[j] = '0;
      end
    end

    for (genvar e = 0; e < 10; e++) begin : g_done
      if (e >= FIRST && e < LAST) begin : g_member
        assign tile_engine_done_in[k][e] = unit_engine_done[e];
        assign tile_engine_fail_in[k][e] = unit_engine_fail[e];
      end else begin : g_other
        assign tile_engine_done_in[k][e] = 1'b0;
        assign tile_engine_fail_in[k][e] = 1'b0;
      end
    end

    gb_fail_log #(
      .STORE_ID    (4'(STORE_LOG_0 + k)),
      .MACRO_INDEX (6 + k),
      .ENGINES     (COUNT)
    ) u_fail_log (
      .clk            (clk_core),
      .rst_n          (rst_n),
      .owner          (tile_owner[k]),
      .sequence_start (tile_sequence_start[k]),
      .record_valid   (slot_valid),
      .record         (slot_record),
      .record_pop     (slot_pop),
      .busy           (tile_logs_busy_in[k]),
      .count          (log_count[k]),
      .access         (tile_access[k]),
      .access_rsp     (log_rsp),
      .mbist_cmd      (mbist_cmd),
      .bist_done      (bist_done[6 + k]),
      .bist_fail      (bist_fail[6 + k]),
      .bist_fail_addr (bist_fail_addr[6 + k])
    );

    gb_seed_store #(
      .STORE_ID    (4'(STORE_SEED_0 + k)),
      .MACRO_INDEX (2 + k)
    ) u_seed (
      .clk            (clk_core),
      .rst_n          (rst_n),
      .owner          (tile_owner[k]),
      .access         (tile_access[k]),
      .access_rsp     (seed_rsp),
      .ctrl_ce        (seed_ce),
      .ctrl_addr      (seed_addr),
      .ctrl_rdata     (seed_rdata),
      .mbist_cmd      (mbist_cmd),
      .bist_done      (bist_done[2 + k]),
      .bist_fail      (bist_fail[2 + k]),
      .bist_fail_addr (bist_fail_addr[2 + k])
    );

    gb_lbist_ctrl #(
      .CONTROLLER_INDEX (k)
    ) u_lbist (
      .clk        (clk_core),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .dispatch   (tile_dispatch[k]),
      .seed_ce    (seed_ce),
      .seed_addr  (seed_addr),
      .seed_rdata (seed_rdata),
      .lt_si      (lt_si[128*k +: 128]),
      .lt_so      (lt_so[128*k +: 128]),
      .lt_se      (lt_se[k]),
      .done       (unit_controller_done[k]),
      .fail       (unit_controller_fail[k]),
      .status     (lt_status[k])
    );

    // A store answers only accesses addressed to it, so the two can be ORed.
    assign tile_rsp_in[k] = log_rsp | seed_rsp;

    gb_tile_repeater #(
      .ENGINE_MASK     (ENGINE_MASK),
      .CONTROLLER_MASK (4'(1 << k))
    ) u_tile (
      .clk                 (clk_core),
      .rst_n               (rst_n),
      .dispatch_in         (dispatch),
      .dispatch_out        (tile_dispatch[k]),
      .access_in           (access),
      .access_out          (tile_access[k]),
      .owner_in            (owner),
      .owner_out           (tile_owner[k]),
      .sequence_start_in   (seq_start),
      .sequence_start_out  (tile_sequence_start[k]),
      .access_rsp_in       (tile_rsp_in[k]),
      .access_rsp_out      (tile_rsp_out[k]),
      .engine_done_in      (tile_engine_done_in[k]),
      .engine_fail_in      (tile_engine_fail_in[k]),
      .controller_done_in  (4'(unit_controller_done[k]) << k),
      .controller_fail_in  (4'(unit_controller_fail[k]) << k),
      .logs_busy_in        (tile_logs_busy_in[k]),
      .engine_done_out     (tile_engine_done_out[k]),
      .engine_fail_out     (tile_engine_fail_out[k]),
      .controller_done_out (tile_controller_done_out[k]),
      .controller_fail_out (tile_controller_fail_out[k]),
      .logs_busy_out       (tile_logs_busy_out[k])
    );
  end

  assign engine_done     = tile_engine_done_out[0] | tile_engine_done_out[1] | tile_engine_done_out[2] | tile_engine_done_out[3];
  assign engine_fail     = tile_engine_fail_out[0] | tile_engine_fail_out[1] | tile_engine_fail_out[2] | tile_engine_fail_out[3];
  assign controller_done = tile_controller_done_out[0] | tile_controller_done_out[1] | tile_controller_done_out[2] | tile_controller_done_out[3];
  assign controller_fail = tile_controller_fail_out[0] | tile_controller_fail_out[1] | tile_controller_fail_out[2] | tile_controller_fail_out[3];
  assign logs_busy       = tile_logs_busy_out[0] | tile_logs_busy_out[1] | tile_logs_busy_out[2] | tile_logs_busy_out[3];
  assign access_rsp      = boot_list_rsp | run_list_rsp | tile_rsp_out[0] | tile_rsp_out[1] | tile_rsp_out[2] | tile_rsp_out[3];

  // BOOT PORT AND EAST-EDGE OUTPUTS
  gb_boot_port u_boot (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .sys_boot_valid  (sys_boot_valid),
    .sys_boot_record (sys_boot_record),
    .sys_boot_ready  (sys_boot_ready),
    .sys_busy        (sys_busy),
    .sys_done        (sys_done),
    .sys_fault       (sys_fault),
    .owner           (owner),
    .boot_request    (boot_request),
    .boot_grant      (boot_grant),
    .boot_release    (boot_release),
    .boot_run        (boot_run),
    .boot_head       (boot_head),
    .boot_set        (boot_set),
    .boot_access     (boot_access),
    .boot_load_start (boot_load_start),
    .boot_skip       (boot_skip),
    .boot_fault      (boot_fault),
    .clear_faults    (clear_faults),
    .busy            (owner == OWNER_BOOT || owner == OWNER_SEQ || owner == OWNER_MBIST),
    .done            (done_flag),
    .seq_fault       (seq_fault),
    .cfg_fault       (cfg_fault),
    .test_fail       (test_fail)
  );

  // REGISTER INTERFACE
  logic        bus_req;
  logic        bus_write;
  logic [15:2] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_ack;
  logic [31:0] bus_rdata;
  logic        bus_error;
  logic        bus_abort;
  logic        core_alive;

  gb_ahb_bridge u_ahb (
    .clk           (clk_fabric),
    .rst_n         (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .bus_req       (bus_req),
    .bus_write     (bus_write),
    .bus_addr      (bus_addr),
    .bus_wdata     (bus_wdata),
    .bus_ack       (bus_ack),
    .bus_rdata     (bus_rdata),
    .bus_error     (bus_error),
    .bus_abort     (bus_abort),
    .core_alive    (core_alive)
  );

  gb_reg_bank #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_regs (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .bus_req           (bus_req),
    .bus_write         (bus_write),
    .bus_addr          (bus_addr),
    .bus_wdata         (bus_wdata),
    .bus_ack           (bus_ack),
    .bus_rdata         (bus_rdata),
    .bus_error         (bus_error),
    .bus_abort         (bus_abort),
    .core_alive        (core_alive),
    .owner             (owner),
    .run_request       (run_request),
    .run_head          (run_head),
    .run_grant         (run_grant),
    .run_refuse        (run_refuse),
    .window_request    (window_request),
    .window_access     (window_access),
    .window_grant      (window_grant),
    .window_refuse     (window_refuse),
    .access_rsp        (access_rsp),
    .fail_log_en       (fail_log_en),
    .capture_cycles    (capture_cycles),
    .busy              (owner == OWNER_BOOT || owner == OWNER_SEQ || owner == OWNER_MBIST),
    .done              (done_flag),
    .boot_fault        (boot_fault),
    .seq_fault         (seq_fault),
    .test_fail         (test_fail),
    .cfg_fault         (cfg_fault),
    .clear_faults      (clear_faults),
    .engine_result     (engine_result),
    .controller_result (controller_result),
    .lt_status         (lt_status),
    .drop_count        (drop_count),
    .log_count         (log_count)
  );

  // TAP AND MACRO BIST
  logic        tap_req;
  logic [9:0]  tap_select;
  logic        tap_set;
  logic        mbist_ack;
  logic [1:0]  mbist_outcome;
  logic        mbist_running;
  logic        mbist_valid;
  logic [9:0]  mbist_done;
  logic [9:0]  mbist_fail;
  logic [79:0] mbist_fail_addr;

  gb_tap u_tap (
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .mbist_req       (tap_req),
    .mbist_select    (tap_select),
    .mbist_set       (tap_set),
    .mbist_ack       (mbist_ack),
    .mbist_outcome   (mbist_outcome),
    .mbist_running   (mbist_running),
    .mbist_valid     (mbist_valid),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .mbist_fail_addr (mbist_fail_addr)
  );

  gb_mbist_ctrl u_mbist (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .tap_rst_n      (tap_rst_n),
    .req            (tap_req),
    .req_select     (tap_select),
    .req_set        (tap_set),
    .ack            (mbist_ack),
    .outcome        (mbist_outcome),
    .mbist_request  (mbist_request),
    .mbist_grant    (mbist_grant),
    .mbist_refuse   (mbist_refuse),
    .mbist_release  (mbist_release),
    .cmd            (mbist_cmd),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr),
    .running        (mbist_running),
    .valid          (mbist_valid),
    .done           (mbist_done),
    .fail           (mbist_fail),
    .fail_addr      (mbist_fail_addr)
  );

endmodule
