"""Parasitics scaling"""

import argparse
import sys


def scale_number(text, factor):
    return f"{float(text) * factor:.6g}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--cap", type=float, default=1.0, help="factor on every capacitance")
    parser.add_argument("--res", type=float, default=1.0, help="factor on every resistance")
    parser.add_argument("--note", default="", help="line for the file's program field")
    arguments = parser.parse_args()

    # Scale the last field of each capacitance and resistance line
    nets = 0
    section = None
    with open(arguments.source, encoding="ascii") as source, \
            open(arguments.target, "w", encoding="ascii") as target:
        for line in source:
            if line.startswith("*"):
                word = line.split(maxsplit=1)[0]
                if word == "*D_NET":
                    fields = line.split()
                    fields[2] = scale_number(fields[2], arguments.cap)
                    line = " ".join(fields) + "\n"
                    nets += 1
                elif word == "*PROGRAM" and arguments.note:
                    line = f'*PROGRAM "{arguments.note}"\n'
                if word in ("*CAP", "*RES"):
                    section = word
                elif word in ("*END", "*D_NET", "*CONN"):
                    section = None
            elif section and line.strip():
                fields = line.split()
                factor = arguments.cap if section == "*CAP" else arguments.res
                fields[-1] = scale_number(fields[-1], factor)
                line = " ".join(fields) + "\n"
            target.write(line)
    if nets == 0:
        print(f"scale_spef: FAIL {arguments.source} has no nets", flush=True)
        sys.exit(1)
    print(f"scale_spef: {arguments.target}, {nets} nets, capacitance x{arguments.cap}, "
          f"resistance x{arguments.res}", flush=True)


if __name__ == "__main__":
    main()
