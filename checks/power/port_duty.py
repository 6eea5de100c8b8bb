#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# port_duty.py : register-file port duty and expected power
# ----------------------------------------------------------------------------
import argparse
import json
import re
import sys
import textwrap

INSTANCES = ["u_fifo0.u_memory", "u_fifo1.u_memory", "u_fifo2.u_memory", "u_fifo3.u_memory",
             "u_ring.u_bank0", "u_ring.u_bank1", "u_ring.u_bank2", "u_ring.u_bank3"]

DUTY_KEYS = ["write_edges", "write_enabled", "read_edges", "read_enabled", "macro_write_edges",
             "macro_read_edges", "write_first", "write_last", "read_first", "read_last", "write_repeat",
             "write_silent", "write_overwritten", "read_repeat", "read_again", "read_unwritten",
             "unread_at_end", "end_ps"]
RING_KEYS = ["reads", "taken", "rewinds", "rewind_reads", "rewind_drops", "aborts"]

# Port classes: name, instances, port, clock in design.json, macro pin
CLASSES = [
    ("FIFO write", INSTANCES[:4], "write", "dfe_clk", "wclk"),
    ("FIFO read", INSTANCES[:4], "read", "lclk_hs", "rclk"),
    ("ring write", INSTANCES[4:], "write", "lclk_hs", "wclk"),
    ("ring read", INSTANCES[4:], "read", "lclk_hs", "rclk"),
]
PLAN_KEYS = {"FIFO write": "fifo_write", "FIFO read": "fifo_read", "ring write": "ring_write",
             "ring read": "ring_read"}

# Averaged simulated clock period against design.json
PERIOD_TOLERANCE = 0.01


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Simulation log
# ----------------------------------------------------------------------------
def parse_fields(line, keys, what):
    fields = {}
    for item in line.split()[2:]:
        if "=" not in item:
            raise CheckError(f"{what}: field '{item}' has no value in: {line}")
        key, value = item.split("=", 1)
        if not re.fullmatch(r"-?\d+", value):
            raise CheckError(f"{what}: {key}={value} is not a count in: {line}")
        fields[key] = int(value)
    missing = [key for key in keys if key not in fields]
    if missing:
        raise CheckError(f"{what}: no {', '.join(missing)} in: {line}")
    return fields


def read_log(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read the simulation log {path}: {error.strerror}")
    lines = text.splitlines()
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        raise CheckError(f"{path}: the workload run did not print BENCH PASS")

    duty = {}
    ring = None
    for line in lines:
        if line.startswith("PORT_DUTY"):
            words = line.split()
            if len(words) < 3:
                raise CheckError(f"{path}: cannot parse: {line}")
            match = re.fullmatch(r"iqs_tb\.dut\.(.+)\.u_port_duty", words[1])
            if not match or match.group(1) not in INSTANCES:
                raise CheckError(f"{path}: unknown instance {words[1]} in: {line}")
            name = match.group(1)
            if name in duty:
                raise CheckError(f"{path}: two count lines for {name}")
            duty[name] = parse_fields(line, DUTY_KEYS, f"{path}: {name}")
        elif line.startswith("RING_READS"):
            if ring is not None:
                raise CheckError(f"{path}: two RING_READS lines")
            ring = parse_fields(line, RING_KEYS, f"{path}: RING_READS")

    missing = [name for name in INSTANCES if name not in duty]
    if missing:
        raise CheckError(f"{path}: no PORT_DUTY count line for {', '.join(missing)}")
    if ring is None:
        raise CheckError(f"{path}: no RING_READS count line")
    for name, counts in duty.items():
        for port in ("write", "read"):
            if counts[f"{port}_edges"] == 0:
                raise CheckError(f"{path}: {name} saw no {port} clock edge")
            if counts[f"{port}_enabled"] > counts[f"{port}_edges"]:
                raise CheckError(f"{path}: {name} has more {port} enables than edges")
    ring_enabled = sum(duty[name]["read_enabled"] for name in INSTANCES[4:])
    if ring["reads"] != ring_enabled:
        raise CheckError(f"{path}: RING_READS counts {ring['reads']} bank reads, the bank ports {ring_enabled}")
    return duty, ring


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\[ \t]*\r?\n|"[^"]*"|[(){};:,]|[^\s(){};:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or (group.args and group.args[0] == name))]

    def value(self, name):
        values = self.attributes.get(name)
        return values[0] if values else None


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token.startswith("\\"):
            continue
        tokens.append(token)
    return tokens


def parse_liberty(text, what):
    tokens = tokenize(text)
    root = Group("root", [])
    stack = [root]
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"{what}: Liberty text ends early")
        position += 1
        return tokens[position - 1]

    while position < len(tokens):
        token = take()
        if token == "}":
            if len(stack) == 1:
                raise CheckError(f"{what}: unbalanced braces in Liberty text")
            stack.pop()
            continue
        if token == ";":
            continue
        name = token
        separator = take()
        if separator == ":":
            value = take().strip('"')
            stack[-1].attributes.setdefault(name, []).append(value)
            if position < len(tokens) and tokens[position] == ";":
                position += 1
        elif separator == "(":
            args = []
            while True:
                item = take()
                if item == ")":
                    break
                if item != ",":
                    args.append(item.strip('"'))
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
            else:
                stack[-1].attributes.setdefault(name, []).append(args)
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        else:
            raise CheckError(f"{what}: cannot parse Liberty text near '{name} {separator}'")
    return root


def group_text(text, kind, name, what):
    match = re.search(rf"\b{kind}\s*\(\s*\"?{re.escape(name)}\"?\s*\)\s*\{{", text)
    if not match:
        raise CheckError(f"{what}: no {kind} {name}")
    depth = 0
    for index in range(match.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[match.start():index + 1]
    raise CheckError(f"{what}: {kind} {name} is not closed")


def numbers(item):
    parts = item if isinstance(item, list) else [item]
    return [float(number) for part in parts for number in part.replace(",", " ").split()]


def unit_scale(text, base, what):
    scales = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}
    match = re.fullmatch(rf"(\d*\.?\d*)\s*([fpnum]?){base}", text.strip().strip('"'), re.I)
    if not match:
        raise CheckError(f"{what}: cannot read the unit '{text}'")
    return float(match.group(1) or 1) * scales[match.group(2).lower()]


class Library:
    def __init__(self, path, cell):
        self.path = path
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"cannot read the Liberty file {path}: {error.strerror}")
        first_cell = re.search(r"\bcell\s*\(", text)
        if not first_cell:
            raise CheckError(f"{path}: no cell group")
        header = parse_liberty(text[:first_cell.start()] + "}", path)
        libraries = header.find("library")
        if not libraries:
            raise CheckError(f"{path}: no library group")
        self.library = libraries[0]
        self.name = self.library.args[0] if self.library.args else "?"
        self.cell = parse_liberty(group_text(text, "cell", cell, path), path).find("cell")[0]

        load_unit = self.library.value("capacitive_load_unit")
        voltage_unit = self.library.value("voltage_unit")
        time_unit = self.library.value("time_unit")
        if not load_unit or len(load_unit) != 2 or not voltage_unit or not time_unit:
            raise CheckError(f"{path}: no capacitive_load_unit, voltage_unit or time_unit")
        self.capacitance_unit = float(load_unit[0]) * unit_scale(load_unit[1], "f", path)
        self.voltage_unit = unit_scale(voltage_unit, "v", path)
        self.time_unit = unit_scale(time_unit, "s", path)
        self.energy_unit = self.capacitance_unit * self.voltage_unit ** 2
        self.templates = {group.args[0]: group for group in self.library.groups
                          if group.kind in ("power_lut_template", "lu_table_template") and group.args}
        self.nominal = {key: self.library.value(key) for key in ("nom_process", "nom_temperature", "nom_voltage")}
        self.vdd = None
        for item in self.library.attributes.get("voltage_map", []):
            if isinstance(item, list) and len(item) == 2 and item[0] == "VDD":
                self.vdd = float(item[1]) * self.voltage_unit
        if self.vdd is None and self.nominal["nom_voltage"]:
            self.vdd = float(self.nominal["nom_voltage"]) * self.voltage_unit
        if self.vdd is None:
            raise CheckError(f"{path}: no VDD in voltage_map and no nom_voltage")

    def pin(self, name):
        pins = self.cell.find("pin", name)
        if not pins:
            raise CheckError(f"{self.path}: {self.cell.args[0]} has no pin {name}")
        return pins[0]

    def energy(self, table, slew_s, load_f, what):
        """Energy of one table in joules at a slew and a load, linear between points."""
        if table.value("values") is None:
            raise CheckError(f"{self.path}: {what} has no values")
        values = numbers(table.attributes["values"][0])
        template = self.templates.get(table.args[0]) if table.args else None
        variables = []
        for index in (1, 2):
            variable = table.value(f"variable_{index}") or (template.value(f"variable_{index}") if template else None)
            points = table.value(f"index_{index}") or (template.value(f"index_{index}") if template else None)
            if variable is None:
                break
            if points is None:
                raise CheckError(f"{self.path}: {what} has no index_{index}")
            if "transition" in variable:
                point = slew_s / self.time_unit
            elif "capacitance" in variable:
                point = load_f / self.capacitance_unit
            else:
                raise CheckError(f"{self.path}: {what} is indexed by {variable}")
            variables.append((numbers(points), point))
        if not variables:
            if len(values) != 1:
                raise CheckError(f"{self.path}: {what} has {len(values)} values and no index")
            return values[0] * self.energy_unit
        if len(variables) == 1:
            points, point = variables[0]
            if len(values) != len(points):
                raise CheckError(f"{self.path}: {what} has {len(values)} values for {len(points)} points")
            return interpolate(points, values, point) * self.energy_unit
        (rows, row), (columns, column) = variables
        if len(values) != len(rows) * len(columns):
            raise CheckError(f"{self.path}: {what} has {len(values)} values for a {len(rows)}x{len(columns)} table")
        line = [interpolate(columns, values[index * len(columns):(index + 1) * len(columns)], column)
                for index in range(len(rows))]
        return interpolate(rows, line, row) * self.energy_unit


def interpolate(points, values, point):
    if len(points) == 1:
        return values[0]
    index = 0
    while index < len(points) - 2 and point > points[index + 1]:
        index += 1
    low, high = points[index], points[index + 1]
    share = (point - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


def evaluate_when(expression, state):
    text = expression
    for pin, level in state.items():
        text = re.sub(rf"\b{pin}\b", "True" if level else "False", text)
    text = text.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    text = text.replace("+", " or ").replace("|", " or ")
    if re.search(r"[A-Za-z_]\w*", re.sub(r"\b(True|False|not|and|or)\b", "", text)):
        raise CheckError(f"cannot evaluate the when condition '{expression}'")
    return eval(text, {"__builtins__": {}})


# ----------------------------------------------------------------------------
# Energies
# ----------------------------------------------------------------------------
def macro_pin_energy(library, pin_name, slew_s):
    """Rise and fall energy of a macro clock pin in joules."""
    pin = library.pin(pin_name)
    groups = pin.find("internal_power")
    if len(groups) != 1:
        raise CheckError(f"{library.path}: pin {pin_name} has {len(groups)} internal_power groups, one expected")
    energies = []
    for kind in ("rise_power", "fall_power"):
        tables = groups[0].find(kind)
        if not tables:
            raise CheckError(f"{library.path}: pin {pin_name} has no {kind} values")
        energies.append(library.energy(tables[0], slew_s, 0.0, f"{pin_name} {kind}"))
    return energies


def gate_cycle_energy(library, slew_s, load_f, enabled):
    """Internal energy of one clock cycle of the gate, from its VDD groups."""
    state = {"ENA": enabled, "SE": False}
    total = 0.0
    used = []
    for pin_name, related in (("GCLK", "CLK"), ("CLK", None)):
        for group in library.pin(pin_name).find("internal_power"):
            if group.value("related_pg_pin") not in (None, "VDD"):
                continue
            if related is not None and group.value("related_pin") != related:
                continue
            when = group.value("when")
            if when and not any(evaluate_when(when, dict(state, GCLK=level)) for level in (False, True)):
                continue
            for kind in ("rise_power", "fall_power"):
                for table in group.find(kind):
                    energy = library.energy(table, slew_s, load_f, f"{pin_name} {kind}")
                    total += energy
                    used.append((pin_name, kind, when or "always", energy))
    if not used:
        raise CheckError(f"{library.path}: no internal_power of {library.cell.args[0]} applies with ENA={int(enabled)}")
    return total, used


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def table(rows, header):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    numeric = [all(re.fullmatch(r"[-+]?[\d,.]*\d|-", str(row[index])) for row in rows)
               for index in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(cell).rjust(widths[index]) if numeric[index] else str(cell).ljust(widths[index])
                 for index, cell in enumerate(row)]
        lines.append("  " + "  ".join(cells).rstrip())
    lines.insert(1, "  " + "  ".join("-" * width for width in widths))
    return lines


def paragraph(text):
    return textwrap.wrap(text, 100) + [""]


def heading(number, title):
    text = f"{number} {title}"
    return [text, "-" * len(text), ""]


def percent(value):
    return f"{100.0 * value:.2f}"


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def report(arguments):
    duty, ring = read_log(arguments.log)
    try:
        design = json.load(open(arguments.design))
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {arguments.design}: {error}")
    periods = {clock["port"]: clock["period_ns"] * 1e-9 for clock in design["clocks"]}
    for clock in ("dfe_clk", "lclk_hs"):
        if clock not in periods:
            raise CheckError(f"{arguments.design}: no period for {clock}")
    plan = {}
    for item in arguments.plan_duty.split(","):
        key, value = item.split("=")
        plan[key] = float(value) / 100.0

    slew = arguments.slew_ps * 1e-12
    macro = Library(arguments.macro_liberty, "fakeregfile_128x64")
    pin_energy = {pin: macro_pin_energy(macro, pin, slew) for pin in ("wclk", "rclk")}
    gate = Library(arguments.gate_liberty, arguments.gate_cell)
    macro_pin_capacitance = float(macro.pin("wclk").value("capacitance")) * macro.capacitance_unit
    gate_clock_capacitance = float(gate.pin("CLK").value("capacitance")) * gate.capacitance_unit
    gate_on, gate_on_terms = gate_cycle_energy(gate, slew, macro_pin_capacitance, True)
    gate_off, gate_off_terms = gate_cycle_energy(gate, slew, macro_pin_capacitance, False)

    def port_duty(name, port):
        return duty[name][f"{port}_enabled"] / duty[name][f"{port}_edges"]

    out = ["Register-file port duty and expected power", "=" * 42, ""]

    # Run
    end_s = duty[INSTANCES[0]]["end_ps"] * 1e-12
    out += heading(1, "Run")
    out += paragraph(f"The counts come from {arguments.log}, a workload run that printed BENCH PASS. It ended at "
                     f"{end_s * 1e9:,.1f} ns, and the release 1.2 sign-off took its power over a workload of "
                     f"{arguments.baseline_length_ns:,.1f} ns. The table compares each clock's period in "
                     f"{arguments.design} with the run time over its counted edges.")
    rows = []
    for clock, name, port in (("dfe_clk", INSTANCES[0], "write"), ("lclk_hs", INSTANCES[4], "read")):
        edges = duty[name][f"{port}_edges"]
        average = end_s / edges
        rows.append([clock, f"{edges:,}", f"{periods[clock] * 1e9:.4f}", f"{average * 1e9:.4f}"])
        if abs(average / periods[clock] - 1.0) > PERIOD_TOLERANCE:
            raise CheckError(f"{clock} averaged {average * 1e9:.4f} ns over the run, not the "
                             f"{periods[clock] * 1e9:.4f} ns of {arguments.design}")
    out += table(rows, ["clock", "rising edges", "period (ns)", "run / edges (ns)"]) + [""]

    states = set()
    for _, names, port, _, _ in CLASSES:
        for name in names:
            counts = duty[name]
            seen = counts[f"macro_{port}_edges"]
            if seen == counts[f"{port}_edges"]:
                states.add("every edge of the port clock")
            elif seen == counts[f"{port}_enabled"]:
                states.add("the enabled edges only")
            else:
                raise CheckError(f"{name} {port} macro pin saw {seen} edges, neither every edge "
                                 f"({counts[f'{port}_edges']}) nor the enabled ones ({counts[f'{port}_enabled']})")
    if len(states) != 1:
        raise CheckError("the macro clock pins are gated on some ports and not on others")
    out += paragraph(f"The macro clock pins of this run saw {states.pop()}.")

    # Duty
    out += heading(2, "Enable duty")
    out += paragraph("The duty of a port is its enabled rising edges over all rising edges of its clock in the run. "
                     "The busy duty counts only the edges from the first enabled one to the last. The duty of "
                     "each port is listed below.")
    rows = []
    for class_name, names, port, clock, _ in CLASSES:
        for name in names:
            counts = duty[name]
            busy = counts[f"{port}_last"] - counts[f"{port}_first"] + 1 if counts[f"{port}_enabled"] else 0
            rows.append([name, class_name, clock, f"{counts[f'{port}_edges']:,}", f"{counts[f'{port}_enabled']:,}",
                         percent(port_duty(name, port)),
                         percent(counts[f"{port}_enabled"] / busy) if busy else "-"])
    out += table(rows, ["instance", "port", "clock", "edges", "enabled", "duty (%)", "busy duty (%)"]) + [""]

    out += paragraph("The class duty below is the mean over the four instances of a class, beside the figure "
                     "of the architecture plan.")
    rows = []
    for class_name, names, port, _, _ in CLASSES:
        values = [port_duty(name, port) for name in names]
        mean = sum(values) / len(values)
        target = plan.get(PLAN_KEYS[class_name])
        rows.append([class_name, percent(min(values)), percent(max(values)), percent(mean),
                     percent(target) if target is not None else "-", f"{mean / target:.2f}" if target else "-"])
    out += table(rows, ["class", "lowest (%)", "highest (%)", "mean (%)", "plan (%)", "run / plan"]) + [""]

    # Clock-pin energy
    out += heading(3, "Clock-pin energy")
    out += paragraph(f"The energy of the macro clock pins is read from {macro.name} ({arguments.macro_liberty}) "
                     f"at {arguments.slew_ps:g} ps of slew, the clock tree's limit, and is given in the table below.")
    rows = [[pin, f"{pin_energy[pin][0] * 1e12:.4f}", f"{pin_energy[pin][1] * 1e12:.4f}",
             f"{sum(pin_energy[pin]) * 1e12:.4f}"] for pin in ("wclk", "rclk")]
    out += table(rows, ["pin", "rise (pJ)", "fall (pJ)", "cycle E (pJ)"]) + [""]

    # Clock-pin power
    out += heading(4, "Clock-pin power")
    out += paragraph("A port draws its cycle energy E in every cycle of its clock period T when ungated, and only "
                     "in its enabled cycles when gated. Over the counted edges, ungated = edges x E / (edges x T) "
                     "= E / T and gated = enabled x E / (edges x T) = E / T x duty for each port. The table "
                     "sums the four ports of each class.")
    ungated_total = 0.0
    gated_total = 0.0
    rows = []
    arithmetic = []
    for class_name, names, port, clock, pin in CLASSES:
        energy = sum(pin_energy[pin])
        period = periods[clock]
        duties = [port_duty(name, port) for name in names]
        ungated = len(names) * energy / period
        gated = energy / period * sum(duties)
        ungated_total += ungated
        gated_total += gated
        rows.append([class_name, f"{energy * 1e12:.4f}", f"{period * 1e9:.4f}", milliwatts(ungated),
                     milliwatts(gated), milliwatts(ungated - gated)])
        arithmetic.append(f"  {class_name + ' ungated':<20} {len(names)} x {energy * 1e12:.4f} pJ / "
                          f"{period * 1e9:.4f} ns = {milliwatts(ungated)} mW")
        arithmetic.append(f"  {class_name + ' gated':<20} {energy * 1e12:.4f} pJ / {period * 1e9:.4f} ns x "
                          f"({' + '.join(f'{value:.5f}' for value in duties)}) = {milliwatts(gated)} mW")
    rows.append(["total", "-", "-", milliwatts(ungated_total), milliwatts(gated_total),
                 milliwatts(ungated_total - gated_total)])
    out += table(rows, ["class", "E (pJ)", "T (ns)", "ungated (mW)", "gated (mW)", "saved (mW)"]) + [""]
    out += paragraph("The terms of each class are as follows.") + arithmetic + [""]

    # Register files
    assumed = 8 * arguments.assumed_macro_mw * 1e-3
    liberty_regfile = arguments.baseline_regfile_mw * 1e-3 - assumed
    data_share = liberty_regfile - ungated_total
    if data_share < 0:
        raise CheckError(f"the ungated clock-pin power {milliwatts(ungated_total)} mW exceeds the Liberty share "
                         f"{milliwatts(liberty_regfile)} mW of the release 1.2 register files")
    expected_regfile = assumed + data_share + gated_total
    out += heading(5, "Register-file power")
    out += paragraph("Release 1.2 clocks every macro pin on every edge. Its Liberty share of the register-file "
                     "power, less the ungated clock-pin power of section 4, leaves the data-pin share, which the "
                     "gating does not change. The steps are as follows.")
    out += [f"  assumed beyond Liberty   8 x {arguments.assumed_macro_mw:.3f} = {milliwatts(assumed)} mW",
            f"  release 1.2 Liberty      {arguments.baseline_regfile_mw:.3f} - {milliwatts(assumed)}"
            f" = {milliwatts(liberty_regfile)} mW",
            f"  data-pin share           {milliwatts(liberty_regfile)} - {milliwatts(ungated_total)}"
            f" = {milliwatts(data_share)} mW",
            f"  register files gated     {milliwatts(assumed)} + {milliwatts(data_share)} + {milliwatts(gated_total)}"
            f" = {milliwatts(expected_regfile)} mW", ""]

    # Clock gates
    out += heading(6, "Clock gates")
    out += paragraph(f"Each of the 16 ports is gated by an {arguments.gate_cell}. Its internal energy is read "
                     f"from {gate.name} ({arguments.gate_liberty}), the TT corner at "
                     f"{float(gate.nominal['nom_voltage']):g} V and {float(gate.nominal['nom_temperature']):g} C, "
                     f"at {arguments.slew_ps:g} ps of clock slew and the {macro_pin_capacitance * 1e15:g} fF of "
                     "a macro clock pin as load. A cycle sums the rise and fall tables of every VDD group whose "
                     "condition holds. The VSS groups are left out, as the timer leaves them out when every group "
                     "has a condition. The terms are listed below.")
    rows = []
    for label, terms in (("enabled", gate_on_terms), ("disabled", gate_off_terms)):
        for pin_name, kind, when, energy in terms:
            rows.append([label, pin_name, kind, when, f"{energy * 1e15:.4f}"])
    rows.append(["enabled", "-", "cycle", "-", f"{gate_on * 1e15:.4f}"])
    rows.append(["disabled", "-", "cycle", "-", f"{gate_off * 1e15:.4f}"])
    out += table(rows, ["cycle", "pin", "table", "when", "energy (fJ)"]) + [""]
    gate_total = 0.0
    arithmetic = []
    for class_name, names, port, clock, _ in CLASSES:
        period = periods[clock]
        edges = {duty[name][f"{port}_edges"] for name in names}
        if len(edges) != 1:
            raise CheckError(f"the {class_name} ports count different edges of one clock: {sorted(edges)}")
        edges = edges.pop()
        enabled = sum(duty[name][f"{port}_enabled"] for name in names)
        disabled = len(names) * edges - enabled
        class_power = (enabled * gate_on + disabled * gate_off) / (edges * period)
        gate_total += class_power
        arithmetic.append(f"  {class_name:<11} ({enabled:,} x {gate_on * 1e15:.3f} fJ + {disabled:,} x "
                          f"{gate_off * 1e15:.3f} fJ) / ({edges:,} x {period * 1e9:.4f} ns)"
                          f" = {milliwatts(class_power)} mW")
    arithmetic.append(f"  {'total':<11} {milliwatts(gate_total)} mW")
    out += paragraph("Over the counted cycles of each class, the gates draw as follows.") + arithmetic + [""]

    tree_added = 0.0
    tree_saved = 0.0
    for _, names, port, clock, _ in CLASSES:
        for name in names:
            tree_added += gate_clock_capacitance * gate.vdd ** 2 / periods[clock]
            tree_saved += (1.0 - port_duty(name, port)) * macro_pin_capacitance * gate.vdd ** 2 / periods[clock]
    out += paragraph(f"The clock network's share is not in the totals. The tree now drives the gate CLK pins "
                     f"({gate_clock_capacitance * 1e15:.3f} fF each, {milliwatts(tree_added)} mW at {gate.vdd:g} V), "
                     f"and a macro pin ({macro_pin_capacitance * 1e15:g} fF) is no longer switched in a disabled "
                     f"cycle ({milliwatts(tree_saved)} mW), so the release 1.2 clock-network figure is kept.")

    # Block
    expected_block = arguments.baseline_block_mw * 1e-3 - (ungated_total - gated_total) + gate_total
    check_block = arguments.baseline_block_mw * 1e-3 - arguments.baseline_regfile_mw * 1e-3 + expected_regfile + gate_total
    out += heading(7, "Block power")
    out += paragraph(f"The block power of release 1.2, {arguments.baseline_block_mw:.2f} mW, less the clock-pin power "
                     "saved and plus the gates, gives the expected power of release 2.0. The second line adds the "
                     "gated register files to the rest of release 1.2 as a check.")
    out += [f"  block gated   {arguments.baseline_block_mw:.3f} - ({milliwatts(ungated_total)} - "
            f"{milliwatts(gated_total)}) + {milliwatts(gate_total)} = {milliwatts(expected_block)} mW",
            f"  check         {arguments.baseline_block_mw:.3f} - {arguments.baseline_regfile_mw:.3f} + "
            f"{milliwatts(expected_regfile)} + {milliwatts(gate_total)} = {milliwatts(check_block)} mW",
            f"  plan          {arguments.plan_block_mw:.3f} mW", ""]

    # Useless cycles
    out += heading(8, "Enabled cycles without a useful access")
    out += paragraph("The counts of the table below are defined from the wrapper ports alone.")
    rows = [["write_repeat", "same address and data as the previous enabled write"],
            ["write_silent", "data equal to what the address already holds"],
            ["write_overwritten", "write over a word that was never read"],
            ["read_repeat", "same address as the previous enabled read, no write to it since"],
            ["read_again", "read of a word that was read before, no write to it since"],
            ["read_unwritten", "read of an address never written"],
            ["unread_at_end", "words written and not read when the run ended"]]
    out += table(rows, ["count", "meaning"]) + [""]
    keys = [row[0] for row in rows]
    out += paragraph("Each instance counted the following.")
    rows = [[name] + [f"{duty[name][key]:,}" for key in keys] for name in INSTANCES]
    out += table(rows, ["instance"] + keys) + [""]

    discarded = ring["reads"] - ring["taken"]
    discard_power = discarded * sum(pin_energy["rclk"]) / (duty[INSTANCES[4]]["read_edges"] * periods["lclk_hs"])
    out += paragraph("The ring counter compares the bank reads with the words that the transmitter takes. A read "
                     "that is never taken was dropped by a rewind, in the rewind cycle itself or from the word "
                     "buffer. Its counts are given below.")
    rows = [["bank reads", f"{ring['reads']:,}"], ["words taken", f"{ring['taken']:,}"],
            ["reads not taken", f"{discarded:,}"], ["rewind cycles", f"{ring['rewinds']:,}"],
            ["bank reads in a rewind cycle", f"{ring['rewind_reads']:,}"],
            ["words arriving in a rewind cycle", f"{ring['rewind_drops']:,}"],
            ["frame aborts", f"{ring['aborts']:,}"],
            ["gated clock-pin power of reads not taken (mW)", milliwatts(discard_power)]]
    out += table(rows, ["ring reader", "count"]) + [""]

    text = "\n".join(out).rstrip() + "\n"
    with open(arguments.report, "w") as handle:
        handle.write(text)
    print(text, end="")
    print(f"port_duty: report written to {arguments.report}")


# ----------------------------------------------------------------------------
# Release comparison
# ----------------------------------------------------------------------------
def compare(arguments):
    before, before_ring = read_log(arguments.before)
    after, after_ring = read_log(arguments.after)
    keys = [key for key in DUTY_KEYS if not key.startswith("macro_") and key != "end_ps"]
    differences = []
    rows = []
    for name in INSTANCES:
        for key in keys:
            if before[name][key] != after[name][key]:
                differences.append(f"{name} {key}: {before[name][key]} before, {after[name][key]} after")
        rows.append([name, f"{before[name]['write_enabled']:,}", f"{after[name]['write_enabled']:,}",
                     f"{before[name]['read_enabled']:,}", f"{after[name]['read_enabled']:,}",
                     f"{before[name]['macro_write_edges']:,}", f"{after[name]['macro_write_edges']:,}"])
    for key in RING_KEYS:
        if before_ring[key] != after_ring[key]:
            differences.append(f"RING_READS {key}: {before_ring[key]} before, {after_ring[key]} after")
    print("\n".join(table(rows, ["instance", "writes before", "writes after", "reads before", "reads after",
                                 "wclk edges before", "wclk edges after"])))
    if differences:
        for line in differences:
            print(f"FAIL  {line}")
        return 1
    print(f"PASS  every count but the macro pin edges is equal in {arguments.before} and {arguments.after}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Register-file port duty and expected power")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("report")
    command.add_argument("--log", required=True)
    command.add_argument("--design", required=True)
    command.add_argument("--macro-liberty", required=True)
    command.add_argument("--gate-liberty", required=True)
    command.add_argument("--gate-cell", required=True)
    command.add_argument("--slew-ps", type=float, required=True)
    command.add_argument("--baseline-block-mw", type=float, required=True)
    command.add_argument("--baseline-regfile-mw", type=float, required=True)
    command.add_argument("--assumed-macro-mw", type=float, required=True)
    command.add_argument("--baseline-length-ns", type=float, required=True)
    command.add_argument("--plan-duty", required=True)
    command.add_argument("--plan-block-mw", type=float, required=True)
    command.add_argument("--report", required=True)

    command = commands.add_parser("compare")
    command.add_argument("--before", required=True)
    command.add_argument("--after", required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "report":
            report(arguments)
            return 0
        return compare(arguments)
    except CheckError as error:
        print(f"ERROR {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
