diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -331,6 +331,8 @@
     "seven": [0, 0, 0, 1500, 1500, 1500, 0, 400],
     "slow": [0, 0, 0, 0, 0, 0, 0, 600],
     "slowest": [0, 0, 0, 0, 0, 0, 0, 2400],
+    "glow": [0, 0, 0, 0, 0, 0, 0, 1500],
+    "glare": [0, 0, 0, 0, 0, 0, 0, 9000],
 }
 
 
@@ -1094,6 +1096,113 @@
     return case
 
 
+def flat_sweep_maxima(panel, channels, sweeps):
+    # Registration of a pixel whose four taps hold its own channels gives exactly 4 x each channel.
+    spectra = [[panel.quantized[k][c] for k in range(model.COMPONENTS)] for c in range(model.CHANNELS)]
+    columns = [[panel.gram[k][j] for k in range(model.COMPONENTS)] for j in range(model.COMPONENTS)]
+    b = model.project([4 * value for value in channels], spectra)
+    residual = [value << model.RESIDUAL_FRACTION for value in b]
+    abundance = [0] * model.COMPONENTS
+    return [model.solver_sweep(residual, abundance, columns) for _ in range(sweeps)]
+
+
+def case_late_change():
+    case = Case("late_change", seed=141)
+    panel = standard_panel()
+    cap = 12
+    setup(case, [(panel, PANEL_STANDARD)], threshold=48, cap=cap, offsets=0, weights=sharp_weights())
+    case.read(model.ADDR_ID)
+    width = 16
+    line = width * model.BEAT_SPACING
+
+    solver_writes = []
+
+    def solver(threshold, shift, reserved=0):
+        case.idle_after_pixels()
+        value = threshold | (cap << 16) | (shift << 24) | reserved
+        solver_writes.append(case.write(model.ADDR_SOLVER, value))
+        case.read(model.ADDR_SOLVER)
+
+    def noisy(name):
+        return pixel_channels(case.rng, panel, COMPOSITIONS[name])
+
+    def frame(pattern):
+        cycle = max(case.access_cycle, case.pixel_cycle)
+        for y in range(3):
+            for x in range(width):
+                label, channels = pattern(x, y)
+                case.beat(cycle, x == 0 and y == 0, x == 0 and y > 0, label, channels)
+                case.pixels += 1
+                cycle += model.BEAT_SPACING
+        case.pixel_cycle = cycle
+        return cycle
+
+    # A flat 2 x 2 block ending at (7, 2), at the autofluorescence level that the locked stimulus
+    # holds. Its third sweep maximum is 94, just under the threshold of 48 shifted by 1, so under
+    # queue pressure it retires. The slow pixels give the refusals with m equal to T << SHIFT,
+    # which the coverage check below asks for.
+    level = 542
+    bound = [int(round(20 + level * value)) for value in panel.columns[7]]
+    assert flat_sweep_maxima(panel, bound, 3)[2] == 94, "the flat block's third sweep maximum moved"
+
+    def mixed(x, y):
+        if x in (6, 7) and y in (1, 2):
+            return 9, bound
+        if x == 12 and y == 1:
+            return 0, noisy("glow")
+        if (x + 5 * y) % 7 == 3:
+            return 0, noisy("slow")
+        return 1 + y, noisy("five")
+
+    def sparse_glare(x, y):
+        if x == 5 + 4 * y:
+            return 7, noisy("glare")
+        return 8, noisy("four")
+
+    def glaring(x, y):
+        if (x + y) % 3 == 0:
+            return 7, noisy("glare")
+        return 8, noisy("four")
+
+    # SHIFT 1, with an output stall over the end of line 0 that holds the lane and fills the queue
+    solver(48, 1)
+    end = frame(mixed)
+    case.ready(end - 2 * line - 300, 0)
+    case.ready(end - 2 * line, 1)
+
+    # SHIFT 7 and a threshold of 2, which refuse only the glare pixels
+    solver(2, 7)
+    frame(sparse_glare)
+
+    # SHIFT 7 with a threshold of 1024, so that T << SHIFT needs 18 bits. The reserved bits are
+    # written as ones and must read back as zero.
+    solver(1024, 7, reserved=0xF8C00000)
+    frame(glaring)
+
+    # back to the base rule
+    solver(48, 0)
+    end = frame(mixed)
+    case.ready(end - 2 * line - 300, 0)
+    case.ready(end - 2 * line, 1)
+
+    def coverage(result):
+        settings = result.statistics["settings"]
+        for key in ((0, 48), (1, 48), (7, 2), (7, 1024)):
+            assert settings.get(key, {}).get("early", 0), "no early retirement with SHIFT, THRESHOLD %s" % (key,)
+        for key in ((1, 48), (7, 2)):
+            assert settings[key].get("refused", 0), "nothing refused with SHIFT, THRESHOLD %s" % (key,)
+        assert settings[1, 48].get("refused at the bound", 0), "no refusal with m equal to T << SHIFT"
+        assert settings[1, 48].get("held", 0) and settings[0, 48].get("held", 0), "no lane held by the stall"
+        assert not settings[0, 48].get("refused", 0), "SHIFT 0 refused an early retirement"
+        for write in solver_writes:
+            busy = [(first, last) for first, last in result.statistics["lanes_occupied"]
+                    if first <= write + model.ACCESS_LATEST and write <= last]
+            assert not busy, "SOLVER written at %d while the lanes hold pixels" % write
+    case.checks.append(coverage)
+    case.finish()
+    return case
+
+
 ORDER_CAP = 12
 ORDER_TAIL = ("slow", "fast", "slow")
 STRANDED_SLOW = "slowest"
@@ -1105,16 +1214,20 @@
 CASES = [case_smoke, case_workload, case_backpressure, case_panel, case_registers, case_core_reset,
          case_port_resets, case_objects, case_edges, case_scrambled, case_stalls,
          lambda: case_dual_retire(rules=model.RELEASE_14_RULES),
-         lambda: case_dual_reuse(rules=model.RELEASE_14_RULES)]
+         lambda: case_dual_reuse(rules=model.RELEASE_14_RULES), case_late_change]
+
+# The late change alters the stimulus or the results of these cases only.
+LATE_CHANGE_CASES = ("registers", "core_reset", "port_resets", "late_change")
 
 
 # MAIN
 def write_cases(folder, names=None):
+    names = names or LATE_CHANGE_CASES
     os.makedirs(folder, exist_ok=True)
     summary = []
     for builder in CASES:
         case = builder()
-        if names and case.name not in names:
+        if case.name not in names:
             continue
         result = case.run()
         with open(os.path.join(folder, case.name + ".stim"), "w") as stim:
@@ -1136,6 +1249,9 @@
               "queue_max %d mean_sweeps %.2f kinds %s"
               % (case.name, case.lanes, result.end, case.pixels, pixel_beats, object_beats,
                  result.drops, result.queue_max, mean, dict(sorted(statistics["retire_kinds"].items()))))
+        if any(shift for shift, _ in statistics["settings"]):
+            for (shift, threshold), counts in sorted(statistics["settings"].items()):
+                print("%12s SHIFT %d THRESHOLD %5d %s" % ("", shift, threshold, dict(sorted(counts.items()))))
 
 
 def check(folder):
@@ -1208,8 +1324,9 @@
 
 def main():
     parser = argparse.ArgumentParser(description="Build the test cases from the reference model.")
-    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
-                                                      "..", "tests", "cases"))
+    # The default is taken from the working directory, because the patched copy of this script
+    # runs from the build folder while its cases stay in the checkout.
+    parser.add_argument("--out", default=os.path.join("tests", "cases", "late_change"))
     parser.add_argument("--check", action="store_true",
                         help="regenerate into a scratch folder and compare with --out")
     parser.add_argument("--case", action="append", help="build only this case")
--- a/model/horsham_sue_model.py
+++ b/model/horsham_sue_model.py
@@ -24,7 +24,7 @@
 RESIDUAL_BITS = 24
 RESIDUAL_FRACTION = 2       # kept residual bits below the abundance LSB
 
-ID_VALUE = 0x53550100
+ID_VALUE = 0x53550101
 SOLVER_RESET = 0x00080010
 
 ADDR_ID = 0x000
@@ -154,6 +154,7 @@
         self.panel = 0
         self.threshold = SOLVER_RESET & 0xFFFF
         self.cap = (SOLVER_RESET >> 16) & 0x3F
+        self.shift = (SOLVER_RESET >> 24) & 7
         self.offsets = 0
         self.weights = [(0, 0)] * CHANNELS
 
@@ -164,7 +165,7 @@
 # PIXELS
 class Pixel:
     __slots__ = ("index", "edge", "x", "y", "label", "frame", "parity", "record", "excluded", "panel",
-                 "new_line", "new_frame", "line", "line_start", "b", "residual", "abundance", "sweeps", "sweep_max", "frozen")
+                 "new_line", "new_frame", "line", "line_start", "b", "residual", "abundance", "sweeps", "sweep_max", "frozen", "refused")
 
     def __init__(self, **fields):
         for name, value in fields.items():
@@ -174,6 +175,7 @@
         self.sweeps = 0
         self.sweep_max = 0
         self.frozen = False
+        self.refused = False
 
     def start(self):
         self.residual = [value << RESIDUAL_FRACTION for value in self.b]
@@ -181,6 +183,7 @@
         self.sweeps = 0
         self.sweep_max = 0
         self.frozen = False
+        self.refused = False
 
 
 class Operation:
@@ -228,7 +231,8 @@
                            "reports": 0, "framing_errors": 0, "reused": 0,
                            "out_of_order": 0, "last_retired": -1, "held_panel": 0, "held_record": 0,
                            "held_line": 0, "panel_switches": 0, "lanes_occupied": [],
-                           "order_faults": 0, "idle_first": 0, "stranded": 0, "excluded": []}
+                           "order_faults": 0, "idle_first": 0, "stranded": 0, "excluded": [],
+                           "settings": {}}
         self.occupied_from = None
         self.reset_state(active_from=RESET_LATENCY)
 
@@ -294,6 +298,12 @@
         self.flush_pending = False
         self.flush_draining = False
 
+    def count_setting(self, name):
+        # retire counts for each SHIFT and THRESHOLD in use
+        key = (self.registers.shift, self.registers.threshold)
+        counts = self.statistics["settings"].setdefault(key, {})
+        counts[name] = counts.get(name, 0) + 1
+
     def step_count(self, n):
         return (n - self.active_from) % 16
 
@@ -324,6 +334,7 @@
         elif address == ADDR_SOLVER:
             registers.threshold = data & 0xFFFF
             registers.cap = (data >> 16) & 0x3F
+            registers.shift = (data >> 24) & 7
         elif address == ADDR_CLEAR:
             if data & 1:
                 self.drop_count = 0
@@ -351,7 +362,7 @@
         if address == ADDR_CONTROL:
             return registers.panel
         if address == ADDR_SOLVER:
-            return registers.threshold | (registers.cap << 16)
+            return registers.threshold | (registers.cap << 16) | (registers.shift << 24)
         if address == ADDR_STATUS:
             ready = 1 if n >= self.clear_end else 0
             return (ready | (int(self.flush_busy()) << 1) | (int(self.framing) << 2)
@@ -574,6 +585,7 @@
             registers = self.registers
             threshold = registers.threshold
             cap = registers.effective_cap()
+            shift = registers.shift
             room = FIFO_DEPTH - fifo_length >= lanes
             retired = []
             for l in range(lanes):
@@ -585,8 +597,15 @@
                         pixel.sweep_max = solver_sweep(pixel.residual, pixel.abundance, gram)
                         pixel.sweeps += 1
                     converged = pixel.sweep_max < threshold
-                    condition = (converged or pixel.sweeps >= cap
-                                 or (pixel.sweeps >= 3 and waiting >= 3))
+                    pressure = pixel.sweeps >= 3 and waiting >= 3
+                    near_converged = shift == 0 or pixel.sweep_max < (threshold << shift)
+                    condition = converged or pixel.sweeps >= cap or (pressure and near_converged)
+                    if pressure and not condition:
+                        if pixel.sweep_max == threshold << shift:
+                            self.count_setting("refused at the bound")
+                        if not pixel.refused:
+                            pixel.refused = True
+                            self.count_setting("refused")
                     # A held lane does not step. It retests with its held s and m and resumes
                     # sweeping if the test no longer passes.
                     if condition and not result_full[l] and room:
@@ -601,6 +620,7 @@
                         kind = "converged" if converged else ("early" if early else "capped")
                         statistics = self.statistics
                         statistics["retire_kinds"][kind] = statistics["retire_kinds"].get(kind, 0) + 1
+                        self.count_setting(kind + (" after refusal" if pixel.refused else ""))
                         statistics["sweeps"].append(pixel.sweeps)
                         if pixel.index < statistics["last_retired"]:
                             statistics["out_of_order"] += 1
@@ -610,6 +630,7 @@
                     elif condition:
                         pixel.frozen = True
                         self.statistics["frozen_edges"] += 1
+                        self.count_setting("held")
                     else:
                         pixel.frozen = False
                 if self.lanes[l] is None and staging_now[l] is not None:
