diff -ru a/rtl/gb_lbist_ctrl.sv b/rtl/gb_lbist_ctrl.sv
--- a/rtl/gb_lbist_ctrl.sv	2026-12-20 19:23:23.606761212 +0000
+++ b/rtl/gb_lbist_ctrl.sv	2026-12-20 19:23:23.811908544 +0000
@@ -24,7 +24,8 @@
   output logic         done,
   output logic         fail,
 
-  output logic [12:0]  status                      // LT_STATUS bits 12:0
+  output logic [12:0]  status,                     // LT_STATUS bits 12:0
+  output logic [63:0]  signature                   // the MISR, read as LT_SIGNATURE (revision 2)
 );
 
   // DISPATCH
@@ -323,5 +324,6 @@
   assign done   = done_q;
   assign fail   = fail_q;
   assign status = {invalid_q, final_fail_q, checkpoint_fail_q, fail_q, status_done_q, first_failing_q};
+  assign signature = misr_q;
 
 endmodule
diff -ru a/rtl/gb_pkg.sv b/rtl/gb_pkg.sv
--- a/rtl/gb_pkg.sv	2026-12-20 19:23:23.607127778 +0000
+++ b/rtl/gb_pkg.sv	2026-12-20 19:23:23.811097256 +0000
@@ -25,6 +25,7 @@
   localparam logic [3:0] STORE_RUN_LIST  = 4'd1;
   localparam logic [3:0] STORE_SEED_0    = 4'd2;   // seed store k is 2 + k
   localparam logic [3:0] STORE_LOG_0     = 4'd6;   // fail log k is 6 + k
+  localparam logic [3:0] STORE_SIGNATURE_0 = 4'd10; // signature of controller k is 10 + k (revision 2)
 
   // LIST ENTRY TYPES
   localparam logic [2:0] ENTRY_MARCH = 3'd1;
diff -ru a/rtl/gb_reg_bank.sv b/rtl/gb_reg_bank.sv
--- a/rtl/gb_reg_bank.sv	2026-12-20 19:23:23.607179866 +0000
+++ b/rtl/gb_reg_bank.sv	2026-12-20 19:23:23.814615702 +0000
@@ -135,7 +135,7 @@
     KIND_DROP,
     KIND_LOG_COUNT,
     KIND_STORE,                               // 64-bit list or seed store window
-    KIND_LOG                                  // fail-log window
+    KIND_LOG                                  // fail-log window, and LT_SIGNATURE (revision 2)
   } kind_t;
 
   bank_state_t state;
@@ -212,6 +212,11 @@
           end else if (offset[7:2] == 6'd8) begin
             kind  <= KIND_LOG_COUNT;
             index <= {2'b00, offset[1:0]};
+          end else if (offset[7:3] == 5'd5) begin
+            // LT_SIGNATURE k (revision 2): read-only, read like a fail-log window
+            // word; the half is request_addr[2], as for every register
+            kind  <= KIND_LOG;
+            store <= STORE_SIGNATURE_0 + 4'(offset[2:1]);
           end
         end
 
diff -ru a/rtl/gb_seed_store.sv b/rtl/gb_seed_store.sv
--- a/rtl/gb_seed_store.sv	2026-12-20 19:23:23.607302245 +0000
+++ b/rtl/gb_seed_store.sv	2026-12-20 19:23:23.812684587 +0000
@@ -3,7 +3,8 @@
   import gb_pkg::*;
 #(
   parameter logic [3:0] STORE_ID    = STORE_SEED_0,
-  parameter int         MACRO_INDEX = 2
+  parameter int         MACRO_INDEX = 2,
+  parameter logic [3:0] SIGNATURE_ID = STORE_SIGNATURE_0   // revision 2
 ) (
   input  logic        clk,
   input  logic        rst_n,
@@ -22,7 +23,11 @@
   input  mbist_cmd_t  mbist_cmd,
   output logic        bist_done,
   output logic        bist_fail,
-  output logic [7:0]  bist_fail_addr
+  output logic [7:0]  bist_fail_addr,
+
+  // the controller's MISR and LT_STATUS.DONE, read as LT_SIGNATURE (revision 2)
+  input  logic [63:0] signature,
+  input  logic        signature_done
 );
 
   // PORT SELECTION
@@ -62,26 +67,36 @@
 
   // ACCESS RESPONSE
   // Every access is answered two cycles after it reaches the store.
+  // An access to the signature code is answered in the same way, with the
+  // controller's MISR while its LT_STATUS.DONE is set and 0 while it is clear.
+  // The register bank sends only reads to that code.
+  logic        signature_hit;
   logic        answer_q;
   logic        read_q;
+  logic        signature_read_q;
   logic        response_valid_q;
   logic [63:0] response_data_q;
 
+  assign signature_hit = access.valid && access.store == SIGNATURE_ID;
+
   always_ff @(posedge clk)
     if (!rst_n) begin
       answer_q         <= 1'b0;
       read_q           <= 1'b0;
+      signature_read_q <= 1'b0;
       response_valid_q <= 1'b0;
     end else begin
-      answer_q         <= access_hit;
+      answer_q         <= access_hit || signature_hit;
       read_q           <= access_hit && !access.write;
+      signature_read_q <= signature_hit && signature_done;
       response_valid_q <= answer_q;
     end
 
   // Data is zero unless it answers a read, because the stores' responses are
-  // ORed. It needs no reset of its own, since read_q is low during reset.
+  // ORed. It needs no reset of its own, since read_q and signature_read_q are
+  // low during reset.
   always_ff @(posedge clk)
-    response_data_q <= read_q ? macro_rdata : '0;
+    response_data_q <= (read_q ? macro_rdata : '0) | (signature_read_q ? signature : '0);
 
   assign access_rsp = '{valid: response_valid_q, rdata: response_data_q};
 
diff -ru a/rtl/gb_tap.sv b/rtl/gb_tap.sv
--- a/rtl/gb_tap.sv	2026-12-20 19:23:23.607518700 +0000
+++ b/rtl/gb_tap.sv	2026-12-20 19:23:23.814776412 +0000
@@ -21,7 +21,7 @@
   input  logic [79:0]  mbist_fail_addr
 );
 
-  localparam logic [31:0] IDCODE_VALUE = 32'h1047_B001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2047_B001;   // version 2: revision 2
 
   localparam logic [3:0] IR_IDCODE     = 4'b0001;
   localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
diff -ru a/rtl/grackle_bist.sv b/rtl/grackle_bist.sv
--- a/rtl/grackle_bist.sv	2026-12-20 19:23:23.607650096 +0000
+++ b/rtl/grackle_bist.sv	2026-12-20 19:23:23.813898128 +0000
@@ -338,6 +338,7 @@
     logic            seed_ce;
     logic [6:0]      seed_addr;
     logic [63:0]     seed_rdata;
+    logic [63:0]     signature;
 
     for (genvar j = 0; j < 3; j++) begin : g_slot
       if (j < COUNT) begin : g_used
@@ -384,7 +385,8 @@
 
     gb_seed_store #(
       .STORE_ID    (4'(STORE_SEED_0 + k)),
-      .MACRO_INDEX (2 + k)
+      .MACRO_INDEX (2 + k),
+      .SIGNATURE_ID (4'(STORE_SIGNATURE_0 + k))
     ) u_seed (
       .clk            (clk_core),
       .rst_n          (rst_n),
@@ -397,7 +399,9 @@
       .mbist_cmd      (mbist_cmd),
       .bist_done      (bist_done[2 + k]),
       .bist_fail      (bist_fail[2 + k]),
-      .bist_fail_addr (bist_fail_addr[2 + k])
+      .bist_fail_addr (bist_fail_addr[2 + k]),
+      .signature      (signature),
+      .signature_done (lt_status[k][8])
     );
 
     gb_lbist_ctrl #(
@@ -415,7 +419,8 @@
       .lt_se      (lt_se[k]),
       .done       (unit_controller_done[k]),
       .fail       (unit_controller_fail[k]),
-      .status     (lt_status[k])
+      .status     (lt_status[k]),
+      .signature  (signature)
     );
 
     // A store answers only accesses addressed to it, so the two can be ORed.
