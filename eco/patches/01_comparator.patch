--- a/rtl/ddc_comparator.sv
+++ b/rtl/ddc_comparator.sv
@@ -83,8 +83,8 @@
   assign limit_low = -limit;
 
   always_ff @(posedge clk) begin
-    flag_even_q      <= (residual_even_q > limit) || (residual_even_q < limit_low);
-    flag_odd_q       <= (residual_odd_q > limit) || (residual_odd_q < limit_low);
+    flag_even_q      <= (residual_even_q >= limit) || (residual_even_q <= limit_low);
+    flag_odd_q       <= (residual_odd_q >= limit) || (residual_odd_q <= limit_low);
     magnitude_even_q <= residual_even_q[13] ? 13'(-residual_even_q) : residual_even_q[12:0];
     magnitude_odd_q  <= residual_odd_q[13] ? 13'(-residual_odd_q) : residual_odd_q[12:0];
   end
