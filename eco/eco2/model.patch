--- a/model/coypu_model.py
+++ b/model/coypu_model.py
@@ -17,9 +17,10 @@
 COEF_SHIFT = 12
 
 # Register values after a core reset. Bit 0 of ID shows the roll-off, bit 1 a
-# curve that resets to unity gain (ECO 1 of the final drop).
+# curve that resets to unity gain (ECO 1 of the final drop), bit 2 the ERROR
+# bit START_DISABLED (ECO 2 of the speed grade).
 ID_BASE = 0x434F4400
-ID_FINAL = 0x434F4403
+ID_FINAL = 0x434F4407
 CURVE_RESET = 0x00004000
 CURVE_SEGMENTS = 16
 
@@ -174,13 +175,15 @@
         self.hole_count = 0
         self.start_count = 0
         self.aline_count = 0
-        self.errors = {"start_in_aline": 0, "hole": 0, "stray_beat": 0}
+        self.errors = {"start_in_aline": 0, "hole": 0, "stray_beat": 0, "start_disabled": 0}
 
     def step(self, valid, start, data_i, data_q, regs):
         if self.beat is None:
             if not (regs["enable"] and start):
                 if regs["enable"] and valid:
                     self.errors["stray_beat"] = 1
+                if start and not regs["enable"]:
+                    self.errors["start_disabled"] = 1
                 return IDLE_BEAT
             self.beat = 0
             self.aline_count = (self.aline_count + 1) & 0xFFFFFFFF
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -307,6 +307,48 @@
     check(found[1][1] == m.run_aline(*alines[1], TABLES, win_page=1, fold=100), "setting not taken at the next start")
 
 
+# Starts while disabled (ECO 2 of the speed grade)
+
+def test_start_disabled():
+    alines = s.test_alines()
+
+    # Flag a start while disabled, whatever in_valid is
+    for valid in (0, 1):
+        pins = [idle_pins(), (valid, 1, (5,) * 4, (5,) * 4), idle_pins()]
+        result = m.run_stream(pins, TABLES, {"enable": 0})
+        check(result.stats["start_disabled"] == 1 and not output_alines(result),
+              "start with in_valid %d while disabled: %r" % (valid, result.stats))
+
+    # Leave it clear for starts while enabled, misplaced ones included
+    pins = aline_pins(alines[0], start_beats=(0, 50)) + aline_pins(alines[1])
+    result = m.run_stream(pins, TABLES, {"enable": 1})
+    check(result.stats["start_disabled"] == 0 and result.stats["start_in_aline"] == 1,
+          "starts while enabled: %r" % result.stats)
+
+    # A start inside an A-line after ENABLE is cleared is misplaced only
+    pins = aline_pins(alines[0], start_beats=(0, 50))
+    result = m.run_stream(pins, TABLES, events={10: {"enable": 0}})
+    check(len(output_alines(result)) == 1 and result.stats["start_disabled"] == 0
+          and result.stats["start_in_aline"] == 1, "start inside an A-line after disabling: %r" % result.stats)
+
+    # The framer sees ENABLE = 0 in the cycle of the enabling write, 1 after it
+    write = 20
+    pins = [idle_pins()] * (write - 1) + aline_pins(alines[0])
+    result = m.run_stream(pins, TABLES, {"enable": 0}, events={write: {"enable": 1}})
+    check(not output_alines(result) and result.stats["start_disabled"] == 1,
+          "start in the cycle of the enabling write: %r" % result.stats)
+    pins = [idle_pins()] * write + aline_pins(alines[0])
+    result = m.run_stream(pins, TABLES, {"enable": 0}, events={write: {"enable": 1}})
+    check(len(output_alines(result)) == 1 and result.stats["start_disabled"] == 0,
+          "start in the cycle after the enabling write: %r" % result.stats)
+
+    # The cycle of a clearing write still accepts
+    pins = [idle_pins()] * (write - 1) + aline_pins(alines[0])
+    result = m.run_stream(pins, TABLES, {"enable": 1}, events={write: {"enable": 0}})
+    check(len(output_alines(result)) == 1 and result.stats["start_disabled"] == 0,
+          "start in the cycle of the disabling write: %r" % result.stats)
+
+
 # Roll-off
 
 def test_rolloff():
@@ -354,7 +396,7 @@
 
 def test_reset_curve():
     check(m.id_value("base") == 0x434F4400, "base ID 0x%08X" % m.id_value("base"))
-    check(m.id_value("final") == 0x434F4403, "final drop ID 0x%08X" % m.id_value("final"))
+    check(m.id_value("final") == 0x434F4407, "ID of the speed grade after ECO 2 0x%08X" % m.id_value("final"))
     curve = m.reset_curve()
     check(curve == [0x00004000] * 16, "curve reset value %r" % curve)
     check(all(m.rolloff_gain(curve, d) == 16384 for d in range(m.POINTS)), "reset curve gain other than 1.0")
