--- a/tb/naos_ppe_tb.sv
+++ b/tb/naos_ppe_tb.sv
@@ -1827,8 +1827,16 @@
 
   initial begin
     wait (run_started);
+    if (test_name == "refusal") begin
+      run_refusal();
+      run_finished = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (run_started);
     if (!(test_name inside {"workload", "mixed", "backpressure", "stop_restart", "overflow", "ring_full", "program",
-                            "resets", "registers", "late_flags", "ring_hold"})) begin
+                            "resets", "registers", "late_flags", "ring_hold", "refusal"})) begin
       fail($sformatf("unknown run %s", test_name));
       run_finished = 1'b1;
     end
--- a/tb/naos_ppe_tb_runs.svh
+++ b/tb/naos_ppe_tb_runs.svh
@@ -1911,3 +1911,194 @@
     check_idle_status(4'hF);
     check_counters();
   endtask
+
+  // refusal run
+
+  localparam int REFUSAL_STEPS = 7;
+
+  int refusal_sent [PORTS] = '{0, 0, 0, 0};
+
+  // Queue a runt of count random bytes behind preamble 0x5 nibbles and the
+  // start delimiter, then gap idle cycles.
+  task automatic queue_runt(input int port, input int preamble, input int count, input int gap);
+    for (int i = 0; i < preamble; i++) port_events[port].push_back(16'h5005);
+    port_events[port].push_back(16'h500D);
+    for (int i = 0; i < count; i++) port_events[port].push_back(16'h2000 | 16'(random32()[7:0]));
+    queue_idle(port, gap);
+  endtask
+
+  // Queue the frame in frame_data behind a one-nibble preamble, with no gap.
+  task automatic queue_short_preamble(input int port);
+    port_events[port].push_back(16'h5005);
+    port_events[port].push_back(16'h500D);
+    for (int i = 0; i < frame_length; i++) port_events[port].push_back(16'h2000 | 16'(frame_data[i]));
+  endtask
+
+  // Check that each frame sent was streamed or counted once.
+  task automatic check_refusal_sum();
+    logic [31:0] value;
+    logic [31:0] total;
+    string counts;
+    for (int p = 0; p < PORTS; p++) begin
+      /*verilator unroll_disable*/
+      total = 0;
+      counts = "";
+      for (int c = 0; c < 5; c++) begin
+        /*verilator unroll_disable*/
+        read_reg(REG_COUNTER + 16'(32 * p + 4 * c), value);
+        total += value;
+        counts = {counts, $sformatf(" %0d", value)};
+      end
+      say($sformatf("port %0d: counters%s, %0d frames sent", p, counts, refusal_sent[p]));
+      if (total != 32'(refusal_sent[p])) fail($sformatf("port %0d: the counters add up to %0d for %0d frames sent", p, total, refusal_sent[p]));
+    end
+  endtask
+
+  // A frame waits for its echo, a runt ends behind it one cycle later, and
+  // a third frame's start delimiter follows one cycle after the runt. The
+  // third frame is refused and counted as an overflow drop.
+  task automatic refusal_round(input int round);
+    for (int p = 0; p < PORTS; p++) begin
+      /*verilator unroll_disable*/
+      port_events[p].push_back(16'h8000 | 16'((p + round) % 4));
+      build_frame(random_range(64, 120), random_unicast(), 16'h88B5);
+      queue_frame(p, 1);
+      expect_frame(p, plain_descriptor(p), '1);
+      queue_runt(p, 1, 0, 1);
+      expected_counter[5 * p + LENGTH_ERRORS]++;
+      build_frame(random_range(64, 120), random_unicast(), 16'h88B5);
+      queue_short_preamble(p);
+      queue_idle(p, 24);
+      expected_counter[5 * p + OVERFLOW_DROPS]++;
+      build_frame(random_range(64, 120), random_unicast(), 16'h88B5);
+      queue_frame(p, 24);
+      expect_frame(p, plain_descriptor(p), '1);
+      refusal_sent[p] += 4;
+    end
+    wait_ports_idle(1.0e6);
+    wait_for_drain(20000.0);
+    check_counters();
+  endtask
+
+  // With the status FIFO full, two runts are dropped and the third frame's
+  // delimiter comes step + 1 nibbles after the second runt. Each port keeps
+  // one clk_core phase for all steps, so the first runt is dropped at the
+  // same edge in every step while the steps move the refusal across that
+  // edge. One step refuses the delimiter in the cycle of the drop, and the
+  // step before it holds its refusal over the drop.
+  task automatic refusal_sweep();
+    ready_mode[0] = READY_OFF;
+    for (int p = 0; p < PORTS; p++) begin
+      /*verilator unroll_disable*/
+      for (int i = 0; i < 8; i++) begin
+        /*verilator unroll_disable*/
+        build_frame(64, random_unicast(), 16'h88B5);
+        queue_frame(p, 24);
+        expect_frame(p, plain_descriptor(p), '1);
+      end
+      refusal_sent[p] += 8;
+    end
+    wait_ports_idle(1.0e6);
+    wait_ns(3000.0);
+
+    for (int p = 0; p < PORTS; p++) begin
+      /*verilator unroll_disable*/
+      for (int step = 0; step < REFUSAL_STEPS; step++) begin
+        /*verilator unroll_disable*/
+        port_events[p].push_back(16'h8000 | 16'(p));
+        queue_runt(p, 1, 0, 1);
+        queue_runt(p, 1, 0, 1);
+        queue_runt(p, step + 1, 4, 40);
+        expected_counter[5 * p + OVERFLOW_DROPS] += 3;
+        refusal_sent[p] += 3;
+      end
+    end
+    wait_ports_idle(1.0e6);
+    wait_ns(3000.0);
+    ready_mode[0] = READY_ON;
+    say("refusal sweep: payload stream released");
+    wait_for_drain(20000.0);
+    check_counters();
+  endtask
+
+  // Stop the clock for 1 us while a runt waits behind a frame that waits for
+  // its echo. In round 0 the stop follows a refused delimiter, so the runt
+  // closes just before the loss and is cancelled, and the refused frame is
+  // counted. In round 1 the stop follows the runt's end, and the runt is lost
+  // or committed, by the edge at which the first frame is released. Round 2
+  // stops one edge earlier and sends the next delimiter right after the
+  // restart. It reaches the port with the loss, so it is neither refused nor
+  // counted.
+  task automatic refusal_stop(input int round);
+    logic [31:0] runts_before [PORTS];
+    logic [31:0] runts_after;
+    string summary;
+    for (int p = 0; p < PORTS; p++) begin
+      /*verilator unroll_disable*/
+      read_reg(REG_COUNTER + 16'(32 * p + 4 * LENGTH_ERRORS), runts_before[p]);
+    end
+    for (int p = 0; p < PORTS; p++) begin
+      /*verilator unroll_disable*/
+      port_events[p].push_back(16'h8000 | 16'(p));
+      build_frame(random_range(64, 120), random_unicast(), 16'h88B5);
+      queue_frame(p, 1);
+      expect_frame(p, plain_descriptor(p), '1);
+      queue_runt(p, 1, 0, round == 1 ? 2 : 1);
+      if (round == 0) begin
+        queue_runt(p, 1, 0, 0);
+        expected_counter[5 * p + OVERFLOW_DROPS]++;
+        refusal_sent[p]++;
+      end
+      port_events[p].push_back(16'h7000 | 16'd100);
+      if (round == 2) begin
+        build_frame(random_range(64, 120), random_unicast(), 16'h88B5);
+        queue_short_preamble(p);
+      end
+      queue_idle(p, 24);
+      build_frame(random_range(64, 120), random_unicast(), 16'h88B5);
+      queue_frame(p, 24);
+      expect_frame(p, plain_descriptor(p), '1);
+      refusal_sent[p] += 2;
+    end
+    wait_ports_idle(1.0e6);
+    wait_for_drain(20000.0);
+
+    // outcome of the runt
+    summary = "";
+    for (int p = 0; p < PORTS; p++) begin
+      /*verilator unroll_disable*/
+      read_reg(REG_COUNTER + 16'(32 * p + 4 * LENGTH_ERRORS), runts_after);
+      if (runts_after == runts_before[p] + 1 && round > 0) begin
+        expected_counter[5 * p + LENGTH_ERRORS]++;
+        refusal_sent[p]++;
+        summary = {summary, $sformatf("  port %0d committed", p)};
+      end else if (runts_after == runts_before[p]) begin
+        summary = {summary, $sformatf("  port %0d lost", p)};
+      end else begin
+        fail($sformatf("port %0d: LENGTH_ERRORS went from %0d to %0d for one runt", p, runts_before[p], runts_after));
+      end
+    end
+    say($sformatf("refusal stop round %0d, runt behind the waiting frame:%s", round, summary));
+    check_counters();
+  endtask
+
+  task automatic run_refusal();
+
+    // PC stays at 5 from word 6 on, so six zero words serve any frame length.
+    load_zero_program(6);
+    write_branch(0, 8'd5, 8'd5, 16'h0, 16'h0, 1'b1);
+    write_reg(REG_CTRL, 32'h1);
+
+    say("refusal: frame, runt and refused delimiter one cycle apart on every port");
+    for (int round = 0; round < 2; round++) refusal_round(round);
+    check_refusal_sum();
+
+    say($sformatf("refusal sweep: status FIFO full, delimiter moved over %0d nibbles", REFUSAL_STEPS));
+    refusal_sweep();
+    check_refusal_sum();
+
+    say("refusal: clock stopped while a runt waits behind a frame");
+    for (int round = 0; round < 3; round++) refusal_stop(round);
+    check_refusal_sum();
+    check_idle_status(4'hF);
+  endtask
