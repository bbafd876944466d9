diff -ruN a/tap/grackle_bist.bsdl b/tap/grackle_bist.bsdl
--- a/tap/grackle_bist.bsdl
+++ b/tap/grackle_bist.bsdl
@@ -55,7 +55,7 @@
   -- IDCODE
   -- No JEDEC manufacturer code is assigned to the block, and the field holds zero.
   attribute IDCODE_REGISTER of grackle_bist : entity is
-    "0011" &                  -- version 0x3
+    "0100" &                  -- version 0x4
     "0000010001111011" &      -- part number 0x047B
     "00000000000" &           -- manufacturer identity
     "1";
diff -ruN a/tap/grackle_bist.icl b/tap/grackle_bist.icl
--- a/tap/grackle_bist.icl
+++ b/tap/grackle_bist.icl
@@ -63,7 +63,7 @@
   // IDCODE
   ScanRegister IDCODE[31:0] {
     ScanInSource tdi;
-    CaptureSource 32'h3047B001;
+    CaptureSource 32'h4047B001;
   }
 
   Alias VERSION[3:0] = IDCODE[31:28];
diff -ruN a/tap/grackle_bist.pdl b/tap/grackle_bist.pdl
--- a/tap/grackle_bist.pdl
+++ b/tap/grackle_bist.pdl
@@ -4,7 +4,7 @@
 
 # IDCODE
 iProc check_idcode {} {
-  iRead IDCODE 32'h3047B001
+  iRead IDCODE 32'h4047B001
   iApply
 }
 
