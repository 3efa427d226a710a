"""Hold netlist from the change plan"""

import argparse
import re
import sys
from collections import defaultdict

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
BIT_SELECT = re.compile(r"(.+)\[(\d+)\]")
SPARE_NAME = re.compile(r"(spare_[a-z]+_\d+)_(.+)_(\d+)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "begin", "end"}
TIE_MASTER = "sg13g2_tielo"
TIE_PIN = "L_LO"


class PlanError(Exception):
    pass


def verilog_name(name):
    if SIMPLE_NAME.fullmatch(name) and name not in KEYWORDS:
        return name
    return "\\" + name + " "


def read_liberty(paths):
    """Pin directions of every cell, buses included."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        depth = 0
        cell = None
        cell_depth = 0
        pin = None
        pin_depth = 0
        for line in text.splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
            if match and cell is None:
                cell = match.group(1)
                cell_depth = depth
                cells[cell] = {}
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
            if match and cell is not None and depth == cell_depth + 1:
                pin = match.group(2)
                pin_depth = depth
                cells[cell][pin] = {"direction": None, "bus": match.group(1) == "bus"}
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and pin is not None and depth == pin_depth + 1:
                cells[cell][pin]["direction"] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    for cell, pins in cells.items():
        for pin, info in pins.items():
            if info["direction"] not in ("input", "output", "inout", "internal"):
                raise PlanError(f"Liberty gives pin {cell}/{pin} no direction")
    return cells


def tokenize(text, start, end):
    """Tokens with their offsets, comments dropped."""
    pattern = re.compile(
        r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bdhoBDHO][0-9a-fA-FxzXZ_]+)|(\d+)|([()\[\]{},;.:=])",
        re.S,
    )
    position = start
    tokens = []
    while position < end:
        match = pattern.match(text, position, end)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise PlanError(f"netlist line {line}: cannot read '{text[position:position + 40]}'")
        if match.lastindex:
            value = match.group(match.lastindex)
            kind = ("escaped", "name", "constant", "number", "symbol")[match.lastindex - 1]
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            tokens.append((kind, value, match.start()))
        position = match.end()
    return tokens


class Netlist:
    def __init__(self, path, cells):
        with open(path) as handle:
            self.text = handle.read()
        self.cells = cells
        self.ports = {}
        self.wires = {}
        self.instances = {}
        self.driven_by_assign = set()
        self.last_wire_end = None
        self.parse()

    def parse(self):
        module = re.search(r"^module\s", self.text, re.M)
        ending = re.search(r"^endmodule\b", self.text, re.M)
        if not module or not ending or len(re.findall(r"^module\s", self.text, re.M)) != 1:
            raise PlanError("the netlist must hold exactly one module")
        self.end_offset = ending.start()
        tokens = tokenize(self.text, module.start(), ending.start())
        statement = []
        for token in tokens:
            if token[:2] == ("symbol", ";"):
                self.read_statement(statement, token[2] + 1)
                statement = []
            else:
                statement.append(token)
        if statement:
            raise PlanError("the netlist ends inside a statement")

    def read_statement(self, tokens, end):
        head = tokens[0][1]
        values = [token[1] for token in tokens]
        if head == "module":
            return
        if head in ("input", "output", "inout", "wire"):
            width = None
            rest = values[1:]
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in rest:
                if name == ",":
                    continue
                if head == "wire":
                    self.wires.setdefault(name, width)
                else:
                    self.ports[name] = (head, width)
            if head == "wire":
                self.last_wire_end = end
            return
        if head == "assign":
            equals = values.index("=")
            self.driven_by_assign.add(self.net_key(tokens[1:equals]))
            return
        if len(tokens) >= 4 and tokens[1][0] == "name" and values[2] == "(" and values[-1] == ")":
            self.read_instance(tokens, end)
            return
        line = self.text.count("\n", 0, tokens[0][2]) + 1
        raise PlanError(f"netlist line {line}: cannot read the statement that starts with '{head}'")

    def read_instance(self, tokens, end):
        master, name = tokens[0][1], tokens[1][1]
        pins = {}
        index = 3
        while index < len(tokens) - 1:
            if tokens[index][1] == ",":
                index += 1
                continue
            if tokens[index][1] != "." or tokens[index + 2][1] != "(":
                line = self.text.count("\n", 0, tokens[index][2]) + 1
                raise PlanError(f"netlist line {line}: instance {name} does not connect by pin name")
            pin = tokens[index + 1][1]
            depth = 0
            close = index + 2
            while True:
                value = tokens[close][1]
                depth += value == "("
                depth -= value == ")"
                if depth == 0:
                    break
                close += 1
            pins[pin] = self.connection(tokens[index + 3:close], name)
            index = close + 1
        self.instances[name] = {"master": master, "pins": pins, "span": (tokens[0][2], end), "added": False}

    def connection(self, tokens, instance):
        """A pin's connection: None when open, else a list of net keys or constants."""
        if not tokens:
            return None
        if tokens[0][1] == "{":
            bits = []
            part = []
            for token in tokens[1:-1]:
                if token[1] == ",":
                    bits.append(self.net_key(part))
                    part = []
                else:
                    part.append(token)
            bits.append(self.net_key(part))
            return bits
        return [self.net_key(tokens)]

    def net_key(self, tokens):
        values = [token[1] for token in tokens]
        if len(values) == 1 and tokens[0][0] in ("name", "constant"):
            return values[0] if tokens[0][0] == "name" else ("constant", values[0])
        if len(values) == 4 and values[1] == "[" and values[3] == "]" and tokens[2][0] == "number":
            return f"{values[0]}[{values[2]}]"
        line = self.text.count("\n", 0, tokens[0][2]) + 1 if tokens else 0
        raise PlanError(f"netlist line {line}: cannot read the net '{' '.join(values)}'")

    def vector_bit(self, key):
        match = BIT_SELECT.fullmatch(key)
        if not match or key in self.wires:
            return None
        base, bit = match.group(1), int(match.group(2))
        width = (self.ports.get(base, (None, None))[1]) or self.wires.get(base)
        if width is None:
            return None
        if not min(width) <= bit <= max(width):
            raise PlanError(f"net {key} lies outside {base}[{width[0]}:{width[1]}]")
        return base, bit

    def has_net(self, key):
        width = self.wires.get(key) if key in self.wires else self.ports.get(key, (None, None))[1]
        if width is not None:
            raise PlanError(f"net {key} is a bus of {abs(width[0] - width[1]) + 1} bits, name one bit")
        if key in self.wires or key in self.ports:
            return True
        if key in self.instances:
            raise PlanError(f"net {key} has the name of an instance")
        return self.vector_bit(key) is not None

    def net_text(self, key):
        if isinstance(key, tuple):
            return key[1]
        bit = self.vector_bit(key)
        if bit is not None:
            return f"{verilog_name(bit[0])}[{bit[1]}]"
        return verilog_name(key)

    def pin_direction(self, master, pin):
        if master not in self.cells or pin not in self.cells[master]:
            raise PlanError(f"Liberty has no pin {master}/{pin}")
        return self.cells[master][pin]["direction"]


def read_plan(path):
    steps = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            if len(fields) != 4:
                raise PlanError(f"{path} line {number}: expected instance, pin, layout net and netlist net")
            steps.append((number, fields[0], fields[1], fields[3]))
    if not steps:
        raise PlanError(f"{path} holds no connection")
    return steps


def apply_plan(netlist, steps, plan_path):
    errors = []
    seen = {}
    new_nets = set()
    touched = {}
    for number, instance, pin, net in steps:
        where = f"{plan_path} line {number}"
        if (instance, pin) in seen:
            errors.append(f"{where}: {instance}/{pin} is already moved on line {seen[(instance, pin)]}")
            continue
        seen[(instance, pin)] = number
        if instance not in netlist.instances:
            match = SPARE_NAME.fullmatch(instance)
            if not match:
                errors.append(f"{where}: no instance {instance} in the netlist, and it is not a spare")
                continue
            master = "sg13g2_" + match.group(2)
            if master not in netlist.cells:
                errors.append(f"{where}: the spare {instance} names the master {master}, which Liberty lacks")
                continue
            netlist.instances[instance] = {"master": master, "pins": {}, "span": None, "added": True,
                                           "cluster": match.group(1)}
        cell = netlist.instances[instance]
        pins = netlist.cells.get(cell["master"])
        if pins is None:
            errors.append(f"{where}: Liberty has no cell {cell['master']} for {instance}")
            continue
        if pin not in pins:
            errors.append(f"{where}: {cell['master']} has no pin {pin} ({instance})")
            continue
        if pins[pin]["bus"]:
            errors.append(f"{where}: {instance}/{pin} is a bus, and the plan moves single pins only")
            continue
        try:
            known = netlist.has_net(net)
        except PlanError as error:
            errors.append(f"{where}: {error}")
            continue
        if not known:
            new_nets.add(net)
        old = cell["pins"].get(pin)
        for key in old or []:
            if not isinstance(key, tuple):
                touched.setdefault(key, f"{plan_path} line {number}")
        cell["pins"][pin] = [net]
        cell["moved"] = True
        touched.setdefault(net, f"{plan_path} line {number}")
    return errors, new_nets, touched


def tie_spare_inputs(netlist):
    """Tie each open input of an added spare to one tie cell of its cluster."""
    clusters = defaultdict(list)
    for name, cell in netlist.instances.items():
        if not cell["added"]:
            continue
        for pin, info in netlist.cells[cell["master"]].items():
            if info["direction"] == "input" and pin not in cell["pins"]:
                clusters[cell["cluster"]].append((name, pin))
    ties = []
    for cluster, open_pins in sorted(clusters.items()):
        tie_name = f"{cluster}_tie"
        tie_net = f"{cluster}_low"
        if tie_name in netlist.instances or netlist.has_net(tie_net):
            raise PlanError(f"the netlist already holds {tie_name} or {tie_net}")
        netlist.instances[tie_name] = {"master": TIE_MASTER, "pins": {TIE_PIN: [tie_net]}, "span": None,
                                       "added": True, "cluster": cluster}
        for name, pin in open_pins:
            netlist.instances[name]["pins"][pin] = [tie_net]
        ties.append((tie_name, tie_net, len(open_pins)))
    return ties


def check_nets(netlist, nets):
    """Every touched net keeps one driver, and every new net gets one."""
    drivers = defaultdict(list)
    loads = defaultdict(int)
    for name, cell in netlist.instances.items():
        for pin, keys in cell["pins"].items():
            if not keys:
                continue
            direction = netlist.pin_direction(cell["master"], pin)
            for key in keys:
                if key in nets:
                    if direction == "output":
                        drivers[key].append(f"{name}/{pin}")
                    else:
                        loads[key] += 1
    for name, (direction, width) in netlist.ports.items():
        keys = [name] if width is None else [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
        for key in keys:
            if key in nets:
                if direction == "input":
                    drivers[key].append(f"port {name}")
                else:
                    loads[key] += 1
    for key in netlist.driven_by_assign & set(nets):
        drivers[key].append("assign")
    errors = []
    for key in sorted(nets):
        if len(drivers[key]) > 1:
            errors.append(f"{nets[key]}: net {key} has {len(drivers[key])} drivers: {', '.join(drivers[key])}")
        elif not drivers[key] and loads[key]:
            errors.append(f"{nets[key]}: net {key} has {loads[key]} loads and nothing drives it")
    return errors, loads


def instance_text(netlist, name):
    cell = netlist.instances[name]
    lines = []
    for pin, keys in cell["pins"].items():
        if keys is None:
            value = ""
        elif len(keys) == 1:
            value = netlist.net_text(keys[0])
        else:
            value = "{ " + " , ".join(netlist.net_text(key) for key in keys) + "  }"
        lines.append(f"    .{pin}({value})")
    return f"{cell['master']} {verilog_name(name)} (\n" + ",\n".join(lines) + "\n  );"


def write_netlist(netlist, path, new_nets, header):
    edits = []
    for name, cell in netlist.instances.items():
        if cell["span"] is not None and cell.get("moved"):
            start, end = cell["span"]
            edits.append((start, end, instance_text(netlist, name)))
    declarations = "".join(f"\n  wire {verilog_name(net)};" for net in sorted(new_nets))
    if netlist.last_wire_end is None:
        raise PlanError("the netlist declares no wire, so there is no place for the new ones")
    edits.append((netlist.last_wire_end, netlist.last_wire_end, declarations))
    added = [name for name, cell in netlist.instances.items() if cell["added"]]
    body = "".join(f"  {instance_text(netlist, name)}\n" for name in sorted(added))
    edits.append((netlist.end_offset, netlist.end_offset, body))
    text = netlist.text
    pieces = []
    position = 0
    for start, end, replacement in sorted(edits, key=lambda edit: edit[0]):
        pieces.append(text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(text[position:])
    result = "".join(pieces)
    first_line_end = result.index("\n") + 1 if result.startswith("/*") else 0
    result = result[:first_line_end] + header + result[first_line_end:]
    with open(path, "w") as handle:
        handle.write(result)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synthesized netlist of release 1.2")
    parser.add_argument("plan", help="change plan")
    parser.add_argument("output", help="netlist to write")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file for pin directions")
    arguments = parser.parse_args()

    try:
        # Read the cells, the netlist and the plan
        cells = read_liberty(arguments.lib)
        print(f"hold_netlist: {len(cells)} cells in {len(arguments.lib)} Liberty files", flush=True)
        netlist = Netlist(arguments.netlist, cells)
        print(f"hold_netlist: {len(netlist.instances)} instances and {len(netlist.wires)} wires "
              f"in {arguments.netlist}", flush=True)
        steps = read_plan(arguments.plan)
        print(f"hold_netlist: {len(steps)} connections in {arguments.plan}", flush=True)

        # Move the pins and add the spares
        errors, new_nets, touched = apply_plan(netlist, steps, arguments.plan)
        for tie_name, tie_net, count in tie_spare_inputs(netlist):
            new_nets.add(tie_net)
            touched[tie_net] = f"tie cell {tie_name}"
            print(f"hold_netlist: tie cell {tie_name} holds {count} open spare inputs low", flush=True)

        # Check the drivers of every touched net
        net_errors, loads = check_nets(netlist, touched)
        errors.extend(net_errors)
        for error in errors:
            print(f"hold_netlist: FAIL {error}", flush=True)
        if errors:
            print(f"hold_netlist: FAIL {len(errors)} plan errors, no netlist written", flush=True)
            return 1

        # Write the netlist
        added = sorted(name for name, cell in netlist.instances.items() if cell["added"])
        for name in added:
            print(f"hold_netlist: added {netlist.instances[name]['master']} {name}", flush=True)
        for net in sorted(new_nets):
            print(f"hold_netlist: new net {net} with {loads[net]} loads", flush=True)
        header = (f"/* Adaptation hold: {arguments.netlist} changed by {arguments.plan}, "
                  f"written by scripts/hold_netlist.py */\n")
        write_netlist(netlist, arguments.output, new_nets, header)
        print(f"hold_netlist: {len(steps)} connections made, {len(added)} instances added, "
              f"{len(new_nets)} nets created", flush=True)
        print(f"hold_netlist: wrote {arguments.output}", flush=True)
        return 0
    except (OSError, PlanError) as error:
        print(f"hold_netlist: FAIL {error}", flush=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
