// Shared sizes, codes and bus types of Grackle-BIST.
package gb_pkg;

  // SIZES
  localparam int NUM_CONTROLLERS = 4;
  localparam int NUM_LOGS        = 4;
  localparam int NUM_MACROS      = 10;
  localparam int MT_ADDR_BITS    = 16;
  localparam int MT_DATA_BITS    = 72;
  localparam int MT_LATENCY      = 2;       // collar read latency in core cycles
  localparam int LT_CHANNELS     = 128;
  localparam int WATCHDOG_CYCLES = 4096;

  // OWNER STATES
  typedef enum logic [2:0] {
    OWNER_IDLE   = 3'd0,
    OWNER_BOOT   = 3'd1,
    OWNER_WINDOW = 3'd2,
    OWNER_SEQ    = 3'd3,
    OWNER_MBIST  = 3'd4
  } owner_t;

  // STORE NUMBERS ON THE ACCESS BUS
  localparam logic [3:0] STORE_BOOT_LIST = 4'd0;
  localparam logic [3:0] STORE_RUN_LIST  = 4'd1;
  localparam logic [3:0] STORE_SEED_0    = 4'd2;   // seed store k is 2 + k
  localparam logic [3:0] STORE_LOG_0     = 4'd6;   // fail log k is 6 + k

  // LIST ENTRY TYPES
  localparam logic [2:0] ENTRY_MARCH = 3'd1;
  localparam logic [2:0] ENTRY_LOGIC = 3'd2;
  localparam logic [2:0] ENTRY_WAIT  = 3'd3;
  localparam logic [2:0] ENTRY_END   = 3'd4;

  // DISPATCH BUS
  // Travels from the sequencer through one repeater register per tile. A unit
  // takes the fields only in the cycle in which valid is high and the target is
  // its own.
  typedef struct packed {
    logic        valid;
    logic        to_logic;          // 0 March engine, 1 logic-test controller
    logic [3:0]  unit;
    logic        set;               // March SS when high
    logic        background;        // checkerboard when high
    logic [15:0] first;
    logic [15:0] last;
    logic [6:0]  base;              // parameter block in the seed store
    logic        fail_log_en;
    logic [1:0]  capture_cycles;
  } dispatch_t;

  // ACCESS BUS
  // Carries boot-load writes and window accesses from the owner register to
  // the stores. Every access is answered by exactly one response from the
  // addressed store, a fixed number of cycles later.
  typedef struct packed {
    logic        valid;
    logic [3:0]  store;
    logic        write;
    logic [7:0]  addr;
    logic [63:0] wdata;
  } access_t;

  typedef struct packed {
    logic        valid;
    logic [63:0] rdata;
  } access_rsp_t;

  // FAIL RECORD
  typedef struct packed {
    logic [15:0] addr;
    logic [2:0]  element;
    logic [1:0]  read_index;
    logic [6:0]  first_bit;
    logic        multi_bit;
    logic        background;
    logic [1:0]  engine;
  } fail_record_t;

  // MACRO BIST CONTROL
  typedef struct packed {
    logic                  start;     // one-cycle pulse
    logic                  set;
    logic [NUM_MACROS-1:0] select;
  } mbist_cmd_t;

  // Fail log of an engine.
  function automatic int log_of_engine(int engine, int num_engines);
    return (4 * engine) / num_engines;
  endfunction

  // Lowest engine of a fail log.
  function automatic int first_engine_of_log(int log, int num_engines);
    for (int engine = 0; engine < num_engines; engine++) begin
      if ((4 * engine) / num_engines == log) begin
        return engine;
      end
    end
    return num_engines;
  endfunction

endpackage
