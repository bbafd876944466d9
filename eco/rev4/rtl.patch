diff -ruN a/rtl/gb_ahb_bridge.sv b/rtl/gb_ahb_bridge.sv
--- a/rtl/gb_ahb_bridge.sv
+++ b/rtl/gb_ahb_bridge.sv
@@ -24,7 +24,8 @@
   input  logic [31:0] bus_rdata,
   input  logic        bus_error,
   input  logic        bus_abort,
-  input  logic        core_alive
+  output logic        bus_link,               // bridge's side of the link
+  input  logic        core_alive              // bank's side of the link
 );
 
   // ADDRESS PHASE
@@ -37,7 +38,7 @@
   // SYNCHRONIZERS
   logic ack_sync;
   logic alive_sync;
-  logic [1:0] settle;                         // both synchronizers show the core side
+  logic [1:0] settle;                         // the acknowledge synchronizer shows the core side
 
   gb_sync u_ack_sync (
     .clk   (clk),
@@ -46,9 +47,10 @@
     .q     (ack_sync)
   );
 
+  // The link outlives the fabric reset, so this synchronizer is not cleared by it.
   gb_sync u_alive_sync (
     .clk   (clk),
-    .rst_n (rst_n),
+    .rst_n (1'b1),
     .d     (core_alive),
     .q     (alive_sync)
   );
@@ -86,6 +88,23 @@
 
   bridge_state_t state;
 
+  // LINK
+  // The bank holds core_alive low from a core reset until it has seen bus_link low, so the
+  // bridge sees every core reset, however short. bus_link rises only between transfers, and a
+  // transfer whose data phase meets the link down ends in ERROR. A transfer taken before the
+  // bank left reset is therefore never forwarded.
+  logic link_up;
+
+  assign link_up = bus_link && alive_sync;
+
+  always_ff @(posedge clk) begin
+    if (!alive_sync) begin
+      bus_link <= 1'b0;
+    end else if (state == BRIDGE_IDLE) begin
+      bus_link <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       state      <= BRIDGE_IDLE;
@@ -121,7 +140,7 @@
         // holds it while the bridge stalls.
         BRIDGE_HOLD: begin
           bus_wdata <= ahb_hwdata;
-          if (settle[1] && !alive_sync) begin
+          if (settle[1] && !link_up) begin
             ahb_hresp <= 1'b1;
             state     <= BRIDGE_ERROR;
           end else if (settle[1] && !ack_sync) begin
@@ -133,7 +152,7 @@
         // A core reset abandons the request with ERROR. The next request then
         // waits in BRIDGE_HOLD until the core has withdrawn any answer.
         BRIDGE_WAIT: begin
-          if (!alive_sync) begin
+          if (!link_up) begin
             bus_req   <= 1'b0;
             ahb_hresp <= 1'b1;
             state     <= BRIDGE_ERROR;
diff -ruN a/rtl/gb_reg_bank.sv b/rtl/gb_reg_bank.sv
--- a/rtl/gb_reg_bank.sv
+++ b/rtl/gb_reg_bank.sv
@@ -17,7 +17,8 @@
   output logic [31:0]      bus_rdata,         // held stable while bus_ack is high
   output logic             bus_error,
   output logic             bus_abort,
-  output logic             core_alive,        // low in core reset
+  input  logic             bus_link,          // the bridge's side of the link
+  output logic             core_alive,        // low from core reset until the bridge has seen it
 
   // owner register
   input  owner_t           owner,
@@ -85,35 +86,36 @@
     status_log_count         <= log_count;
   end
 
-  // CORE ALIVE
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      core_alive <= 1'b0;
-    end else begin
-      core_alive <= 1'b1;
-    end
-  end
-
-  // REQUEST SYNCHRONIZER
+  // SYNCHRONIZERS
+  // Both keep sampling through core reset, so they show the bridge's side in the first cycle
+  // after it.
   logic req_sync;
+  logic link_sync;
 
   gb_sync u_req_sync (
     .clk   (clk),
-    .rst_n (rst_n),
+    .rst_n (1'b1),
     .d     (bus_req),
     .q     (req_sync)
   );
 
+  gb_sync u_link_sync (
+    .clk   (clk),
+    .rst_n (1'b1),
+    .d     (bus_link),
+    .q     (link_sync)
+  );
+
   // TRANSFER STATE
-  // The synchronizer is cleared with the bank, so after reset the bank waits
-  // two cycles for it before judging whether a request was left high. Such a
-  // request is answered as aborted and never executed. A request that the
-  // bridge withdraws before its answer is finished but not answered, so that
-  // a late answer never meets the bridge's next request.
+  // A request still high after reset is answered as aborted and never executed.
+  // The bank then raises core_alive only once it sees bus_link low, and takes
+  // requests only once bus_link is high again, so every request that it executes
+  // was raised after the bridge had seen this reset. A request that the bridge
+  // withdraws before its answer is finished but not answered, so that a late
+  // answer never meets the bridge's next request.
   typedef enum logic [3:0] {
-    BANK_SETTLE_0,
-    BANK_SETTLE_1,
     BANK_CHECK,
+    BANK_LINK,
     BANK_IDLE,
     BANK_DECODE,
     BANK_EXECUTE,
@@ -325,8 +327,9 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      state          <= BANK_SETTLE_0;
+      state          <= BANK_CHECK;
       bus_ack        <= 1'b0;
+      core_alive     <= 1'b0;
       run_request    <= 1'b0;
       window_request <= 1'b0;
       clear_faults   <= 1'b0;
@@ -337,21 +340,20 @@
       clear_faults <= 1'b0;
 
       case (state)
-        BANK_SETTLE_0: begin
-          state <= BANK_SETTLE_1;
-        end
-
-        BANK_SETTLE_1: begin
-          state <= BANK_CHECK;
-        end
-
         BANK_CHECK: begin
           if (req_sync) begin
             bus_ack   <= 1'b1;
             bus_error <= 1'b0;
             bus_abort <= 1'b1;
             state     <= BANK_ANSWER;
-          end else begin
+          end else if (!link_sync) begin
+            core_alive <= 1'b1;
+            state      <= BANK_LINK;
+          end
+        end
+
+        BANK_LINK: begin
+          if (link_sync) begin
             state <= BANK_IDLE;
           end
         end
@@ -435,14 +437,17 @@
         end
 
         BANK_ANSWER: begin
-          if (!req_sync) begin
+          if (!req_sync && !core_alive) begin
+            bus_ack <= 1'b0;
+            state   <= BANK_CHECK;
+          end else if (!req_sync) begin
             bus_ack <= 1'b0;
             state   <= BANK_IDLE;
           end
         end
 
         default: begin
-          state <= BANK_SETTLE_0;
+          state <= BANK_CHECK;
         end
       endcase
     end
@@ -467,9 +472,15 @@
   end
 
   // KEY AND WATCHDOG
+  // Revision 4: a write that the execute step refuses for the key raises the configuration
+  // fault, as an expiry does. The ERROR answer reaches only the master that made the write,
+  // and a runaway master ignores it, while the fault outputs reach the fault collection.
   logic executing;
+  logic refused;
 
   assign executing = state == BANK_EXECUTE && request_write && kind != KIND_NONE;
+  assign refused   = state == BANK_EXECUTE && request_write &&
+                     (kind == KIND_CFG || kind == KIND_CTRL || kind == KIND_STORE) && !writable;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -504,6 +515,10 @@
         end
       end
 
+      if (refused) begin
+        cfg_fault <= 1'b1;
+      end
+
       if (state == BANK_RUN && run_grant) begin
         start_refused <= 1'b0;
       end else if (state == BANK_RUN && run_refuse) begin
diff -ruN a/rtl/gb_version_ties.sv b/rtl/gb_version_ties.sv
--- a/rtl/gb_version_ties.sv
+++ b/rtl/gb_version_ties.sv
@@ -3,38 +3,40 @@
   output logic [3:0] version
 );
 
-  // VERSION 4'h3
+  // VERSION 4'h4
   // Beside each tie is a spare of the other value with its output left open, so that a
   // metal-only change can set another version by connecting the bit to its spare. All eight
-  // are kept, because synthesis deletes a cell whose output nothing reads.
+  // are kept, because synthesis deletes a cell whose output nothing reads. Revision 4 moved
+  // bits 0 and 1 to their tie-low spares and bit 2 to its tie-high spare. The cells keep their
+  // names and masters, so u_version_0 to u_version_2 are now the open ones.
   (* keep *)
   TIEHIx1_ASAP7_75t_L u_version_0 (
-    .H (version[0])
+    .H ()
   );
 
   (* keep *)
   TIELOx1_ASAP7_75t_L u_spare_0 (
-    .L ()
+    .L (version[0])
   );
 
   (* keep *)
   TIEHIx1_ASAP7_75t_L u_version_1 (
-    .H (version[1])
+    .H ()
   );
 
   (* keep *)
   TIELOx1_ASAP7_75t_L u_spare_1 (
-    .L ()
+    .L (version[1])
   );
 
   (* keep *)
   TIELOx1_ASAP7_75t_L u_version_2 (
-    .L (version[2])
+    .L ()
   );
 
   (* keep *)
   TIEHIx1_ASAP7_75t_L u_spare_2 (
-    .H ()
+    .H (version[2])
   );
 
   (* keep *)
diff -ruN a/rtl/grackle_bist.sv b/rtl/grackle_bist.sv
--- a/rtl/grackle_bist.sv
+++ b/rtl/grackle_bist.sv
@@ -504,6 +504,7 @@
   logic [31:0] bus_rdata;
   logic        bus_error;
   logic        bus_abort;
+  logic        bus_link;
   logic        core_alive;
 
   gb_ahb_bridge u_ahb (
@@ -527,6 +528,7 @@
     .bus_rdata     (bus_rdata),
     .bus_error     (bus_error),
     .bus_abort     (bus_abort),
+    .bus_link      (bus_link),
     .core_alive    (core_alive)
   );
 
@@ -544,6 +546,7 @@
     .bus_rdata         (bus_rdata),
     .bus_error         (bus_error),
     .bus_abort         (bus_abort),
+    .bus_link          (bus_link),
     .core_alive        (core_alive),
     .owner             (owner),
     .run_request       (run_request),
