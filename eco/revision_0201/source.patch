Revision 0x0201 of the ID register, the source side of the metal-only bump in
changes.txt: the wrapper's value and the value that the testbench expects

--- a/rtl/rg_regs_core.sv
+++ b/rtl/rg_regs_core.sv
@@ -86,7 +86,7 @@
 
   // Revision, major in [15:8] and minor in [7:0]
   rg_revision #(
-    .VALUE (16'h0200)
+    .VALUE (16'h0201)
   ) u_revision (
     .value (revision)
   );
--- a/tb/ragwort_dis_tb.sv
+++ b/tb/ragwort_dis_tb.sv
@@ -18,7 +18,7 @@
   localparam bit [11:0] REG_ID = 12'h024;
   localparam bit [11:0] REG_DATA_ACK_EN = 12'h028;
   localparam bit [11:0] REG_FAB_STATUS = 12'hFFC;
-  localparam bit [31:0] ID_VALUE = 32'h5244_0200;
+  localparam bit [31:0] ID_VALUE = 32'h5244_0201;
 
   function automatic bit [11:0] reg_conn_cfg(int c);
     return 12'h100 + 12'(16 * c);
