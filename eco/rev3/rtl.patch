diff -ruN a/rtl/gb_tap.sv b/rtl/gb_tap.sv
--- a/rtl/gb_tap.sv	2026-12-21 01:13:15.328910502 +0000
+++ b/rtl/gb_tap.sv	2026-12-21 01:13:26.244000165 +0000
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
+++ b/rtl/gb_version_ties.sv	2026-12-21 01:27:14.514067589 +0000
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
