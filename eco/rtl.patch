--- a/rtl/port_rx.sv
+++ b/rtl/port_rx.sv
@@ -76,6 +76,9 @@
   logic            frame_end;
   logic            frame_close;
   logic            end_deferred;
+  logic            refuse;
+  logic            refuse_held;
+  logic            count_step;
   logic            nibble_valid;
   logic            byte_valid;
   logic            high_nibble;
@@ -232,7 +235,7 @@
   // Clock the frame registers only from the preamble until the frame is
   // released. Every register below changes only inside that span.
   assign frame_activity = (state == PREAMBLE) || (state == FRAME) || frame_pending || end_deferred
-                       || frame_open || ring_wr_en;
+                       || frame_open || ring_wr_en || refuse_held;
 
   clock_gate u_frame_gate (
     .clk         (rx_clk),
@@ -259,6 +262,11 @@
     end
   end
 
+  // A start delimiter is refused while one frame waits for release and a
+  // second has ended behind it. The refused frame is counted as an overflow
+  // drop one edge later, from refuse_held.
+  assign refuse = (state == PREAMBLE) && dv_in && (rxd_in == SFD_NIBBLE) && end_deferred && !loss;
+
   assign nibble_valid = (state == FRAME) && dv_in && !loss;
   assign byte_valid = nibble_valid && high_nibble;
   assign rx_byte = {rxd_in, low_nibble};
@@ -441,13 +449,35 @@
     end
   end
 
-  // count dropped frames in Gray code, cleared only by reset
+  // Hold a refusal until it is counted. A drop takes the count at its own
+  // edge, and a refusal held at that edge waits for the next one, so that
+  // the Gray count moves at most one step per edge for its synchronizer.
+  // Refusals are at least three edges apart, and drops never come at two
+  // edges in a row, so one held refusal is enough.
+  always_ff @(posedge rx_clk_frame or negedge rst_rx_n) begin
+    if (!rst_rx_n) begin
+      refuse_held <= 1'b0;
+    end else if (refuse) begin
+      refuse_held <= 1'b1;
+    end else if (!drop) begin
+      refuse_held <= 1'b0;
+    end
+  end
+
+  assign count_step = drop || refuse_held;
+
+  // count dropped and refused frames in Gray code, cleared only by reset
   always_ff @(posedge rx_clk_frame or negedge rst_rx_n) begin
     if (!rst_rx_n) begin
       overflow_gray <= '0;
-    end else if (drop) begin
+    end else if (count_step) begin
       overflow_gray <= binary_to_gray(gray_to_binary(overflow_gray) + 4'd1);
     end
   end
 
+  // The count crosses into clk_core one bit per synchronizer: one bit at most
+  // changes per edge.
+  assert property (@(posedge rx_clk) disable iff (!rst_rx_n)
+    $countones(overflow_gray ^ $past(overflow_gray)) <= 1);
+
 endmodule
