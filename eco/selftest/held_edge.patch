Held refusal counted at the edge of a drop instead of one edge later, so the count moves two steps

--- a/rtl/port_rx.sv
+++ b/rtl/port_rx.sv
@@ -459,7 +459,7 @@
       refuse_held <= 1'b0;
     end else if (refuse) begin
       refuse_held <= 1'b1;
-    end else if (!drop) begin
+    end else begin
       refuse_held <= 1'b0;
     end
   end
@@ -471,7 +471,7 @@
     if (!rst_rx_n) begin
       overflow_gray <= '0;
     end else if (count_step) begin
-      overflow_gray <= binary_to_gray(gray_to_binary(overflow_gray) + 4'd1);
+      overflow_gray <= binary_to_gray(gray_to_binary(overflow_gray) + {3'd0, drop} + {3'd0, refuse_held});
     end
   end
 
