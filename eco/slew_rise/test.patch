diff --git a/design.json b/design.json
index c7fcbda..0154427 100644
--- a/design.json
+++ b/design.json
@@ -70,7 +70,8 @@
       "+test=reset_apb",
       "+test=reset_both",
       "+test=shift",
-      "+test=status"
+      "+test=status",
+      "+test=slew_rise"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/model/ltm_model.py b/model/ltm_model.py
index 39351f2..7282435 100644
--- a/model/ltm_model.py
+++ b/model/ltm_model.py
@@ -208,7 +208,10 @@ def current_target(peak, level, min_level):
 
 
 def slew(current, target, shift):
-    return current + ((target - current) >> shift)
+    step = (target - current) >> shift
+    if step == 0 and target > current:
+        step = 1
+    return current + step
 
 
 def global_gain(currents, gain_max):
diff --git a/model/make_cases.py b/model/make_cases.py
index c0651d3..7fdff19 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -369,11 +369,47 @@ def case_preset(zone_cols):
     return records
 
 
+def peak_frame(regs, peaks, seed):
+    config = ltm.Config.from_registers(regs)
+    rng = random.Random(seed)
+    lines = [[tuple(rng.randint(0, 900) for _ in range(3)) for _ in range(config.width)]
+             for _ in range(config.height)]
+    lines[rng.randrange(config.height)][rng.randrange(config.width)] = peaks
+    return lines
+
+
+def case_slew_rise(zone_cols):
+    # With CLIP_COUNT = 1 the white level lies above the brightest pixel, and
+    # MIN_LEVEL lies below every peak, so each target is its color's peak.
+    # Red and green rise by less than 2^SLEW_SHIFT while blue falls. At shift 7
+    # red starts 127 codes short and its target is then brought down, so the
+    # rise ends within the case. The last frame rises by 2048, 2 and 4 codes
+    # at shift 0.
+    plan = (
+        (0, (2000, 1500, 1200)),
+        (1, (2001, 1501, 1197)),
+        (2, (2004, 1503, 1190)),
+        (2, (2004, 1503, 1190)),
+        (2, (2004, 1503, 1190)),
+        (7, (2131, 1506, 1180)),
+        (7, (2006, 1506, 1180)),
+        (7, (2006, 1506, 1180)),
+        (0, (4054, 1508, 1194)),
+    )
+    records = []
+    for n, (shift, peaks) in enumerate(plan):
+        regs = small_grid(zone_cols, min_level=256, clip_count=1, gain_max=16383, slew_shift=shift)
+        lines = peak_frame(regs, peaks, seed=41 + n)
+        records.append(Record(regs, serialize(lines, CONFIG_GAP if n == 0 else BLANK)))
+    return records
+
+
 CASES = {
     "workload": case_workload,
     "frames": case_frames,
     "reset": case_reset,
     "preset": case_preset,
+    "slew_rise": case_slew_rise,
 }
 
 
diff --git a/model/test_model.py b/model/test_model.py
index 832f121..1b067ec 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -74,11 +74,47 @@ class Solver(unittest.TestCase):
 
     def test_slew(self):
         self.assertEqual(ltm.slew(4095, 3000, 1), 3547)
-        self.assertEqual(ltm.slew(1000, 1003, 2), 1000)
+        self.assertEqual(ltm.slew(1000, 1003, 2), 1001)
         self.assertEqual(ltm.slew(1003, 1000, 2), 1002)
         self.assertEqual(ltm.slew(1024, 256, 3), 928)
         self.assertEqual(ltm.slew(4095, 512, 0), 512)
 
+    def test_slew_rise(self):
+        # rises below 2^shift step by one code
+        for shift in (1, 2, 3, 5, 7):
+            top = (1 << shift) - 1
+            self.assertEqual(ltm.slew(1000, 1001, shift), 1001)
+            self.assertEqual(ltm.slew(1000, 1000 + top, shift), 1001)
+            self.assertEqual(ltm.slew(0, top, shift), 1)
+            self.assertEqual(ltm.slew(4095 - top, 4095, shift), 4096 - top)
+            self.assertEqual(ltm.slew(1000, 1000 + (1 << shift), shift), 1001)
+            self.assertEqual(ltm.slew(1000, 1000 + 2 * (1 << shift), shift), 1002)
+
+        # shift 0, falling and equal codes as before
+        self.assertEqual(ltm.slew(1000, 1001, 0), 1001)
+        self.assertEqual(ltm.slew(1000, 3048, 0), 3048)
+        self.assertEqual(ltm.slew(0, 4095, 0), 4095)
+        for shift in range(8):
+            self.assertEqual(ltm.slew(1000, 1000, shift), 1000)
+            self.assertEqual(ltm.slew(0, 0, shift), 0)
+            self.assertEqual(ltm.slew(4095, 4095, shift), 4095)
+            self.assertEqual(ltm.slew(1001, 1000, shift), 1000)
+            self.assertEqual(ltm.slew(1000 + (1 << shift), 1000, shift), 1000 + (1 << shift) - 1)
+        self.assertEqual(ltm.slew(4095, 0, 0), 0)
+        self.assertEqual(ltm.slew(4095, 0, 7), 4063)
+        self.assertEqual(ltm.slew(1127, 1000, 7), 1126)
+        self.assertEqual(ltm.slew(1000, 1127, 7), 1001)
+        self.assertEqual(ltm.slew(1000, 1128, 7), 1001)
+        self.assertEqual(ltm.slew(1000, 1256, 7), 1002)
+
+    def test_slew_reaches_target(self):
+        for shift in range(8):
+            for start, target in ((1000, 1001), (1000, 1000 + (1 << shift) - 1), (1000, 1300), (300, 0)):
+                current = start
+                for _ in range(abs(target - start)):
+                    current = ltm.slew(current, target, shift)
+                self.assertEqual(current, target)
+
     def test_targets_and_gain(self):
         self.assertEqual(ltm.current_target(3890, 3872, 512), 3872)
         self.assertEqual(ltm.current_target(100, 3872, 512), 512)
diff --git a/tb/ltm_tb.sv b/tb/ltm_tb.sv
index 797bdf1..ab8ddcc 100644
--- a/tb/ltm_tb.sv
+++ b/tb/ltm_tb.sv
@@ -845,6 +845,8 @@ module ltm_tb;
         target = record_word(n, 5)[27:16];
       step = $signed({1'b0, target}) - $signed({1'b0, code[c]});
       step = step >>> record_word(n, 8)[18:16];
+      if (step == 13'sd0 && target > code[c])
+        step = 13'sd1;
       code[c] = code[c] + 12'(step);
       if (int'(code[c]) > largest)
         largest = int'(code[c]);
@@ -907,6 +909,14 @@ module ltm_tb;
       fail($sformatf("latency varies from %0d to %0d core cycles", latency_min, latency_max));
   endtask
 
+  // every strobe and every checked record carries the codes of the case
+  task automatic test_slew_rise();
+    load_case("slew_rise");
+    replay_case();
+    if (outputs != int'(case_info[4]))
+      fail($sformatf("%0d output pixels, case expects %0d", outputs, case_info[4]));
+  endtask
+
   task automatic test_frames();
     load_case("frames");
     replay_case();
@@ -1716,6 +1726,7 @@ module ltm_tb;
       "reset_both": watchdog_us = 300;
       "shift":      watchdog_us = 100;
       "status":     watchdog_us = 250;
+      "slew_rise":  watchdog_us = 300;
       default:      watchdog_us = 10;
     endcase
     repeat (watchdog_us) #1000.0;
@@ -1738,6 +1749,7 @@ module ltm_tb;
       "reset_both": test_reset_both();
       "shift":      test_shift();
       "status":     test_status();
+      "slew_rise":  test_slew_rise();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
     drain();
