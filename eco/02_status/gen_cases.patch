# =============================================================================
# gen_cases.patch
# Cases of the hand-over and queue level parts
# =============================================================================

--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -363,6 +363,34 @@
     case.write()
 
 
+def kernel_busy_handover():
+    generator = random.Random(1313)
+    case = Case("kernel_busy_handover")
+    base = case.add_set(km.RADIUS_SQ_MAX, KB)
+    small = case.add_set(0x4000, KB)
+    origin = (120, 200)
+    outside = km.pack_sample(0, 0, 0x1000, 0x1000)
+
+    # Two beats, three samples in bin 40, TLAST on the second
+    lone = km.beats_from_samples(random_tile_words(generator, origin, 3, [40]))
+    case.add_tile(lone, origin, base, small)
+
+    # Closed at 512 beats, with two samples kept and the rest outside the
+    # region, so that the tile computes as fast as the one above. The beat
+    # after it carries TLAST and ends the discard that follows FLUSH.
+    kept = random_tile_words(generator, origin, 2, [40])
+    lost = km.beats_from_samples(kept + [outside] * (2 * km.MAX_BEATS - 2))
+    lost[-1].last = False
+    case.add_tile(lost, origin, base, small)
+    case.beats.extend(km.beats_from_samples([outside, outside]))
+
+    # The radius written during the tile must change its words.
+    for beats in (lone, lost):
+        tile = km.load_tile(beats, origin)
+        assert km.grid_words(tile, *case.kernel_sets[base]) != km.grid_words(tile, *case.kernel_sets[small])
+    case.write()
+
+
 def core_reset():
     generator = random.Random(808)
     case = Case("core_reset")
@@ -388,6 +416,19 @@
     case.write()
 
 
+def core_reset_level():
+    generator = random.Random(1414)
+    case = Case("core_reset_level")
+    case.add_set(km.RADIUS_SQ_MAX, KB)
+
+    # One-sample tiles for 1, 3 and 5 ORIGIN writes ahead of a core reset
+    # between cfg edges, and as many ahead of one on a cfg edge
+    for index in range(18):
+        origin = (30 + 12 * index, 470)
+        case.add_tile(km.beats_from_samples(random_tile_words(generator, origin, 1)), origin)
+    case.write()
+
+
 def cfg_reset():
     generator = random.Random(909)
     case = Case("cfg_reset")
@@ -504,8 +545,8 @@
 
 def main():
     CASES.mkdir(exist_ok=True)
-    for build in (workload, random_run, sparse, errors, framing, backpressure, kernel_busy, core_reset,
-                  cfg_reset, phases, arith, back_to_back):
+    for build in (workload, random_run, sparse, errors, framing, backpressure, kernel_busy, kernel_busy_handover,
+                  core_reset, core_reset_level, cfg_reset, phases, arith, back_to_back):
         build()
 
 
