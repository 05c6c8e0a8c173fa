--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -288,8 +288,14 @@
                     count checked), dropped-run counts cleared by a status clear of 2047
 ``limits``          bias saturation at 2047 and -2048, residual peak 6128, thresholds 0
                     and 255, k of 3 and 10 and out of range 0 and 15, a run of 1,024
-                    columns and 512 runs on one line (``M 1``), then an overflow record
-                    of beam 1 alone that waits while the output stage is full
+                    columns and 512 runs on one line (``M 1``). Then the boundaries of the
+                    threshold test, with residuals of either sign in both lanes of both
+                    beams whose magnitudes are 16t - 1, 16t and 16t + 1 (0 and 1 at
+                    t = 0), at t of 0, 106 (beam 0) or 149 (beam 1) and 255. Their lines
+                    have b_line of 0, 1 and 15 modulo 16 and of both signs, steered by the
+                    pixel pairs at k = 10 under the pass-through kernel set 4, and the
+                    generator fails unless all 64 cases are reached. Last, an overflow
+                    record of beam 1 alone that waits while the output stage is full
 ``directed``        first part: ``ring_clk`` first rising 35 ns late (``S 35``), after
                     the core has left its start-up reset and sampled the settings
                     request low for some cycles. Lines of both beams with black rendered
