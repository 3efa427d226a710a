"""TopMetal2 wide-line spacing"""

import argparse
import os
import sys

import klayout.db as kdb

TOPMETAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def write_bad_case(path):
    """Draw two 6 um TopMetal2 lines 3 um apart that run side by side for 60 um."""
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_bad")
    layer = layout.layer(*TOPMETAL2)
    top.shapes(layer).insert(kdb.DBox(0.0, 0.0, 60.0, 6.0))
    top.shapes(layer).insert(kdb.DBox(0.0, 9.0, 60.0, 15.0))
    layout.write(path)
    print(f"check_tm2: wrote the bad case {path}", flush=True)


def check(path):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"check_tm2: FAIL {path} has {len(tops)} top cells, expected one")
        return 1
    top = tops[0]
    dbu = layout.dbu
    print(f"check_tm2: {path}, top cell {top.name}", flush=True)

    # Collect TopMetal2 through the whole hierarchy
    layer = layout.find_layer(*TOPMETAL2)
    metal = kdb.Region()
    if layer is not None:
        metal = kdb.Region(top.begin_shapes_rec(layer))
        metal.merge()
    if metal.is_empty():
        print("check_tm2: no TopMetal2 shapes, so TM2.bR has nothing to measure")
        print("check_tm2: pass TM2.bR")
        return 0
    print(f"check_tm2: {metal.count()} merged TopMetal2 shapes", flush=True)

    # Keep the parts of lines wider than 5 um
    # Shrinking by just over half the width and growing back removes every part
    # that is 5 um wide or less.
    half = int(round(WIDE_UM / 2 / dbu)) + 1
    wide = metal.sized(-half).sized(half) & metal
    wide_edges = wide.edges()
    print(f"check_tm2: {wide.count()} parts wider than {WIDE_UM} um", flush=True)

    # Measure spacing where the lines run side by side for over 50 um
    space = int(round(SPACE_UM / dbu))
    run = int(round(RUN_UM / dbu)) + 1
    pairs = metal.space_check(space, False, kdb.Region.Euclidian, None, run, None)
    violations = []
    for pair in pairs.each():
        for edge in (pair.first, pair.second):
            shared = kdb.Edges([edge]) & wide_edges
            if shared.length() > 0:
                violations.append(pair)
                break

    for pair in violations[:20]:
        box = pair.bbox()
        print(f"check_tm2: FAIL TM2.bR {pair.distance() * dbu:.3f} um apart at "
              f"({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to "
              f"({box.right * dbu:.2f}, {box.top * dbu:.2f})")
    if violations:
        print(f"check_tm2: FAIL TM2.bR {len(violations)} places under {SPACE_UM} um")
        return 1
    print("check_tm2: pass TM2.bR")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Measure the TopMetal2 rule TM2.bR on a GDS")
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--write-bad", metavar="PATH", help="write the failing case and stop")
    args = parser.parse_args()

    if args.write_bad:
        write_bad_case(args.write_bad)
        return 0
    if not args.gds:
        parser.error("a GDS file is needed")
    if not os.path.isfile(args.gds):
        print(f"check_tm2: FAIL missing {args.gds}")
        return 2
    return check(args.gds)


if __name__ == "__main__":
    sys.exit(main())
