"""Test signals for the model and the vectors."""

import numpy as np

from . import dpd_model as dm

FULL_SCALE = 32768


def gaussian(count, rms, seed):
    rng = np.random.default_rng(seed)
    width = 9
    white = rng.standard_normal(count + width - 1) + 1j * rng.standard_normal(count + width - 1)
    shape = np.hanning(width + 2)[1:-1]
    filtered = np.convolve(white, shape / np.sqrt(np.sum(shape ** 2)), mode="valid")
    return filtered * (rms / np.sqrt(np.mean(np.abs(filtered) ** 2)))


def quantize(signal):
    re = np.clip(np.round(signal.real * FULL_SCALE), -FULL_SCALE, FULL_SCALE - 1)
    im = np.clip(np.round(signal.imag * FULL_SCALE), -FULL_SCALE, FULL_SCALE - 1)
    return [(int(a), int(b)) for a, b in zip(re, im)]


def to_complex(codes):
    return np.array([complex(re, im) for re, im in codes]) / FULL_SCALE


def memory_polynomial(z, plain):
    out = np.zeros(len(z), dtype=complex)
    for (order, delay), coefficient in plain.items():
        delayed = np.concatenate([np.zeros(delay, dtype=complex), z[:len(z) - delay]])
        out += coefficient * delayed * np.abs(delayed) ** (order - 1)
    return out


def reference_pairs(z_codes, plain, noise, seed):
    z = to_complex(z_codes)
    rng = np.random.default_rng(seed)
    d = memory_polynomial(z, plain)
    d = d + noise * (rng.standard_normal(len(z)) + 1j * rng.standard_normal(len(z)))
    return [(dm.join_word(a), dm.join_word(b)) for a, b in zip(quantize(d), z_codes)]


def plain_to_taps(plain, offsets=True):
    taps = [(0, 0)] * dm.TAP_COUNT
    for delay in range(dm.DELAYS):
        linear = plain.get((1, delay), 0)
        for order in range(2, dm.ORDERS + 1):
            value = plain.get((order, delay), 0) * 2 ** (order - 1)
            taps[dm.tap_index(order, delay)] = _code(value)
            if offsets:
                linear += value * 2.0 ** -(order + 1)
        taps[dm.tap_index(1, delay)] = _code(linear)
    return taps


def _code(value):
    return (int(round(complex(value).real * 2 ** 20)), int(round(complex(value).imag * 2 ** 20)))


def beats_to_plain(beats):
    plain = {}
    for order in range(1, dm.ORDERS + 1):
        weight = 2.0 ** -(20 if order == 1 else 19 + order)
        for delay in range(dm.DELAYS):
            re, im = beats[dm.tap_index(order, delay)]
            plain[(order, delay)] = complex(re, im) * weight
    return plain
