"""Projection matrix and update direction tests."""

import numpy as np
import pytest

from . import dpd_model as dm
from . import signals


def random_samples(count, rms, seed):
    codes = signals.quantize(signals.gaussian(count, rms, seed))
    return [dm.terms(z) for z in codes]


def float_matrices(samples, n):
    terms = np.zeros((dm.TAP_COUNT, 4), dtype=complex)
    signs = np.zeros((dm.TAP_COUNT, 4), dtype=complex)
    for i in range(4):
        for k in range(dm.ORDERS):
            for m in range(dm.DELAYS):
                sample = samples[n - i - m]
                l = dm.tap_index(k + 1, m)
                terms[l, i] = complex(*sample.phi[k])
                signs[l, i] = sample.signs[k] * complex(sample.a, sample.b)
    return terms, signs


def aposteriori(terms, signs, e, mu, transpose=False):
    matrix = terms.T @ np.conj(signs)
    h = np.linalg.solve(matrix.T if transpose else matrix, e)
    return e - mu * (terms.T @ (np.conj(signs) @ h))


# DR-01

def test_review_case_real():
    terms = np.array([[3.0, 1.0], [-1.0, 2.0]])
    signs = np.array([[1.0, 1.0], [-1.0, 1.0]])
    e = np.array([1.0, 0.0])
    assert np.allclose(aposteriori(terms, signs, e, 1.0), [0.0, 0.0])
    assert np.allclose(aposteriori(terms, signs, e, 1.0, transpose=True), [6 / 14, 9 / 14])


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_exact_solve_scales_errors(seed):
    samples = random_samples(16, 0.3, seed)
    terms, signs = float_matrices(samples, 12)
    rng = np.random.default_rng(seed)
    e = rng.standard_normal(4) + 1j * rng.standard_normal(4)
    for mu in (1.0, 0.25, 2.0 ** -6):
        after = aposteriori(terms, signs, e, mu)
        assert np.allclose(after, (1 - mu) * e, rtol=0, atol=1e-9 * np.abs(e).max())
        wrong = aposteriori(terms, signs, e, mu, transpose=True)
        assert np.abs(wrong - (1 - mu) * e).max() > 1e-3 * mu * np.abs(e).max()


def test_float_matrix_is_model_matrix():
    samples = random_samples(16, 0.3, 4)
    terms, signs = float_matrices(samples, 12)
    direct = dm.gram_direct(samples, 12)
    assert np.array_equal(terms.T @ np.conj(signs), np.array([[complex(*v) for v in row]
                                                              for row in direct]))


# DR-07

@pytest.mark.parametrize("rms,seed", [(0.3, 5), (0.05, 6), (0.7, 7)])
def test_sliding_matrix_equals_direct_sum(rms, seed):
    samples = random_samples(dm.WINDOW, rms, seed)
    slider = dm.GramSlider()
    for n in range(dm.WINDOW):
        matrix = slider.advance(samples[:n + 1])
        assert matrix == dm.gram_direct(samples, n), f"slot {n}"
        if n >= dm.PRIMING:
            assert all(matrix[i][i][0] >= 0 for i in range(4))


def test_term_sign_matches_term():
    for z in signals.quantize(signals.gaussian(2000, 0.4, 8)):
        sample = dm.terms(z)
        for phi, sign in zip(sample.phi, sample.signs):
            if phi[0] != 0 and phi[1] != 0:
                assert dm.sgn(phi[0]) == sign * sample.a
                assert dm.sgn(phi[1]) == sign * sample.b
