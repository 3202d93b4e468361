diff --git a/model/generate_cases.py b/model/generate_cases.py
index d69387b..5c78577 100644
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -15,7 +15,7 @@ from tributary_model import (
     epoch_latency,
     lms_pass,
     pack_complex,
-    pack_dac,
+    port_words,
     saturate,
     to_signed,
 )
@@ -155,7 +155,7 @@ def write_hex(directory, name, values, digits):
 
 
 def write_dac(directory, name, trace):
-    write_hex(directory, name, (pack_dac(int(i), int(q)) for i, q in trace["dac"]), 7)
+    write_hex(directory, name, port_words(trace), 7)
 
 
 def write_complex(directory, name, values):
diff --git a/model/test_model.py b/model/test_model.py
index 6bbc1d5..d8841b8 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -15,6 +15,8 @@ from tributary_model import (
     Tributary,
     epoch_latency,
     lms_pass,
+    pack_dac,
+    port_words,
     unity_tables,
 )
 
@@ -44,12 +46,12 @@ SPEC_ADVANCES = [2, 4, 5, 6, 8, 9, 10, 12]
 stimulus = {}
 
 
-def short_run(cycles=64, chips=16, **settings):
+def short_run(cycles=64, chips=16, writes=(), **settings):
     origin = settings.pop("origin", {})
     words = generate_cases.chip_stream()[:chips]
     visible = [generate_cases.CHIP_CYCLES * line for line in range(chips)]
     model = Tributary(stimulus["table"], stimulus["gains"], words, visible,
-                      Settings(**{"dpd_enable": 1, **settings}), **origin)
+                      Settings(**{"dpd_enable": 1, **settings}), writes, **origin)
     return model.run(cycles)
 
 
@@ -142,6 +144,34 @@ def check_bank_swap():
     assert np.count_nonzero(np.any(workload != swap, axis=1)) > 1000
 
 
+def check_offset_binary():
+    assert pack_dac(0, 0, 1) == 0x8002000
+    assert pack_dac(-8192, 8191, 1) == 0xFFFC000
+    assert pack_dac(8191, -8192, 1) == 0x3FFF
+    assert pack_dac(-5, 77, 0) == pack_dac(-5, 77)
+
+    # the first marked sample is numerically zero and reads mid-scale
+    plain = short_run()
+    offset = short_run(offset_binary=1)
+    words = port_words(offset)
+    assert np.array_equal(plain["dac"], offset["dac"])
+    assert not offset["offset_binary"][:28].any() and offset["offset_binary"][28:].all()
+    assert words[:28] == [0] * 28 and words[28] == 0x8002000
+    assert words[29:] == [word ^ 0x8002000 for word in port_words(plain)[29:]]
+
+    # writes in mid-traffic reach the port at the next epoch's first marked sample
+    epoch = generate_cases.EPOCH_CYCLES
+    cycles = 3 * epoch
+    writes = [(epoch // 2, "offset_binary", 1), (3 * epoch // 2, "offset_binary", 0)]
+    switched = short_run(cycles, 3 * generate_cases.CODE_PERIOD + 1, writes)
+    steady = short_run(cycles, 3 * generate_cases.CODE_PERIOD + 1)
+    expected = np.zeros(cycles, dtype=np.int64)
+    expected[epoch + 28:2 * epoch + 28] = 1
+    assert np.array_equal(switched["offset_binary"], expected)
+    assert np.array_equal(switched["dac"], steady["dac"])
+    assert port_words(switched) == [pack_dac(i, q, f) for (i, q), f in zip(steady["dac"], expected)]
+
+
 def check_lms_unity():
     x = [tuple(int(v) for v in sample) for sample in stimulus["traces"]["workload"]["x"][2000:3024]]
     tables = unity_tables()
diff --git a/model/tributary_model.py b/model/tributary_model.py
index 9375554..f7d5916 100644
--- a/model/tributary_model.py
+++ b/model/tributary_model.py
@@ -7,6 +7,7 @@ UNITY = 16384
 RESET_RATIO = 0xC0000000
 WORD_MASK = 0xFFFFFFFF
 EPOCH_FLAG = 0x10
+DAC_TOP_BITS = (1 << 27) | (1 << 13)
 CAPTURE_LENGTH = 1024
 
 HALFBAND_TAPS = (-27, 93, -218, 428, -755, 1243, -1956, 3002, -4600, 7322, -13273, 41509)
@@ -48,8 +49,9 @@ def unpack_complex(word):
     return to_signed(word, 16), to_signed(word >> 16, 16)
 
 
-def pack_dac(i, q):
-    return ((q & 0x3FFF) << 14) | (i & 0x3FFF)
+def pack_dac(i, q, offset_binary=0):
+    word = ((q & 0x3FFF) << 14) | (i & 0x3FFF)
+    return word ^ DAC_TOP_BITS if offset_binary else word
 
 
 def power_index(x_i, x_q):
@@ -61,14 +63,15 @@ def unity_tables(taps=DPD_TAPS):
 
 
 class Settings:
-    def __init__(self, ratio=RESET_RATIO, start_phase=0, bank=0, dpd_enable=0):
+    def __init__(self, ratio=RESET_RATIO, start_phase=0, bank=0, dpd_enable=0, offset_binary=0):
         self.ratio = ratio
         self.start_phase = start_phase
         self.bank = bank
         self.dpd_enable = dpd_enable
+        self.offset_binary = offset_binary
 
     def copy(self):
-        return Settings(self.ratio, self.start_phase, self.bank, self.dpd_enable)
+        return Settings(self.ratio, self.start_phase, self.bank, self.dpd_enable, self.offset_binary)
 
 
 class PhaseAccumulator:
@@ -326,8 +329,13 @@ class OutputStage:
     def __init__(self):
         self.dac = (0, 0)
         self.muted = True
+        self.offset_binary = 0
+
+    def clock(self, y, y_mark, mute_request, offset_binary):
+        # the format follows every marked sample, muted or not
+        if y_mark:
+            self.offset_binary = offset_binary
 
-    def clock(self, y, y_mark, mute_request):
         if mute_request:
             self.muted = True
             self.dac = (0, 0)
@@ -380,10 +388,10 @@ class Tributary:
         sample, sample_mark = self.halfband.sum, self.halfband.sum_mark
         x, x_mark = self.farrow.x, self.farrow.x_mark
         y, y_mark = self.predistorter.y
-        observed = (adv, x, x_mark, self.output.dac, self.output.muted)
+        observed = (adv, x, x_mark, self.output.dac, self.output.muted, self.output.offset_binary)
 
         # edge t+1
-        self.output.clock(y, y_mark, mute_request)
+        self.output.clock(y, y_mark, mute_request, self.active.offset_binary)
         self.predistorter.clock(x, x_mark, self.active.dpd_enable)
         self.farrow.clock(adv, sample, sample_mark, mu, mu_square)
         self.halfband.clock(adv, pair)
@@ -402,9 +410,14 @@ class Tributary:
         x_mark = np.zeros(cycles, dtype=np.int64)
         dac = np.zeros((cycles, 2), dtype=np.int64)
         muted = np.zeros(cycles, dtype=np.int64)
+        offset_binary = np.zeros(cycles, dtype=np.int64)
         for j in range(cycles):
-            adv[j], x[j], x_mark[j], dac[j], muted[j] = self.cycle()
-        return {"adv": adv, "x": x, "x_mark": x_mark, "dac": dac, "muted": muted}
+            adv[j], x[j], x_mark[j], dac[j], muted[j], offset_binary[j] = self.cycle()
+        return {"adv": adv, "x": x, "x_mark": x_mark, "dac": dac, "muted": muted, "offset_binary": offset_binary}
+
+
+def port_words(trace):
+    return [pack_dac(int(i), int(q), int(f)) for (i, q), f in zip(trace["dac"], trace["offset_binary"])]
 
 
 def epoch_latency(trace):
