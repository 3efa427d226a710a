"""Hand-off views check"""

import argparse
import fnmatch
import json
import os
import re
import sys
import tomllib
from collections import Counter

import klayout.db as kdb

DESIGN = "dpd_est"
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
MODEL_KINDS = ["setup", "hold"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal1"
# Hand-off constraints of each part
# Each file names the mode of its timing record, and the mode and sign-off
# configurations whose clocks it must create. The shared file creates no clock. The
# part's design description must give the periods of its design_config.
SHARED_SDC = "dpd_est_common.sdc"
PARTS = {
    "dpd_est": {
        "design_config": "signoff/dpd_est.toml",
        "sdc_files": {
            "dpd_est_func.sdc": ("func", "func", ["signoff/dpd_est.toml"]),
            "dpd_est_func_125.sdc": ("func_125", "func", ["signoff/dpd_est_fast.toml"]),
            "dpd_est_shift.sdc": ("shift", "shift", ["signoff/dpd_est.toml", "signoff/dpd_est_fast.toml"]),
            SHARED_SDC: None,
        },
        "absent_sdc": [],
        "carried_sdc": {},
    },
    # The derivative has the 125 MHz grade alone. Its functional file must carry every
    # command of its own, the two-cycle SRAM reads.
    "dpd_est_m4": {
        "design_config": "signoff/dpd_est_m4.toml",
        "sdc_files": {
            "dpd_est_m4_func.sdc": ("func", "func", ["signoff/dpd_est_m4.toml"]),
            "dpd_est_shift.sdc": ("shift", "shift", ["signoff/dpd_est_m4.toml"]),
            SHARED_SDC: None,
        },
        "absent_sdc": ["dpd_est_func.sdc", "dpd_est_func_125.sdc"],
        "carried_sdc": {"dpd_est_m4_func.sdc": ("multicycle", "set_multicycle_path")},
    },
}
BAD_LEF_PIN = "hresp"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OBS_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
TOP_LAYERS = ["TopMetal1", "TopMetal2"]
ABSENT_LAYER = "TopMetal2"
SIDES = {"left": "west", "right": "east", "bottom": "south", "top": "north"}
GRID = 1000
SPARE_CLUSTER = re.compile(r"^(spare_[a-z]+_\d+)_")
SPARE_TIE_PIN = "L_LO"
MACRO_KEYWORDS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ"}

failures = []


def report(item, problems, figure=""):
    if problems:
        for problem in problems:
            print(f"check_views: FAIL {item}: {problem}", flush=True)
        failures.append(item)
    else:
        print(f"check_views: pass {item}" + (f": {figure}" if figure else ""), flush=True)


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


def read_geometry(words, layer, shapes, unparsed, line):
    """Take one LAYER or RECT line of a port or of the obstructions."""
    if words[0] == "LAYER" and len(words) == 3 and words[2] == ";":
        return words[1]
    if words[0] == "RECT" and len(words) == 6 and words[5] == ";" and layer:
        try:
            left, bottom, right, top = (round(float(value) * GRID) for value in words[1:5])
        except ValueError:
            unparsed.append(line.strip())
            return layer
        shapes.append((layer, kdb.Box(left, bottom, right, top)))
        return layer
    unparsed.append(line.strip())
    return layer


def parse_macro(body):
    """Return the pins, the obstruction shapes, the pin count by name and the lines not understood."""
    pins = {}
    counts = Counter()
    obstructions = []
    unparsed = []
    pin = None
    in_port = False
    in_obs = False
    layer = None
    for line in body.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if in_obs:
            if words == ["END"]:
                in_obs = False
            else:
                layer = read_geometry(words, layer, obstructions, unparsed, line)
            continue
        if pin is None:
            if words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                counts[pin] += 1
                pins.setdefault(pin, {"use": "", "direction": "", "shapes": []})
            elif words == ["OBS"]:
                in_obs = True
                layer = None
            elif words[0] not in MACRO_KEYWORDS:
                unparsed.append(line.strip())
            continue
        if words == ["END", pin]:
            pin = None
            in_port = False
        elif in_port:
            if words == ["END"]:
                in_port = False
            else:
                layer = read_geometry(words, layer, pins[pin]["shapes"], unparsed, line)
        elif words == ["PORT"]:
            in_port = True
            layer = None
        elif words[0] in ("USE", "DIRECTION") and len(words) == 3:
            pins[pin][words[0].lower()] = words[1]
        elif words[0] in ("PIN", "OBS", "END"):
            unparsed.append(line.strip())
    if pin is not None or in_port or in_obs:
        unparsed.append(f"PIN {pin} or OBS not closed")
    return pins, obstructions, counts, unparsed


def tcl_value(word, values, path):
    if not word.startswith("$"):
        return word
    name = word[1:]
    if name not in values:
        raise ValueError(f"{path} sets no {name}")
    return values[name]


def pin_assignment(settings_path, floorplan_path):
    """Read from the floorplan script which edge each port group takes, and the layer of each edge."""
    values = dict(re.findall(r"^set (\w+) (\S+)\s*$", read_text(settings_path), re.M))
    script = read_text(floorplan_path)
    groups = re.findall(r"\[string match (\S+) \$name\]\}\s*\{\s*lappend (\w+) \$name", script)
    rest = re.search(r"\}\s*else\s*\{\s*lappend (\w+) \$name", script)
    regions = re.findall(r'^\s*set_io_pin_constraint -pin_names \$(\w+) -region \[format "(\w+):',
                         script, re.M)
    place = re.search(r"^\s*place_pins (.*)$", script, re.M)
    if not groups or not rest or not regions or not place:
        raise ValueError(f"{floorplan_path} has no pin groups, regions or place_pins "
                         "that this check can read")

    # Edge of each group
    group_edges = {}
    for group, side in regions:
        if side not in SIDES:
            raise ValueError(f"{floorplan_path} puts {group} on side '{side}'")
        if group_edges.setdefault(group, SIDES[side]) != SIDES[side]:
            raise ValueError(f"{floorplan_path} puts {group} on two edges")
    rules = []
    for pattern, group in groups + [("*", rest.group(1))]:
        if group not in group_edges:
            raise ValueError(f"{floorplan_path} gives {group} no region")
        rules.append((pattern, group_edges[group]))

    # Layer of each edge
    options = dict(re.findall(r"-(hor_layers|ver_layers) (\S+)", place.group(1)))
    if set(options) != {"hor_layers", "ver_layers"}:
        raise ValueError(f"{floorplan_path} place_pins names no horizontal and vertical layer")
    horizontal = tcl_value(options["hor_layers"], values, settings_path)
    vertical = tcl_value(options["ver_layers"], values, settings_path)
    layers = {"west": horizontal, "east": horizontal, "south": vertical, "north": vertical}
    return rules, layers


def assigned_edge(name, rules):
    for pattern, edge in rules:
        if fnmatch.fnmatchcase(name, pattern):
            return edge
    return None


def layer_clearances(path):
    """Return the minimum spacing of each obstructed layer in the technology LEF."""
    text = read_text(path)
    clearances = {}
    for name, block in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
        if name not in OBS_LAYERS:
            continue
        values = [float(value) for value in re.findall(r"^\s*SPACING ([\d.]+) ;", block, re.M)]
        table = re.search(r"SPACINGTABLE(.*?);", block, re.S)
        if table:
            for row in re.findall(r"WIDTH\s+[\d.]+((?:\s+[\d.]+)+)", table.group(1)):
                values.extend(float(value) for value in row.split())
        if values:
            clearances[name] = min(values)
    missing = [layer for layer in OBS_LAYERS if layer not in clearances]
    if missing:
        raise ValueError(f"{path} gives no spacing for {missing}")
    return clearances


def check_lef(path, ports, assignment, clearances):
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
    pins, obstructions, counts, unparsed = parse_macro(body)
    for line in unparsed[:8]:
        problems.append(f"line not understood: '{line}'")
    report("lef/macro", problems)

    # Compare the pins with the netlist ports
    signal_pins = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - signal_pins)
    extra = sorted(signal_pins - set(ports))
    problems = []
    if missing or extra:
        problems.append(f"{len(signal_pins)} signal pins for {len(ports)} ports, "
                        f"missing {missing[:8]}, extra {extra[:8]}")
    repeated = sorted(name for name, count in counts.items() if count > 1)
    if repeated:
        problems.append(f"{len(repeated)} pins written more than once, first {repeated[:8]}")
    turned = sorted(name for name in signal_pins & set(ports)
                    if pins[name]["direction"] != ports[name].upper())
    if turned:
        problems.append(f"{len(turned)} pins differ in direction from the netlist, first {turned[:8]}")
    print(f"check_views: lef has {len(pins)} pins, {len(signal_pins)} of them signals, "
          f"for {len(ports)} ports", flush=True)
    report("lef/pins", problems, f"{len(ports)} ports, one pin each")

    # Supply pins on TopMetal1 only
    problems = []
    straps = []
    for net, use in SUPPLIES.items():
        if net not in pins:
            problems.append(f"no pin {net}")
            continue
        layers = {layer for layer, _ in pins[net]["shapes"]}
        if pins[net]["use"] != use or layers != {SUPPLY_LAYER}:
            problems.append(f"{net} is USE {pins[net]['use']} on {sorted(layers)}, "
                            f"expected {use} on {SUPPLY_LAYER}")
        if size:
            height = round(float(size.group(2)) * GRID)
            count = sum(1 for _, box in pins[net]["shapes"] if box.bottom <= 0 and box.top >= height)
            straps.append(f"{net} {count}")
    report("lef/supplies", problems, f"{', '.join(straps)} full-height straps on {SUPPLY_LAYER}")

    # No signal pin on the top metals
    problems = []
    for name in sorted(signal_pins):
        top = sorted({layer for layer, _ in pins[name]["shapes"]} & set(TOP_LAYERS))
        if top:
            problems.append(f"{name} is on {top}")
    report("lef/signal_top_metal", problems[:8], f"no signal pin on {' or '.join(TOP_LAYERS)}")

    # No TopMetal2 anywhere in the abstract
    mentions = len(re.findall(rf"^.*\b{ABSENT_LAYER}\b", body, re.M))
    report("lef/top_metal2", [f"{ABSENT_LAYER} on {mentions} line(s) of the macro"] if mentions else [],
           f"no {ABSENT_LAYER} in the macro")

    if not size:
        return None
    width = round(float(size.group(1)) * GRID)
    height = round(float(size.group(2)) * GRID)
    outline = kdb.Box(0, 0, width, height)
    if assignment is None:
        report("lef/pin_edges", ["no pin assignment to compare with"])
        report("lef/pin_layers", ["no pin assignment to compare with"])
    else:
        check_pin_sides(pins, ports, signal_pins, assignment, outline)
    check_obstructions(pins, obstructions, outline, clearances)
    return (float(size.group(1)), float(size.group(2)))


def touched_edges(box, outline):
    touches = (("west", box.left == outline.left), ("east", box.right == outline.right),
               ("south", box.bottom == outline.bottom), ("north", box.top == outline.top))
    return [edge for edge, touch in touches if touch]


def check_pin_sides(pins, ports, signal_pins, assignment, outline):
    rules, edge_layers = assignment
    edge_problems = []
    layer_problems = []
    edge_counts = Counter()
    layer_counts = Counter()
    for name in sorted(signal_pins & set(ports)):
        expected = assigned_edge(name, rules)
        shapes = pins[name]["shapes"]
        if not shapes:
            edge_problems.append(f"{name} has no shape")
            continue

        # Edge from the pin's shapes against the outline
        box = kdb.Box()
        for _, shape in shapes:
            box += shape
        edges = touched_edges(box, outline)
        if not outline.contains(box.p1) or not outline.contains(box.p2):
            edge_problems.append(f"{name} at {box.to_dtype(1.0 / GRID)} leaves the outline")
        elif edges != [expected]:
            edge_problems.append(f"{name} at {box.to_dtype(1.0 / GRID)} touches {edges or 'no edge'}, "
                                 f"expected {expected}")
        else:
            edge_counts[expected] += 1

        # Layer of the assigned edge
        layers = sorted({layer for layer, _ in shapes})
        if layers != [edge_layers[expected]]:
            layer_problems.append(f"{name} is on {layers}, expected {edge_layers[expected]} "
                                  f"for the {expected} edge")
        else:
            layer_counts[layers[0]] += 1
    counts = ", ".join(f"{edge} {edge_counts[edge]}" for edge in ("west", "east", "south", "north"))
    report("lef/pin_edges", edge_problems[:8], f"{counts} pins on their assigned edges")
    layers = ", ".join(f"{layer} {count}" for layer, count in sorted(layer_counts.items()))
    report("lef/pin_layers", layer_problems[:8], f"{layers} pins on the layers of their edges")


def check_obstructions(pins, obstructions, outline, clearances):
    """Compare the outline left open on each layer with the holes the pins of that layer need."""
    shown = ", ".join(f"{layer} {clearances[layer]:.2f}" for layer in OBS_LAYERS) if clearances else "none"
    print(f"check_views: pin clearance (minimum spacing of the technology LEF) {shown} um", flush=True)
    for layer in OBS_LAYERS:
        item = f"lef/obs/{layer}"
        if not clearances:
            report(item, ["no clearance from the technology LEF"])
            continue
        covered = kdb.Region([box for shape_layer, box in obstructions if shape_layer == layer])
        if covered.is_empty():
            report(item, [f"no obstruction on {layer}"])
            continue
        clearance = round(clearances[layer] * GRID)
        needed = kdb.Region()
        pin_count = 0
        for pin in pins.values():
            boxes = [box.enlarged(clearance, clearance)
                     for shape_layer, box in pin["shapes"] if shape_layer == layer]
            if boxes:
                pin_count += 1
                needed.insert(boxes)
        needed &= kdb.Region(outline)
        open_area = kdb.Region(outline) - covered
        excess = open_area - needed
        figure = (f"{open_area.area() / GRID ** 2:.3f} um2 open, "
                  f"{needed.area() / GRID ** 2:.3f} um2 allowed around {pin_count} pins")
        problems = []
        if not excess.is_empty():
            excess.merge()
            problems.append(f"{excess.area() / GRID ** 2:.3f} um2 open away from the pins in "
                            f"{excess.count()} hole(s) within {excess.bbox().to_dtype(1.0 / GRID)}, {figure}")
        report(item, problems, figure)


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


def check_sdc(views, part):
    problems = []
    for name in part["absent_sdc"]:
        if os.path.exists(os.path.join(views, name)):
            problems.append(f"{name} is in the folder, a grade that this part does not have")
    for name in part["sdc_files"]:
        path = os.path.join(views, name)
        try:
            text = read_text(path)
        except OSError as error:
            problems.append(str(error))
            continue
        if name != SHARED_SDC:
            for clock in ("clk", "hclk"):
                if not re.search(rf"create_clock -name {clock} ", text):
                    problems.append(f"{name} defines no clock {clock}")

        # Refuse a file or helper from outside the views, and any other grade's file
        for match in re.finditer(r"^\s*source\s+(.+)$", text, re.M):
            if "[info script]" not in match.group(1):
                problems.append(f"{name} sources {match.group(1).strip()}")
            elif not match.group(1).strip().endswith(f" {SHARED_SDC}]"):
                problems.append(f"{name} reads {match.group(1).strip()}, not only {SHARED_SDC}")
        for word in ("at_mean_arrival", "/opt/", "SIGNOFF_", "-reference_pin"):
            if word in text:
                problems.append(f"{name} holds {word}")
    if not problems:
        print(f"check_views: the constraints read only {SHARED_SDC} and give the port budgets as numbers",
              flush=True)
    report("sdc", problems)
    for name, (label, command) in part["carried_sdc"].items():
        check_carried(views, name, f"sdc/{label}", command)


def check_carried(views, name, item, command):
    """Find every command line of the project's constraints file, in order, in its hand-off copy."""
    try:
        source = read_text(os.path.join(ROOT, "constraints", name))
        lines = read_text(os.path.join(views, name)).splitlines()
    except OSError as error:
        report(item, [str(error)])
        return
    wanted = [line for line in source.splitlines()
              if line.strip() and not line.lstrip().startswith("#") and not line.startswith("source ")]
    problems = []
    if not any(line.startswith(command) for line in wanted):
        problems.append(f"constraints/{name} holds no {command}")
    missing = []
    position = 0
    for line in wanted:
        if line in lines[position:]:
            position = lines.index(line, position) + 1
        else:
            missing.append(line)
    if missing:
        problems.append(f"{len(missing)} of {len(wanted)} command lines of constraints/{name} missing or "
                        f"out of order, first '{missing[0][:80]}'")
    paths = sum(1 for line in wanted if line.startswith(command))
    report(item, problems, f"{paths} {command} and {len(wanted) - paths} other command lines of "
           f"constraints/{name} in order")


def check_grades(timing, part, periods):
    """Compare the clock periods that the block's timing read from each set of constraints."""
    problems = []
    shown = []
    for name, spec in part["sdc_files"].items():
        if spec is None:
            continue
        mode = spec[0]
        if name not in periods:
            problems.append(f"no period to compare for {mode}, see sdc/periods")
            continue
        shown.append(f"{mode} clk {periods[name].get('clk', float('nan')):.3f}")
        for corner in CORNERS:
            path = os.path.join(timing, f"{corner}.{mode}")
            try:
                text = read_text(path)
            except OSError as error:
                problems.append(str(error))
                continue
            read = {clock: float(value) for clock, value in re.findall(r"^period (\w+) ([\d.]+)$", text, re.M)}
            for clock, period in periods[name].items():
                if clock not in read:
                    problems.append(f"{path} gives no period of {clock}")
                elif abs(read[clock] - period) > 0.0005:
                    problems.append(f"{mode} at {corner} times {clock} at {read[clock]:.3f} ns, not {period:.3f}")
    report("sdc/grades", problems, f"{', '.join(shown)} ns at each corner")


def read_toml(path):
    with open(os.path.join(ROOT, path), "rb") as stream:
        return tomllib.load(stream)


def config_clocks(path, mode):
    """Return the clock periods in ns that a sign-off configuration and its limits give in a mode."""
    config = read_toml(path)
    includes = config.get("include", [])
    clocks = list(config.get("timing", {}).get("clock", []))
    for include in [includes] if isinstance(includes, str) else includes:
        clocks += read_toml(include).get("timing", {}).get("clock", [])
    periods = {}
    for clock in clocks:
        if mode in clock.get("modes", []):
            if clock["name"] in periods:
                raise ValueError(f"{path} gives two periods of {clock['name']} in {mode}")
            periods[clock["name"]] = float(clock["period_ns"])
    if not periods:
        raise ValueError(f"{path} gives no clock in {mode}")
    return config, periods


def grade_periods(part):
    """Return the periods that each hand-off file must create, with their sources, and any disagreement."""
    problems = []
    periods = {}
    sources = {}
    for name, spec in part["sdc_files"].items():
        if spec is None:
            continue
        mode, config_mode, configs = spec
        for path in configs:
            try:
                config, clocks = config_clocks(path, config_mode)
            except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
                problems.append(f"{path}: {error}")
                continue
            if periods.setdefault(name, clocks) != clocks:
                problems.append(f"{' and '.join(configs)} give {name} different clocks")
            sources.setdefault(name, []).append(path)

            # The bench's workload must run at the configuration's own core period
            workload = re.search(r"\+period_ns=([\d.]+)", config.get("power", {}).get("workload", ""))
            if config_mode == "func" and workload and abs(float(workload.group(1)) - clocks.get("clk", 0)) > 0.0005:
                problems.append(f"{path} runs the workload at {workload.group(1)} ns, "
                                f"its limits time clk at {clocks.get('clk')}")

    # Compare the design description with the configuration that it describes
    design_config = part["design_config"]
    try:
        design_path = read_toml(design_config)["design"]
        design = json.loads(read_text(os.path.join(ROOT, design_path)))
        _, clocks = config_clocks(design_config, "func")
        given = {clock["port"]: float(clock["period_ns"]) for clock in design["clocks"]}
    except (OSError, ValueError, KeyError, TypeError, tomllib.TOMLDecodeError) as error:
        problems.append(f"no design periods: {error}")
        return periods, sources, problems
    if set(given) != set(clocks) or any(abs(given[clock] - clocks[clock]) > 0.0005 for clock in given):
        problems.append(f"{design_path} gives {given}, {design_config} times {clocks}")
    for name, spec in part["sdc_files"].items():
        if spec is not None and design_config in spec[2] and spec[1] == "func":
            sources.setdefault(name, []).append(design_path)
    return periods, sources, problems


def read_clocks(name, text):
    """Return each clock that a constraints file creates with its period, and the lines not understood."""
    values = {}
    for variable, value in re.findall(r"^\s*set\s+(?:::)?(\w+)\s+(\S+)\s*$", text, re.M):
        values.setdefault(variable, []).append(value)
    clocks = {}
    stated = Counter()
    unparsed = []
    for line in text.splitlines():
        if "create_clock" not in line or line.lstrip().startswith("#"):
            continue
        match = re.fullmatch(r"create_clock -name (\w+) -period (\S+) \[get_ports (\w+)\]", line.strip())
        if not match:
            unparsed.append(f"{name}: unparsed '{line.strip()[:80]}'")
            continue
        clock, value = match.group(1), match.group(2)
        if value.startswith("$"):
            variable = value.lstrip("$").lstrip(":")
            if len(values.get(variable, [])) != 1:
                unparsed.append(f"{name}: {clock} takes {value}, which the file sets {len(values.get(variable, []))} times")
                continue
            value = values[variable][0]
        try:
            period = float(value)
        except ValueError:
            unparsed.append(f"{name}: {clock} has the period '{value}'")
            continue
        if clock in clocks:
            unparsed.append(f"{name}: creates {clock} twice")
        clocks[clock] = period
        stated[value] += 1
    return clocks, stated, unparsed


def check_periods(views, part, periods, sources, problems):
    """Compare every clock of the hand-off constraints with the part's configurations and design description."""
    problems = list(problems)
    shown = []
    for name, spec in part["sdc_files"].items():
        if spec is None:
            continue
        try:
            text = read_text(os.path.join(views, name))
        except OSError as error:
            problems.append(str(error))
            continue
        clocks, stated, unparsed = read_clocks(name, text)
        problems += unparsed
        wanted = periods.get(name)
        if wanted is None:
            problems.append(f"{name} has no period to compare with")
            continue
        for clock, period in sorted(wanted.items()):
            if clock not in clocks:
                problems.append(f"{name} creates no clock {clock}")
            elif abs(clocks[clock] - period) > 0.0005:
                problems.append(f"{name} creates {clock} at {clocks[clock]:.3f} ns, not {period:.3f} ns from "
                                f"{' and '.join(sources.get(name, []))}")
        for clock in sorted(set(clocks) - set(wanted)):
            problems.append(f"{name} creates {clock}, which no configuration of its mode has")

        # State each period once, in the command that uses it
        for value, count in sorted(stated.items()):
            found = len(re.findall(rf"(?<![\w.]){re.escape(value)}(?!\w|\.\d)", text))
            if found != count:
                problems.append(f"{name} writes the period {value} {found} times, in {count} clock commands")
        shown.append(f"{name} " + " ".join(f"{clock} {period:.3f}" for clock, period in sorted(clocks.items())))
    report("sdc/periods", problems, f"{'; '.join(shown)} ns, as the configurations and design description give")


def check_own_grade(views, part, periods):
    """Refuse a frequency, period, configuration or constraints file of another grade in any hand-off file."""
    grades = {}
    configs = set()
    for other in PARTS.values():
        for name, spec in other["sdc_files"].items():
            if spec is not None:
                configs.update(spec[2])
                if spec[1] == "func":
                    grades[name] = spec[2]
    problems = []
    for name, spec in part["sdc_files"].items():
        try:
            text = read_text(os.path.join(views, name))
        except OSError as error:
            problems.append(str(error))
            continue
        own = periods.get(name, {})
        own_configs = spec[2] if spec else []
        allowed = {round(1000.0 / period) for period in own.values()}
        for mention in re.findall(r"(\d+(?:\.\d+)?) MHz", text):
            if float(mention) not in allowed:
                problems.append(f"{name} names {mention} MHz")

        # Periods of the other grades
        for other, other_configs in grades.items():
            for config in other_configs:
                try:
                    _, clocks = config_clocks(config, "func")
                except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
                    problems.append(f"{config}: {error}")
                    continue
                for clock, period in clocks.items():
                    value = f"{period:.3f}"
                    if all(abs(period - mine) > 0.0005 for mine in own.values()) \
                            and re.search(rf"(?<![\w.]){re.escape(value)}(?!\w|\.\d)", text):
                        problems.append(f"{name} holds {value}, the {clock} period of {config}")

        # Names of the other grades and parts
        words = [os.path.splitext(os.path.basename(config))[0] for config in configs - set(own_configs)]
        words = [word for word in words if word != DESIGN] + [other for other in grades if other != name]
        for word in sorted(set(words)):
            if re.search(rf"(?<![\w.]){re.escape(word)}(?![\w])", text):
                problems.append(f"{name} names {word}")
    report("sdc/own_grade", sorted(set(problems)), "each file names no other grade's frequency, period, "
           "configuration or constraints file")


def cell_pin_directions(path, masters):
    """Return the direction of each signal pin of the given masters in the cell LEF."""
    text = read_text(path)
    directions = {}
    for master in masters:
        body = re.search(rf"^MACRO {master}\s*$(.*?)^END {master}\s*$", text, re.S | re.M)
        if not body:
            raise ValueError(f"{path} has no macro {master}")
        pins = re.findall(r"PIN (\S+)\s+DIRECTION (\S+) ;\s+USE (\S+) ;", body.group(1))
        directions[master] = {pin: direction for pin, direction, use in pins if use == "SIGNAL"}
        if not directions[master]:
            raise ValueError(f"{path} gives no signal pins for {master}")
    return directions


def netlist_cells(path):
    """Return the master and pin nets of every cell, and the pins on each net."""
    text = read_text(path)
    cells = {}
    loads = {}
    for master, name, body in re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
        name = name.lstrip("\\")
        pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    if not cells:
        raise ValueError(f"{path} has no cells")
    return cells, loads


def is_number(word):
    try:
        float(word)
    except ValueError:
        return False
    return True


def read_spare_list(path):
    """Return the free and the used cells of a spare list, and its unparsed lines."""
    free = {}
    used = {}
    unparsed = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        # A used cell is a comment line, so that a reader of the free list skips it
        if fields[:2] == ["#", "used"] and len(fields) >= 8 and is_number(fields[4]) and is_number(fields[5]):
            name, master = fields[2], fields[3]
            connections = dict(field.split("=", 1) for field in fields[8:] if "=" in field)
            if len(connections) != len(fields) - 8:
                unparsed.append(number)
            used[name] = (master, connections)
        elif fields and not fields[0].startswith("#"):
            if len(fields) != 6 or fields[0] in free:
                unparsed.append(number)
            free[fields[0]] = (fields[1], {})
    return free, used, unparsed


def spare_use(name, master, pins, directions, loads, ports):
    """Return why a spare cell is used: an input off its cluster's tie cells, or an output that drives."""
    cluster = SPARE_CLUSTER.match(name).group(1)
    for pin, direction in sorted(directions[master].items()):
        net = pins.get(pin, "")
        if direction == "INPUT":
            drivers = [cell for cell, cell_pin in loads.get(net, [])
                       if cell.startswith(f"{cluster}_tie_") and cell_pin == SPARE_TIE_PIN]
            if not drivers:
                return f"{pin} on {net or 'no net'}"
        elif net:
            others = [cell for cell, cell_pin in loads.get(net, []) if cell != name]
            if pin == SPARE_TIE_PIN:
                others = [cell for cell in others if not cell.startswith(f"{cluster}_")]
            if others or net in ports:
                return f"{pin} drives {net}"
    return ""


def read_unscanned(path):
    """Return the cell of each flop on an unscanned line of the scan chain list."""
    unscanned = {}
    for line in read_text(path).splitlines():
        fields = line.split()
        if fields[:1] == ["unscanned"]:
            if len(fields) != 5:
                raise ValueError(f"{path}: unparsed line '{line}'")
            unscanned[fields[4]] = fields[3]
    return unscanned


def check_spares(views, list_path, scan_path, cell_lef, ports):
    """Check the spare list against the netlist: every free cell listed as free, every used one with its nets."""
    try:
        cells, loads = netlist_cells(os.path.join(views, f"{DESIGN}.v"))
        free, used, unparsed = read_spare_list(list_path)
        unscanned = read_unscanned(scan_path)
        spares = {name: cell for name, cell in cells.items() if SPARE_CLUSTER.match(name)}
        directions = cell_pin_directions(cell_lef, {master for master, pins in spares.values()})
    except (OSError, ValueError) as error:
        report("spares", [str(error)])
        return
    problems = [f"{os.path.basename(list_path)}:{number} unparsed" for number in unparsed]
    if not spares:
        problems.append("the netlist has no spare cells")

    # Sort the netlist's spares, then compare each with its line
    free_problems = []
    used_problems = []
    used_flops = {}
    for name, (master, pins) in sorted(spares.items()):
        use = spare_use(name, master, pins, directions, loads, ports)
        if use and directions[master].get("CLK") == "INPUT":
            used_flops[name] = master
        listed = used if use else free
        if use and name in free:
            free_problems.append(f"{name} is offered as free, the netlist uses it ({use})")
        elif not use and name in used:
            used_problems.append(f"{name} is listed as used, the netlist has it free")
        elif name not in listed:
            (used_problems if use else free_problems).append(f"{name} is not listed")
        elif listed[name][0] != master:
            problems.append(f"{name} is listed as {listed[name][0]}, the netlist has {master}")
        elif use and used[name][1] != pins:
            used_problems.append(f"{name} is listed on {used[name][1]}, the netlist has {pins}")
    for name in sorted(set(free) | set(used)):
        if name not in spares:
            problems.append(f"{name} is listed but is no spare cell of the netlist")
    report("spares/list", problems, f"{len(spares)} spare cells in the netlist, all listed once")
    report("spares/free", free_problems, f"{len(free)} free spare cells listed, each tied and open in the netlist")
    report("spares/used", used_problems, f"{len(used)} used spare cells listed with the nets of the netlist")

    # Name every used spare flop on an unscanned line of the chain list
    scan_problems = [f"{name} ({master}) is used and on no unscanned line"
                     for name, master in sorted(used_flops.items()) if unscanned.get(name) != master]
    scan_problems += [f"{name} is on an unscanned line but is no used spare flop"
                      for name in sorted(set(unscanned) - set(used_flops))]
    report("spares/unscanned", scan_problems,
           f"{len(used_flops)} used spare flops, each on an unscanned line of {os.path.basename(scan_path)}")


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
    parser.add_argument("--sdc-dir", help="folder of constraints to check in place of the folder's")
    parser.add_argument("--timing-dir", help="folder of the block's timing records in place of the folder's")
    parser.add_argument("--spares", help="spare list to check in place of the folder's")
    parser.add_argument("--scan", help="scan chain list to check in place of the folder's")
    parser.add_argument("--cell-lef", default=os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2",
                                                           "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
                        help="cell LEF that gives the pin directions of the spare cells")
    parser.add_argument("--write-bad-lef", metavar="FILE", help="write the failing case and stop")
    parser.add_argument("--tech-lef", default=os.path.join(ROOT, "build", "kit", "sg13g2_tech.lef"),
                        help="technology LEF that gives the pin clearance")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"),
                        help="layout settings with the pin layers")
    parser.add_argument("--floorplan", default=os.path.join(ROOT, "flow", "1_floorplan.tcl"),
                        help="floorplan script that assigns the pin edges")
    parser.add_argument("--part", choices=sorted(PARTS), default=DESIGN,
                        help="part whose constraints and grades the views hold")
    args = parser.parse_args()
    part = PARTS[args.part]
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

    # Read the pin edges and layers from the floorplan, the clearance from the technology LEF
    assignment = None
    try:
        assignment = pin_assignment(args.settings, args.floorplan)
        rules, layers = assignment
        groups = ", ".join(f"{'other ports' if pattern == '*' else pattern} {edge}"
                           for pattern, edge in rules)
        print(f"check_views: floorplan puts {groups}, "
              f"{layers['west']} on west and east, {layers['south']} on south and north", flush=True)
    except (OSError, ValueError) as error:
        print(f"check_views: no pin assignment, {error}", flush=True)
    clearances = {}
    try:
        clearances = layer_clearances(args.tech_lef)
    except (OSError, ValueError) as error:
        print(f"check_views: no pin clearance, {error}", flush=True)

    # Check each view against the ports
    size = None
    try:
        size = check_lef(lef, ports, assignment, clearances)
    except OSError as error:
        report("lef/macro", [str(error)])
    check_gds(os.path.join(args.views, f"{DESIGN}.gds"), size)
    for corner in CORNERS:
        for kind in MODEL_KINDS:
            liberty = os.path.join(args.views, f"{DESIGN}_{corner}_{kind}.lib")
            try:
                check_liberty(liberty, ports)
            except OSError as error:
                report(f"liberty/{os.path.basename(liberty)}", [str(error)])
        check_spef(os.path.join(args.views, f"{DESIGN}_{corner}.spef"), ports)
    sdc_dir = args.sdc_dir or args.views
    check_sdc(sdc_dir, part)
    periods, sources, period_problems = grade_periods(part)
    check_periods(sdc_dir, part, periods, sources, period_problems)
    check_own_grade(sdc_dir, part, periods)
    check_grades(args.timing_dir or os.path.join(args.views, "timing"), part, periods)
    check_spares(args.views, args.spares or os.path.join(args.views, f"{DESIGN}_spares.txt"),
                 args.scan or os.path.join(args.views, f"{DESIGN}_scan.txt"), args.cell_lef, ports)

    if failures:
        print(f"check_views: failed, {len(failures)} items: {' '.join(failures)}")
        return 1
    print("check_views: all views pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
