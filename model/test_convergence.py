"""Adaptation tests over several windows."""

import numpy as np
import pytest

from . import dpd_model as dm
from . import signals

TARGET = {(1, 0): 1.0, (3, 0): 0.1}


def workload_pairs(windows, seed=61, rms=0.316, noise=1e-4):
    z = signals.quantize(signals.gaussian(windows * dm.WINDOW, rms, seed))
    return signals.reference_pairs(z, TARGET, noise, seed + 1)


def uniform_pairs(windows, seed=63, top=0.9, noise=3e-5):
    rng = np.random.default_rng(seed)
    count = windows * dm.WINDOW
    z = top * np.sqrt(rng.uniform(0, 1, count)) * np.exp(2j * np.pi * rng.uniform(0, 1, count))
    return signals.reference_pairs(signals.quantize(z), TARGET, noise, seed + 1)


def run(pairs, estimator, mu_shift=2, floor=0x400):
    powers = []
    results = []
    for start in range(0, len(pairs), dm.WINDOW):
        result = estimator.run_window(pairs[start:start + dm.WINDOW], mu_shift, floor, trace=True)
        e0 = [row["e0"] for row in result.trace if "e0" in row]
        powers.append([(re * re + im * im) / 2 ** 38 for re, im in e0])
        results.append(result)
    return results, powers


def delay_zero(result):
    plain = signals.beats_to_plain(result.beats)
    return [plain[(order, 0)] for order in range(1, dm.ORDERS + 1)]


def near_target(taps, linear_tolerance=0.02):
    return (abs(taps[0] - 1.0) < linear_tolerance and taps[2].real > 0.015
            and all(abs(taps[k]) < 0.05 for k in (1, 3, 4, 5)))


def initial_power(pairs, linear):
    d = np.array([complex(*dm.split_word(fwd)) for fwd, _ in pairs]) / 32768
    z = np.array([complex(*dm.split_word(fb)) for _, fb in pairs]) / 32768
    return float(np.mean(np.abs(d - linear * z) ** 2))


def report(label, results, powers, initial):
    print(f"{label}: initial {initial:.2e}, last window {np.mean(powers[-1]):.2e}")
    for window, result in enumerate(results):
        taps = " ".join(f"{v.real:+.4f}{v.imag:+.4f}j" for v in delay_zero(result))
        print(f"  window {window} P {result.power} delay 0: {taps}")


def test_small_initial_error():
    pairs = workload_pairs(4)
    initial = initial_power(pairs, 1.0)
    results, powers = run(pairs, dm.Estimator())
    report("identity start", results, powers, initial)
    assert np.mean(powers[-1]) < initial / 10
    assert near_target(delay_zero(results[-1]))


def test_large_initial_error():
    estimator = dm.Estimator()
    estimator.taps[dm.tap_index(1, 0)] = (1 << 19, 0)
    pairs = workload_pairs(4)
    initial = initial_power(pairs, 0.5)
    results, powers = run(pairs, estimator)
    report("start at w(1,0) = 0.5", results, powers, initial)
    assert np.mean(powers[-1]) < initial / 1000
    assert near_target(delay_zero(results[-1]), linear_tolerance=0.05)


@pytest.mark.xfail(strict=True, reason="w(3,0) stops well short of 0.1 within eight windows")
def test_third_order_reaches_target():
    results, _ = run(workload_pairs(8), dm.Estimator())
    assert abs(delay_zero(results[-1])[2] - 0.1) < 0.02


def test_plain_powers_give_equal_increments():
    pairs = workload_pairs(1)
    for offsets in (False, True):
        estimator = dm.Estimator(offsets=offsets)
        start = list(estimator.taps)
        result = estimator.run_window(pairs, 2, 0x400)
        for delay in range(dm.DELAYS):
            steps = {(result.taps[dm.tap_index(k, delay)][0] - start[dm.tap_index(k, delay)][0],
                      result.taps[dm.tap_index(k, delay)][1] - start[dm.tap_index(k, delay)][1])
                     for k in range(1, dm.ORDERS + 1)}
            assert (len(steps) == 1) == (not offsets)


def test_plain_powers_miss_target():
    pairs = workload_pairs(4)
    results, powers = run(pairs, dm.Estimator(offsets=False))
    report("plain powers", results, powers, initial_power(pairs, 1.0))
    assert not near_target(delay_zero(results[-1]))


def test_first_amplitude_rarely_clamped():
    pairs = uniform_pairs(2)
    estimator = dm.Estimator()
    firsts = []
    for start in range(0, len(pairs), dm.WINDOW):
        result = estimator.run_window(pairs[start:start + dm.WINDOW], 2, 0x400, trace=True)
        firsts += [row["a0"] for row in result.trace if "a0" in row]
    clamped = sum(a == dm.LAST_AMPLITUDE for a in firsts) / len(firsts)
    print(f"first amplitude at the smallest value in {clamped:.1%} of update slots")
    assert clamped < 0.25


def test_small_signal_reaches_small_error():
    z = signals.quantize(signals.gaussian(2 * dm.WINDOW, 0.02, 65))
    pairs = signals.reference_pairs(z, {(1, 0): 0.95 - 0.05j, (1, 1): 0.03}, 2e-5, 66)
    initial = initial_power(pairs, 1.0)
    results, powers = run(pairs, dm.Estimator(), floor=0x40)
    report("small signal", results, powers, initial)
    assert np.mean(powers[-1]) < initial / 100
    assert abs(delay_zero(results[-1])[0] - (0.95 - 0.05j)) < 0.01
