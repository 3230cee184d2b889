--- a/model/coypu_model.py
+++ b/model/coypu_model.py
@@ -16,6 +16,13 @@
 ACC_W = 22
 COEF_SHIFT = 12
 
+# Register values after a core reset. Bit 0 of ID shows the roll-off, bit 1 a
+# curve that resets to unity gain (ECO 1 of the final drop).
+ID_BASE = 0x434F4400
+ID_FINAL = 0x434F4403
+CURVE_RESET = 0x00004000
+CURVE_SEGMENTS = 16
+
 DEFAULT_SETTINGS = {
     "enable": 1,
     "cal_enable": 0,
@@ -350,6 +357,14 @@
 
 # Roll-off
 
+def id_value(revision):
+    return ID_BASE if revision == "base" else ID_FINAL
+
+
+def reset_curve():
+    return [CURVE_RESET] * CURVE_SEGMENTS
+
+
 def rolloff_gain(curve, d):
     word = curve[d >> 5]
     base = word & 0xFFFF
@@ -360,6 +375,10 @@
 def rolloff(beats, curve, enable):
     if not enable:
         return beats
+
+    # Unloaded curve, as after a core reset
+    if curve is None:
+        curve = reset_curve()
     result = []
     for j in range(BEATS):
         lanes = []
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,8 +1,10 @@
 #!/usr/bin/env python3
 # Test case generator
 
+import filecmp
 import os
 import sys
+import tempfile
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
@@ -259,8 +261,9 @@
     print("  limits.svh")
 
 
-# Roll-off cases: every A-line under both curves, and the roll-off stimulus also
-# with the roll-off off, each under settings sets 0 and 1
+# Roll-off cases: every A-line under both curves and under the curve after a
+# core reset, and the roll-off stimulus also with the roll-off off, each under
+# settings sets 0 and 1
 
 ROLLOFF_SETS = (0, 1)
 
@@ -318,8 +321,9 @@
     curves = [s.curve_words(curve) for curve in s.ROLLOFF_CURVES]
     extra = s.rolloff_alines(tables)
     sources = alines + extra
+    reset_index = len(curves) + 1
     cases = []
-    for curve in range(len(curves) + 1):
+    for curve in range(reset_index + 1):
         for a in range(len(sources)):
             if curve == 0 and a < len(alines):
                 continue
@@ -332,7 +336,13 @@
         beats_i, beats_q = sources[a]
         settings = s.SETTINGS_SETS[set_index]
         beats = m.run_aline(beats_i, beats_q, tables, **settings)
-        if curve:
+        if curve == reset_index:
+            # Leave the curve unloaded, which must return every sample unchanged
+            unity = m.run_aline(beats_i, beats_q, tables, rolloff_enable=1, **settings)
+            if unity != beats:
+                raise SystemExit("the curve after a core reset changed A-line %d under set %d" % (a, set_index))
+            beats = unity
+        elif curve:
             reached |= rolloff_events(beats, curves[curve - 1])
             beats = m.run_aline(beats_i, beats_q, tables, rolloff_enable=1, curve=curves[curve - 1], **settings)
         expected.extend(output_word(beat) for beat in beats)
@@ -355,8 +365,10 @@
         "",
         "// Stimulus A-lines NUM_ALINES and up come from rolloff_alines_in.hex. Curve n",
         "// fills lines 16n-16 to 16n-1 of rolloff_curves.hex, one ROLLOFF_CURVE word a line.",
+        "// Curve ROLLOFF_RESET_CURVE is the reset value, 0x%08X in every register." % m.CURVE_RESET,
         "localparam int NUM_ROLLOFF_ALINES = %d;" % len(extra),
         "localparam int NUM_CURVES = %d;" % len(curves),
+        "localparam int ROLLOFF_RESET_CURVE = %d;" % reset_index,
         "localparam int NUM_ROLLOFF_CASES = %d;" % len(cases),
         "",
         "// Stimulus A-line, settings set and curve of each case, curve 0 with the roll-off off",
@@ -369,5 +381,27 @@
     print("  rolloff.svh")
 
 
+# Generate into a scratch folder and compare with the committed cases
+
+def check():
+    global CASES
+    committed = CASES
+    with tempfile.TemporaryDirectory() as scratch:
+        CASES = scratch
+        try:
+            main()
+        finally:
+            CASES = committed
+        generated = sorted(os.listdir(scratch))
+        _, differ, missing = filecmp.cmpfiles(committed, scratch, generated, shallow=False)
+    extra = sorted(set(os.listdir(committed)) - set(generated))
+    for name in differ + missing:
+        print("differs from the model: tests/cases/%s" % name)
+    for name in extra:
+        print("not made by the model: tests/cases/%s" % name)
+    print("%d of %d case files equal the model's" % (len(generated) - len(differ) - len(missing), len(generated)))
+    return 1 if differ or missing or extra else 0
+
+
 if __name__ == "__main__":
-    sys.exit(main())
+    sys.exit(check() if sys.argv[1:] == ["--check"] else main())
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -350,6 +350,29 @@
     check(m.rolloff(odd, curve, 1)[24][0] == (2, -1), "half rounded other than up")
 
 
+# Curve and ID after a core reset
+
+def test_reset_curve():
+    check(m.id_value("base") == 0x434F4400, "base ID 0x%08X" % m.id_value("base"))
+    check(m.id_value("final") == 0x434F4403, "final drop ID 0x%08X" % m.id_value("final"))
+    curve = m.reset_curve()
+    check(curve == [0x00004000] * 16, "curve reset value %r" % curve)
+    check(all(m.rolloff_gain(curve, d) == 16384 for d in range(m.POINTS)), "reset curve gain other than 1.0")
+
+    # Pass full-scale and odd values unchanged
+    values = [(-32768, 32767), (-1, 1), (0, -12345), (32767, -32768), (3, -3)]
+    beats = [[values[(j + l) % 5] for l in range(m.LANES)] for j in range(m.BEATS)]
+    check(m.rolloff(beats, None, 1) == beats, "unloaded curve changed a sample")
+
+    # Every stimulus A-line leaves as it would with the roll-off off, also through the stream
+    for aline in s.test_alines() + s.rolloff_alines(TABLES):
+        check(m.run_aline(*aline, TABLES, rolloff_enable=1) == m.run_aline(*aline, TABLES),
+              "unloaded curve changed an A-line")
+    pins = aline_pins(s.rolloff_alines(TABLES)[0])
+    final = output_alines(m.run_stream(pins, TABLES, {"rolloff_enable": 1}, revision="final"))
+    check(final[0][1] == m.run_aline(*s.rolloff_alines(TABLES)[0], TABLES), "unloaded curve changed the stream")
+
+
 # Tables
 
 def test_tables():
