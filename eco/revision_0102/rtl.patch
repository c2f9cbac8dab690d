Revision 0x0102 of the ID register, the RTL side of the metal-only bump in changes.txt

--- a/rtl/rg_regs_core.sv
+++ b/rtl/rg_regs_core.sv
@@ -81,7 +81,7 @@
 
   // Revision, major in [15:8] and minor in [7:0]
   rg_revision #(
-    .VALUE (16'h0101)
+    .VALUE (16'h0102)
   ) u_revision (
     .value (revision)
   );
