"""Liberty copy with derated delays"""

import argparse
import re
import sys

# A delay table: its group header, then everything up to the closing brace
TABLE = re.compile(r"(\b(?:cell_rise|cell_fall)\s*\([^)]*\)\s*\{)([^}]*)(\})")
VALUES = re.compile(r"(\bvalues\s*\()([^)]*)(\))")
NUMBER = re.compile(r"[-+]?(?:\d+\.\d*|\.\d+|\d+)(?:[eE][-+]?\d+)?")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("factor", type=float)
    arguments = parser.parse_args()
    with open(arguments.source, encoding="ascii", errors="replace") as stream:
        text = stream.read()

    # Scale the values of every delay table, and leave transitions and checks alone
    tables = 0

    def scale_values(match):
        numbers = NUMBER.sub(lambda number: f"{float(number.group(0)) * arguments.factor:.6g}",
                             match.group(2))
        return match.group(1) + numbers + match.group(3)

    def scale_table(match):
        nonlocal tables
        body, count = VALUES.subn(scale_values, match.group(2))
        if count != 1:
            raise ValueError(f"a delay table holds {count} value lists: {match.group(1)}")
        tables += 1
        return match.group(1) + body + match.group(3)

    text = TABLE.sub(scale_table, text)
    if tables == 0:
        print(f"derate_liberty: FAIL {arguments.source} has no delay tables", flush=True)
        sys.exit(1)
    note = (f"/* Written by scripts/derate_liberty.py from {arguments.source}: "
            f"every cell_rise and cell_fall value times {arguments.factor:g}. */\n")
    with open(arguments.target, "w", encoding="ascii") as stream:
        stream.write(note + text)
    print(f"derate_liberty: {arguments.target}, {tables} delay tables times {arguments.factor:g}",
          flush=True)


if __name__ == "__main__":
    main()
