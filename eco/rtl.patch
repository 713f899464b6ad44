--- a/rtl/desc_build.sv
+++ b/rtl/desc_build.sv
@@ -19,6 +19,8 @@
   // verilator lint_on UNUSEDSIGNAL
   input  logic        s0_tagged,
 
+  input  logic [3:0]  cfg_default_verdict,
+
   input  logic        match_hit,
   input  logic [4:0]  match_index,
   input  logic        csum_done,
@@ -248,7 +250,7 @@
       verdict <= '0;
     end else if (tail_checksum) begin
       if (!rule_armed) begin
-        verdict <= 4'd0;
+        verdict <= cfg_default_verdict;
       end else if ((end_flags & rule_mask) == rule_value) begin
         verdict <= verdict_match;
       end else begin
--- a/rtl/naos_ppe.sv
+++ b/rtl/naos_ppe.sv
@@ -179,6 +179,7 @@
   // configuration
   logic                   cfg_run;
   logic [7:0]             cfg_start_pc;
+  logic [3:0]             cfg_default_verdict;
   logic [FIELDS-1:0][6:0] cfg_field_offset;
   logic [FIELDS-1:0][1:0] cfg_field_length;
   logic [FIELDS-1:0]      cfg_field_after_vlan;
@@ -489,6 +490,7 @@
     .s0_port            (s0_port),
     .s0_cw              (s0_cw),
     .s0_tagged          (s0_tagged),
+    .cfg_default_verdict (cfg_default_verdict),
     .match_hit          (match_hit),
     .match_index        (match_index),
     .csum_done          (csum_done),
@@ -570,6 +572,7 @@
     .link_drop_taken    (link_drop_taken),
     .cfg_run            (cfg_run),
     .cfg_start_pc       (cfg_start_pc),
+    .cfg_default_verdict (cfg_default_verdict),
     .cfg_field_offset   (cfg_field_offset),
     .cfg_field_length   (cfg_field_length),
     .cfg_field_after_vlan (cfg_field_after_vlan),
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -31,6 +31,7 @@
 
   output logic                             cfg_run,
   output logic [7:0]                       cfg_start_pc,
+  output logic [3:0]                       cfg_default_verdict,
   output logic [FIELDS-1:0][6:0]           cfg_field_offset,
   output logic [FIELDS-1:0][1:0]           cfg_field_length,
   output logic [FIELDS-1:0]                cfg_field_after_vlan,
@@ -63,7 +64,7 @@
   output logic                             busy
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4E50_5001;
+  localparam logic [31:0] ID_VALUE = 32'h4E50_5002;
   localparam int COUNTERS = 5;
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_DECERR = 2'b11;
@@ -219,6 +220,7 @@
     if (!rst_n) begin
       cfg_run <= 1'b0;
       cfg_start_pc <= '0;
+      cfg_default_verdict <= '0;
       cfg_field_offset <= '0;
       cfg_field_length <= '0;
       cfg_field_after_vlan <= '0;
@@ -226,6 +228,7 @@
       if (sel_fixed && sel_item == 3'd1) begin
         cfg_run <= reg_wdata[0];
         cfg_start_pc <= reg_wdata[15:8];
+        cfg_default_verdict <= reg_wdata[19:16];
       end
       for (int f = 0; f < FIELDS; f++) begin
         if (sel_field_cfg && sel_item == 3'(f)) begin
@@ -445,7 +448,7 @@
     if (sel_fixed) begin
       case (sel_item[1:0])
         2'd0: local_word = ID_VALUE;
-        2'd1: local_word = {16'd0, cfg_start_pc, 7'd0, cfg_run};
+        2'd1: local_word = {12'd0, cfg_default_verdict, cfg_start_pc, 7'd0, cfg_run};
         2'd2: local_word = {20'd0, frame_waiting, link_up, 3'd0, chain_idle};
         default: local_word = {19'd0, 5'(BRANCH_ENTRIES), 3'd0, 5'(MATCH_ENTRIES)};
       endcase
