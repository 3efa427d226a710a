"""Derated delay arcs of a timing model"""

import argparse
import re
import sys

PIN = re.compile(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
TIMING = re.compile(r"\btiming\s*\(\s*\)\s*\{")
TABLE = re.compile(r"\b(cell_rise|cell_fall)\s*\([^)]*\)\s*\{")
VALUES = re.compile(r"(\bvalues\s*\()([^)]*)(\))")
NUMBER = re.compile(r"[-+]?(?:\d+\.\d*|\.\d+|\d+)(?:[eE][-+]?\d+)?")
KINDS = ("rising_edge", "combinational", "min_clock_tree_path", "max_clock_tree_path")


def closing_brace(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError(f"unbalanced braces after offset {start}")


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]+)\"?\s*;", body)
    return match.group(1).strip() if match else None


def delay_tables(text):
    """Yield (arc, start, end) for every cell_rise and cell_fall table of the model"""
    for pin in PIN.finditer(text):
        pin_end = closing_brace(text, pin.end() - 1)
        for timing in TIMING.finditer(text, pin.end(), pin_end):
            timing_end = closing_brace(text, timing.end() - 1)
            body = text[timing.end():timing_end]
            kind = attribute(body, "timing_type")
            if kind not in KINDS:
                if TABLE.search(body):
                    raise ValueError(f"pin {pin.group(1)}: delay table in a {kind} group")
                continue
            related = attribute(body, "related_pin") or "-"
            # The model writer marks the groups of early delays with an sdf_cond
            group = "early" if attribute(body, "sdf_cond") else "late"
            for table in TABLE.finditer(text, timing.end(), timing_end):
                table_end = closing_brace(text, table.end() - 1)
                edge = "rise" if table.group(1) == "cell_rise" else "fall"
                yield (pin.group(1), related, kind, group, edge), table.end(), table_end


def list_arcs(arguments):
    with open(arguments.model, encoding="ascii") as stream:
        text = stream.read()
    arcs = [arc for arc, _, _ in delay_tables(text)]
    if not arcs:
        raise ValueError(f"{arguments.model} has no delay arcs")
    if len(set(arcs)) != len(arcs):
        raise ValueError(f"{arguments.model} has two delay tables for one arc")
    for arc in arcs:
        print(" ".join(arc))


def read_delays(path):
    """Derates and the underated and derated delay of each arc, as the view session wrote them"""
    with open(path, encoding="ascii") as stream:
        lines = stream.read().splitlines()
    header = lines[0].split() if lines else []
    if len(header) != 3 or header[0] != "derates":
        raise ValueError(f"{path} does not begin with the line 'derates CELL NET'")
    cell, net = float(header[1]), float(header[2])
    delays = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 7:
            raise ValueError(f"{path} line {number}: expected 7 fields, got '{line.strip()}'")
        if tuple(fields[:5]) in delays:
            raise ValueError(f"{path} line {number}: the arc is measured twice")
        delays[tuple(fields[:5])] = (float(fields[5]), float(fields[6]))
    return cell, net, delays


def derate_model(arguments):
    with open(arguments.model, encoding="ascii") as stream:
        text = stream.read()
    cell, net, delays = read_delays(arguments.delays)

    # Scale every delay by the cell derate, then take off what that overstates on the wires
    # The offset is the cell derate times the arc's underated delay less its derated delay,
    # both from the block's own timing. It is zero where cells and wires share one derate.
    pieces = []
    done = set()
    position = 0
    largest = 0.0
    for arc, start, end in delay_tables(text):
        if arc not in delays:
            raise ValueError(f"no measured delay for the arc {' '.join(arc)}")
        underated, derated = delays[arc]
        offset = cell * underated - derated
        bound = (cell - net) * underated
        if not min(0.0, bound) - arguments.rounding <= offset <= max(0.0, bound) + arguments.rounding:
            raise ValueError(f"arc {' '.join(arc)}: underated {underated:.4f} ns and derated {derated:.4f} ns "
                             f"leave {offset:.4f} ns of wire offset, outside what derates of {cell:g} "
                             f"and {net:g} allow")
        largest = max(largest, offset)
        body, count = VALUES.subn(
            lambda values: values.group(1) + NUMBER.sub(
                lambda number: f"{float(number.group(0)) * cell - offset:.6g}",
                values.group(2)) + values.group(3),
            text[start:end])
        if count != 1:
            raise ValueError(f"arc {' '.join(arc)}: {count} value lists in one table")
        pieces.append(text[position:start])
        pieces.append(body)
        position = end
        done.add(arc)
    pieces.append(text[position:])
    unused = sorted(set(delays) - done)
    if unused:
        raise ValueError(f"{len(unused)} measured arcs are not in the model, first {' '.join(unused[0])}")

    note = (f"/* Written by scripts/derate_liberty.py from {arguments.model} and {arguments.delays}: every "
            f"delay arc times {cell:g}, less the offset that keeps its wires at {net:g}. */\n")
    with open(arguments.target, "w", encoding="ascii") as stream:
        stream.write(note + "".join(pieces))
    print(f"derate_liberty: {arguments.target}, {len(done)} delay tables times {cell:g}, "
          f"largest wire offset {largest * 1000:.2f} ps", flush=True)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    arcs = commands.add_parser("arcs", help="list the delay arcs of a model")
    arcs.add_argument("model")
    apply = commands.add_parser("apply", help="write the model with derated delay arcs")
    apply.add_argument("model")
    apply.add_argument("delays", help="the derates, then arc, underated and derated delay (ns) a line")
    apply.add_argument("target")
    apply.add_argument("--rounding", type=float, default=0.0005, help="rounding allowed on the offset (ns)")
    arguments = parser.parse_args()
    try:
        if arguments.command == "arcs":
            list_arcs(arguments)
        else:
            derate_model(arguments)
    except (OSError, ValueError) as error:
        print(f"derate_liberty: FAIL {error}", flush=True)
        sys.exit(1)


if __name__ == "__main__":
    main()
