"""DCD solver tests."""

import numpy as np
import pytest

from . import dpd_model as dm
from . import signals


def window_matrices(rms, seed, count=64):
    samples = [dm.terms(z) for z in signals.quantize(signals.gaussian(count, rms, seed))]
    slider = dm.GramSlider()
    return [slider.advance(samples[:n + 1]) for n in range(count)][dm.PRIMING:]


def true_residual_vector(matrix, delta, errors, h):
    # Work in codes of 2^-28: e is 2^-19, M is 2^-15 and h is 2^-13
    out = []
    for i in range(4):
        re = errors[i][0] * 512
        im = errors[i][1] * 512
        for j in range(4):
            m_re, m_im = matrix[i][j]
            if i == j:
                m_re += delta
            re -= m_re * h[j][0] - m_im * h[j][1]
            im -= m_re * h[j][1] + m_im * h[j][0]
        out.append((re, im))
    return [v[0] for v in out] + [v[1] for v in out]


def true_residual(matrix, delta, errors, h):
    return float(np.linalg.norm(true_residual_vector(matrix, delta, errors, h)))


def random_errors(rng):
    scale = 10 ** rng.uniform(2, 5.5)
    errors = [(dm.sat(int(rng.normal() * scale), 24), dm.sat(int(rng.normal() * scale), 24))
              for _ in range(4)]
    power = int(np.mean([e[0] ** 2 + e[1] ** 2 for e in errors]) / 256)
    return errors, power


def dominant_matrix(rng):
    matrix = [[(int(rng.integers(-2000, 2000)), int(rng.integers(-2000, 2000)))
               for _ in range(4)] for _ in range(4)]
    for i in range(4):
        matrix[i][i] = (int(rng.integers(60000, 200000)), 0)
    return matrix


@pytest.mark.parametrize("rms,seed", [(0.3, 11), (0.05, 12), (0.8, 13)])
def test_tracked_residual_is_exact_residual(rms, seed):
    rng = np.random.default_rng(seed)
    for matrix in window_matrices(rms, seed):
        errors, power = random_errors(rng)
        delta = dm.regularization(power, 0x400)
        solution = dm.solve(matrix, delta, errors, power)
        exact = true_residual_vector(matrix, delta, errors, solution.h)
        for tracked, value in zip(solution.residual, exact):
            if abs(tracked) < (1 << 23) - 1:
                assert abs(tracked * 512 - value) <= 16 * 512


def test_solution_reduces_residual_dominant():
    rng = np.random.default_rng(17)
    reduced = 0
    worst = 0.0
    for _ in range(300):
        matrix = dominant_matrix(rng)
        errors, power = random_errors(rng)
        delta = dm.regularization(power, 0x400)
        solution = dm.solve(matrix, delta, errors, power)
        before = true_residual(matrix, delta, errors, [(0, 0)] * 4)
        after = true_residual(matrix, delta, errors, solution.h)
        worst = max(worst, after / before)
        reduced += after < 0.8 * before
    print(f"diagonally dominant systems: residual cut by 20% or more in {reduced} of 300, "
          f"worst ratio {worst:.4f}")
    assert worst < 1.02
    assert reduced >= 120


@pytest.mark.xfail(strict=True, reason="coordinate steps on a sign-data matrix of correlated "
                   "samples can raise the residual norm")
@pytest.mark.parametrize("rms,seed", [(0.3, 11), (0.05, 12)])
def test_solution_reduces_residual_window(rms, seed):
    rng = np.random.default_rng(seed)
    for matrix in window_matrices(rms, seed):
        errors, power = random_errors(rng)
        delta = dm.regularization(power, 0x400)
        solution = dm.solve(matrix, delta, errors, power)
        before = true_residual(matrix, delta, errors, [(0, 0)] * 4)
        assert true_residual(matrix, delta, errors, solution.h) <= before


def test_first_amplitude_limits():
    assert dm.first_amplitude(0, 12345) == 11
    assert dm.first_amplitude(0, 0) == 11
    assert dm.first_amplitude(2 ** 31 - 1, 1) == 0
    assert dm.first_amplitude(1, 2 ** 21) == 11
    assert dm.first_amplitude(2 ** 20, 2 ** 17) == 4
    assert dm.first_amplitude(2 ** 20 + 5, 2 ** 18 - 1) == 4


def test_first_slot_after_reset_uses_smallest_amplitude():
    z = signals.quantize(signals.gaussian(dm.WINDOW, 0.3, 14))
    pairs = signals.reference_pairs(z, {(1, 0): 0.8}, 0.0, 15)
    result = dm.Estimator().run_window(pairs, 2, 0x400, trace=True)
    first = result.trace[0]
    assert first["slot"] == dm.PRIMING and first["a0"] == 11
    assert any(row.get("a0", 11) < 11 for row in result.trace)


def halving_system(fraction):
    matrix = window_matrices(0.3, 16)[0]
    delta = 0x400
    power = next(1 << b for b in range(30, 0, -1)
                 if 3 <= dm.first_amplitude(1 << b, matrix[0][0][0] + delta) <= 8)
    first = dm.first_amplitude(power, matrix[0][0][0] + delta)
    threshold = dm.shift(matrix[1][1][0] + delta, 1 - first)
    errors = [(0, 0), (int(fraction * threshold), 0), (0, 0), (0, 0)]
    return matrix, delta, errors, power, first


def test_alpha_halves_after_idle_pass():
    matrix, delta, errors, power, first = halving_system(0.75)
    solution = dm.solve(matrix, delta, errors, power)
    assert solution.halved
    assert solution.h[1][0] == 1 << (11 - first - 1)


def test_alpha_holds_after_busy_pass():
    matrix, delta, errors, power, first = halving_system(1.25)
    solution = dm.solve(matrix, delta, errors, power)
    assert not solution.halved
    assert solution.h[1][0] >= 1 << (11 - first)


def test_halving_case_halves_often():
    from .gen_cases import CASE_MAKERS, simulate
    pairs, mu_shift, floor, flags = CASE_MAKERS["halving"]()
    results = simulate(pairs, mu_shift, floor, flags)
    print(f"halving case: {results[0].halvings} slots halve alpha")
    assert results[0].halvings > (dm.WINDOW - dm.PRIMING) // 2
