diff --git a/model/README.rst b/model/README.rst
index 0982ba0..55ca4a4 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -31,7 +31,10 @@ apply's observation offsets load at observation sample
 the observation count is 4P (``obs_armed`` overrides this), which holds when
 the observation stream runs in step with the composite samples.
 ``result.dac``, ``result.dec_a`` and ``result.dec_b`` are packed words, and
-``result.reads`` is the set of (bank, lag, address) table words read. The
+``result.reads`` is the set of (bank, lag, address) table words read.
+``result.clip`` holds one flag for each DAC sample, set where the output
+saturation limited I, Q or both, and ``dpd_model.clip_count(flags)`` gives
+the CLIP_COUNT of release 1.1 after those samples, held at 0xFFFF. The
 fields named ``obs_*`` and ``tx_*`` hold the NCO phases and the value at
 each rounding point before it is rounded, from which the generator places
 and counts the ties of its cases.
@@ -60,7 +63,10 @@ The self-checks cover rounding ties and the hardware form of rounding,
 identity configuration that passes the composite through for K = 2, 6 and 7,
 the datapath bounds on random full-scale data and on worst-case patterns
 (which reach them), the named sample of an apply and of the observation
-offset load, the decimator's impulse response and the capture pairing.
+offset load, the decimator's impulse response and the capture pairing. For
+the clipped-output counter they cover rounded values of exactly 32,767 and
+-32,768 and the ties next to them, one count for a sample with both parts
+limited, the hold at 0xFFFF and the flags of an identity run.
 
 3 Datapath Bounds
 =================
@@ -147,6 +153,11 @@ near a tone of magnitude 30,000 at zero frequency, which the slow offsets
 decimators, and the tone moves to half the sample rate at the offset load
 of stream 8.
 
+Each folder also holds ``clip.hex``, one word for each candidate stream,
+which is the CLIP_COUNT that the stream leaves when it starts from a count
+of 0. No case has an output whose rounded value is exactly 32,767 or
+-32,768, so the testbench places those itself.
+
 In ``lost_b`` band B drives no valid in slot 32, so its samples 32 to 63
 arrive one band period late, and band A drives one more sample after its
 64, which is never popped.
diff --git a/model/dpd_model.py b/model/dpd_model.py
index 1323c09..5df8aa6 100644
--- a/model/dpd_model.py
+++ b/model/dpd_model.py
@@ -20,6 +20,7 @@ PHASE_MASK       = (1 << 24) - 1
 PAIR_MODULO      = 1 << 16
 OBS_MODULO       = 1 << 18
 WORD_MASK        = (1 << 32) - 1
+CLIP_LIMIT       = 0xFFFF
 
 INTERP_COEFS = (
     (0, 128, 0, 0),
@@ -194,6 +195,24 @@ def output_sample(accumulator):
     return (sat(rnd(accumulator[0], 14), 16), sat(rnd(accumulator[1], 14), 16))
 
 
+def limited(accumulator):
+    """Per part, whether the output saturation changes the rounded value."""
+    return tuple(rnd(value, 14) != sat(rnd(value, 14), 16) for value in accumulator)
+
+
+def clipped(accumulator):
+    return any(limited(accumulator))
+
+
+def clip_count(flags, count=0):
+    """CLIP_COUNT after the samples of `flags`, one count a clipped sample,
+    held at CLIP_LIMIT."""
+    for flag in flags:
+        if flag and count < CLIP_LIMIT:
+            count += 1
+    return count
+
+
 def decimation_sum(window):
     """window = (w(4m+3), w(4m+2), ..., w(4m-3))."""
     real = sum(h * w[0] for h, w in zip(DECIMATION_TAPS, window))
@@ -329,6 +348,9 @@ class Result:
     tx_im3:      list = field(default_factory=lambda: [[], []])
     tx_acc:      list = field(default_factory=list)
 
+    # Per DAC sample, whether the output saturation limited I, Q or both
+    clip:        list = field(default_factory=list)
+
     def dec(self, band):
         return self.dec_b if band else self.dec_a
 
@@ -482,6 +504,7 @@ def run(band_a, band_b, obs, tables, applies=(), pairs=None, num_taps=NUM_TAPS_D
                 acc_imag += product[1]
             _peak(peaks, "accumulator", acc_real, acc_imag)
             result.tx_acc.append((acc_real, acc_imag))
+            result.clip.append(clipped((acc_real, acc_imag)))
 
             result.dac.append(pack(output_sample((acc_real, acc_imag))))
         pair += 1
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 70499da..6a64833 100755
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1374,6 +1374,14 @@ def build(case, num_taps, folder):
                              % (candidate, case.pair_low + candidate))
             words += pick(result)
         write_hex(os.path.join(folder, name), words)
+
+    clips = []
+    for candidate, result in enumerate(results):
+        if case.candidates > 1:
+            clips.append("stream %d, apply named at pair %d" % (candidate, case.pair_low + candidate))
+        clips.append(model.clip_count(result.clip))
+    write_hex(os.path.join(folder, "clip.hex"), clips,
+              ["CLIP_COUNT after each stream, counted from zero"])
     return results
 
 
diff --git a/model/test_model.py b/model/test_model.py
index 79029cd..4b64dbb 100755
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -277,6 +277,109 @@ def check_capture(slip):
     return failures
 
 
+# ============================================================================
+# Clipped output counter
+# ============================================================================
+
+# Output accumulators around both limits, with whether the sample counts.
+# The ties round away from zero, to 32,768 and -32,769.
+CLIP_POINTS = (
+    ((32767 << 14, 0), False),
+    ((32768 << 14, 0), True),
+    ((-32768 << 14, 0), False),
+    ((-32769 << 14, 0), True),
+    ((0, 32767 << 14), False),
+    ((0, -32769 << 14), True),
+    (((32767 << 14) + 8191, 0), False),
+    (((32767 << 14) + 8192, 0), True),
+    ((0, -(32768 << 14) - 8191), False),
+    ((0, -(32768 << 14) - 8192), True),
+    ((32767 << 14, -32768 << 14), False),
+    ((40000 << 14, -40000 << 14), True),
+    ((-32768 << 14, 32768 << 14), True),
+)
+
+
+def check_clip_limit(is_clipped):
+    failures = []
+    for accumulator, expected in CLIP_POINTS:
+        if is_clipped(accumulator) != expected:
+            failures.append("accumulator %s counted as %s" % (accumulator, is_clipped(accumulator)))
+    return failures
+
+
+def inclusive_clipped(accumulator):
+    return any(model.rnd(value, 14) >= 32767 or model.rnd(value, 14) <= -32768
+               for value in accumulator)
+
+
+def check_clip_once(count):
+    """Both parts limited, I only, Q only and both parts exactly at the
+    limits: three counts."""
+    accumulators = [(40000 << 14, 40000 << 14), (40000 << 14, 0), (0, -40000 << 14),
+                    (32767 << 14, -32768 << 14)]
+    total = count(accumulators)
+    return [] if total == 3 else ["four samples counted as %d, expected 3" % total]
+
+
+def model_count(accumulators):
+    return model.clip_count(model.clipped(value) for value in accumulators)
+
+
+def count_parts(accumulators):
+    return sum(sum(model.limited(value)) for value in accumulators)
+
+
+def check_clip_hold(count):
+    failures = []
+    for flags, start, expected in (([True] * 65534, 0, 65534), ([True] * 65535, 0, 65535),
+                                   ([True] * 65536, 0, 65535), ([False, True], 65534, 65535),
+                                   ([True] * 3, 65535, 65535), ([True, False] * 4, 0, 4)):
+        if count(flags, start) != expected:
+            failures.append("%d flags from %d give %d, expected %d"
+                            % (len(flags), start, count(flags, start), expected))
+    return failures
+
+
+def wrapping_count(flags, count=0):
+    return (count + sum(flags)) & 0xFFFF
+
+
+# Each level is held for six pairs, so that the last three pairs see a
+# constant interpolator history and the output is the sum of the bands.
+CLIP_LEVELS = (
+    ((16384, 0), (16383, 0)),
+    ((16384, 0), (16384, 0)),
+    ((-16384, 5), (-16384, 5)),
+    ((-16384, 0), (-16385, 0)),
+    ((100, 16384), (0, 16384)),
+    ((20000, -20000), (20000, -20000)),
+    ((16384, -16384), (16383, -16384)),
+)
+
+
+def check_clip_run(gain_word):
+    band_a = []
+    band_b = []
+    for level_a, level_b in CLIP_LEVELS:
+        band_a += [model.pack(level_a)] * 6
+        band_b += [model.pack(level_b)] * 6
+    config = model.Config(env_shift=20)
+    result = model.run(band_a, band_b, [], identity_tables(gain_word), [model.Apply(0, config)],
+                       num_taps=4)
+    failures = []
+    if result.clip != [model.clipped(value) for value in result.tx_acc]:
+        failures.append("clip flags differ from the output accumulators")
+    for segment, (level_a, level_b) in enumerate(CLIP_LEVELS):
+        total = [a + b for a, b in zip(level_a, level_b)]
+        expected = any(not -32768 <= value <= 32767 for value in total)
+        for n in range(4 * (6 * segment + 3), 4 * (6 * segment + 6)):
+            if result.clip[n] != expected:
+                failures.append("sample %d of level %s counted as %s" % (n, total, result.clip[n]))
+                break
+    return failures
+
+
 # ============================================================================
 # Runner
 # ============================================================================
@@ -317,6 +420,10 @@ def main():
         expect("apply", check_apply(17, 17), check_apply(17, 18)),
         expect("decimation", check_decimation(5), check_decimation(6)),
         expect("capture", check_capture(0), check_capture(1)),
+        expect("clip limit", check_clip_limit(model.clipped), check_clip_limit(inclusive_clipped)),
+        expect("clip once", check_clip_once(model_count), check_clip_once(count_parts)),
+        expect("clip hold", check_clip_hold(model.clip_count), check_clip_hold(wrapping_count)),
+        expect("clip stream", check_clip_run(0x40000000), check_clip_run(0x40010000)),
     ]
     print("full-scale random peaks: " + ", ".join(
         "%s %d" % item for item in sorted(random_peaks.items())))
diff --git a/tests/cases/apply/clip.hex b/tests/cases/apply/clip.hex
new file mode 100644
index 0000000..b438e4d
--- /dev/null
+++ b/tests/cases/apply/clip.hex
@@ -0,0 +1,50 @@
+// generated by model/gen_cases.py from the reference model, do not edit
+// CLIP_COUNT after each stream, counted from zero
+// stream 0, apply named at pair 16
+00000004
+// stream 1, apply named at pair 17
+00000002
+// stream 2, apply named at pair 18
+00000003
+// stream 3, apply named at pair 19
+00000005
+// stream 4, apply named at pair 20
+00000002
+// stream 5, apply named at pair 21
+00000002
+// stream 6, apply named at pair 22
+00000005
+// stream 7, apply named at pair 23
+00000003
+// stream 8, apply named at pair 24
+00000003
+// stream 9, apply named at pair 25
+00000005
+// stream 10, apply named at pair 26
+00000004
+// stream 11, apply named at pair 27
+00000003
+// stream 12, apply named at pair 28
+00000005
+// stream 13, apply named at pair 29
+00000003
+// stream 14, apply named at pair 30
+00000002
+// stream 15, apply named at pair 31
+00000003
+// stream 16, apply named at pair 32
+00000004
+// stream 17, apply named at pair 33
+00000002
+// stream 18, apply named at pair 34
+00000002
+// stream 19, apply named at pair 35
+00000004
+// stream 20, apply named at pair 36
+00000002
+// stream 21, apply named at pair 37
+00000002
+// stream 22, apply named at pair 38
+00000003
+// stream 23, apply named at pair 39
+00000002
diff --git a/tests/cases/basic/clip.hex b/tests/cases/basic/clip.hex
new file mode 100644
index 0000000..2591317
--- /dev/null
+++ b/tests/cases/basic/clip.hex
@@ -0,0 +1,3 @@
+// generated by model/gen_cases.py from the reference model, do not edit
+// CLIP_COUNT after each stream, counted from zero
+00000003
diff --git a/tests/cases/capture/clip.hex b/tests/cases/capture/clip.hex
new file mode 100644
index 0000000..391dd5c
--- /dev/null
+++ b/tests/cases/capture/clip.hex
@@ -0,0 +1,50 @@
+// generated by model/gen_cases.py from the reference model, do not edit
+// CLIP_COUNT after each stream, counted from zero
+// stream 0, apply named at pair 16
+00000002
+// stream 1, apply named at pair 17
+00000002
+// stream 2, apply named at pair 18
+00000005
+// stream 3, apply named at pair 19
+00000006
+// stream 4, apply named at pair 20
+00000006
+// stream 5, apply named at pair 21
+00000002
+// stream 6, apply named at pair 22
+00000005
+// stream 7, apply named at pair 23
+00000005
+// stream 8, apply named at pair 24
+00000004
+// stream 9, apply named at pair 25
+00000002
+// stream 10, apply named at pair 26
+00000003
+// stream 11, apply named at pair 27
+00000006
+// stream 12, apply named at pair 28
+00000003
+// stream 13, apply named at pair 29
+00000004
+// stream 14, apply named at pair 30
+00000002
+// stream 15, apply named at pair 31
+00000006
+// stream 16, apply named at pair 32
+00000007
+// stream 17, apply named at pair 33
+00000004
+// stream 18, apply named at pair 34
+00000003
+// stream 19, apply named at pair 35
+00000007
+// stream 20, apply named at pair 36
+00000006
+// stream 21, apply named at pair 37
+00000004
+// stream 22, apply named at pair 38
+00000001
+// stream 23, apply named at pair 39
+00000007
diff --git a/tests/cases/disabled_b/clip.hex b/tests/cases/disabled_b/clip.hex
new file mode 100644
index 0000000..c94b6e3
--- /dev/null
+++ b/tests/cases/disabled_b/clip.hex
@@ -0,0 +1,3 @@
+// generated by model/gen_cases.py from the reference model, do not edit
+// CLIP_COUNT after each stream, counted from zero
+00000000
diff --git a/tests/cases/edge_ties/clip.hex b/tests/cases/edge_ties/clip.hex
new file mode 100644
index 0000000..3fe185a
--- /dev/null
+++ b/tests/cases/edge_ties/clip.hex
@@ -0,0 +1,34 @@
+// generated by model/gen_cases.py from the reference model, do not edit
+// CLIP_COUNT after each stream, counted from zero
+// stream 0, apply named at pair 112
+000000bd
+// stream 1, apply named at pair 113
+000000bb
+// stream 2, apply named at pair 114
+000000bb
+// stream 3, apply named at pair 115
+000000bc
+// stream 4, apply named at pair 116
+000000ba
+// stream 5, apply named at pair 117
+000000ba
+// stream 6, apply named at pair 118
+000000bb
+// stream 7, apply named at pair 119
+000000bc
+// stream 8, apply named at pair 120
+000000bc
+// stream 9, apply named at pair 121
+000000bc
+// stream 10, apply named at pair 122
+000000bb
+// stream 11, apply named at pair 123
+000000bb
+// stream 12, apply named at pair 124
+000000ba
+// stream 13, apply named at pair 125
+000000ba
+// stream 14, apply named at pair 126
+000000ba
+// stream 15, apply named at pair 127
+000000ba
diff --git a/tests/cases/full_rate/clip.hex b/tests/cases/full_rate/clip.hex
new file mode 100644
index 0000000..ae0ed1d
--- /dev/null
+++ b/tests/cases/full_rate/clip.hex
@@ -0,0 +1,18 @@
+// generated by model/gen_cases.py from the reference model, do not edit
+// CLIP_COUNT after each stream, counted from zero
+// stream 0, apply named at pair 1000
+00000c20
+// stream 1, apply named at pair 1001
+00000c19
+// stream 2, apply named at pair 1002
+00000bfd
+// stream 3, apply named at pair 1003
+00000bd3
+// stream 4, apply named at pair 1004
+00000bb9
+// stream 5, apply named at pair 1005
+00000bbb
+// stream 6, apply named at pair 1006
+00000ba8
+// stream 7, apply named at pair 1007
+00000ba4
diff --git a/tests/cases/fullscale/clip.hex b/tests/cases/fullscale/clip.hex
new file mode 100644
index 0000000..8f2df9c
--- /dev/null
+++ b/tests/cases/fullscale/clip.hex
@@ -0,0 +1,3 @@
+// generated by model/gen_cases.py from the reference model, do not edit
+// CLIP_COUNT after each stream, counted from zero
+00000b6c
diff --git a/tests/cases/lost_b/clip.hex b/tests/cases/lost_b/clip.hex
new file mode 100644
index 0000000..2591317
--- /dev/null
+++ b/tests/cases/lost_b/clip.hex
@@ -0,0 +1,3 @@
+// generated by model/gen_cases.py from the reference model, do not edit
+// CLIP_COUNT after each stream, counted from zero
+00000003
diff --git a/tests/cases/reset_start/clip.hex b/tests/cases/reset_start/clip.hex
new file mode 100644
index 0000000..3db66e6
--- /dev/null
+++ b/tests/cases/reset_start/clip.hex
@@ -0,0 +1,3 @@
+// generated by model/gen_cases.py from the reference model, do not edit
+// CLIP_COUNT after each stream, counted from zero
+00000002
diff --git a/tests/cases/saturate/clip.hex b/tests/cases/saturate/clip.hex
new file mode 100644
index 0000000..fc86de7
--- /dev/null
+++ b/tests/cases/saturate/clip.hex
@@ -0,0 +1,3 @@
+// generated by model/gen_cases.py from the reference model, do not edit
+// CLIP_COUNT after each stream, counted from zero
+000000e9
diff --git a/tests/cases/tables/clip.hex b/tests/cases/tables/clip.hex
new file mode 100644
index 0000000..c94b6e3
--- /dev/null
+++ b/tests/cases/tables/clip.hex
@@ -0,0 +1,3 @@
+// generated by model/gen_cases.py from the reference model, do not edit
+// CLIP_COUNT after each stream, counted from zero
+00000000
diff --git a/tests/cases/ties/clip.hex b/tests/cases/ties/clip.hex
new file mode 100644
index 0000000..2f47cc0
--- /dev/null
+++ b/tests/cases/ties/clip.hex
@@ -0,0 +1,3 @@
+// generated by model/gen_cases.py from the reference model, do not edit
+// CLIP_COUNT after each stream, counted from zero
+00000013
diff --git a/tests/cases/tx_ties/clip.hex b/tests/cases/tx_ties/clip.hex
new file mode 100644
index 0000000..c94b6e3
--- /dev/null
+++ b/tests/cases/tx_ties/clip.hex
@@ -0,0 +1,3 @@
+// generated by model/gen_cases.py from the reference model, do not edit
+// CLIP_COUNT after each stream, counted from zero
+00000000
