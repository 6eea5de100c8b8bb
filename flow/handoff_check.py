#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_check.py : checks of the block's hand-off views
# ----------------------------------------------------------------------------
import argparse
import bisect
import filecmp
import json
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
# Report
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.rows = []
        self.failures = 0

    def check(self, view, file, name, passed, figure):
        result = "PASS" if passed else "FAIL"
        self.rows.append((view, file, name, figure, result))
        if not passed:
            self.failures += 1

    def note(self, view, file, name, figure):
        self.rows.append((view, file, name, figure, "INFO"))

    def text(self, heading):
        columns = ("view", "file", "check", "figure", "result")
        widths = [max(len(row[index]) for row in self.rows + [columns]) for index in range(4)]
        lines = heading + [""]
        for row in [columns, tuple("-" * width for width in widths) + ("------",)] + self.rows:
            lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)) + "  " + row[4])
        lines.append("")
        lines.append(f"{self.failures} checks failed")
        return "\n".join(lines) + "\n"


def listed(names, limit=6):
    names = sorted(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


def name_of(path):
    return os.path.basename(path)


# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------
def check_copy(report, view, copy, source):
    present = os.path.isfile(copy) and os.path.getsize(copy) > 0
    equal = present and os.path.isfile(source) and filecmp.cmp(copy, source, shallow=False)
    figure = (f"{os.path.getsize(copy):,} bytes, equal to {source}" if equal
              else f"differs from {source}" if present else "missing or empty")
    report.check(view, name_of(copy), "equal to its source", equal, figure)
    return present


def check_present(report, view, path):
    present = os.path.isfile(path) and os.path.getsize(path) > 0
    report.check(view, name_of(path), "present", present,
                 f"{os.path.getsize(path):,} bytes" if present else "missing or empty")
    return present


# ----------------------------------------------------------------------------
# Written SDCs
# ----------------------------------------------------------------------------
# A written SDC must hold its source's constraints in the same order. Each
# budget reference gives a clock and a register clock pin in place of the
# helper's call, and set_propagated_clock stands where the helper set the
# clocks propagated.
HELPER_CALL = re.compile(r"\b(at_mean_arrival|mean_clock_arrival|clock_tree_built)\b|clock_arrival::")
HELPER_SOURCE = re.compile(r"^source\s+(\S*)$")
ARRIVAL_SET = re.compile(r"^set\s+\w+\s+\[at_mean_arrival\s+\w+\]$")
SOURCE_REFERENCE = re.compile(r"\{\*\}(\$\w+|\[at_mean_arrival\s+\w+\])")
WRITTEN_REFERENCE = re.compile(r"-clock \S+ -reference_pin \[get_pins \{[^{}]+\}\]")


def sdc_commands(path):
    """(line number, text) of each command, comments and blank lines aside."""
    with open(path) as sdc_file:
        return [(number, line.strip()) for number, line in enumerate(sdc_file, start=1)
                if line.strip() and not line.lstrip().startswith("#")]


def check_written_sdc(report, written, source):
    view, file = "sdc", name_of(written)
    if not check_present(report, view, written):
        return
    commands = sdc_commands(written)
    sourced = [f"sources {match.group(1)} at line {number}" for number, text in commands
               for match in [HELPER_SOURCE.match(text)] if match]
    calls = [f"calls {match.group(0)} at line {number}" for number, text in commands
             for match in [HELPER_CALL.search(text)] if match]
    report.check(view, file, "stands alone", not sourced and not calls,
                 "; ".join(sourced + calls) if sourced or calls else "sources no file and calls no helper")

    if not os.path.isfile(source):
        report.check(view, file, "constraints of its source", False, f"no source {source}")
        return
    expected = [SOURCE_REFERENCE.sub("REFERENCE", text) for _, text in sdc_commands(source)
                if not HELPER_SOURCE.match(text) and not ARRIVAL_SET.match(text)]
    references = sum(text.count("REFERENCE") for text in expected)
    resolved = sum(len(WRITTEN_REFERENCE.findall(text)) for _, text in commands)
    found = [WRITTEN_REFERENCE.sub("REFERENCE", text) for _, text in commands
             if not text.startswith("set_propagated_clock")]
    differing = next((index for index, (a, b) in enumerate(zip(expected, found)) if a != b),
                     None if len(expected) == len(found) else min(len(expected), len(found)))
    figure = (f"{len(found)} constraints as in {name_of(source)}, {resolved} budget references resolved"
              if differing is None else
              f"constraint {differing + 1} differs from {name_of(source)}: "
              f"'{found[differing] if differing < len(found) else 'none'}'")
    report.check(view, file, "constraints of its source", differing is None and resolved == references, figure)


# ----------------------------------------------------------------------------
# Abstract, netlist and pins
# ----------------------------------------------------------------------------
def check_lef(report, lef, design, args):
    view, file = "abstract", name_of(args.lef)
    x_low, y_low, x_high, y_high = design["die"]
    die_size = (x_high - x_low, y_high - y_low)
    tolerance = 0.5 / design["units"]
    size = lef["size"] or (0.0, 0.0)
    report.check(view, file, "macro", lef["macro"] == args.top and lef["class"] == "BLOCK",
                 f"MACRO {lef['macro']} CLASS {lef['class']}")
    report.check(view, file, "size equals die",
                 all(abs(a - b) <= tolerance for a, b in zip(size, die_size))
                 and lef["origin"] == (0.0, 0.0) and (x_low, y_low) == (0.0, 0.0),
                 f"{size[0]:.3f} x {size[1]:.3f} um, die {die_size[0]:.3f} x {die_size[1]:.3f} um")

    wrong = [f"{name} {lef['uses'].get(name, 'no use')} on {listed(lef['pin_layers'].get(name, set()))}"
             for name, use in design["supplies"].items()
             if lef["uses"].get(name) != use or lef["pin_layers"].get(name) != {args.supply_layer}]
    report.check(view, file, "supply pins", bool(design["supplies"]) and not wrong,
                 f"{listed(design['supplies'])} on {args.supply_layer}"
                 + (f"; wrong: {listed(wrong)}" if wrong else ""))

    # Each metal layer needs one obstruction over the whole outline
    routing = [f"M{index}" for index in range(1, 10)]
    outline = (x_low, y_low, x_high, y_high)
    uncovered = [layer for layer in routing
                 if not any(all(abs(a - b) <= tolerance for a, b in zip(rect, outline))
                            for rect in lef["obstructions"].get(layer, []))]
    report.check(view, file, "obstructions", not uncovered,
                 f"{len(routing) - len(uncovered)} of {len(routing)} metal layers covered over the outline"
                 + (f"; not on {listed(uncovered)}" if uncovered else ""))


def check_ports(report, netlist_ports, design, lef, models, pin_file, args):
    report.check("netlist", name_of(args.netlist), "ports match the DEF",
                 netlist_ports == design["ports"],
                 f"{len(netlist_ports)} ports, {len(design['ports'])} signal pins in the DEF"
                 + (f"; differing: {listed(set(netlist_ports.items()) ^ set(design['ports'].items()))}"
                    if netlist_ports != design["ports"] else ""))

    lef_signals = {name: direction for name, direction in lef["pins"].items()
                   if lef["uses"].get(name) not in SUPPLY_USES}
    wrong = [f"{name} {lef_signals.get(name, 'absent')}" for name, direction in netlist_ports.items()
             if lef_signals.get(name) != direction]
    extra = set(lef_signals) - set(netlist_ports)
    report.check("abstract", name_of(args.lef), "ports", not wrong and not extra,
                 f"{len(netlist_ports) - len(wrong)} of {len(netlist_ports)} with their direction"
                 + (f"; wrong: {listed(wrong)}" if wrong else "")
                 + (f"; not in the netlist: {listed(extra)}" if extra else ""))

    for model in models.values():
        if model["cell"] is None:
            continue
        cell_pins, pg_pins = liberty_pins(model["cell"])
        wrong = [f"{name} {cell_pins[name].attributes.get('direction') if name in cell_pins else 'absent'}"
                 for name, direction in netlist_ports.items()
                 if name not in cell_pins or cell_pins[name].attributes.get("direction") != direction]
        extra = set(cell_pins) - set(netlist_ports)
        supplies = [f"{name} {kind}" for name, kind in pg_pins.items()]
        report.check("liberty", name_of(model["path"]), "ports", not wrong and not extra and bool(supplies),
                     f"{len(netlist_ports) - len(wrong)} of {len(netlist_ports)} with their direction"
                     + (f", supplies {listed(supplies)}" if supplies else ", no supply pins")
                     + (f"; wrong: {listed(wrong)}" if wrong else "")
                     + (f"; not in the netlist: {listed(extra)}" if extra else ""))

    # Each port's layers as listed against the abstract
    wrong = [name for name in list(design["ports"]) + list(design["supplies"])
             if name not in pin_file
             or {entry[2] for entry in pin_file[name]} != lef["pin_layers"].get(name)]
    report.check("pins", name_of(args.pins), "ports on the abstract's layers", not wrong,
                 f"{len(pin_file)} ports listed"
                 + (f"; missing or on other layers: {listed(wrong)}" if wrong else ""))


# ----------------------------------------------------------------------------
# Timing models against the routed block
# ----------------------------------------------------------------------------
ARC_KINDS = {
    "clock_to_output": "clock to output",
    "setup": "setup",
    "hold": "hold",
    "forwarded_clock": "forwarded clock",
}


def routed_figure(entry):
    """Routed value of an arc in ps, with the clock and its edge, from a timer report."""
    if entry["kind"] == "forwarded_clock":
        return {edge: (entry["clock"], "rise", entry[edge]) for edge in ("rise", "fall")}
    checks = entry["report"]["checks"]
    if not checks:
        return None
    check = checks[0]
    picoseconds = 1e12
    arrival = check["data_arrival_time"] * picoseconds
    if entry["kind"] in ("clock_to_output", "clock_to_output_min"):
        launch = check["source_clock_path"][0]["arrival"] * picoseconds
        return (check["source_clock"], check["source_clock_edge"], arrival - launch)
    data = arrival - check["source_path"][0]["arrival"] * picoseconds
    clock_path = check["target_clock_path"]
    latency = (clock_path[-1]["arrival"] - clock_path[0]["arrival"]) * picoseconds
    margin = check["margin"] * picoseconds
    value = data - latency + margin if entry["kind"] == "setup" else latency - data + margin
    return (check["target_clock"], check["target_clock_edge"], value)


def model_figure(pins, kind, port, clock, clock_edge, edge, load):
    """Value of the model's arc in ps, or the reason it has none."""
    if port not in pins:
        return None, f"no pin {port}"
    edge_name = {"rise": "rising", "fall": "falling"}[clock_edge]
    timing_type = {
        "clock_to_output": f"{edge_name}_edge",
        "clock_to_output_min": f"{edge_name}_edge",
        "setup": f"setup_{edge_name}",
        "hold": f"hold_{edge_name}",
        "forwarded_clock": "combinational",
    }[kind]
    for timing in pins[port].children("timing"):
        if (timing.attributes.get("related_pin") != clock
                or timing.attributes.get("timing_type") != timing_type):
            continue
        if kind in ("setup", "hold"):
            tables = timing.children(f"{edge}_constraint")
            if tables:
                values = ",".join(tables[0].attributes["values"][0]).split(",")
                return float(values[0]), ""
        else:
            tables = timing.children(f"cell_{edge}")
            if tables:
                return table_value(tables[0], load), ""
        return None, f"no {edge} table in the {timing_type} arc from {clock}"
    return None, f"no {timing_type} arc from {clock} to {port}"


def check_model(report, model, figures_path, load, args, arc_lines):
    view, file = "liberty", name_of(model["path"])
    label = f"{model['mode']} {model['corner']}"
    if model["cell"] is None:
        return
    if not os.path.isfile(figures_path):
        report.check(view, file, "arcs against routed", False, f"no routed figures {figures_path}")
        return
    if load is None:
        report.check(view, file, "arcs against routed", False, "no set_load on all outputs in the mode's SDC")
        return
    with open(figures_path) as figures_file:
        figures = json.load(figures_file)
    if figures.get("mode") != model["mode"] or figures.get("corner") != model["corner"]:
        report.check(view, file, "arcs against routed", False,
                     f"figures of {figures.get('mode')} {figures.get('corner')} in {figures_path}")
        return
    pins, _ = liberty_pins(model["cell"])

    signed_off = {}
    for entry in figures["arcs"]:
        if entry["derate"] == "signoff":
            signed_off[(entry["kind"], entry["port"], entry.get("edge"))] = routed_figure(entry)

    results = {kind: [] for kind in ARC_KINDS}
    derate_shift = []
    shortest = []
    for entry in figures["arcs"]:
        if entry["derate"] != "none":
            continue
        kind, port = entry["kind"], entry["port"]
        routed = routed_figure(entry)
        if kind == "clock_to_output_min":
            if routed:
                clock, clock_edge, routed_ps = routed
                model_ps, _ = model_figure(pins, kind, port, clock, clock_edge, entry["edge"], load)
                if model_ps is not None:
                    shortest.append((model_ps - routed_ps, f"{port} {entry['edge']}"))
            continue
        if kind == "forwarded_clock":
            arcs = [(edge, routed[edge]) for edge in ("rise", "fall")]
            reference = signed_off.get((kind, port, None))
            for edge in ("rise", "fall"):
                if reference:
                    derate_shift.append((abs(reference[edge][2] - routed[edge][2]), f"{port} {edge}"))
        else:
            arcs = [(entry["edge"], routed)]
            reference = signed_off.get((kind, port, entry["edge"]))
            if routed and reference:
                derate_shift.append((abs(reference[2] - routed[2]), f"{port} {entry['edge']} {ARC_KINDS[kind]}"))
        for edge, figure in arcs:
            name = f"{port} {edge}"
            if figure is None:
                results[kind].append((name, None, None, "no routed path"))
                continue
            clock, clock_edge, routed_ps = figure
            model_ps, reason = model_figure(pins, kind, port, clock, clock_edge, edge, load)
            results[kind].append((name, routed_ps, model_ps, reason))
            arc_lines.append((label, ARC_KINDS[kind], name, clock, routed_ps, model_ps))

    for kind, rows in results.items():
        if not rows:
            report.check(view, file, ARC_KINDS[kind], False, "no routed figures")
            continue
        missing = [f"{name}: {reason}" for name, routed_ps, model_ps, reason in rows if model_ps is None]
        errors = [(abs(model_ps - routed_ps), model_ps - routed_ps, name, routed_ps)
                  for name, routed_ps, model_ps, reason in rows if model_ps is not None]
        outside = [error for error in errors
                   if error[0] > max(args.tolerance_ps, args.tolerance_share * abs(error[3]))]
        worst = max(errors) if errors else None
        figure = f"{len(rows)} arcs"
        if worst:
            figure += f", worst {worst[1]:+.2f} ps at {worst[2]} ({worst[3]:.1f} ps routed)"
        if outside:
            figure += f"; {len(outside)} outside the tolerance"
        if missing:
            figure += f"; {len(missing)} missing ({missing[0]})"
        report.check(view, file, f"{ARC_KINDS[kind]} against routed", not outside and not missing, figure)

    if derate_shift:
        shift, where = max(derate_shift)
        report.note(view, file, "derates left to the chip",
                    f"the sign-off derates move these arcs by up to {shift:.1f} ps ({where})")
    if shortest:
        spread, where = max(shortest)
        report.note(view, file, "shortest clock to output",
                    f"the model's one arc lies up to {spread:.1f} ps above the routed minimum ({where})")


def check_model_names(report, model, args):
    view, file = "liberty", name_of(model["path"])
    library, cell = model["library"], model["cell"]
    expected = f"{args.top}_{model['mode']}_{model['corner']}"
    library_name = library.args[0] if library is not None and library.args else None
    report.check(view, file, "library and cell", cell is not None and library_name == expected,
                 f"library {library_name}, cell {args.top if cell is not None else 'absent'}")


def main():
    parser = argparse.ArgumentParser(description="Checks of the block's hand-off views")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF as copied")
    parser.add_argument("--copies", nargs="+", required=True, help="VIEW=COPY=SOURCE")
    parser.add_argument("--written-sdc", nargs="+", required=True, help="MODE_CORNER=WRITTEN=SOURCE")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="MODE_CORNER=PATH")
    parser.add_argument("--mode-sdc", nargs="+", required=True, help="MODE=PATH, constraints of the models")
    parser.add_argument("--figures", required=True, help="folder of the routed figures")
    parser.add_argument("--tolerance-ps", type=float, default=2.0)
    parser.add_argument("--tolerance-share", type=float, default=0.01)
    parser.add_argument("--supply-layer", default="M9")
    parser.add_argument("--report", help="report file")
    parser.add_argument("--arcs", help="file of every compared arc")
    args = parser.parse_args()

    report = Report()
    for item in args.copies:
        view, copy, source = item.split("=", 2)
        check_copy(report, view, copy, source)
    for item in args.written_sdc:
        _, written, source = item.split("=", 2)
        check_written_sdc(report, written, source)
    layout_views = [("abstract", args.lef), ("netlist", args.netlist), ("pins", args.pins)]
    layout_present = all([check_present(report, view, path) for view, path in layout_views])

    models = {}
    for item in args.liberty:
        session, path = item.split("=", 1)
        mode, corner = session.rsplit("_", 1)
        model = {"mode": mode, "corner": corner, "path": path, "library": None, "cell": None}
        models[session] = model
        if check_present(report, "liberty", path):
            try:
                model["library"], model["cell"] = liberty_cell(read_liberty(path), args.top)
            except ValueError as error:
                report.check("liberty", name_of(path), "readable", False, str(error))
                continue
            check_model_names(report, model, args)

    if layout_present and os.path.isfile(args.def_file):
        design = read_def(args.def_file)
        lef = read_lef(args.lef)
        check_lef(report, lef, design, args)
        netlist_ports, instances = read_netlist_ports(args.netlist, args.top)
        report.check("netlist", name_of(args.netlist), "module",
                     netlist_ports is not None and instances > 0,
                     f"module {args.top}, {instances} instances")
        check_ports(report, netlist_ports or {}, design, lef, models, read_pin_file(args.pins), args)

    corners = sorted({model["corner"] for model in models.values()})
    for item in args.copies:
        view, copy, _ = item.split("=", 2)
        if view == "spef":
            report.note(view, name_of(copy), "corners",
                        f"the kit has one RC set, so this SPEF serves {', '.join(corners)}")

    loads = {}
    for item in args.mode_sdc:
        mode, path = item.split("=", 1)
        loads[mode] = output_load(path) if os.path.isfile(path) else None
    arc_lines = []
    for session, model in models.items():
        check_model(report, model, os.path.join(args.figures, f"{session}_routed.json"),
                    loads.get(model["mode"]), args, arc_lines)

    heading = [
        f"Hand-off views of {args.top}",
        f"Timing models are held to the routed block within {args.tolerance_ps:g} ps or "
        f"{100 * args.tolerance_share:g} % of the routed figure, whichever is larger.",
    ]
    text = report.text(heading)
    print(text, end="")
    if args.report:
        with open(args.report, "w") as report_file:
            report_file.write(text)
    if args.arcs:
        with open(args.arcs, "w") as arcs_file:
            arcs_file.write(f"{'model':<12} {'arc':<16} {'port and edge':<24} {'clock':<8} "
                            f"{'routed_ps':>10} {'model_ps':>10} {'error_ps':>9}\n")
            for label, kind, name, clock, routed_ps, model_ps in arc_lines:
                model_text = f"{model_ps:10.2f}" if model_ps is not None else f"{'-':>10}"
                error_text = f"{model_ps - routed_ps:+9.2f}" if model_ps is not None else f"{'-':>9}"
                arcs_file.write(f"{label:<12} {kind:<16} {name:<24} {clock:<8} "
                                f"{routed_ps:10.2f} {model_text} {error_text}\n")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
