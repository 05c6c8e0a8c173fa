--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -687,10 +687,156 @@
     return [value] * km.LINE_PIXELS
 
 
+# ------------------------------------------------------------------------------
+# Threshold boundaries
+# ------------------------------------------------------------------------------
+
+BOUNDARY_THRESHOLDS = ((0, 106, 255), (0, 149, 255))
+BOUNDARY_BIAS       = ((0, 15, -15), (32, 33, -33), (0, 1, -1))
+BOUNDARY_SHIFT      = 10
+BOUNDARY_KERNEL     = 4
+
+
+def boundary_offsets(threshold):
+    return (0, 1) if threshold == 0 else (-1, 0, 1)
+
+
+def pixel_pair(difference, base):
+    """Captured and rendered pixel whose difference is given."""
+    low = base % (256 - abs(difference))
+    if difference >= 0:
+        return low + difference, low
+    return low, low - difference
+
+
+def boundary_line(beam, bias, b_line, threshold):
+    """Pixels of a pass-through line whose loop at k = 10 ends at b_line.
+
+    Every residual of a line has the fractional bits (-b_line) mod 16, so
+    a line reaches only the boundary magnitudes whose residual r makes
+    r + b_line a multiple of 16. Each of them gets a pair of its own in
+    each lane, and every other pair steers the bias back to b_line.
+    """
+    tests = []
+    for sign in (1, -1):
+        for offset in boundary_offsets(threshold):
+            total = sign * (16 * threshold + offset) + b_line
+            if total % 16 == 0 and abs(total) <= 16 * 255 and total // 16 not in tests:
+                tests.append(total // 16)
+    slots = {}
+    for difference in tests:
+        for lane in (0, 1):
+            slots[20 + 40 * len(slots)] = (difference, lane)
+
+    captured = []
+    rendered = []
+    for pair in range(km.LINE_BEATS):
+        if pair in slots:
+            difference, lane = slots[pair]
+            differences = [0, 0]
+            differences[lane] = difference
+        else:
+            step = min(max(b_line - bias + (bias >> (BOUNDARY_SHIFT - 1)), -2), 2)
+            total = 64 * step if step >= 0 else 64 * step + 63
+            differences = [total // 2, total - total // 2]
+        pixels = [pixel_pair(differences[lane], 37 * pair + 97 * lane + 11 * beam) for lane in (0, 1)]
+        captured += [pixels[0][0], pixels[1][0]]
+        rendered += [pixels[0][1], pixels[1][1]]
+        bias = km.loop_step(bias, pixels[0][0], pixels[1][0], pixels[0][1], pixels[1][1],
+                            BOUNDARY_SHIFT)
+    if bias != b_line:
+        raise km.Unspecified("boundary line of beam %d ends at bias %d, not %d" % (beam, bias, b_line))
+    return rendered, captured
+
+
+def boundary_lines(case, cycle):
+    """Both beams through each boundary threshold, three lines per threshold.
+
+    The first enabled line starts from the initial bias, and every line
+    then steers the loop to its own b_line.
+    """
+    number = [100, 200]
+    bias = [0, 0]
+
+    # one disabled line, so that the next enable loads the initial bias
+    off = settings(0, 0, BOUNDARY_SHIFT, 0)
+    cmd = case.write(cycle, update_frame(beam0=off, beam1=off))
+    start = landing(cmd) + km.NEAR_MARGIN + 10
+    for beam in (0, 1):
+        case.line(beam, start + 31 * beam, number[beam], BOUNDARY_KERNEL, flat_line(90), flat_line(90))
+        number[beam] += 1
+
+    for group, b_lines in enumerate(BOUNDARY_BIAS):
+        beams = [settings(1, BOUNDARY_THRESHOLDS[beam][group], BOUNDARY_SHIFT, 0) for beam in (0, 1)]
+        cmd = case.write(start + 1, update_frame(beam0=beams[0], beam1=beams[1]))
+        start = landing(cmd) + km.NEAR_MARGIN + 10
+        for i, b_line in enumerate(b_lines):
+            for beam in (0, 1):
+                rendered, captured = boundary_line(beam, bias[beam], b_line,
+                                                   BOUNDARY_THRESHOLDS[beam][group])
+                case.line(beam, start + i * GAPLESS + 31 * beam, number[beam], BOUNDARY_KERNEL,
+                          rendered, captured)
+                number[beam] += 1
+                bias[beam] = b_line
+        start += (len(b_lines) - 1) * GAPLESS
+    return start + GAPLESS
+
+
+def boundary_cases(case):
+    """Exits unless the run's lines reach every boundary case under the model's b_line."""
+    result = case.result
+    if len(result.worlds) != 1:
+        sys.exit("%s: boundary cases need one timing world, found %d" % (case.name, len(result.worlds)))
+    world = result.worlds[0]
+    wanted = set()
+    for beam in (0, 1):
+        for threshold in BOUNDARY_THRESHOLDS[beam]:
+            for offset in boundary_offsets(threshold):
+                for lane in (0, 1):
+                    for sign in (1, -1):
+                        wanted.add((beam, lane, sign, offset, threshold))
+
+    reached = set()
+    for line in result.lines:
+        if line.status != "done" or (line.beam, line.number) in result.ignore:
+            continue
+        applied = line.start + km.APPLY_SPREAD + 1
+        enable = km.history_value(world.history[(line.beam, "en")], applied, applied)
+        threshold = km.history_value(world.history[(line.beam, "thr")], applied, applied)
+        if enable != 1 or threshold not in BOUNDARY_THRESHOLDS[line.beam]:
+            continue
+        settled = line.end + km.BLINE_SPREAD + 1
+        b_line = km.history_value(world.history[(line.beam, "bline")], settled, settled)
+        captured = []
+        rendered = []
+        for captured_data, rendered_data in zip(line.captured, line.rendered):
+            captured += [captured_data & 0xFF, captured_data >> 8]
+            rendered += [rendered_data & 0xFF, rendered_data >> 8]
+        modeled = km.edge_model(rendered, world.table[line.kernel])
+        for column in range(km.LINE_PIXELS):
+            residual = km.residual(captured[column], modeled[column], b_line)
+            offset = abs(residual) - 16 * threshold
+            if offset not in boundary_offsets(threshold):
+                continue
+            # a residual of 0 is both signs' case at threshold 0
+            for sign in (1, -1):
+                if residual * sign >= 0:
+                    reached.add((line.beam, column % 2, sign, offset, threshold))
+
+    missing = sorted(wanted - reached)
+    print("%-12s boundary cases %d of %d reached (beam, lane, sign, offset, threshold)"
+          % (case.name, len(wanted & reached), len(wanted)))
+    if missing:
+        sys.exit("%s: boundary cases not reached: %s" % (case.name, missing))
+
+
 def case_limits():
     case = Case("limits", 707, [
         "bias saturation at both ends, residual peak 6128, thresholds 0 and 255, k of 3 and 10",
         "and out of range 0 and 15, a run of 1024 columns and 512 runs on one line (lossy mode),",
+        "then magnitudes 16t - 1, 16t and 16t + 1 (0 and 1 at t = 0) in both lanes and signs",
+        "of both beams at t of 0, 106 (beam 0) or 149 (beam 1) and 255, b_line 0, 1 and 15",
+        "modulo 16 of both signs, steered by the pixel pairs at k = 10 under kernel set 4,",
         "then beam 1 alone with m_defect_tready low over its line end",
     ])
     case.add(0, "M", 1)
@@ -746,16 +892,18 @@
     for p in phase[2:]:
         case.read(p + 800)
     case.read(end + 200)
+    quiet = boundary_lines(case, case.ring_free)
 
     # beam 1 alone over a line end with m_defect_tready low, so that its overflow
     # record waits while the output stage is full and beam 0 holds none
-    cmd = case.write(0, update_frame(beam1=settings(1, 12, 4, 0)), beams=(1,))
+    cmd = case.write(quiet, update_frame(beam1=settings(1, 12, 4, 0)), beams=(1,))
     t = landing(cmd) + km.NEAR_MARGIN + 10
     case.image_line(1, t, 180 + count, 0, -2, random_defects(case.rng, 40))
     end = t + GAPLESS
     case.add(end - 100, "T", 0)
     case.add(end + 1000, "T", 1)
     case.finish(end + 1100)
+    boundary_cases(case)
     return case
 
 
