"""Test vector generator for dpd_est."""

import argparse
import sys
from pathlib import Path

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
    __package__ = "model"

from . import dpd_model as dm
from . import signals

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
TRACE_DIR = ROOT / "build" / "model"

WORKLOAD_TARGET = {(1, 0): 1.0, (3, 0): 0.1, (1, 1): 0.04 - 0.02j, (2, 0): 0.01j,
                   (5, 0): -0.01}
FULL_WORDS = (0x80008000, 0x7FFF7FFF, 0x80007FFF, 0x00000000)
FLAG_TAP_INIT = 1

# Taps whose values after every update slot the bench reads back during one window
TRAJECTORY_CASE = "unrelated"
TRAJECTORY_WINDOW = 0
TRAJECTORY_TAPS = (0, 6, 13, 23)
TRAJECTORY_STEPS = dm.WINDOW - dm.PRIMING + 1


class VectorError(ValueError):
    pass


# Case definitions

def workload():
    z = signals.quantize(signals.gaussian(4 * dm.WINDOW, 10 ** (-10 / 20), seed=11))
    pairs = signals.reference_pairs(z, WORKLOAD_TARGET, noise=1e-4, seed=12)
    return pairs, 2, 0x400, 0


def unrelated():
    first = signals.quantize(signals.gaussian(dm.WINDOW, 0.3, seed=21))
    second = signals.quantize(signals.gaussian(dm.WINDOW, 0.08, seed=22))
    pairs = signals.reference_pairs(first, {(1, 0): 0.9, (3, 0): 0.15}, 1e-4, seed=23)
    pairs += signals.reference_pairs(second, {(1, 0): 1.1 + 0.2j, (1, 2): -0.1}, 1e-4, seed=24)
    return pairs, 3, 0x200, FLAG_TAP_INIT


def fullscale():
    rng = np.random.default_rng(31)
    pairs = []
    while len(pairs) < 2 * dm.WINDOW:

        # Drive the taps to their limits with a large d on a small, steady z
        z = (int(rng.integers(100, 300)) * int(rng.choice([-1, 1])), int(rng.integers(100, 300)))
        d = (int(rng.choice([-32768, 32767])), int(rng.choice([-32768, 32767])))
        pairs += [(dm.join_word(d), dm.join_word(z))] * 160

        # Append runs of the extreme words in both streams
        for fwd in FULL_WORDS:
            for fb in FULL_WORDS:
                pairs += [(fwd, fb)] * 10
    return pairs[:2 * dm.WINDOW], 0, 0x400, 0


def halving():
    z = signals.quantize(signals.gaussian(dm.WINDOW, 0.25, seed=41))
    pairs = signals.reference_pairs(z, {(1, 0): 1.0}, noise=0.0, seed=42)

    # Put short error bursts between quiet stretches
    rng = np.random.default_rng(43)
    for start in range(40, dm.WINDOW, 96):
        for n in range(start, start + 6):
            noise = (int(rng.integers(-6000, 6000)), int(rng.integers(-6000, 6000)))
            d = dm.split_word(pairs[n][0])
            d = (max(-32768, min(32767, d[0] + noise[0])), max(-32768, min(32767, d[1] + noise[1])))
            pairs[n] = (dm.join_word(d), pairs[n][1])
    return pairs, 2, 0x400, 0


def smallsig():
    z = signals.quantize(signals.gaussian(2 * dm.WINDOW, 0.02, seed=51))
    pairs = signals.reference_pairs(z, {(1, 0): 0.95 - 0.05j, (1, 1): 0.03}, 2e-5, seed=52)
    return pairs, 2, 0x40, 0


def uncorrelated():
    # Keep the error power high against a weak feedback, so that the first amplitude stays
    # small and the solver's decisions turn on the low bits of A
    z = signals.quantize(signals.gaussian(dm.WINDOW, 0.05, seed=155))
    d = signals.quantize(signals.gaussian(dm.WINDOW, 0.1, seed=5155))
    pairs = [(dm.join_word(fwd), dm.join_word(fb)) for fwd, fb in zip(d, z)]
    return pairs, 3, 0x400, 0


def hold_windows():
    # Step the amplifier's gain and phase for windows 1 and 2, as a bias change would.
    # Keep the default configuration, so that the bench can clear the hold by hresetn alone.
    z = signals.quantize(signals.gaussian(4 * dm.WINDOW, 10 ** (-12 / 20), seed=81))
    steady = {(1, 0): 0.95 + 0.05j, (3, 0): 0.08, (1, 1): 0.03, (2, 0): -0.02j}
    stepped = {(1, 0): 1.02 + 0.12j, (3, 0): 0.11, (1, 1): 0.03, (2, 0): -0.02j}
    steady_pairs = signals.reference_pairs(z, steady, noise=1e-4, seed=82)
    stepped_pairs = signals.reference_pairs(z, stepped, noise=1e-4, seed=82)
    pairs = steady_pairs[:dm.WINDOW] + stepped_pairs[dm.WINDOW:3 * dm.WINDOW]
    return pairs + steady_pairs[3 * dm.WINDOW:], 4, 0x400, 0


def hold_first():
    z = signals.quantize(signals.gaussian(2 * dm.WINDOW, 0.25, seed=91))
    target = {(1, 0): 1.05 - 0.03j, (5, 0): -0.02, (1, 2): 0.02}
    pairs = signals.reference_pairs(z, target, noise=1e-4, seed=92)
    return pairs, 2, 0x400, 0


CASE_MAKERS = {"workload": workload, "unrelated": unrelated, "fullscale": fullscale,
               "halving": halving, "smallsig": smallsig, "uncorrelated": uncorrelated,
               "hold/windows": hold_windows, "hold/first": hold_first}

# Windows that start with the hold request set, per hold case
HOLDS = {"hold/windows": (0, 1, 1, 0), "hold/first": (1, 0)}


# Hex files

def hex_lines(values, digits):
    mask = (1 << (4 * digits)) - 1
    return "".join(f"{value & mask:0{digits}x}\n" for value in values)


def read_hex(path, count, digits):
    text = Path(path).read_text()
    lines = text.splitlines()
    if len(lines) != count:
        raise VectorError(f"{path}: {len(lines)} lines, expected {count}")
    values = []
    for number, line in enumerate(lines, 1):
        if len(line) != digits or any(ch not in "0123456789abcdefABCDEF" for ch in line):
            raise VectorError(f"{path}:{number}: '{line}' is not {digits} hex digits")
        values.append(int(line, 16))
    return values


def load_case(folder):
    folder = Path(folder)
    windows, mu_shift, floor, flags = read_hex(folder / "config.hex", 4, 8)
    if windows < 1 or mu_shift > 15 or floor >= 1 << 20 or flags & ~FLAG_TAP_INIT:
        raise VectorError(f"{folder}: bad configuration {windows} {mu_shift} {floor} {flags}")
    words = windows * dm.WINDOW
    fwd = read_hex(folder / "fwd.hex", words, 8)
    fb = read_hex(folder / "fb.hex", words, 8)
    holds = None
    if (folder / "hold.hex").exists():
        holds = read_hex(folder / "hold.hex", windows, 8)
        if any(hold > 1 for hold in holds):
            raise VectorError(f"{folder}: hold flags other than 0 and 1")
    return {
        "windows": windows, "mu_shift": mu_shift, "floor": floor, "flags": flags, "holds": holds,
        "pairs": list(zip(fwd, fb)),
        "taps": [dm.split_tap(v) for v in read_hex(folder / "taps.hex", 24 * windows, 12)],
        "errpow": read_hex(folder / "errpow.hex", windows, 8),
        "wtaps": [dm.split_tap(v) for v in read_hex(folder / "wtaps.hex", 24 * windows, 12)],
    }


def simulate(pairs, mu_shift, floor, flags, trace=False, holds=None):
    return dm.run_windows(pairs, mu_shift, floor, tap_init=bool(flags & FLAG_TAP_INIT),
                          trace=trace, holds=holds)


def trajectory(results, window, taps):
    # Slot 7 has no solution to apply yet, so its row holds the taps of the window start
    rows = [row["taps"] for row in results[window].trace]
    if len(rows) != TRAJECTORY_STEPS:
        raise VectorError(f"window {window}: {len(rows)} trace rows, expected {TRAJECTORY_STEPS}")
    words = [dm.join_tap(row[tap]) for row in rows for tap in taps]
    return hex_lines([window, len(taps), *taps] + words, 12)


def render(name):
    pairs, mu_shift, floor, flags = CASE_MAKERS[name]()
    windows = len(pairs) // dm.WINDOW
    holds = HOLDS.get(name)
    results = simulate(pairs, mu_shift, floor, flags, trace=name == TRAJECTORY_CASE, holds=holds)
    files = {
        "config.hex": hex_lines([windows, mu_shift, floor, flags], 8),
        "fwd.hex": hex_lines([fwd for fwd, _ in pairs], 8),
        "fb.hex": hex_lines([fb for _, fb in pairs], 8),
        "taps.hex": hex_lines([dm.join_tap(b) for r in results for b in r.beats], 12),
        "errpow.hex": hex_lines([r.power for r in results], 8),
        "wtaps.hex": hex_lines([dm.join_tap(w) for r in results for w in r.taps], 12),
    }
    if name == "halving":
        files["README.rst"] = halving_note(results)
    if holds is not None:
        files["hold.hex"] = hex_lines(holds, 8)
        files["README.rst"] = hold_note(name, holds)
    if name == TRAJECTORY_CASE:
        files["trajectory.hex"] = trajectory(results, TRAJECTORY_WINDOW, TRAJECTORY_TAPS)
    return files, results


def halving_note(results):
    slots = dm.WINDOW - dm.PRIMING
    return (
        "Halving case\n"
        "============\n\n"
        "This file is generated by model/gen_cases.py.\n\n"
        "The forward stream follows the feedback exactly, except for short error bursts\n"
        "every 96 samples. The tracked error power stays high for a while after each\n"
        "burst, so the first amplitude is large and the first solver pass often makes no\n"
        "update. The second pass then runs at half the amplitude.\n\n"
        f"In the window, {results[0].halvings} of the {slots} update slots halve alpha at\n"
        "the pass boundary.\n")


def hold_note(name, holds):
    title = f"Hold case {name.split('/')[-1]}"
    held = [str(window) for window, hold in enumerate(holds) if hold]
    if len(held) == 1:
        windows = f"window {held[0]} of {len(holds)} is"
    else:
        windows = "windows " + ", ".join(held[:-1]) + f" and {held[-1]} of {len(holds)} are"
    return (
        f"{title}\n{'=' * len(title)}\n\n"
        f"This folder is written by ``python3 model/gen_cases.py {name}``, run from the root\n"
        "of a copy of the repository with ``eco/model.patch`` applied.\n\n"
        "``hold.hex`` holds one line a window, 1 where the window starts with the hold\n"
        f"request set. Here {windows} held, and each held window streams the taps\n"
        "that it started with.\n")


# Trace

def write_trace(name):
    pairs, mu_shift, floor, flags = CASE_MAKERS[name]()
    results = simulate(pairs, mu_shift, floor, flags, trace=True, holds=HOLDS.get(name))
    TRACE_DIR.mkdir(parents=True, exist_ok=True)
    path = TRACE_DIR / f"trace_{name.replace('/', '_')}.txt"
    with path.open("w") as out:
        out.write("# window slot e0 delta a0 halved h0..h3 P_after | taps after the tap update "
                  "of the slot, l = 0..23, as re,im\n")
        for window, result in enumerate(results):
            for row in result.trace:
                taps = " ".join(f"{re},{im}" for re, im in row["taps"])
                if "e0" not in row:
                    out.write(f"{window} {row['slot']} update-only | {taps}\n")
                    continue
                h = " ".join(f"{re},{im}" for re, im in row["h"])
                out.write(f"{window} {row['slot']} {row['e0'][0]},{row['e0'][1]} {row['delta']} "
                          f"{row['a0']} {int(row['halved'])} {h} {row['power']} | {taps}\n")
    return path


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the dpd_est test vectors.")
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in tests/cases instead of writing")
    parser.add_argument("--trace", metavar="CASE", help="write a per-slot trace under build/")
    args = parser.parse_args(argv)

    if args.trace:
        if args.trace not in CASE_MAKERS:
            parser.error(f"unknown case {args.trace}")
        print(f"trace written to {write_trace(args.trace)}")
        return 0

    names = args.cases or list(CASE_MAKERS)
    for name in names:
        if name not in CASE_MAKERS:
            parser.error(f"unknown case {name}")

    stale = 0
    for name in names:
        print(f"{name}: running the model", flush=True)
        files, results = render(name)
        folder = CASES / name
        if args.check:
            for file_name, text in files.items():
                path = folder / file_name
                if not path.exists() or path.read_text() != text:
                    print(f"{name}: {file_name} differs from the model")
                    stale += 1
        else:
            folder.mkdir(parents=True, exist_ok=True)
            for file_name, text in files.items():
                (folder / file_name).write_text(text)
        powers = " ".join(f"{r.power}" for r in results)
        print(f"{name}: {len(results)} windows, P after each window {powers}")

    if args.check:
        print(f"{len(names)} cases checked, {stale} files differ")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
