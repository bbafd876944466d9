diff -ruN a/rtl/gb_reg_bank.sv b/rtl/gb_reg_bank.sv
--- a/rtl/gb_reg_bank.sv
+++ b/rtl/gb_reg_bank.sv
@@ -467,9 +467,15 @@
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
@@ -504,6 +510,10 @@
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
