RTL of release 1.2 against release 1.1 (commit cdca221), written by make base-patch.
make base applies it in reverse to rebuild release 1.1's base layers.

diff --git a/rtl/ragwort_dis.sv b/rtl/ragwort_dis.sv
index 2af3cc3..0e2909d 100644
--- a/rtl/ragwort_dis.sv
+++ b/rtl/ragwort_dis.sv
@@ -252,6 +252,7 @@ module ragwort_dis
 
   // rg_regs
   logic run;
+  logic cfg_data_ack;
   logic [23:0] cfg_max_burst;
   logic [15:0] cfg_marker_int;
   logic [NUM_CONN-1:0][13:0] cfg_mrdsl;
diff --git a/rtl/rg_hdr.sv b/rtl/rg_hdr.sv
index 9cea1f0..4bec5e2 100644
--- a/rtl/rg_hdr.sv
+++ b/rtl/rg_hdr.sv
@@ -18,6 +18,7 @@ module rg_hdr
   input  logic                          tk_dif,
   input  logic [31:0]                   tk_itt,
   input  logic [7:0]                    tk_lun,
+  input  logic                          cfg_data_ack,
   input  logic [NUM_CONN-1:0][31:0]     cfg_exp_cmdsn,
   input  logic [NUM_CONN-1:0][31:0]     cfg_max_cmdsn,
 
@@ -63,9 +64,15 @@ module rg_hdr
     return {value[7:0], value[15:8], value[23:16], value[31:24]};
   endfunction
 
+  // DataACK request: A goes out only with F, and DATA_ACK is read as word 0
+  // is built, when the PDU takes its slot
+  logic ack_flag;
+
+  assign ack_flag = final_flag & cfg_data_ack;
+
   always_comb begin
     case (hd_index)
-      3'd0: hd_word = {wire_order({18'h0, lv_dsl}), 8'h00, 8'h00, final_flag, 7'h00, OPCODE_DATA_IN};
+      3'd0: hd_word = {wire_order({18'h0, lv_dsl}), 8'h00, 8'h00, final_flag, ack_flag, 6'h00, OPCODE_DATA_IN};
       3'd1: hd_word = {48'h0, tk_lun, 8'h00};
       3'd2: hd_word = {RESERVED_TTT, wire_order(tk_itt)};
       3'd3: hd_word = {wire_order(exp_cmdsn), 32'h0};
diff --git a/rtl/rg_regs.sv b/rtl/rg_regs.sv
index 4ab9511..0a09eec 100644
--- a/rtl/rg_regs.sv
+++ b/rtl/rg_regs.sv
@@ -30,6 +30,7 @@ module rg_regs
   input  logic                          ev_replay_stray,
 
   output logic                          run,
+  output logic                          cfg_data_ack,
   output logic [23:0]                   cfg_max_burst,
   output logic [15:0]                   cfg_marker_int,
   output logic [NUM_CONN-1:0][13:0]     cfg_mrdsl,
diff --git a/rtl/rg_regs_core.sv b/rtl/rg_regs_core.sv
index 36c0573..e254daa 100644
--- a/rtl/rg_regs_core.sv
+++ b/rtl/rg_regs_core.sv
@@ -28,6 +28,7 @@ module rg_regs_core
   input  logic                          ev_replay_stray,
 
   output logic                          run,
+  output logic                          cfg_data_ack,
   output logic [23:0]                   cfg_max_burst,
   output logic [15:0]                   cfg_marker_int,
   output logic [NUM_CONN-1:0][13:0]     cfg_mrdsl,
@@ -67,6 +68,7 @@ module rg_regs_core
   logic [CONN_W-1:0]     conn_index;
   logic [5:0]            global_index;
   logic                  enable_q;
+  logic                  data_ack_q;
   logic [1:0]            irq_status_q;
   logic [1:0]            irq_enable_q;
   logic [13:0]           marker_int_q;
@@ -81,7 +83,7 @@ module rg_regs_core
 
   // Revision, major in [15:8] and minor in [7:0]
   rg_revision #(
-    .VALUE (16'h0101)
+    .VALUE (16'h0102)
   ) u_revision (
     .value (revision)
   );
@@ -181,6 +183,7 @@ module rg_regs_core
   always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
     if (!rst_core_sync_n) begin
       enable_q <= 1'b0;
+      data_ack_q <= 1'b0;
       irq_status_q <= '0;
       irq_enable_q <= '0;
       cfg_max_burst <= 24'h04_0000;
@@ -190,6 +193,7 @@ module rg_regs_core
     end else begin
       if (global_write && global_index == ADDR_CTRL) begin
         enable_q <= request_wdata[0];
+        data_ack_q <= request_wdata[1];
       end
       if (global_write && global_index == ADDR_IRQ_ENABLE) begin
         irq_enable_q <= request_wdata[1:0];
@@ -212,6 +216,7 @@ module rg_regs_core
   end
 
   assign cfg_marker_int = {marker_int_q, 2'b00};
+  assign cfg_data_ack = data_ack_q;
 
   // Per-connection registers, each under its own clock gate
   for (genvar c = 0; c < NUM_CONN; c++) begin : g_conn
@@ -309,7 +314,7 @@ module rg_regs_core
       end
     end else begin
       case (global_index)
-        ADDR_CTRL: read_word = {31'b0, enable_q};
+        ADDR_CTRL: read_word = {30'b0, data_ack_q, enable_q};
         ADDR_IRQ_STATUS: read_word = {30'b0, irq_status_q};
         ADDR_IRQ_ENABLE: read_word = {30'b0, irq_enable_q};
         ADDR_MAX_BURST: read_word = {8'b0, cfg_max_burst};
