diff -ruN a/rtl/gb_fail_log.sv b/rtl/gb_fail_log.sv
--- a/rtl/gb_fail_log.sv	2026-12-21 07:16:22.755493616 +0000
+++ b/rtl/gb_fail_log.sv	2026-12-21 07:16:22.777084280 +0000
@@ -8,6 +8,7 @@
 ) (
   input  logic            clk,
   input  logic            rst_n,
+  input  logic            scan_en = 1'b0,  // low where a unit bench leaves it open
   input  owner_t          owner,
   input  logic            sequence_start,        // clears the record count
 
@@ -119,6 +120,7 @@
     .MACRO_INDEX (MACRO_INDEX)
   ) u_collar (
     .clk            (clk),
+    .scan_en        (scan_en),
     .rst_n          (rst_n),
     .func_ce        (write_enable || reading),
     .func_we        (write_enable),
diff -ruN a/rtl/gb_lbist_ctrl.sv b/rtl/gb_lbist_ctrl.sv
--- a/rtl/gb_lbist_ctrl.sv	2026-12-21 07:16:22.757719362 +0000
+++ b/rtl/gb_lbist_ctrl.sv	2026-12-21 07:16:22.778052412 +0000
@@ -257,11 +257,22 @@
   logic [63:0]  compacted;
   logic [63:0]  misr_q;
 
-  always_ff @(posedge gated_clk) begin
-    if (load_q[3])
-      mask_q[63:0] <= seed_rdata;
-    if (load_q[4])
-      mask_q[127:64] <= seed_rdata;
+  // Each mask half has a gate of its own on the free clock, opened only by its load.
+  for (genvar half = 0; half < 2; half++) begin : g_mask
+    logic mask_enable;
+    logic mask_clk;
+
+    assign mask_enable = gate_enable && load_q[3 + half];
+
+    gb_clock_gate u_clock_gate (
+      .clk         (clk),
+      .enable      (mask_enable),
+      .test_enable (scan_en),
+      .gated_clk   (mask_clk)
+    );
+
+    always_ff @(posedge mask_clk)
+      mask_q[64 * half +: 64] <= seed_rdata;
   end
 
   always_ff @(posedge gated_clk)
diff -ruN a/rtl/gb_list_store.sv b/rtl/gb_list_store.sv
--- a/rtl/gb_list_store.sv	2026-12-21 07:16:22.755746179 +0000
+++ b/rtl/gb_list_store.sv	2026-12-21 07:16:22.778877857 +0000
@@ -7,6 +7,7 @@
 ) (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en = 1'b0,  // low where a unit bench leaves it open
   input  owner_t      owner,
 
   // boot load and window accesses
@@ -45,6 +46,7 @@
     .MACRO_INDEX (MACRO_INDEX)
   ) u_collar (
     .clk            (clk),
+    .scan_en        (scan_en),
     .rst_n          (rst_n),
     .func_ce        (macro_ce),
     .func_we        (macro_we),
diff -ruN a/rtl/gb_march_engine.sv b/rtl/gb_march_engine.sv
--- a/rtl/gb_march_engine.sv	2026-12-21 07:16:22.756008240 +0000
+++ b/rtl/gb_march_engine.sv	2026-12-21 07:16:22.777574968 +0000
@@ -310,7 +310,7 @@
   // FAIL FIFO
   // A record is dropped when four entries are held at the start of its cycle,
   // even if the head is popped in that cycle.
-  fifo_entry_t fifo [4];
+  fifo_entry_t [3:0] fifo;
   logic [2:0]  write_pointer;
   logic [2:0]  read_pointer;
   logic        fifo_empty;
@@ -324,10 +324,27 @@
   assign push       = failing && log_enable && !fifo_full;
   assign drop       = failing && log_enable && fifo_full;
 
-  always_ff @(posedge gated_clk) begin
-    if (push) begin
-      fifo[write_pointer[1:0]] <= failing_entry;
+  // An entry has a gate of its own on the free clock, opened only by a push into it, so its
+  // flops need no hold mux. The entries are separate registers, not a memory.
+  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
+    logic        entry_enable;
+    logic        entry_clk;
+    fifo_entry_t entry_q;
+
+    assign entry_enable = gate_enable && push && write_pointer[1:0] == 2'(entry);
+
+    gb_clock_gate u_clock_gate (
+      .clk         (clk),
+      .enable      (entry_enable),
+      .test_enable (scan_en),
+      .gated_clk   (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk) begin
+      entry_q <= failing_entry;
     end
+
+    assign fifo[entry] = entry_q;
   end
 
   always_ff @(posedge gated_clk) begin
diff -ruN a/rtl/gb_mbist_collar.sv b/rtl/gb_mbist_collar.sv
--- a/rtl/gb_mbist_collar.sv	2026-12-21 07:16:22.756211420 +0000
+++ b/rtl/gb_mbist_collar.sv	2026-12-21 07:16:22.777717665 +0000
@@ -9,6 +9,7 @@
 ) (
   input  logic                 clk,
   input  logic                 rst_n,
+  input  logic                 scan_en = 1'b0,  // low where a unit bench leaves it open
 
   // functional port, read data one cycle after the read
   input  logic                 func_ce,
@@ -141,7 +142,8 @@
     .DEPTH (DEPTH),
     .WIDTH (WIDTH)
   ) u_sram (
-    .clk   (clk),
+    .clk     (clk),
+    .scan_en (scan_en),
     .ce    (macro_ce),
     .we    (macro_we),
     .addr  (macro_addr),
diff -ruN a/rtl/gb_reg_bank.sv b/rtl/gb_reg_bank.sv
--- a/rtl/gb_reg_bank.sv	2026-12-21 07:16:22.756489390 +0000
+++ b/rtl/gb_reg_bank.sv	2026-12-21 07:16:22.777338525 +0000
@@ -6,6 +6,7 @@
 ) (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             scan_en = 1'b0,  // low where a unit bench leaves it open
 
   // four-phase link from the AHB bridge; request and its data are fabric-domain
   input  logic             bus_req,
@@ -156,12 +157,19 @@
   logic [15:2] request_addr;
   logic [31:0] request_wdata;
 
-  always_ff @(posedge clk) begin
-    if (state == BANK_IDLE && req_sync) begin
-      request_write <= bus_write;
-      request_addr  <= bus_addr;
-      request_wdata <= bus_wdata;
-    end
+  logic request_clk;
+
+  gb_clock_gate u_request_gate (
+    .clk         (clk),
+    .enable      (state == BANK_IDLE && req_sync),
+    .test_enable (scan_en),
+    .gated_clk   (request_clk)
+  );
+
+  always_ff @(posedge request_clk) begin
+    request_write <= bus_write;
+    request_addr  <= bus_addr;
+    request_wdata <= bus_wdata;
   end
 
   // DECODE
@@ -179,74 +187,81 @@
   assign block  = request_addr[15:10];
   assign offset = request_addr[9:2];
 
-  always_ff @(posedge clk) begin
-    if (state == BANK_DECODE) begin
-      kind       <= KIND_NONE;
-      index      <= 4'd0;
-      store      <= 4'd0;
-      word       <= request_addr[10:3];
-      high_half  <= request_addr[2];
-      key_first  <= request_wdata == KEY_FIRST;
-      key_second <= request_wdata == KEY_SECOND;
-
-      case (block)
-        6'd0: begin
-          if (offset == 8'd0) begin
-            kind <= KIND_ID;
-          end else if (offset == 8'd1) begin
-            kind <= KIND_KEY;
-          end else if (offset == 8'd2) begin
-            kind <= KIND_CTRL;
-          end else if (offset == 8'd3) begin
-            kind <= KIND_CFG;
-          end else if (offset == 8'd4) begin
-            kind <= KIND_STATUS;
-          end else if (offset == 8'd5) begin
-            kind <= KIND_RESULT;
-          end else if (offset[7:2] == 6'd2) begin
-            kind  <= KIND_LT_STATUS;
-            index <= {2'b00, offset[1:0]};
-          end else if (offset[7:4] == 4'd1 && int'(offset[3:0]) < NUM_ENGINES) begin
-            kind  <= KIND_DROP;
-            index <= offset[3:0];
-          end else if (offset[7:2] == 6'd8) begin
-            kind  <= KIND_LOG_COUNT;
-            index <= {2'b00, offset[1:0]};
-          end else if (offset[7:3] == 5'd5) begin
-            // LT_SIGNATURE k (revision 2): read-only, read like a fail-log window
-            // word; the half is request_addr[2], as for every register
-            kind  <= KIND_LOG;
-            store <= STORE_SIGNATURE_0 + 4'(offset[2:1]);
-          end
-        end
-
-        6'd2, 6'd3: begin
-          kind  <= KIND_STORE;
-          store <= STORE_BOOT_LIST;
-        end
+  logic decode_clk;
 
-        6'd4, 6'd5: begin
-          kind  <= KIND_STORE;
-          store <= STORE_RUN_LIST;
-        end
-
-        6'd6, 6'd7, 6'd8, 6'd9: begin
-          kind  <= KIND_STORE;
-          store <= STORE_SEED_0 + 4'(block - 6'd6);
-          word  <= {1'b0, request_addr[9:3]};
-        end
+  gb_clock_gate u_decode_gate (
+    .clk         (clk),
+    .enable      (state == BANK_DECODE),
+    .test_enable (scan_en),
+    .gated_clk   (decode_clk)
+  );
 
-        6'd10, 6'd11, 6'd12, 6'd13: begin
-          kind      <= KIND_LOG;
-          store     <= STORE_LOG_0 + 4'(block - 6'd10);
-          word      <= request_addr[9:2];
-          high_half <= 1'b0;
-        end
+  always_ff @(posedge decode_clk) begin
+    kind       <= KIND_NONE;
+    index      <= 4'd0;
+    store      <= 4'd0;
+    word       <= request_addr[10:3];
+    high_half  <= request_addr[2];
+    key_first  <= request_wdata == KEY_FIRST;
+    key_second <= request_wdata == KEY_SECOND;
+
+    case (block)
+      6'd0: begin
+        if (offset == 8'd0) begin
+          kind <= KIND_ID;
+        end else if (offset == 8'd1) begin
+          kind <= KIND_KEY;
+        end else if (offset == 8'd2) begin
+          kind <= KIND_CTRL;
+        end else if (offset == 8'd3) begin
+          kind <= KIND_CFG;
+        end else if (offset == 8'd4) begin
+          kind <= KIND_STATUS;
+        end else if (offset == 8'd5) begin
+          kind <= KIND_RESULT;
+        end else if (offset[7:2] == 6'd2) begin
+          kind  <= KIND_LT_STATUS;
+          index <= {2'b00, offset[1:0]};
+        end else if (offset[7:4] == 4'd1 && int'(offset[3:0]) < NUM_ENGINES) begin
+          kind  <= KIND_DROP;
+          index <= offset[3:0];
+        end else if (offset[7:2] == 6'd8) begin
+          kind  <= KIND_LOG_COUNT;
+          index <= {2'b00, offset[1:0]};
+        end else if (offset[7:3] == 5'd5) begin
+          // LT_SIGNATURE k (revision 2): read-only, read like a fail-log window
+          // word; the half is request_addr[2], as for every register
+          kind  <= KIND_LOG;
+          store <= STORE_SIGNATURE_0 + 4'(offset[2:1]);
+        end
+      end
+
+      6'd2, 6'd3: begin
+        kind  <= KIND_STORE;
+        store <= STORE_BOOT_LIST;
+      end
+
+      6'd4, 6'd5: begin
+        kind  <= KIND_STORE;
+        store <= STORE_RUN_LIST;
+      end
+
+      6'd6, 6'd7, 6'd8, 6'd9: begin
+        kind  <= KIND_STORE;
+        store <= STORE_SEED_0 + 4'(block - 6'd6);
+        word  <= {1'b0, request_addr[9:3]};
+      end
+
+      6'd10, 6'd11, 6'd12, 6'd13: begin
+        kind      <= KIND_LOG;
+        store     <= STORE_LOG_0 + 4'(block - 6'd10);
+        word      <= request_addr[9:2];
+        high_half <= 1'b0;
+      end
 
-        default: begin
-        end
-      endcase
-    end
+      default: begin
+      end
+    endcase
   end
 
   // READ DATA OF THE REGISTERS
@@ -384,11 +399,6 @@
             window_request <= 1'b1;
             state          <= BANK_WINDOW_ASK;
           end
-
-          window_store <= store;
-          window_write <= request_write;
-          window_addr  <= word;
-          window_wdata <= {request_wdata, window_low};
         end
 
         BANK_RUN: begin
@@ -438,6 +448,24 @@
     end
   end
 
+  // WINDOW ACCESS FIELDS
+  // Loaded in every execute step, whatever the request, and held for the owner register.
+  logic window_clk;
+
+  gb_clock_gate u_window_gate (
+    .clk         (clk),
+    .enable      (rst_n && state == BANK_EXECUTE),
+    .test_enable (scan_en),
+    .gated_clk   (window_clk)
+  );
+
+  always_ff @(posedge window_clk) begin
+    window_store <= store;
+    window_write <= request_write;
+    window_addr  <= word;
+    window_wdata <= {request_wdata, window_low};
+  end
+
   // KEY AND WATCHDOG
   logic executing;
 
diff -ruN a/rtl/gb_seed_store.sv b/rtl/gb_seed_store.sv
--- a/rtl/gb_seed_store.sv	2026-12-21 07:16:22.756642006 +0000
+++ b/rtl/gb_seed_store.sv	2026-12-21 07:16:22.778159783 +0000
@@ -8,6 +8,7 @@
 ) (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en = 1'b0,  // low where a unit bench leaves it open
   input  owner_t      owner,
 
   // boot load and window accesses
@@ -50,6 +51,7 @@
     .MACRO_INDEX (MACRO_INDEX)
   ) u_collar (
     .clk            (clk),
+    .scan_en        (scan_en),
     .rst_n          (rst_n),
     .func_ce        (macro_ce),
     .func_we        (macro_we),
diff -ruN a/rtl/gb_sram_sp.sv b/rtl/gb_sram_sp.sv
--- a/rtl/gb_sram_sp.sv	2026-12-21 07:16:22.757160426 +0000
+++ b/rtl/gb_sram_sp.sv	2026-12-21 07:16:22.778412516 +0000
@@ -5,6 +5,7 @@
   localparam int ADDR_BITS = $clog2(DEPTH)
 ) (
   input  logic                 clk,
+  input  logic                 scan_en = 1'b0,  // low where a unit bench leaves it open
   input  logic                 ce,
   input  logic                 we,
   input  logic [ADDR_BITS-1:0] addr,
@@ -12,9 +13,21 @@
   output logic [WIDTH-1:0]     rdata
 );
 
+  // MACRO CLOCK GATE
+  // The macro sees an edge only in a cycle that reads or writes it. Its read data holds while
+  // the chip enable is low, so no value changes.
+  logic macro_clk;
+
+  gb_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (ce),
+    .test_enable (scan_en),
+    .gated_clk   (macro_clk)
+  );
+
   if (DEPTH == 256 && WIDTH == 64) begin : g_256x64
     fakeram_256x64 u_macro (
-      .clk     (clk),
+      .clk     (macro_clk),
       .ce_in   (ce),
       .we_in   (we),
       .addr_in (addr),
@@ -23,7 +36,7 @@
     );
   end else if (DEPTH == 128 && WIDTH == 64) begin : g_128x64
     fakeram7_128x64 u_macro (
-      .clk     (clk),
+      .clk     (macro_clk),
       .ce_in   (ce),
       .we_in   (we),
       .addr_in (addr),
@@ -32,7 +45,7 @@
     );
   end else if (DEPTH == 256 && WIDTH == 32) begin : g_256x32
     fakeram7_256x32 u_macro (
-      .clk     (clk),
+      .clk     (macro_clk),
       .ce_in   (ce),
       .we_in   (we),
       .addr_in (addr),
diff -ruN a/rtl/gb_tap.sv b/rtl/gb_tap.sv
--- a/rtl/gb_tap.sv	2026-12-21 07:16:22.756901411 +0000
+++ b/rtl/gb_tap.sv	2026-12-21 07:16:22.778672723 +0000
@@ -21,7 +21,7 @@
   input  logic [79:0]  mbist_fail_addr
 );
 
-  localparam logic [31:0] IDCODE_VALUE = 32'h2047_B001;   // version 2: revision 2
+  localparam logic [27:0] IDCODE_PART = 28'h047_B001;    // part number, manufacturer and marker bit
 
   localparam logic [3:0] IR_IDCODE     = 4'b0001;
   localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
@@ -144,6 +144,18 @@
     .q     ({valid_sync, running_sync})
   );
 
+  // IDCODE
+  // The version comes from tie cells and not from a constant, so that a metal-only change can
+  // set another one.
+  logic [3:0]  version;
+  logic [31:0] idcode;
+
+  gb_version_ties u_version (
+    .version (version)
+  );
+
+  assign idcode = {version, IDCODE_PART};
+
   // DATA REGISTERS
   logic [STAT_BITS-1:0] dr_shift;
   logic [11:0]          ctrl_register;
@@ -167,7 +179,7 @@
   always_ff @(posedge tck) begin
     if (tap_state == CAPTURE_DR) begin
       if (select_idcode) begin
-        dr_shift <= STAT_BITS'(IDCODE_VALUE);
+        dr_shift <= STAT_BITS'(idcode);
       end else if (select_ctrl) begin
         dr_shift <= STAT_BITS'(ctrl_register);
       end else if (select_stat) begin
diff -ruN a/rtl/gb_version_ties.sv b/rtl/gb_version_ties.sv
--- a/rtl/gb_version_ties.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/gb_version_ties.sv	2026-12-21 07:16:22.778776948 +0000
@@ -0,0 +1,50 @@
+// Tie cells that give the VERSION field of IDCODE.
+module gb_version_ties (
+  output logic [3:0] version
+);
+
+  // VERSION 4'h3
+  // Beside each tie is a spare of the other value with its output left open, so that a
+  // metal-only change can set another version by connecting the bit to its spare. All eight
+  // are kept, because synthesis deletes a cell whose output nothing reads.
+  (* keep *)
+  TIEHIx1_ASAP7_75t_L u_version_0 (
+    .H (version[0])
+  );
+
+  (* keep *)
+  TIELOx1_ASAP7_75t_L u_spare_0 (
+    .L ()
+  );
+
+  (* keep *)
+  TIEHIx1_ASAP7_75t_L u_version_1 (
+    .H (version[1])
+  );
+
+  (* keep *)
+  TIELOx1_ASAP7_75t_L u_spare_1 (
+    .L ()
+  );
+
+  (* keep *)
+  TIELOx1_ASAP7_75t_L u_version_2 (
+    .L (version[2])
+  );
+
+  (* keep *)
+  TIEHIx1_ASAP7_75t_L u_spare_2 (
+    .H ()
+  );
+
+  (* keep *)
+  TIELOx1_ASAP7_75t_L u_version_3 (
+    .L (version[3])
+  );
+
+  (* keep *)
+  TIEHIx1_ASAP7_75t_L u_spare_3 (
+    .H ()
+  );
+
+endmodule
diff -ruN a/rtl/grackle_bist.sv b/rtl/grackle_bist.sv
--- a/rtl/grackle_bist.sv	2026-12-21 07:16:22.757435691 +0000
+++ b/rtl/grackle_bist.sv	2026-12-21 07:16:22.778298783 +0000
@@ -229,6 +229,7 @@
     .MACRO_INDEX (0)
   ) u_boot_list (
     .clk            (clk_core),
+    .scan_en        (scan_en),
     .rst_n          (rst_n),
     .owner          (owner),
     .access         (access),
@@ -247,6 +248,7 @@
     .MACRO_INDEX (1)
   ) u_run_list (
     .clk            (clk_core),
+    .scan_en        (scan_en),
     .rst_n          (rst_n),
     .owner          (owner),
     .access         (access),
@@ -367,6 +369,7 @@
       .ENGINES     (COUNT)
     ) u_fail_log (
       .clk            (clk_core),
+      .scan_en        (scan_en),
       .rst_n          (rst_n),
       .owner          (tile_owner[k]),
       .sequence_start (tile_sequence_start[k]),
@@ -389,6 +392,7 @@
       .SIGNATURE_ID (4'(STORE_SIGNATURE_0 + k))
     ) u_seed (
       .clk            (clk_core),
+      .scan_en        (scan_en),
       .rst_n          (rst_n),
       .owner          (tile_owner[k]),
       .access         (tile_access[k]),
@@ -530,6 +534,7 @@
     .NUM_ENGINES (NUM_ENGINES)
   ) u_regs (
     .clk               (clk_core),
+    .scan_en           (scan_en),
     .rst_n             (rst_n),
     .bus_req           (bus_req),
     .bus_write         (bus_write),
