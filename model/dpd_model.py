"""Bit-exact model of dpd_est."""

from dataclasses import dataclass, field
from math import isqrt

WINDOW = 1024
PRIMING = 7
TAP_COUNT = 24
ORDERS = 6
DELAYS = 4
ORDER = (1, 2, 3, 5, 6, 7, 0, 4)
ITERATIONS = 16
IDENTITY = 1 << 20
RADIAL_OFFSETS = (4096, 2048, 1024, 512, 256)


class WidthError(ArithmeticError):
    pass


def shift(x, s):
    if s >= 0:
        return x << s
    return (x + (1 << (-s - 1))) >> -s


def sat(x, bits):
    limit = (1 << (bits - 1)) - 1
    if x > limit:
        return limit
    if x < -limit:
        return -limit
    return x


def sgn(x):
    return 1 if x >= 0 else -1


def check_signed(x, bits, name):
    if not -(1 << (bits - 1)) <= x < (1 << (bits - 1)):
        raise WidthError(f"{name} = {x} does not fit {bits} signed bits")
    return x


def check_unsigned(x, bits, name):
    if not 0 <= x < (1 << bits):
        raise WidthError(f"{name} = {x} does not fit {bits} unsigned bits")
    return x


def tap_index(order, delay):
    return 4 * (order - 1) + delay


# Stream words

def split_word(word):
    re = word & 0xFFFF
    im = (word >> 16) & 0xFFFF
    return (re - 0x10000 if re & 0x8000 else re, im - 0x10000 if im & 0x8000 else im)


def join_word(value):
    return ((value[1] & 0xFFFF) << 16) | (value[0] & 0xFFFF)


def join_tap(value):
    return ((value[1] & 0xFFFFFF) << 24) | (value[0] & 0xFFFFFF)


def split_tap(word):
    re = word & 0xFFFFFF
    im = (word >> 24) & 0xFFFFFF
    return (re - (1 << 24) if re & 0x800000 else re, im - (1 << 24) if im & 0x800000 else im)


# Regressor

def radial(zi, zq, offsets=True):
    power = zi * zi + zq * zq
    check_unsigned(power, 32, "P2")
    rc = isqrt(power)
    check_unsigned(rc, 16, "rc")
    rho1 = rc >> 1
    rho2 = power >> 17
    rho3 = (rho2 * rho1) >> 15
    rho4 = (rho2 * rho2) >> 15
    rho5 = (rho4 * rho1) >> 15
    powers = (rho1, rho2, rho3, rho4, rho5)
    if offsets:
        return [32768] + [rho - c for rho, c in zip(powers, RADIAL_OFFSETS)]
    return [32768] + list(powers)


@dataclass
class Sample:
    phi: list
    signs: list
    a: int
    b: int


def terms(z, offsets=True):
    zi, zq = z
    p = radial(zi, zq, offsets)
    phi = [(zi, zq)]
    signs = [1]
    for k in range(1, ORDERS):
        check_signed(p[k], 16, f"p_{k + 1}")
        phi.append((shift(zi * p[k], -15), shift(zq * p[k], -15)))
        signs.append(sgn(p[k]))
    return Sample(phi, signs, sgn(zi), sgn(zq))


def conj_sign_times(sample, value):
    re, im = value
    return (sample.a * re + sample.b * im, sample.a * im - sample.b * re)


# Projection matrix

def g_value(first, second):
    re = 0
    im = 0
    for sign, (phi_re, phi_im) in zip(second.signs, first.phi):
        re += sign * phi_re
        im += sign * phi_im
    return conj_sign_times(second, (re, im))


class GramSlider:
    def __init__(self):
        self.rows = []
        self.columns = []
        self.matrix = [[(0, 0)] * 4 for _ in range(4)]

    def advance(self, samples):
        n = len(samples) - 1
        zero = (0, 0)

        # Form the seven new G values
        row = [g_value(samples[n], samples[n - j]) if n - j >= 0 else zero for j in range(4)]
        column = [zero] + [g_value(samples[n - i], samples[n]) if n - i >= 0 else zero
                           for i in range(1, 4)]
        self.rows.append(row)
        self.columns.append(column)

        # Slide the old entries down the diagonal
        old = self.matrix
        new = [[zero] * 4 for _ in range(4)]
        for i in range(1, 4):
            for j in range(1, 4):
                new[i][j] = old[i - 1][j - 1]

        # Sum four stored G values per new entry
        for j in range(4):
            new[0][j] = _sum_stored(self.rows, n, j)
        for i in range(1, 4):
            new[i][0] = _sum_stored(self.columns, n, i)
        for i in range(4):
            for j in range(4):
                check_signed(new[i][j][0], 21, "Re A")
                check_signed(new[i][j][1], 21, "Im A")
        self.matrix = new
        return new


def _sum_stored(store, n, index):
    re = 0
    im = 0
    for m in range(4):
        if n - m >= 0:
            value = store[n - m][index]
            re += value[0]
            im += value[1]
    return (re, im)


def gram_direct(samples, n):
    matrix = [[(0, 0)] * 4 for _ in range(4)]
    for i in range(4):
        for j in range(4):
            re = 0
            im = 0
            for m in range(DELAYS):
                t1 = n - i - m
                t2 = n - j - m
                if t1 < 0 or t2 < 0:
                    continue
                for k in range(ORDERS):
                    sign = samples[t2].signs[k]
                    product = conj_sign_times(samples[t2], samples[t1].phi[k])
                    re += sign * product[0]
                    im += sign * product[1]
            matrix[i][j] = (re, im)
    return matrix


# Solver

AMPLITUDES = 12
LAST_AMPLITUDE = AMPLITUDES - 1


def first_amplitude(power, diagonal):
    if power == 0:
        return LAST_AMPLITUDE
    lp = power.bit_length() - 1
    lr = diagonal.bit_length() - 1 if diagonal > 0 else 0
    return min(max(lr + ((31 - lp) >> 1) - 18, 0), LAST_AMPLITUDE)


def real_form(matrix, delta):
    columns = []
    for p in range(8):
        q = p % 4
        if p < 4:
            column = [matrix[j][q][0] for j in range(4)] + [matrix[j][q][1] for j in range(4)]
        else:
            column = [-matrix[j][q][1] for j in range(4)] + [matrix[j][q][0] for j in range(4)]
        column[p] += delta
        for value in column:
            check_signed(value, 22, "real-form column")
        columns.append(column)
    return columns


@dataclass
class Solution:
    h: list
    first: int
    halved: bool
    updates: int
    residual: list


def solve(matrix, delta, errors, power):
    columns = real_form(matrix, delta)
    diagonal = [columns[p][p] for p in range(8)]
    last = LAST_AMPLITUDE
    first = first_amplitude(power, diagonal[0])

    # Hold rows 0 and 4 until e0 arrives
    e0 = errors[0]
    residual = [0] + [e[0] for e in errors[1:]] + [0] + [e[1] for e in errors[1:]]
    held = [0, 0]
    x = [0] * 8
    first_pass_update = False
    updates = 0
    halved = False

    for i in range(ITERATIONS):
        if i == 6:
            residual[0] = sat(e0[0] + held[0], 24)
            residual[4] = sat(e0[1] + held[1], 24)
        p = ORDER[i % 8]
        if i < 8 or first_pass_update:
            amplitude = first
        else:
            amplitude = min(first + 1, last)
            halved = first < last
        threshold = shift(diagonal[p], 1 - amplitude)
        if abs(residual[p]) <= threshold:
            continue

        # Step x_p and every residual
        g = sgn(residual[p])
        x[p] += g << (last - amplitude)
        updates += 1
        if i < 8:
            first_pass_update = True
        column = columns[p]
        for j in range(8):
            step = g * shift(column[j], 2 - amplitude)
            if i < 6 and j % 4 == 0:
                held[j // 4] -= step
            else:
                residual[j] = sat(residual[j] - step, 24)

    for value in x:
        check_signed(value, 14, "h")
    h = [(x[q], x[q + 4]) for q in range(4)]
    return Solution(h, first, halved, updates, residual)


# Output, error and power

def tap_operand(value):
    return (sat(shift(value[0], -8), 16), sat(shift(value[1], -8), 16))


def model_output(regressor, taps):
    re = 0
    im = 0
    for (phi_re, phi_im), tap in zip(regressor, taps):
        v_re, v_im = tap_operand(tap)
        re += phi_re * v_re - phi_im * v_im
        im += phi_re * v_im + phi_im * v_re
    check_signed(re, 40, "Re y")
    check_signed(im, 40, "Im y")
    return (re, im)


def output_error(d, y):
    return (sat(16 * d[0] - shift(y[0], -8), 24), sat(16 * d[1] - shift(y[1], -8), 24))


def decay(value, mu_shift):
    if mu_shift == 0:
        return (0, 0)
    return (value[0] - (value[0] >> mu_shift), value[1] - (value[1] >> mu_shift))


def error_power(power, e0):
    q_re = sat(shift(e0[0], -4), 16)
    q_im = sat(shift(e0[1], -4), 16)
    power = power + ((q_re * q_re + q_im * q_im - power) >> 5)
    return check_unsigned(power, 32, "P")


def regularization(power, floor):
    return check_unsigned(max(floor, power >> 12), 20, "delta")


# Taps

def identity_taps():
    taps = [(0, 0)] * TAP_COUNT
    taps[tap_index(1, 0)] = (IDENTITY, 0)
    return taps


def update_taps(taps, samples, n, h, mu_shift):
    taps = list(taps)
    for m in range(DELAYS):

        # Rotate each h_p by the conjugate sign of its sample
        rotated = []
        for p in range(4):
            sample = samples[n - 1 - m - p]
            rotated.append((sample, conj_sign_times(sample, h[p])))

        # Apply the term signs of each order
        for k in range(ORDERS):
            re = 0
            im = 0
            for sample, value in rotated:
                re += sample.signs[k] * value[0]
                im += sample.signs[k] * value[1]
            l = tap_index(k + 1, m)
            w = taps[l]
            scale = 7 - mu_shift
            taps[l] = (sat(w[0] + shift(re, scale), 24), sat(w[1] + shift(im, scale), 24))
    return taps


def stream_taps(taps, offsets=True):
    beats = list(taps)
    if not offsets:
        return beats
    for m in range(DELAYS):
        re, im = taps[tap_index(1, m)]
        for k in range(2, ORDERS + 1):
            w = taps[tap_index(k, m)]
            re -= shift(w[0], -(k + 1))
            im -= shift(w[1], -(k + 1))
        beats[tap_index(1, m)] = (sat(re, 24), sat(im, 24))
    return beats


# Window runner

@dataclass
class WindowResult:
    beats: list
    taps: list
    power: int
    halvings: int = 0
    trace: list = field(default_factory=list)


class Estimator:
    def __init__(self, offsets=True):
        self.offsets = offsets
        self.taps = identity_taps()
        self.power = 0

    def tap_init(self):
        self.taps = identity_taps()

    def run_window(self, pairs, mu_shift, floor, trace=False, hold=False):
        if len(pairs) != WINDOW:
            raise ValueError(f"a window holds {WINDOW} pairs, got {len(pairs)}")
        if not 0 <= mu_shift <= 15:
            raise ValueError(f"MU_SHIFT {mu_shift} is outside 0..15")
        check_unsigned(floor, 20, "FLOOR")

        samples = []
        gram = GramSlider()
        errors = [(0, 0)] * 4
        pending = None
        result = WindowResult([], [], 0)

        for n, (fwd, fb) in enumerate(pairs):
            d = split_word(fwd)
            samples.append(terms(split_word(fb), self.offsets))
            matrix = gram.advance(samples)

            # Apply the previous solution as the lanes read the taps
            # A held window still solves every slot but drops each solution here.
            if pending is not None:
                if not hold:
                    self.taps = update_taps(self.taps, samples, n, pending, mu_shift)
                pending = None
            if n < PRIMING:
                continue

            # Form e0 from the updated taps
            regressor = [samples[n - m].phi[k] for k in range(ORDERS) for m in range(DELAYS)]
            y = model_output(regressor, self.taps)
            e0 = output_error(d, y)
            errors = [e0] + [decay(e, mu_shift) for e in errors[:3]]

            # Solve with P of the previous update slot
            delta = regularization(self.power, floor)
            solution = solve(matrix, delta, errors, self.power)
            self.power = error_power(self.power, e0)
            pending = solution.h
            result.halvings += solution.halved
            if trace:
                result.trace.append({
                    "slot": n, "e0": e0, "delta": delta, "a0": solution.first,
                    "halved": solution.halved, "h": solution.h, "power": self.power,
                    "taps": list(self.taps)})

        # Run the update-only pass
        if not hold:
            self.taps = update_taps(self.taps, samples, WINDOW, pending, mu_shift)
        if trace:
            result.trace.append({"slot": WINDOW, "taps": list(self.taps)})
        result.beats = stream_taps(self.taps, self.offsets)
        result.taps = list(self.taps)
        result.power = self.power
        return result


def run_windows(pairs, mu_shift, floor, tap_init=False, offsets=True, trace=False, holds=None):
    windows = -(-len(pairs) // WINDOW)
    if holds is None:
        holds = [False] * windows
    if len(holds) != windows:
        raise ValueError(f"{len(holds)} hold flags for {windows} windows")
    estimator = Estimator(offsets)
    if tap_init:
        estimator.tap_init()
    results = []
    for window, hold in enumerate(holds):
        start = window * WINDOW
        results.append(estimator.run_window(pairs[start:start + WINDOW], mu_shift, floor, trace,
                                            bool(hold)))
    return results
