Refusal counted at its own edge, so a refusal and a drop in one cycle move the count two steps

--- a/rtl/port_rx.sv
+++ b/rtl/port_rx.sv
@@ -464,14 +464,14 @@
     end
   end
 
-  assign count_step = drop || refuse_held;
+  assign count_step = drop || refuse;
 
   // count dropped and refused frames in Gray code, cleared only by reset
   always_ff @(posedge rx_clk_frame or negedge rst_rx_n) begin
     if (!rst_rx_n) begin
       overflow_gray <= '0;
     end else if (count_step) begin
-      overflow_gray <= binary_to_gray(gray_to_binary(overflow_gray) + 4'd1);
+      overflow_gray <= binary_to_gray(gray_to_binary(overflow_gray) + {3'd0, drop} + {3'd0, refuse});
     end
   end
 
