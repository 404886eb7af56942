diff -ruN a/model/jtf_model.py b/model/jtf_model.py
--- a/model/jtf_model.py
+++ b/model/jtf_model.py
@@ -264,10 +264,19 @@
     return [min(max((y + 32) >> 6, -32768), 32767) for y in states]
 
 
-def filter_segment(samples, coefficients, error_feedback=True):
+# A sample is limited when its rounded value lies outside the 16-bit range and
+# the lane delivers 32767 or -32768 in its place.
+def output_limited(states):
+    return [not -32768 <= (y + 32) >> 6 <= 32767 for y in states]
+
+
+def lane_states(samples, coefficients, error_feedback=True):
     first = highpass(samples, coefficients, error_feedback)
-    second = lowpass(first, coefficients, error_feedback)
-    return output_round(second)
+    return lowpass(first, coefficients, error_feedback)
+
+
+def filter_segment(samples, coefficients, error_feedback=True):
+    return output_round(lane_states(samples, coefficients, error_feedback))
 
 
 def reference_segment(samples, coefficients):
@@ -305,6 +314,7 @@
 class SegmentOutput:
     outputs: list
     first_error: int
+    saturated: int
 
 
 @dataclass
@@ -314,6 +324,7 @@
     corrected: int
     uncorrected: int
     segments: list
+    saturated: int
 
 
 def pack_result(p2p, rms, segment, window, error, maximum):
@@ -373,8 +384,11 @@
                 if first_error is None:
                     first_error = position - warmup
             samples.append(to_signed(data >> (16 * (address & 1)), 16))
-        outputs = filter_segment(samples, coefficients, error_feedback)[warmup:]
-        segments.append(SegmentOutput(outputs, first_error))
+
+        # Limits in the warm-up are dropped with it and not counted.
+        delivered = lane_states(samples, coefficients, error_feedback)[warmup:]
+        saturated = sum(output_limited(delivered))
+        segments.append(SegmentOutput(output_round(delivered), first_error, saturated))
 
     beats = []
     results = []
@@ -389,7 +403,8 @@
         for window in range(SEGMENT_LENGTH // window_size):
             results.extend(column[window] for column in per_segment)
 
-    return FilterResult(beats, results, corrected, uncorrected, segments)
+    saturated = sum(segment.saturated for segment in segments)
+    return FilterResult(beats, results, corrected, uncorrected, segments, saturated)
 
 
 def run(record, coefficients, warmup, window_log2, injections=(), error_feedback=True):
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -27,6 +27,14 @@
                                       noise_shift=6, step_at=7 * model.SEGMENT_LENGTH + 50,
                                       step=-40000),
         warmup=1000, window_log2=1, coefficients="hp6000_lp10"),
+
+    # Full-scale noise on a small sawtooth. Through the high-pass alone the
+    # output passes the limit in both directions in every segment, and also in
+    # the warm-ups, which are not counted.
+    "warmup128_limited": dict(
+        record=model.RecordParameters(seed=3, offset=0, amp=4000, period=700,
+                                      noise_shift=0, step_at=NEVER, step=0),
+        warmup=128, window_log2=1, coefficients="hp5000_lpthrough"),
 }
 
 
@@ -56,6 +64,7 @@
 
     lines.append(word(result.corrected))
     lines.append(word(result.uncorrected))
+    lines.append(word(result.saturated))
     return "".join(lines)
 
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,3 +1,4 @@
+import dataclasses
 import math
 import os
 import random
@@ -135,6 +136,88 @@
     assert np.abs(outputs - np.clip(exact, -32768, 32767)).max() <= 1
 
 
+# SATURATION COUNT
+
+def case_run(name, coefficient_set=None):
+    case = make_cases.CASES[name]
+    record = model.make_record(case["record"])
+    if coefficient_set is None:
+        coefficient_set = coefficients.standard_sets()[case["coefficients"]]
+    result = model.run(record, coefficient_set, case["warmup"], case["window_log2"])
+    return record, coefficient_set, case["warmup"], result
+
+
+@pytest.fixture(scope="module")
+def limited_case():
+    return case_run("warmup128_limited")
+
+
+def test_count_takes_both_limits_in_every_lane_and_slot(limited_case):
+    record, coefficient_set, warmup, result = limited_case
+    for round_index in range(model.ROUNDS):
+        for lane in range(model.LANES):
+            for slot in range(model.SLOTS):
+                segment = model.SEGMENTS_PER_ROUND * round_index + model.SLOTS * lane + slot
+                states = model.lane_states(segment_samples(record, segment, warmup), coefficient_set)
+                rounded = [(y + 32) >> 6 for y in states[warmup:]]
+                high = sum(value > 32767 for value in rounded)
+                low = sum(value < -32768 for value in rounded)
+                assert high > 0 and low > 0, f"lane {lane} slot {slot} of round {round_index}"
+                assert result.segments[segment].saturated == high + low
+    assert result.saturated == sum(segment.saturated for segment in result.segments)
+
+
+def test_count_agrees_with_double_precision(limited_case):
+    # The lane output lies within one LSB of the exact value, so a sample two
+    # LSB beyond the limit must be counted and one two LSB inside must not.
+    record, coefficient_set, warmup, result = limited_case
+    surely = 0
+    possibly = 0
+    for segment in range(model.SEGMENTS):
+        samples = segment_samples(record, segment, warmup)
+        exact = np.array(model.reference_segment(samples, coefficient_set)[warmup:])
+        surely += np.count_nonzero((exact > 32769.5) | (exact < -32770.5))
+        possibly += np.count_nonzero((exact > 32765.5) | (exact < -32766.5))
+    assert 0 < surely <= result.saturated <= possibly
+
+
+def test_warmup_is_not_counted(limited_case):
+    record, coefficient_set, warmup, result = limited_case
+    in_warmup = 0
+    in_all = 0
+    for segment in range(model.SEGMENTS):
+        states = model.lane_states(segment_samples(record, segment, warmup), coefficient_set)
+        limited = model.output_limited(states)
+        in_warmup += sum(limited[:warmup])
+        in_all += sum(limited)
+    assert in_warmup > 0
+    assert result.saturated == in_all - in_warmup
+
+
+def test_record_within_range_counts_zero():
+    # The workload's record and coefficients, with its warm-up of 1024
+    case = make_cases.CASES["warmup0_window1024"]
+    record = model.make_record(case["record"])
+    coefficient_set = coefficients.standard_sets()[case["coefficients"]]
+    result = model.run(record, coefficient_set, 1024, case["window_log2"])
+    assert result.saturated == 0
+    assert max(max(abs(value) for value in segment.outputs) for segment in result.segments) < 32767
+
+
+def test_unstable_highpass_limits_all_but_the_start_of_segment_0():
+    # With both high-pass poles outside the unit circle the state runs to its
+    # limit within the warm-up and stays there. Segment 0 has no warm-up to
+    # grow in, because it repeats sample 0, and its first output is always 0.
+    # The count therefore stays below 131,072.
+    unstable = dataclasses.replace(coefficients.standard_sets()["hp5000_lpthrough"], hp_b0=1024,
+                                   hp_c1=-(1 << 23), hp_c2=-(1 << 23))
+    _, _, _, result = case_run("warmup128_limited", unstable)
+    assert all(segment.saturated == model.SEGMENT_LENGTH for segment in result.segments[1:])
+    assert result.segments[0].outputs[0] == 0
+    assert model.SEGMENT_LENGTH - 128 < result.segments[0].saturated < model.SEGMENT_LENGTH
+    assert result.saturated < model.SAMPLES
+
+
 # EXACT ZERO AT DC
 
 @pytest.mark.parametrize("level", [-32768, -1, 0, 1, 12345, 32767])
