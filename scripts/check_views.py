"""Hand-off views check"""

import argparse
import os
import re
import sys

import klayout.db as kdb

DESIGN = "dpd_est"
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal1"
SDC_FILES = ["dpd_est_func.sdc", "dpd_est_shift.sdc", "dpd_est_common.sdc"]
BAD_LEF_PIN = "hresp"

failures = []


def report(item, problems):
    if problems:
        for problem in problems:
            print(f"check_views: FAIL {item}: {problem}", flush=True)
        failures.append(item)
    else:
        print(f"check_views: pass {item}", flush=True)


def read_text(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise FileNotFoundError(f"{path} is missing or empty")
    with open(path, encoding="ascii", errors="replace") as stream:
        return stream.read()


def bits(name, high, low):
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


def netlist_ports(path):
    """Return the bit names and directions of the top module's ports."""
    text = read_text(path)
    match = re.search(rf"^module {DESIGN}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path} has no module {DESIGN}")
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", re.M)
    for direction, high, low, name in declaration.findall(match.group(2)):
        names = bits(name, int(high), int(low)) if high else [name]
        for bit in names:
            ports[bit] = direction
    if not ports:
        raise ValueError(f"{path} declares no ports")
    return ports


def check_netlists(views, ports):
    problems = []
    try:
        power_ports = netlist_ports(os.path.join(views, f"{DESIGN}_pg.v"))
        extra = sorted(set(power_ports) - set(ports))
        if extra != sorted(SUPPLIES):
            problems.append(f"power netlist adds {extra}, expected {sorted(SUPPLIES)}")
    except (OSError, ValueError) as error:
        problems.append(str(error))
    report("netlist/power", problems)


def check_lef(path, ports):
    problems = []
    text = read_text(path)
    macro = re.search(rf"^MACRO {DESIGN}\s*$(.*?)^END {DESIGN}\s*$", text, re.S | re.M)
    if not macro:
        report("lef/macro", [f"{path} has no MACRO {DESIGN}"])
        return None
    body = macro.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not re.search(r"^\s*CLASS BLOCK ;", body, re.M) or not size:
        problems.append("no CLASS BLOCK or SIZE")
    report("lef/macro", problems)

    # Compare the pins with the netlist ports
    pins = {}
    for name, pin_body in re.findall(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.S | re.M):
        use = re.search(r"^\s*USE (\w+) ;", pin_body, re.M)
        layers = set(re.findall(r"^\s*LAYER (\S+) ;", pin_body, re.M))
        pins[name] = (use.group(1) if use else "", layers)
    signal_pins = {name for name, (use, _) in pins.items() if use not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - signal_pins)
    extra = sorted(signal_pins - set(ports))
    problems = []
    if missing or extra:
        problems.append(f"{len(signal_pins)} signal pins for {len(ports)} ports, "
                        f"missing {missing[:8]}, extra {extra[:8]}")
    print(f"check_views: lef has {len(pins)} pins, {len(signal_pins)} of them signals, "
          f"for {len(ports)} ports", flush=True)
    report("lef/pins", problems)

    # Supply pins on TopMetal1 only
    problems = []
    for net, use in SUPPLIES.items():
        if net not in pins:
            problems.append(f"no pin {net}")
            continue
        pin_use, layers = pins[net]
        if pin_use != use or layers != {SUPPLY_LAYER}:
            problems.append(f"{net} is USE {pin_use} on {sorted(layers)}, expected {use} on {SUPPLY_LAYER}")
    report("lef/supplies", problems)
    return (float(size.group(1)), float(size.group(2))) if size else None


def check_gds(path, size):
    problems = []
    if not os.path.isfile(path):
        report("gds", [f"{path} is missing"])
        return
    layout = kdb.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [DESIGN]:
        problems.append(f"top cells {tops}, expected [{DESIGN}]")
    else:
        box = layout.top_cell().dbbox()
        print(f"check_views: gds top cell {DESIGN}, {box.width():.2f} x {box.height():.2f} um", flush=True)
        if size is None or abs(box.width() - size[0]) > 0.01 or abs(box.height() - size[1]) > 0.01:
            problems.append(f"outline {box.width():.2f} x {box.height():.2f} um differs from the LEF size {size}")
    report("gds", problems)


def check_liberty(path, ports):
    problems = []
    text = read_text(path)
    if text.count("{") != text.count("}"):
        problems.append("unbalanced braces")
    cell = re.search(rf'^\s*cell\s*\(\s*"?{DESIGN}"?\s*\)\s*\{{', text, re.M)
    if not cell:
        report(f"liberty/{os.path.basename(path)}", problems + [f"no cell {DESIGN}"])
        return
    cell_text = text[cell.end():]
    pins = set(re.findall(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', cell_text, re.M))
    pg_pins = set(re.findall(r'^\s*pg_pin\s*\(\s*"?([^")\s]+)"?\s*\)', cell_text, re.M))
    missing = sorted(set(ports) - pins)
    if missing:
        problems.append(f"{len(missing)} ports missing, first {missing[:8]}")
    if pg_pins != set(SUPPLIES):
        problems.append(f"supply pins {sorted(pg_pins)}")
    print(f"check_views: {os.path.basename(path)} has {len(pins)} pins", flush=True)
    report(f"liberty/{os.path.basename(path)}", problems)


def check_spef(path, ports):
    problems = []
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        report(f"spef/{os.path.basename(path)}", [f"{path} is missing or empty"])
        return
    design = None
    spef_ports = set()
    nets = 0
    section = ""
    last = ""
    with open(path, encoding="ascii", errors="replace") as stream:
        for line in stream:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*D_NET"):
                nets += 1
                section = "nets"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif section == "ports" and line.strip() and not line.startswith("*"):
                spef_ports.add(line.split()[0])
            elif section == "ports" and line.startswith("*"):
                section = ""
            if line.strip():
                last = line.strip()
    if design != DESIGN:
        problems.append(f"design {design}, expected {DESIGN}")
    missing = sorted(set(ports) - spef_ports)
    if missing:
        problems.append(f"{len(missing)} ports missing, first {missing[:8]}")
    if nets == 0 or last != "*END":
        problems.append(f"{nets} nets, last line '{last[:40]}'")
    print(f"check_views: {os.path.basename(path)} has {nets} nets", flush=True)
    report(f"spef/{os.path.basename(path)}", problems)


def check_sdc(views):
    problems = []
    for name in SDC_FILES:
        path = os.path.join(views, name)
        try:
            text = read_text(path)
        except OSError as error:
            problems.append(str(error))
            continue
        if name != "dpd_est_common.sdc":
            for clock in ("clk", "hclk"):
                if not re.search(rf"create_clock -name {clock} ", text):
                    problems.append(f"{name} defines no clock {clock}")
    report("sdc", problems)


def write_bad_lef(source, target):
    """Copy the LEF without one signal pin."""
    text = read_text(source)
    bad, count = re.subn(rf"^  PIN {re.escape(BAD_LEF_PIN)}\s*$.*?^  END {re.escape(BAD_LEF_PIN)}\s*\n",
                         "", text, flags=re.S | re.M)
    if count != 1:
        print(f"check_views: {source} has no pin {BAD_LEF_PIN} to remove")
        return 1
    with open(target, "w", encoding="ascii") as stream:
        stream.write(bad)
    print(f"check_views: wrote {target} without pin {BAD_LEF_PIN}", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views")
    parser.add_argument("views", help="views folder")
    parser.add_argument("--lef", help="LEF to check in place of the folder's")
    parser.add_argument("--write-bad-lef", metavar="FILE", help="write the failing case and stop")
    args = parser.parse_args()
    lef = args.lef or os.path.join(args.views, f"{DESIGN}.lef")

    if args.write_bad_lef:
        return write_bad_lef(lef, args.write_bad_lef)

    # Read the ports from the netlist
    try:
        ports = netlist_ports(os.path.join(args.views, f"{DESIGN}.v"))
    except (OSError, ValueError) as error:
        report("netlist", [str(error)])
        print("check_views: failed, no port list to compare with")
        return 1
    print(f"check_views: netlist has {len(ports)} port bits", flush=True)
    report("netlist", [])
    check_netlists(args.views, ports)

    # Check each view against the ports
    size = None
    try:
        size = check_lef(lef, ports)
    except OSError as error:
        report("lef/macro", [str(error)])
    check_gds(os.path.join(args.views, f"{DESIGN}.gds"), size)
    for corner in CORNERS:
        liberty = os.path.join(args.views, f"{DESIGN}_{corner}.lib")
        try:
            check_liberty(liberty, ports)
        except OSError as error:
            report(f"liberty/{os.path.basename(liberty)}", [str(error)])
        check_spef(os.path.join(args.views, f"{DESIGN}_{corner}.spef"), ports)
    check_sdc(args.views)

    if failures:
        print(f"check_views: failed, {len(failures)} items: {' '.join(failures)}")
        return 1
    print("check_views: all views pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
