#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_check.py : checks of the block's hand-off views
# ----------------------------------------------------------------------------
import argparse
import bisect
import filecmp
import os
import re
import sys

SUPPLY_USES = {"POWER", "GROUND"}


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def read_def(path):
    design = {"units": 1000, "die": None, "ports": {}, "supplies": {}}
    statement = ""
    in_pins = False
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = [value / design["units"] for value in numbers[:4]]
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins:
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                name = statement.split()[1]
                direction = re.search(r"\+ DIRECTION (\w+)", statement)
                use = re.search(r"\+ USE (\w+)", statement)
                direction = direction.group(1).lower() if direction else "input"
                if use and use.group(1) in SUPPLY_USES:
                    design["supplies"][name] = use.group(1)
                else:
                    design["ports"][name] = direction
                statement = ""
    return design


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------
def read_lef(path):
    lef = {"macro": None, "class": "", "size": None, "origin": (0.0, 0.0),
           "pins": {}, "uses": {}, "pin_layers": {}, "obstructions": {}}
    pin = None
    in_obs = False
    layer = None
    with open(path) as lef_file:
        for line in lef_file:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                lef["macro"] = words[1]
            elif words[0] == "CLASS" and pin is None:
                lef["class"] = words[1]
            elif words[0] == "SIZE":
                lef["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                lef["origin"] = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = words[1]
                lef["pins"][pin] = "input"
                lef["pin_layers"][pin] = set()
            elif words[0] == "DIRECTION" and pin is not None:
                lef["pins"][pin] = words[1].lower()
            elif words[0] == "USE" and pin is not None:
                lef["uses"][pin] = words[1]
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "LAYER":
                layer = words[1]
                if in_obs:
                    lef["obstructions"].setdefault(layer, [])
                elif pin is not None:
                    lef["pin_layers"][pin].add(layer)
            elif words[0] == "RECT" and in_obs:
                lef["obstructions"][layer].append([float(value) for value in words[1:5]])
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and in_obs and len(words) == 1:
                in_obs = False
    return lef


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+\[\]!]+|[(){}:;,]')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    with open(path) as lib_file:
        text = re.sub(r"/\*.*?\*/", " ", lib_file.read(), flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = [token.strip('"') if token.startswith('"') else token
              for token in TOKEN.findall(text)]
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
        elif token == ";":
            position += 1
        elif position + 1 < len(tokens) and tokens[position + 1] == ":":
            stack[-1].attributes[token] = tokens[position + 2]
            position += 3
        elif position + 1 < len(tokens) and tokens[position + 1] == "(":
            end = tokens.index(")", position)
            args = [arg for arg in tokens[position + 2:end] if arg != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes.setdefault(token, []).append(args)
                position = end + 1
        else:
            raise ValueError(f"{path}: cannot read Liberty near '{token}'")
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced groups")
    return root


def liberty_cell(root, top):
    for library in root.children("library"):
        for cell in library.children("cell"):
            if cell.args and cell.args[0] == top:
                return library, cell
    return None, None


def liberty_pins(cell):
    pins = {}
    pg_pins = {}
    for pin in cell.children("pin"):
        pins[pin.args[0]] = pin
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            if "direction" not in pin.attributes and "direction" in bus.attributes:
                pin.attributes["direction"] = bus.attributes["direction"]
            pins[pin.args[0]] = pin
    for pg_pin in cell.children("pg_pin"):
        pg_pins[pg_pin.args[0]] = pg_pin.attributes.get("pg_type", "")
    return pins, pg_pins


def table_value(table, load):
    loads = [float(value) for value in ",".join(table.attributes["index_1"][0]).split(",")]
    values = [float(value) for value in ",".join(table.attributes["values"][0]).split(",")]
    index = min(max(bisect.bisect_left(loads, load), 1), len(loads) - 1)
    low, high = loads[index - 1], loads[index]
    share = (load - low) / (high - low)
    return values[index - 1] + share * (values[index] - values[index - 1])


# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------
def read_netlist_ports(path, top):
    ports = {}
    with open(path) as netlist:
        text = netlist.read()
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        return None, 0
    body = module.group(1)
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                step = 1 if int(lsb) >= int(msb) else -1
                for bit in range(int(msb), int(lsb) + step, step):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = len(re.findall(r"^\s*\w+\s+\S+\s*\(\s*$|^\s*\w+\s+\S+\s*\(\.", body, re.M))
    return ports, instances


def output_load(path):
    with open(path) as sdc:
        for line in sdc:
            match = re.match(r"\s*set_load\s+([0-9.]+)\s+\[all_outputs\]", line)
            if match:
                return float(match.group(1))
    return None


# ----------------------------------------------------------------------------
# Pin file
# ----------------------------------------------------------------------------
def read_pin_file(path):
    pins = {}
    with open(path) as pin_file:
        next(pin_file, None)
        for line in pin_file:
            words = line.split()
            if len(words) == 6:
                pins.setdefault(words[0], []).append(words[1:])
    return pins


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<26} {detail}")
        if not passed:
            self.failures += 1


def listed(names, limit=6):
    names = sorted(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


def check_files(report, args):
    views = [args.gds, args.lef, args.netlist, args.spef, args.pins] + args.sdc + args.liberty
    missing = [path for path in views if not os.path.isfile(path) or os.path.getsize(path) == 0]
    report.check("views present", not missing,
                 f"{len(views) - len(missing)} of {len(views)} non-empty"
                 + (f"; missing or empty: {listed(missing)}" if missing else ""))
    copies = [(args.gds, args.source_gds), (args.spef, args.source_spef)] + \
             list(zip(args.sdc, args.source_sdc))
    differing = [copy for copy, source in copies
                 if not (os.path.isfile(copy) and os.path.isfile(source)
                         and filecmp.cmp(copy, source, shallow=False))]
    report.check("copies equal sources", not differing,
                 f"{len(copies) - len(differing)} of {len(copies)}"
                 + (f"; differing: {listed(differing)}" if differing else ""))
    return not missing


def check_lef(report, lef, design, args):
    x_low, y_low, x_high, y_high = design["die"]
    die_size = (x_high - x_low, y_high - y_low)
    tolerance = 0.5 / design["units"]
    size = lef["size"] or (0.0, 0.0)
    report.check("lef macro", lef["macro"] == args.top and lef["class"] == "BLOCK",
                 f"MACRO {lef['macro']} CLASS {lef['class']}")
    report.check("lef size equals die",
                 all(abs(a - b) <= tolerance for a, b in zip(size, die_size))
                 and lef["origin"] == (0.0, 0.0) and (x_low, y_low) == (0.0, 0.0),
                 f"SIZE {size[0]:.3f} x {size[1]:.3f}, die {die_size[0]:.3f} x {die_size[1]:.3f} um")

    wrong = [f"{name} {lef['uses'].get(name, 'no use')} on {listed(lef['pin_layers'].get(name, set()))}"
             for name, use in design["supplies"].items()
             if lef["uses"].get(name) != use or lef["pin_layers"].get(name) != {args.supply_layer}]
    report.check("lef supply pins", bool(design["supplies"]) and not wrong,
                 f"{listed(design['supplies'])} on {args.supply_layer}"
                 + (f"; wrong: {listed(wrong)}" if wrong else ""))

    routing = [f"M{index}" for index in range(1, 10)]
    uncovered = [layer for layer in routing if layer not in lef["obstructions"]]
    report.check("lef obstructions", not uncovered,
                 f"{len([layer for layer in routing if layer in lef['obstructions']])} metal layers"
                 + (f"; none on {listed(uncovered)}" if uncovered else ""))


def check_ports(report, netlist_ports, design, lef, pins, pg_pins, pin_file):
    report.check("netlist ports match def",
                 netlist_ports == design["ports"],
                 f"{len(netlist_ports)} netlist ports, {len(design['ports'])} signal pins in the DEF"
                 + (f"; differing: {listed(set(netlist_ports.items()) ^ set(design['ports'].items()))}"
                    if netlist_ports != design["ports"] else ""))

    lef_signals = {name: direction for name, direction in lef["pins"].items()
                   if lef["uses"].get(name) not in SUPPLY_USES}
    wrong = [f"{name} {lef_signals.get(name, 'absent')}" for name, direction in netlist_ports.items()
             if lef_signals.get(name) != direction]
    extra = set(lef_signals) - set(netlist_ports)
    report.check("lef ports", not wrong and not extra,
                 f"{len(netlist_ports) - len(wrong)} of {len(netlist_ports)} with their direction"
                 + (f"; wrong: {listed(wrong)}" if wrong else "")
                 + (f"; not in the netlist: {listed(extra)}" if extra else ""))

    for corner, cell_pins in pins.items():
        wrong = [f"{name} {cell_pins[name].attributes.get('direction') if name in cell_pins else 'absent'}"
                 for name, direction in netlist_ports.items()
                 if name not in cell_pins or cell_pins[name].attributes.get("direction") != direction]
        extra = set(cell_pins) - set(netlist_ports)
        supplies = [f"{name} {kind}" for name, kind in pg_pins[corner].items()]
        report.check(f"liberty ports {corner}", not wrong and not extra,
                     f"{len(netlist_ports) - len(wrong)} of {len(netlist_ports)} with their direction"
                     + (f", supplies {listed(supplies)}" if supplies else "")
                     + (f"; wrong: {listed(wrong)}" if wrong else "")
                     + (f"; not in the netlist: {listed(extra)}" if extra else ""))

    # Each port's layers as listed against the abstract
    wrong = [name for name in list(design["ports"]) + list(design["supplies"])
             if name not in pin_file
             or {entry[2] for entry in pin_file[name]} != lef["pin_layers"].get(name)]
    report.check("pin file", not wrong,
                 f"{len(pin_file)} ports listed on the layers of the abstract"
                 + (f"; missing or on other layers: {listed(wrong)}" if wrong else ""))


def check_clock_to_output(report, corner, cell, figures_path, args):
    routed = {}
    if os.path.isfile(figures_path):
        with open(figures_path) as figures:
            for line in figures:
                words = line.split()
                if len(words) == 5 and words[0] == "routed" and words[1] == args.probe:
                    routed[words[3]] = (words[2], float(words[4]))
    pins, _ = liberty_pins(cell)
    arcs = {}
    if args.probe in pins:
        for timing in pins[args.probe].children("timing"):
            if timing.attributes.get("timing_type") == "rising_edge":
                arcs[timing.attributes.get("related_pin")] = timing
    if args.load is None:
        report.check(f"clock to output {corner}", False, f"no set_load on all outputs in {args.mode_sdc}")
        return
    details = []
    passed = bool(routed)
    for edge in ("rise", "fall"):
        if edge not in routed:
            passed = False
            details.append(f"{edge}: no routed figure")
            continue
        clock, routed_ps = routed[edge]
        tables = arcs[clock].children(f"cell_{edge}") if clock in arcs else []
        if not tables:
            passed = False
            details.append(f"{edge}: no {clock} arc")
            continue
        model_ps = table_value(tables[0], args.load)
        error = (model_ps - routed_ps) / routed_ps
        passed = passed and abs(error) <= args.tolerance
        details.append(f"{edge} {model_ps:.1f} ps against {routed_ps:.1f} ({100 * error:+.1f} %)")
    report.check(f"clock to output {corner}", passed,
                 f"{args.probe} at {args.load:g} fF: " + "; ".join(details))


def main():
    parser = argparse.ArgumentParser(description="Checks of the block's hand-off views")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--source-gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--source-spef", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--source-sdc", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="CORNER=PATH")
    parser.add_argument("--figures", required=True, help="folder of the timing figures")
    parser.add_argument("--probe", default="phy_tx_valid")
    parser.add_argument("--probe-corners", nargs="+", default=["SS"])
    parser.add_argument("--mode-sdc", required=True, help="constraints of the timing models")
    parser.add_argument("--tolerance", type=float, default=0.10)
    parser.add_argument("--supply-layer", default="M9")
    args = parser.parse_args()
    corners = dict(item.split("=", 1) for item in args.liberty)
    args.liberty = list(corners.values())
    args.load = output_load(args.mode_sdc)

    report = Report()
    if not check_files(report, args):
        print(f"{report.failures} checks failed")
        return 1

    design = read_def(args.def_file)
    lef = read_lef(args.lef)
    check_lef(report, lef, design, args)

    netlist_ports, instances = read_netlist_ports(args.netlist, args.top)
    report.check("netlist module", netlist_ports is not None and instances > 0,
                 f"module {args.top}, {instances} instances")
    netlist_ports = netlist_ports or {}

    pins = {}
    pg_pins = {}
    cells = {}
    for corner, path in corners.items():
        _, cell = liberty_cell(read_liberty(path), args.top)
        report.check(f"liberty cell {corner}", cell is not None, f"cell {args.top} in {path}")
        if cell is not None:
            cells[corner] = cell
            pins[corner], pg_pins[corner] = liberty_pins(cell)
    check_ports(report, netlist_ports, design, lef, pins, pg_pins, read_pin_file(args.pins))

    for corner in args.probe_corners:
        if corner not in cells:
            report.check(f"clock to output {corner}", False, "no Liberty of this corner")
            continue
        check_clock_to_output(report, corner, cells[corner],
                              os.path.join(args.figures, f"timing_{corner}.figures"), args)

    print(f"{report.failures} checks failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
