"""Adaptation hold tests."""

import shutil

import pytest

from . import dpd_model as dm
from . import gen_cases
from . import signals

TARGET = {(1, 0): 0.9 + 0.05j, (3, 0): 0.1, (1, 1): 0.03}


def hold_pairs(windows, seed):
    z = signals.quantize(signals.gaussian(windows * dm.WINDOW, 0.3, seed))
    return signals.reference_pairs(z, TARGET, 1e-4, seed + 1)


def fixed_tap_errors(pairs, taps, power):
    samples = [dm.terms(dm.split_word(fb)) for _, fb in pairs]
    errors = []
    for n in range(dm.PRIMING, dm.WINDOW):
        regressor = [samples[n - m].phi[k] for k in range(dm.ORDERS) for m in range(dm.DELAYS)]
        e0 = dm.output_error(dm.split_word(pairs[n][0]), dm.model_output(regressor, taps))
        power = dm.error_power(power, e0)
        errors.append(e0)
    return errors, power


def window(pairs, index):
    return pairs[index * dm.WINDOW:(index + 1) * dm.WINDOW]


def test_held_window_keeps_taps_and_stream():
    pairs = hold_pairs(2, 101)
    adapted = dm.Estimator()
    first = adapted.run_window(window(pairs, 0), 2, 0x400)
    held = adapted.run_window(window(pairs, 1), 2, 0x400, hold=True)
    assert held.taps == first.taps
    assert held.beats == first.beats

    # Check that the same window without the hold moves the taps
    free = dm.Estimator()
    free.run_window(window(pairs, 0), 2, 0x400)
    assert free.run_window(window(pairs, 1), 2, 0x400).taps != first.taps


def test_held_window_tracks_error_power():
    pairs = hold_pairs(2, 103)
    estimator = dm.Estimator()
    estimator.run_window(window(pairs, 0), 3, 0x200)
    taps = list(estimator.taps)
    power = estimator.power
    held = estimator.run_window(window(pairs, 1), 3, 0x200, trace=True, hold=True)
    errors, expected_power = fixed_tap_errors(window(pairs, 1), taps, power)
    assert [row["e0"] for row in held.trace if "e0" in row] == errors
    assert held.power == expected_power
    assert held.power != power


def test_held_window_still_solves():
    pairs = hold_pairs(2, 105)
    held_estimator = dm.Estimator()
    free_estimator = dm.Estimator()
    for estimator in (held_estimator, free_estimator):
        estimator.run_window(window(pairs, 0), 2, 0x400)
    held = held_estimator.run_window(window(pairs, 1), 2, 0x400, trace=True, hold=True)
    free = free_estimator.run_window(window(pairs, 1), 2, 0x400, trace=True)

    # Compare the first update slot, which both windows reach with the same state
    assert held.trace[0] == free.trace[0]
    slots = [row for row in held.trace if "e0" in row]
    assert len(slots) == dm.WINDOW - dm.PRIMING
    assert sum(any(value != (0, 0) for value in row["h"]) for row in slots) > len(slots) // 2
    assert all(row["delta"] == dm.regularization(previous["power"], 0x400)
               for previous, row in zip(slots, slots[1:]))

    # Check that the update-only pass is held as well
    assert held.trace[-1]["slot"] == dm.WINDOW
    assert held.trace[-1]["taps"] == held.taps


def test_window_after_hold_depends_only_on_taps_and_power():
    pairs = hold_pairs(3, 107)
    chained = dm.Estimator()
    chained.run_window(window(pairs, 0), 2, 0x400)
    held = chained.run_window(window(pairs, 1), 2, 0x400, hold=True)
    expected = chained.run_window(window(pairs, 2), 2, 0x400)

    fresh = dm.Estimator()
    fresh.taps = list(held.taps)
    fresh.power = held.power
    again = fresh.run_window(window(pairs, 2), 2, 0x400)
    assert again.beats == expected.beats
    assert again.power == expected.power


def test_tap_init_is_not_held():
    pairs = hold_pairs(2, 109)
    estimator = dm.Estimator()
    estimator.run_window(window(pairs, 0), 2, 0x400)
    assert estimator.taps != dm.identity_taps()
    estimator.tap_init()
    held = estimator.run_window(window(pairs, 1), 2, 0x400, hold=True)
    assert held.taps == dm.identity_taps()
    assert held.beats == dm.stream_taps(dm.identity_taps())


def test_run_windows_takes_one_flag_a_window():
    pairs = hold_pairs(2, 111)
    plain = dm.run_windows(pairs, 2, 0x400)
    assert [r.beats for r in dm.run_windows(pairs, 2, 0x400, holds=[0, 0])] == [r.beats for r in plain]
    held = dm.run_windows(pairs, 2, 0x400, holds=[1, 0])
    assert held[0].taps == dm.identity_taps()
    assert held[1].taps != plain[1].taps
    with pytest.raises(ValueError, match="1 hold flags for 2 windows"):
        dm.run_windows(pairs, 2, 0x400, holds=[1])
    with pytest.raises(ValueError, match="a window holds"):
        dm.run_windows(pairs[:-1], 2, 0x400, holds=[0, 0])


# Hold vector sets

@pytest.mark.parametrize("name", sorted(gen_cases.HOLDS))
def test_hold_case_tells_hold_from_no_hold(name):
    pairs, mu_shift, floor, flags = gen_cases.CASE_MAKERS[name]()
    holds = gen_cases.HOLDS[name]
    assert len(holds) * dm.WINDOW == len(pairs)
    assert 0 in holds and 1 in holds
    expected = gen_cases.simulate(pairs, mu_shift, floor, flags, holds=holds)

    # Flip the hold of each window in turn, so that a design which loses the hold or keeps
    # it too long streams other taps
    for flipped in range(len(holds)):
        other = list(holds)
        other[flipped] ^= 1
        results = gen_cases.simulate(pairs, mu_shift, floor, flags, holds=other)
        assert results[flipped].beats != expected[flipped].beats, f"window {flipped}"
        assert results[flipped].power != expected[flipped].power, f"window {flipped}"


def test_loader_rejects_bad_hold_flags(tmp_path):
    folder = tmp_path / "broken"
    shutil.copytree(gen_cases.CASES / "hold" / "first", folder)
    (folder / "hold.hex").write_text("00000001\n00000002\n")
    with pytest.raises(gen_cases.VectorError, match="hold flags other than 0 and 1"):
        gen_cases.load_case(folder)
    (folder / "hold.hex").write_text("00000001\n")
    with pytest.raises(gen_cases.VectorError, match="1 lines, expected 2"):
        gen_cases.load_case(folder)
