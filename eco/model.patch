diff -ruN a/model/dpd_model.py b/model/dpd_model.py
--- a/model/dpd_model.py
+++ b/model/dpd_model.py
@@ -389,7 +389,7 @@
     def tap_init(self):
         self.taps = identity_taps()
 
-    def run_window(self, pairs, mu_shift, floor, trace=False):
+    def run_window(self, pairs, mu_shift, floor, trace=False, hold=False):
         if len(pairs) != WINDOW:
             raise ValueError(f"a window holds {WINDOW} pairs, got {len(pairs)}")
         if not 0 <= mu_shift <= 15:
@@ -408,8 +408,10 @@
             matrix = gram.advance(samples)
 
             # Apply the previous solution as the lanes read the taps
+            # A held window still solves every slot but drops each solution here.
             if pending is not None:
-                self.taps = update_taps(self.taps, samples, n, pending, mu_shift)
+                if not hold:
+                    self.taps = update_taps(self.taps, samples, n, pending, mu_shift)
                 pending = None
             if n < PRIMING:
                 continue
@@ -433,7 +435,8 @@
                     "taps": list(self.taps)})
 
         # Run the update-only pass
-        self.taps = update_taps(self.taps, samples, WINDOW, pending, mu_shift)
+        if not hold:
+            self.taps = update_taps(self.taps, samples, WINDOW, pending, mu_shift)
         if trace:
             result.trace.append({"slot": WINDOW, "taps": list(self.taps)})
         result.beats = stream_taps(self.taps, self.offsets)
@@ -442,11 +445,18 @@
         return result
 
 
-def run_windows(pairs, mu_shift, floor, tap_init=False, offsets=True, trace=False):
+def run_windows(pairs, mu_shift, floor, tap_init=False, offsets=True, trace=False, holds=None):
+    windows = -(-len(pairs) // WINDOW)
+    if holds is None:
+        holds = [False] * windows
+    if len(holds) != windows:
+        raise ValueError(f"{len(holds)} hold flags for {windows} windows")
     estimator = Estimator(offsets)
     if tap_init:
         estimator.tap_init()
     results = []
-    for start in range(0, len(pairs), WINDOW):
-        results.append(estimator.run_window(pairs[start:start + WINDOW], mu_shift, floor, trace))
+    for window, hold in enumerate(holds):
+        start = window * WINDOW
+        results.append(estimator.run_window(pairs[start:start + WINDOW], mu_shift, floor, trace,
+                                            bool(hold)))
     return results
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -96,8 +96,31 @@
     return pairs, 3, 0x400, 0
 
 
+def hold_windows():
+    # Step the amplifier's gain and phase for windows 1 and 2, as a bias change would.
+    # Keep the default configuration, so that the bench can clear the hold by hresetn alone.
+    z = signals.quantize(signals.gaussian(4 * dm.WINDOW, 10 ** (-12 / 20), seed=81))
+    steady = {(1, 0): 0.95 + 0.05j, (3, 0): 0.08, (1, 1): 0.03, (2, 0): -0.02j}
+    stepped = {(1, 0): 1.02 + 0.12j, (3, 0): 0.11, (1, 1): 0.03, (2, 0): -0.02j}
+    steady_pairs = signals.reference_pairs(z, steady, noise=1e-4, seed=82)
+    stepped_pairs = signals.reference_pairs(z, stepped, noise=1e-4, seed=82)
+    pairs = steady_pairs[:dm.WINDOW] + stepped_pairs[dm.WINDOW:3 * dm.WINDOW]
+    return pairs + steady_pairs[3 * dm.WINDOW:], 4, 0x400, 0
+
+
+def hold_first():
+    z = signals.quantize(signals.gaussian(2 * dm.WINDOW, 0.25, seed=91))
+    target = {(1, 0): 1.05 - 0.03j, (5, 0): -0.02, (1, 2): 0.02}
+    pairs = signals.reference_pairs(z, target, noise=1e-4, seed=92)
+    return pairs, 2, 0x400, 0
+
+
 CASE_MAKERS = {"workload": workload, "unrelated": unrelated, "fullscale": fullscale,
-               "halving": halving, "smallsig": smallsig, "uncorrelated": uncorrelated}
+               "halving": halving, "smallsig": smallsig, "uncorrelated": uncorrelated,
+               "hold/windows": hold_windows, "hold/first": hold_first}
+
+# Windows that start with the hold request set, per hold case
+HOLDS = {"hold/windows": (0, 1, 1, 0), "hold/first": (1, 0)}
 
 
 # Hex files
@@ -128,8 +151,13 @@
     words = windows * dm.WINDOW
     fwd = read_hex(folder / "fwd.hex", words, 8)
     fb = read_hex(folder / "fb.hex", words, 8)
+    holds = None
+    if (folder / "hold.hex").exists():
+        holds = read_hex(folder / "hold.hex", windows, 8)
+        if any(hold > 1 for hold in holds):
+            raise VectorError(f"{folder}: hold flags other than 0 and 1")
     return {
-        "windows": windows, "mu_shift": mu_shift, "floor": floor, "flags": flags,
+        "windows": windows, "mu_shift": mu_shift, "floor": floor, "flags": flags, "holds": holds,
         "pairs": list(zip(fwd, fb)),
         "taps": [dm.split_tap(v) for v in read_hex(folder / "taps.hex", 24 * windows, 12)],
         "errpow": read_hex(folder / "errpow.hex", windows, 8),
@@ -137,9 +165,9 @@
     }
 
 
-def simulate(pairs, mu_shift, floor, flags, trace=False):
+def simulate(pairs, mu_shift, floor, flags, trace=False, holds=None):
     return dm.run_windows(pairs, mu_shift, floor, tap_init=bool(flags & FLAG_TAP_INIT),
-                          trace=trace)
+                          trace=trace, holds=holds)
 
 
 def trajectory(results, window, taps):
@@ -154,7 +182,8 @@
 def render(name):
     pairs, mu_shift, floor, flags = CASE_MAKERS[name]()
     windows = len(pairs) // dm.WINDOW
-    results = simulate(pairs, mu_shift, floor, flags, trace=name == TRAJECTORY_CASE)
+    holds = HOLDS.get(name)
+    results = simulate(pairs, mu_shift, floor, flags, trace=name == TRAJECTORY_CASE, holds=holds)
     files = {
         "config.hex": hex_lines([windows, mu_shift, floor, flags], 8),
         "fwd.hex": hex_lines([fwd for fwd, _ in pairs], 8),
@@ -165,6 +194,9 @@
     }
     if name == "halving":
         files["README.rst"] = halving_note(results)
+    if holds is not None:
+        files["hold.hex"] = hex_lines(holds, 8)
+        files["README.rst"] = hold_note(name, holds)
     if name == TRAJECTORY_CASE:
         files["trajectory.hex"] = trajectory(results, TRAJECTORY_WINDOW, TRAJECTORY_TAPS)
     return files, results
@@ -184,13 +216,29 @@
         "the pass boundary.\n")
 
 
+def hold_note(name, holds):
+    title = f"Hold case {name.split('/')[-1]}"
+    held = [str(window) for window, hold in enumerate(holds) if hold]
+    if len(held) == 1:
+        windows = f"window {held[0]} of {len(holds)} is"
+    else:
+        windows = "windows " + ", ".join(held[:-1]) + f" and {held[-1]} of {len(holds)} are"
+    return (
+        f"{title}\n{'=' * len(title)}\n\n"
+        f"This folder is written by ``python3 model/gen_cases.py {name}``, run from the root\n"
+        "of a copy of the repository with ``eco/model.patch`` applied.\n\n"
+        "``hold.hex`` holds one line a window, 1 where the window starts with the hold\n"
+        f"request set. Here {windows} held, and each held window streams the taps\n"
+        "that it started with.\n")
+
+
 # Trace
 
 def write_trace(name):
     pairs, mu_shift, floor, flags = CASE_MAKERS[name]()
-    results = simulate(pairs, mu_shift, floor, flags, trace=True)
+    results = simulate(pairs, mu_shift, floor, flags, trace=True, holds=HOLDS.get(name))
     TRACE_DIR.mkdir(parents=True, exist_ok=True)
-    path = TRACE_DIR / f"trace_{name}.txt"
+    path = TRACE_DIR / f"trace_{name.replace('/', '_')}.txt"
     with path.open("w") as out:
         out.write("# window slot e0 delta a0 halved h0..h3 P_after | taps after the tap update "
                   "of the slot, l = 0..23, as re,im\n")
diff -ruN a/model/test_hold.py b/model/test_hold.py
--- a/model/test_hold.py
+++ b/model/test_hold.py
@@ -0,0 +1,150 @@
+"""Adaptation hold tests."""
+
+import shutil
+
+import pytest
+
+from . import dpd_model as dm
+from . import gen_cases
+from . import signals
+
+TARGET = {(1, 0): 0.9 + 0.05j, (3, 0): 0.1, (1, 1): 0.03}
+
+
+def hold_pairs(windows, seed):
+    z = signals.quantize(signals.gaussian(windows * dm.WINDOW, 0.3, seed))
+    return signals.reference_pairs(z, TARGET, 1e-4, seed + 1)
+
+
+def fixed_tap_errors(pairs, taps, power):
+    samples = [dm.terms(dm.split_word(fb)) for _, fb in pairs]
+    errors = []
+    for n in range(dm.PRIMING, dm.WINDOW):
+        regressor = [samples[n - m].phi[k] for k in range(dm.ORDERS) for m in range(dm.DELAYS)]
+        e0 = dm.output_error(dm.split_word(pairs[n][0]), dm.model_output(regressor, taps))
+        power = dm.error_power(power, e0)
+        errors.append(e0)
+    return errors, power
+
+
+def window(pairs, index):
+    return pairs[index * dm.WINDOW:(index + 1) * dm.WINDOW]
+
+
+def test_held_window_keeps_taps_and_stream():
+    pairs = hold_pairs(2, 101)
+    adapted = dm.Estimator()
+    first = adapted.run_window(window(pairs, 0), 2, 0x400)
+    held = adapted.run_window(window(pairs, 1), 2, 0x400, hold=True)
+    assert held.taps == first.taps
+    assert held.beats == first.beats
+
+    # Check that the same window without the hold moves the taps
+    free = dm.Estimator()
+    free.run_window(window(pairs, 0), 2, 0x400)
+    assert free.run_window(window(pairs, 1), 2, 0x400).taps != first.taps
+
+
+def test_held_window_tracks_error_power():
+    pairs = hold_pairs(2, 103)
+    estimator = dm.Estimator()
+    estimator.run_window(window(pairs, 0), 3, 0x200)
+    taps = list(estimator.taps)
+    power = estimator.power
+    held = estimator.run_window(window(pairs, 1), 3, 0x200, trace=True, hold=True)
+    errors, expected_power = fixed_tap_errors(window(pairs, 1), taps, power)
+    assert [row["e0"] for row in held.trace if "e0" in row] == errors
+    assert held.power == expected_power
+    assert held.power != power
+
+
+def test_held_window_still_solves():
+    pairs = hold_pairs(2, 105)
+    held_estimator = dm.Estimator()
+    free_estimator = dm.Estimator()
+    for estimator in (held_estimator, free_estimator):
+        estimator.run_window(window(pairs, 0), 2, 0x400)
+    held = held_estimator.run_window(window(pairs, 1), 2, 0x400, trace=True, hold=True)
+    free = free_estimator.run_window(window(pairs, 1), 2, 0x400, trace=True)
+
+    # Compare the first update slot, which both windows reach with the same state
+    assert held.trace[0] == free.trace[0]
+    slots = [row for row in held.trace if "e0" in row]
+    assert len(slots) == dm.WINDOW - dm.PRIMING
+    assert sum(any(value != (0, 0) for value in row["h"]) for row in slots) > len(slots) // 2
+    assert all(row["delta"] == dm.regularization(previous["power"], 0x400)
+               for previous, row in zip(slots, slots[1:]))
+
+    # Check that the update-only pass is held as well
+    assert held.trace[-1]["slot"] == dm.WINDOW
+    assert held.trace[-1]["taps"] == held.taps
+
+
+def test_window_after_hold_depends_only_on_taps_and_power():
+    pairs = hold_pairs(3, 107)
+    chained = dm.Estimator()
+    chained.run_window(window(pairs, 0), 2, 0x400)
+    held = chained.run_window(window(pairs, 1), 2, 0x400, hold=True)
+    expected = chained.run_window(window(pairs, 2), 2, 0x400)
+
+    fresh = dm.Estimator()
+    fresh.taps = list(held.taps)
+    fresh.power = held.power
+    again = fresh.run_window(window(pairs, 2), 2, 0x400)
+    assert again.beats == expected.beats
+    assert again.power == expected.power
+
+
+def test_tap_init_is_not_held():
+    pairs = hold_pairs(2, 109)
+    estimator = dm.Estimator()
+    estimator.run_window(window(pairs, 0), 2, 0x400)
+    assert estimator.taps != dm.identity_taps()
+    estimator.tap_init()
+    held = estimator.run_window(window(pairs, 1), 2, 0x400, hold=True)
+    assert held.taps == dm.identity_taps()
+    assert held.beats == dm.stream_taps(dm.identity_taps())
+
+
+def test_run_windows_takes_one_flag_a_window():
+    pairs = hold_pairs(2, 111)
+    plain = dm.run_windows(pairs, 2, 0x400)
+    assert [r.beats for r in dm.run_windows(pairs, 2, 0x400, holds=[0, 0])] == [r.beats for r in plain]
+    held = dm.run_windows(pairs, 2, 0x400, holds=[1, 0])
+    assert held[0].taps == dm.identity_taps()
+    assert held[1].taps != plain[1].taps
+    with pytest.raises(ValueError, match="1 hold flags for 2 windows"):
+        dm.run_windows(pairs, 2, 0x400, holds=[1])
+    with pytest.raises(ValueError, match="a window holds"):
+        dm.run_windows(pairs[:-1], 2, 0x400, holds=[0, 0])
+
+
+# Hold vector sets
+
+@pytest.mark.parametrize("name", sorted(gen_cases.HOLDS))
+def test_hold_case_tells_hold_from_no_hold(name):
+    pairs, mu_shift, floor, flags = gen_cases.CASE_MAKERS[name]()
+    holds = gen_cases.HOLDS[name]
+    assert len(holds) * dm.WINDOW == len(pairs)
+    assert 0 in holds and 1 in holds
+    expected = gen_cases.simulate(pairs, mu_shift, floor, flags, holds=holds)
+
+    # Flip the hold of each window in turn, so that a design which loses the hold or keeps
+    # it too long streams other taps
+    for flipped in range(len(holds)):
+        other = list(holds)
+        other[flipped] ^= 1
+        results = gen_cases.simulate(pairs, mu_shift, floor, flags, holds=other)
+        assert results[flipped].beats != expected[flipped].beats, f"window {flipped}"
+        assert results[flipped].power != expected[flipped].power, f"window {flipped}"
+
+
+def test_loader_rejects_bad_hold_flags(tmp_path):
+    folder = tmp_path / "broken"
+    shutil.copytree(gen_cases.CASES / "hold" / "first", folder)
+    (folder / "hold.hex").write_text("00000001\n00000002\n")
+    with pytest.raises(gen_cases.VectorError, match="hold flags other than 0 and 1"):
+        gen_cases.load_case(folder)
+    (folder / "hold.hex").write_text("00000001\n")
+    with pytest.raises(gen_cases.VectorError, match="1 lines, expected 2"):
+        gen_cases.load_case(folder)
diff -ruN a/model/test_vectors.py b/model/test_vectors.py
--- a/model/test_vectors.py
+++ b/model/test_vectors.py
@@ -131,7 +131,9 @@
 @pytest.mark.parametrize("name", sorted(gen_cases.CASE_MAKERS))
 def test_committed_case_matches_model(name):
     case = gen_cases.load_case(gen_cases.CASES / name)
-    results = gen_cases.simulate(case["pairs"], case["mu_shift"], case["floor"], case["flags"])
+    assert (case["holds"] is not None) == (name in gen_cases.HOLDS)
+    results = gen_cases.simulate(case["pairs"], case["mu_shift"], case["floor"], case["flags"],
+                                 holds=case["holds"])
     assert [b for r in results for b in r.beats] == case["taps"]
     assert [w for r in results for w in r.taps] == case["wtaps"]
     assert [r.power for r in results] == case["errpow"]
