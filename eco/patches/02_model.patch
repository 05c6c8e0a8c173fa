--- a/model/kindula_model.py
+++ b/model/kindula_model.py
@@ -94,7 +94,7 @@
     peak = 0
     for i in range(len(captured)):
         e = abs(residual(captured[i], modeled[i], b_line))
-        if e > 16 * threshold:
+        if e >= 16 * threshold:
             if start is None:
                 start = i
                 peak = 0
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -55,7 +55,10 @@
     checks.append(("residual peak", km.residual(255, 0, -2048), 6128))
     runs = km.line_runs([0, 10, 10, 0, 10], [0, 0, 0, 0, 0], 0, 9)
     checks.append(("runs found", runs, [(1, 2, 160), (4, 1, 160)]))
-    checks.append(("threshold is exclusive", km.line_runs([10], [0], 0, 10), []))
+    checks.append(("threshold is inclusive", km.line_runs([10], [0], 0, 10), [(0, 1, 160)]))
+    checks.append(("below threshold", km.line_runs([10], [0], 1, 10), []))
+    checks.append(("negative at threshold", km.line_runs([0], [10], 0, 10), [(0, 1, 160)]))
+    checks.append(("threshold 0 flags all", km.line_runs([5, 5], [5, 5], 0, 0), [(0, 2, 0)]))
 
     # records (section 4.1)
     checks.append(("defect record", km.defect_record(1, 300, 1023, 1024, 6128),
