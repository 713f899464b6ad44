--- a/tb/naos_ppe_tb.sv
+++ b/tb/naos_ppe_tb.sv
@@ -35,7 +35,7 @@
   localparam logic [15:0] REG_CONN_DATA_LO = 16'h0A14;
   localparam logic [15:0] REG_CONN_DATA_HI = 16'h0A18;
   localparam logic [15:0] REG_CONN_CMD = 16'h0A1C;
-  localparam logic [31:0] ID_VALUE = 32'h4E505001;
+  localparam logic [31:0] ID_VALUE = 32'h4E505002;
   localparam logic [31:0] PARAMS_VALUE = 32'h0000_1010;
 
   localparam logic [1:0] RESP_OKAY = 2'd0;
--- a/tb/naos_ppe_tb_runs.svh
+++ b/tb/naos_ppe_tb_runs.svh
@@ -573,11 +573,19 @@
     wait_for_drain(20000.0);
     check_counters();
 
-    // rst_n in mid-traffic, with an AXI4-Lite read in flight
-    say("rst_n in mid-traffic");
+    // rst_n in mid-traffic, with an AXI4-Lite read in flight and a default
+    // verdict in CTRL that the reset must clear
+    say("rst_n in mid-traffic, DEFAULT_VERDICT 11");
+    write_reg(REG_CTRL, 32'h000B_0001);
     for (int p = 0; p < PORTS; p++) begin
       /*verilator unroll_disable*/
-      queue_plain_frames(p, 6, 64, 400, 24);
+      for (int i = 0; i < 6; i++) begin
+        /*verilator unroll_disable*/
+        build_frame(random_range(64, 400), random_unicast(), 16'h88B5);
+        plant_tag_pattern();
+        queue_frame(p, 24);
+        expect_frame(p, plain_descriptor(p) | (64'hB << 13), '1);
+      end
     end
     delivered_before = log_desc.size();
     wait_until_delivered(delivered_before + 5, 100000.0);
@@ -653,7 +661,7 @@
     rw_address.delete();
     rw_mask.delete();
     rw_address.push_back(REG_CTRL);
-    rw_mask.push_back(32'h0000_FF01);
+    rw_mask.push_back(32'h000F_FF01);
     for (int f = 0; f < 8; f++) begin
       /*verilator unroll_disable*/
       rw_address.push_back(REG_FIELD_CFG + 16'(4 * f));
@@ -1504,6 +1512,123 @@
     say($sformatf("  %0d frames, STATUS %08h while stopped", log_desc.size() - first, status));
   endtask
 
+  // Frames with and without a rule under several default verdicts. A
+  // multicast frame branches at word 6 to a word that arms a rule giving the
+  // complement of the default, which is 0 under a default of 15.
+  task automatic check_default_verdict();
+    logic [3:0] defaults [4] = '{4'h0, 4'hF, 4'h6, 4'h9};
+    logic [47:0] destination;
+    logic [63:0] descriptor;
+    int first;
+
+    write_ucode(60, 64'h0);
+    write_branch(0, 8'd5, 8'd60, 16'h1 << FLAG_MAC_MULTICAST, 16'h1 << FLAG_MAC_MULTICAST, 1'b1);
+    write_branch(1, 8'd60, 8'd7, 16'h0, 16'h0, 1'b1);
+    foreach (defaults[d]) begin
+      /*verilator unroll_disable*/
+      say($sformatf("default verdict %0d, frames with and without a rule", defaults[d]));
+      write_ucode(60, rule_word(8'h00, 8'h00, ~defaults[d], 4'h0));
+      write_reg(REG_CTRL, {12'h0, defaults[d], 15'h0, 1'b1});
+      check_reg(REG_CTRL, {12'h0, defaults[d], 15'h0, 1'b1}, "CTRL with a default verdict");
+      first = log_desc.size();
+      for (int p = 0; p < PORTS; p++) begin
+        /*verilator unroll_disable*/
+        for (int i = 0; i < 6; i++) begin
+          /*verilator unroll_disable*/
+          destination = random_unicast();
+          if ((i + p) % 2 == 1) destination[40] = 1'b1;
+          destination[0] = 1'b0;
+          build_frame(random_range(64, 200), destination, 16'h88B5);
+          queue_frame(p, 24);
+          descriptor = plain_descriptor(p);
+          descriptor[16:13] = destination[40] ? ~defaults[d] : defaults[d];
+          expect_frame(p, descriptor, '1);
+        end
+      end
+      wait_ports_idle(1.0e6);
+      wait_for_drain(20000.0);
+      say($sformatf("  %0d frames", log_desc.size() - first));
+    end
+    write_reg(REG_CTRL, 32'h1);
+    write_branch(0, 8'd0, 8'd0, 16'h0, 16'h0, 1'b0);
+    write_branch(1, 8'd0, 8'd0, 16'h0, 16'h0, 1'b0);
+    write_ucode(60, 64'h0);
+  endtask
+
+  // CTRL takes a write at the fourth clk_core edge after the clk_cfg edge
+  // that accepts it, and the verdict register loads at edge N + 5, the edge
+  // before the descriptor. Try i starts its write of a new default verdict
+  // i mod 6 edges earlier, which puts the update from two edges after to
+  // three edges before the verdict edge of a lone frame. An update at that
+  // edge must leave the frame the old value.
+  localparam int VERDICT_EDGE_TRIES = 12;
+
+  task automatic collide_default_verdict();
+    logic [3:0] old_verdict;
+    logic [3:0] new_verdict;
+    logic [3:0] expected;
+    logic [3:0] taken;
+    longint first_edge;
+    longint verdict_edge;
+    longint update_edge;
+    int words;
+    int entry;
+    int offset;
+    int on_edge;
+    int before_edge;
+
+    say("collision: CTRL written at a frame's verdict edge");
+    old_verdict = 4'h3;
+    write_reg(REG_CTRL, {12'h0, old_verdict, 15'h0, 1'b1});
+    on_edge = 0;
+    before_edge = 0;
+    for (int i = 0; i < VERDICT_EDGE_TRIES; i++) begin
+      /*verilator unroll_disable*/
+      new_verdict = ~old_verdict;
+      build_frame(i % 2 == 0 ? 64 : 68, random_unicast(), 16'h88B5);
+      words = (stored_bytes() + 3) / 4;
+      entry = log_desc.size();
+      queue_frame(0, 24);
+      expect_frame(0, plain_descriptor(0), ~(64'hF << 13));
+
+      // Word 0 reaches the payload output at edge 5, so the verdict edge
+      // is words edges later.
+      while (m_axis_pl_tvalid !== 1'b1) next_cycle();
+      first_edge = cycle;
+      while (cycle < first_edge + words - 8 - i % 6 || cycle != last_cfg_edge) next_cycle();
+      write_reg(REG_CTRL, {12'h0, new_verdict, 15'h0, 1'b1});
+      update_edge = write_accept_edge + 4;
+      wait_until_delivered(entry + 1, 20000.0);
+
+      verdict_edge = log_desc_edge[entry] - 1;
+      if (verdict_edge != first_edge + words) begin
+        fail($sformatf("frame %0d: descriptor loaded at edge %0d of the frame, expected N + 6 = %0d", entry,
+                       log_desc_edge[entry] - first_edge + 5, words + 6));
+      end
+      offset = int'(update_edge - verdict_edge);
+      expected = offset < 0 ? new_verdict : old_verdict;
+      taken = log_desc[entry][16:13];
+      if (offset == 0) on_edge++;
+      if (offset == -1) before_edge++;
+      if (taken !== expected) begin
+        fail($sformatf("frame %0d: VERDICT %0d with CTRL updated at verdict edge %s %0d, expected the %s value %0d", entry, taken,
+                       offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, offset < 0 ? "new" : "old", expected));
+      end
+      old_verdict = new_verdict;
+    end
+    say($sformatf("  %0d updates at the verdict edge, %0d one edge before it", on_edge, before_edge));
+    if (on_edge == 0) fail("no CTRL update landed on a verdict edge");
+    if (before_edge == 0) fail("no CTRL update landed one edge before a verdict edge");
+
+    // a later frame with the last value
+    build_frame(64, random_unicast(), 16'h88B5);
+    queue_frame(0, 24);
+    expect_frame(0, plain_descriptor(0) | (64'(old_verdict) << 13), '1);
+    wait_ports_idle(1.0e6);
+    wait_for_drain(20000.0);
+    write_reg(REG_CTRL, 32'h1);
+  endtask
+
   // The register run steps through sub-tests, each a process of its own.
   int register_step = 0;
   int register_step_done = 0;
@@ -1574,6 +1699,15 @@
     register_step_done = 11;
   end
 
+  initial begin
+    wait (register_step == 13);
+    check_default_verdict();
+    register_step_done = 13;
+    wait (register_step == 14);
+    collide_default_verdict();
+    register_step_done = 14;
+  end
+
   task automatic run_registers();
     register_step_run(1);
     register_step_run(2);
@@ -1584,6 +1718,8 @@
     write_reg(REG_CTRL, 32'h1);
     register_step_run(12);
     for (int step = 4; step <= 11; step++) register_step_run(step);
+    register_step_run(13);
+    register_step_run(14);
     check_idle_status(4'hF);
     check_counters();
   endtask
