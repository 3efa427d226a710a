"""Formats, saturation, priming and vector file tests."""

import shutil

import numpy as np
import pytest

from . import dpd_model as dm
from . import gen_cases
from . import signals

FULL_NEGATIVE = (-32768, -32768)


def test_saturation_is_symmetric():
    for bits in (16, 24):
        limit = (1 << (bits - 1)) - 1
        assert dm.sat(-(1 << (bits - 1)), bits) == -limit
        assert dm.sat(1 << (bits - 1), bits) == limit
        assert dm.sat(-limit, bits) == -limit
    assert dm.tap_operand(((1 << 23) - 1, -(1 << 23) + 1)) == (32767, -32767)


def test_rounding_is_half_up():
    assert [dm.shift(x, -1) for x in (-3, -2, -1, 0, 1, 2, 3)] == [-1, -1, 0, 0, 1, 1, 2]
    assert dm.shift(-5, 2) == -20


def test_full_scale_terms():
    sample = dm.terms(FULL_NEGATIVE)
    assert dm.radial(*FULL_NEGATIVE) == [32768, 19074, 14336, 10561, 7680, 5536]
    assert sample.phi[1] == (-19074, -19074)
    assert sample.signs == [1] * 6


def test_width_check_rejects_overflow():
    with pytest.raises(dm.WidthError):
        dm.check_signed(1 << 20, 21, "Re A")
    with pytest.raises(dm.WidthError):
        dm.regularization(1 << 32, 0)


def test_full_scale_window_fits_formats():
    pairs, mu_shift, floor, flags = gen_cases.fullscale()
    results = gen_cases.simulate(pairs, mu_shift, floor, flags, trace=True)
    components = [c for result in results for tap in result.taps for c in tap]
    errors = [c for result in results for row in result.trace if "e0" in row for c in row["e0"]]
    limit = (1 << 23) - 1
    print(f"saturated tap components {sum(abs(c) == limit for c in components)}, "
          f"saturated e0 components {sum(abs(c) == limit for c in errors)}")
    assert any(abs(c) == limit for c in components)
    assert any(abs(c) == limit for c in errors)
    assert -(1 << 23) not in components and -(1 << 23) not in errors


def test_largest_matrix_and_floor_fit():
    word = dm.join_word(FULL_NEGATIVE)
    estimator = dm.Estimator()
    estimator.taps = [((1 << 23) - 1, -(1 << 23) + 1)] * dm.TAP_COUNT
    result = estimator.run_window([(dm.join_word((32767, -32768)), word)] * dm.WINDOW, 0,
                                  (1 << 20) - 1)
    assert 0 < result.power < 1 << 31


def test_stream_conversion_matches_model():
    rng = np.random.default_rng(71)
    taps = [(int(rng.integers(-1 << 20, 1 << 20)), int(rng.integers(-1 << 20, 1 << 20)))
            for _ in range(dm.TAP_COUNT)]
    plain = signals.beats_to_plain(dm.stream_taps(taps))
    codes = signals.quantize(signals.gaussian(dm.WINDOW, 0.4, 72))
    samples = [dm.terms(z) for z in codes]
    z = signals.to_complex(codes)
    offsets = [0.0] + [2.0 ** -(k + 1) for k in range(2, dm.ORDERS + 1)]
    for n in range(dm.DELAYS, dm.WINDOW):
        exact = 0
        streamed = 0
        for k in range(1, dm.ORDERS + 1):
            for m in range(dm.DELAYS):
                zm = z[n - m]
                w = complex(*taps[dm.tap_index(k, m)]) / 2 ** 20
                exact += w * zm * (abs(zm) ** (k - 1) * 2.0 ** -(k - 1) - offsets[k - 1])
                streamed += plain[(k, m)] * zm * abs(zm) ** (k - 1)
        assert abs(exact - streamed) <= 5 * 2 ** -21 * sum(abs(z[n - m]) for m in range(4)) + 1e-12

        # Compare with the lanes, which round phi and the tap operand
        regressor = [samples[n - m].phi[k] for k in range(dm.ORDERS) for m in range(dm.DELAYS)]
        y = complex(*dm.model_output(regressor, taps)) / 2 ** 27
        assert abs(y - streamed) < 5e-3


def test_tap_words_round_trip():
    for value in [(0, 0), ((1 << 23) - 1, -(1 << 23) + 1), (-1, 1), (123456, -654321)]:
        assert dm.split_tap(dm.join_tap(value)) == value
    for value in [(-32768, 32767), (0, -1)]:
        assert dm.split_word(dm.join_word(value)) == value


# DR-08

def test_window_depends_only_on_taps_and_power():
    first = signals.quantize(signals.gaussian(dm.WINDOW, 0.3, 73))
    other = signals.quantize(signals.gaussian(dm.WINDOW, 0.6, 74))
    second = signals.quantize(signals.gaussian(dm.WINDOW, 0.1, 75))
    target = {(1, 0): 0.9, (3, 0): 0.1}
    pairs_a = signals.reference_pairs(first, target, 1e-4, 76)
    pairs_b = signals.reference_pairs(other, {(1, 0): 1.2}, 1e-4, 77)
    pairs_c = signals.reference_pairs(second, target, 1e-4, 78)

    chained = dm.Estimator()
    chained.run_window(pairs_a, 2, 0x400)
    expected = chained.run_window(pairs_c, 2, 0x400)

    # Run another window first, then load the state after the first one
    fresh = dm.Estimator()
    fresh.run_window(pairs_b, 2, 0x400)
    fresh.taps, fresh.power = restart_state(pairs_a)
    again = fresh.run_window(pairs_c, 2, 0x400)
    assert again.beats == expected.beats
    assert again.taps == expected.taps
    assert again.power == expected.power


def restart_state(pairs):
    estimator = dm.Estimator()
    estimator.run_window(pairs, 2, 0x400)
    return list(estimator.taps), estimator.power


# Vector files

@pytest.mark.parametrize("name", sorted(gen_cases.CASE_MAKERS))
def test_committed_case_matches_model(name):
    case = gen_cases.load_case(gen_cases.CASES / name)
    assert (case["holds"] is not None) == (name in gen_cases.HOLDS)
    results = gen_cases.simulate(case["pairs"], case["mu_shift"], case["floor"], case["flags"],
                                 holds=case["holds"])
    assert [b for r in results for b in r.beats] == case["taps"]
    assert [w for r in results for w in r.taps] == case["wtaps"]
    assert [r.power for r in results] == case["errpow"]


def test_loader_rejects_short_file(tmp_path):
    folder = tmp_path / "broken"
    shutil.copytree(gen_cases.CASES / "halving", folder)
    lines = (folder / "taps.hex").read_text().splitlines()
    (folder / "taps.hex").write_text("\n".join(lines[:-1]) + "\n")
    with pytest.raises(gen_cases.VectorError, match="23 lines, expected 24"):
        gen_cases.load_case(folder)


def test_loader_rejects_bad_digits(tmp_path):
    folder = tmp_path / "broken"
    shutil.copytree(gen_cases.CASES / "halving", folder)
    (folder / "errpow.hex").write_text("0x000001\n")
    with pytest.raises(gen_cases.VectorError, match="not 8 hex digits"):
        gen_cases.load_case(folder)
