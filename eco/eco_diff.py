#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_diff.py : functional patch from released layout to new netlist
# ----------------------------------------------------------------------------
"""Finds the registers whose next state differs between the released layout
(DEF) and the resynthesized netlist (Verilog), copies their fan-in cones from
the netlist down to nets that the layout already carries, and lists the
layout's gates that the change leaves without loads.

Nets are matched by simulation signatures: every register, input port and
macro output draws the same random words in both designs, with scan_en and
test_mode held at 0. Words are drawn with biases that the bits of one bus share
in each chunk, so that wide AND and OR terms (a counter at all ones while
its enable holds) take both values. A net with few ones
or few zeros is never matched, because its signature says little; its gate
is copied instead. The equivalence check of the sign-off proves the result.
"""

import argparse
import gzip
import json
import random
import re
import subprocess
import sys
from collections import defaultdict

CHUNKS = 96
BIASES = [0.5, 0.5, 0.1, 0.9, 0.02, 0.98]
WIDTH = 64 * CHUNKS
MASK = (1 << WIDTH) - 1
MIN_ONES = 24
DEPTH_SLACK = 2.0
DEPTH_LIMIT = 2.0
HELD_LOW = {"scan_en", "test_mode"}
SOLVER = "z3"


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def tokenize_function(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[!'()&|*+^]|[01]", text)


def function_to_python(text):
    """Liberty boolean function to a Python expression over v[pin]."""
    tokens = tokenize_function(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            inner = expression()
            assert take() == ")", text
            result = f"({inner})"
        elif token == "!":
            result = f"({primary()} ^ M)"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"({result} ^ M)"
        return result

    def factor():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def term():
        result = factor()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", ")")):
            if peek() in ("&", "*"):
                take()
            result = f"({result} & {factor()})"
        return result

    def expression():
        result = term()
        while peek() in ("|", "+"):
            take()
            result = f"({result} | {term()})"
        return result

    python = expression()
    assert position == len(tokens), text
    return python


def function_to_smt(text, operand):
    """Liberty boolean function to an SMT-LIB term; operand(pin) names a pin's term."""
    tokens = tokenize_function(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            result = expression()
            take()
        elif token == "!":
            result = f"(not {primary()})"
        elif token in ("0", "1"):
            result = "true" if token == "1" else "false"
        else:
            result = operand(token)
        while peek() == "'":
            take()
            result = f"(not {result})"
        return result

    def factor():
        result = primary()
        while peek() == "^":
            take()
            result = f"(xor {result} {primary()})"
        return result

    def term():
        result = factor()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", ")")):
            if peek() in ("&", "*"):
                take()
            result = f"(and {result} {factor()})"
        return result

    def expression():
        result = term()
        while peek() in ("|", "+"):
            take()
            result = f"(or {result} {term()})"
        return result

    return expression()


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            group = None
            depth = 0
            group_depth = 0
            for line in handle:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
                if match and depth == 1:
                    cell = {"inputs": [], "outputs": {}, "ff": None, "gate": False}
                    cells[match.group(1)] = cell
                match = re.match(r"(pin|bus|ff|latch|statetable)\s*\(([^)]*)\)", stripped)
                if match and cell is not None and depth == 2:
                    group = (match.group(1), match.group(2).replace('"', "").strip())
                    group_depth = depth
                    if group[0] == "ff":
                        cell["ff"] = {"vars": [name.strip() for name in group[1].split(",")], "next": None}
                    if group[0] == "latch":
                        cell["gate"] = True
                if cell is not None and "clock_gating_integrated_cell" in stripped:
                    cell["gate"] = True
                if group and depth == group_depth + 1:
                    match = re.match(r"direction\s*:\s*(\w+)", stripped)
                    if match and group[0] in ("pin", "bus"):
                        if match.group(1) == "input":
                            cell["inputs"].append(group[1])
                        elif match.group(1) == "output":
                            cell["outputs"].setdefault(group[1], None)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                    if match and group[0] == "pin":
                        cell["outputs"][group[1]] = match.group(1)
                    match = re.match(r"next_state\s*:\s*\"([^\"]*)\"", stripped)
                    if match and group[0] == "ff":
                        cell["ff"]["next"] = match.group(1)
                depth += line.count("{") - line.count("}")
                if group and depth <= group_depth:
                    group = None
                if depth <= 1:
                    cell = None if depth < 1 or not stripped.startswith("cell") else cell
    for cell in cells.values():
        cell["eval"] = {}
        for pin, function in cell["outputs"].items():
            if function:
                cell["eval"][pin] = eval("lambda v, M: " + function_to_python(function))
        if cell["ff"] and cell["ff"]["next"]:
            cell["ff"]["eval"] = eval("lambda v, M: " + function_to_python(cell["ff"]["next"]))
    return cells


# ----------------------------------------------------------------------------
# Designs
# ----------------------------------------------------------------------------
def plain(name):
    return name.replace("\\", "")


class Design:
    """Flat netlist: instances with masters and pin-to-net maps, port nets."""

    def __init__(self):
        self.masters = {}
        self.pins = {}
        self.location = {}
        self.inputs = set()
        self.outputs = set()
        self.port_of = {}
        self.raw = {}

    def finish(self, cells):
        self.driver = {}
        self.loads = defaultdict(list)
        for instance, master in self.masters.items():
            cell = cells.get(master)
            for pin, net in self.pins[instance].items():
                if cell and pin.split("[")[0] in cell["outputs"]:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))


def read_def(path):
    design = Design()
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("PINS "):
                section = "pins"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            text, statement = statement.strip(), ""
            if not text.startswith("-"):
                continue
            words = text.split()
            if section == "components":
                name = plain(words[1])
                design.raw[name] = words[1]
                design.masters[name] = words[2]
                design.pins[name] = {}
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if match:
                    design.location[name] = (int(match.group(1)), int(match.group(2)))
            elif section == "pins":
                match = re.search(r"\+ DIRECTION (\w+)", text)
                if match and match.group(1) == "INPUT":
                    design.inputs.add(plain(words[1]))
                elif match:
                    design.outputs.add(plain(words[1]))
            else:
                net = plain(words[1])
                design.raw.setdefault("net:" + net, words[1])
                head = text.split(" + ")[0]
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    if instance == "PIN":
                        design.port_of[net] = plain(pin)
                        continue
                    instance = plain(instance)
                    if instance in design.pins:
                        design.pins[instance][pin] = net
    return design


def read_verilog(path):
    design = Design()
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    widths = {}
    for kind, msb, lsb, names in re.findall(r"\b(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = name.strip()
            bits = [name] if not msb else [f"{name}[{i}]" for i in range(int(lsb), int(msb) + 1)]
            (design.inputs if kind == "input" else design.outputs).update(bits)
            if msb:
                widths[name] = (int(msb), int(lsb))
    identifier = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
    for master, name, body in re.findall(r"\b([A-Za-z_][A-Za-z0-9_]*)\s+(" + identifier + r")\s*\((.*?)\);", text, flags=re.S):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = plain(name).strip()
        design.masters[name] = master
        design.pins[name] = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                parts = [plain(part).strip() for part in value.strip("{}").split(",")]
                for index, part in enumerate(reversed(parts)):
                    design.pins[name][f"{pin}[{index}]"] = part
            else:
                design.pins[name][pin] = plain(value).strip()
    return design


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
class Simulation:
    def __init__(self, design, cells, draws):
        self.design = design
        self.cells = cells
        self.draws = draws
        self.values = {}
        self.polarity = {}

    def variable(self, key):
        if key not in self.draws:
            self.draws[key] = draw_word(key)
        return self.draws[key]

    def state_polarity(self, master):
        """1 when the ff's first variable holds D, 0 when it holds !D."""
        if master not in self.polarity:
            ff = self.cells[master]["ff"]
            probe = defaultdict(int)
            probe["D"] = 1
            self.polarity[master] = ff["eval"](probe, 1) & 1
        return self.polarity[master]

    def output(self, instance, pin):
        master = self.design.masters[instance]
        cell = self.cells.get(master)
        if cell is None or pin not in cell["eval"] or cell["gate"]:
            return self.variable(f"{instance}/{pin}")
        if cell["ff"]:
            first, second = cell["ff"]["vars"]
            state = self.variable("reg:" + instance)
            if not self.state_polarity(master):
                state ^= MASK
            values = {first: state, second: state ^ MASK}
            return cell["eval"][pin](values, MASK)
        return None

    def net(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.design.driver.get(current)
            if driver is None:
                port = self.design.port_of.get(current, current)
                if port in self.design.inputs:
                    value = 0 if port in HELD_LOW else self.variable("port:" + port)
                else:
                    value = self.variable("undriven:" + current)
                self.values[current] = value
                stack.pop()
                continue
            instance, pin = driver
            value = self.output(instance, pin)
            if value is not None:
                self.values[current] = value
                stack.pop()
                continue
            cell = self.cells[self.design.masters[instance]]
            missing = [self.design.pins[instance].get(name) for name in cell["inputs"]]
            missing = [name for name in missing if name is not None and name not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {name: self.values.get(self.design.pins[instance].get(name), 0) for name in cell["inputs"]}
            self.values[current] = cell["eval"][pin](inputs, MASK)
            stack.pop()
        return self.values[net]

    def next_state(self, instance):
        """Next value of the register in D polarity, with scan held off."""
        master = self.design.masters[instance]
        cell = self.cells[master]
        inputs = {}
        for name in cell["inputs"]:
            net = self.design.pins[instance].get(name)
            inputs[name] = self.net(net) if net is not None else 0
        value = cell["ff"]["eval"](inputs, MASK)
        return value if self.state_polarity(master) else value ^ MASK


def logic_depth(design, cells):
    """Logic levels from registers, ports and macros; buffers and inverters count half."""
    depth = {}
    for start in design.driver:
        stack = [start]
        while stack:
            net = stack[-1]
            if net in depth:
                stack.pop()
                continue
            driver = design.driver.get(net)
            cell = cells.get(design.masters[driver[0]]) if driver else None
            if cell is None or cell["ff"] or cell["gate"] or not cell["eval"]:
                depth[net] = 0.0
                stack.pop()
                continue
            sources = [design.pins[driver[0]].get(pin) for pin in cell["inputs"]]
            sources = [source for source in sources if source is not None]
            missing = [source for source in sources if source not in depth]
            if missing:
                stack.extend(missing)
                continue
            step = 0.5 if len(cell["inputs"]) == 1 else 1.0
            depth[net] = step + max((depth[source] for source in sources), default=0.0)
            stack.pop()
    return depth


def draw_word(key):
    """Random word of the key; the bits of one bus share a bias in each chunk."""
    bus = re.sub(r"\[\d+\]", "", key)
    generator = random.Random(key)
    value = 0
    for chunk in range(CHUNKS):
        bias = random.Random(f"{bus}/{chunk}").choice(BIASES)
        word = generator.getrandbits(64) if bias == 0.5 else \
            sum(1 << bit for bit in range(64) if generator.random() < bias)
        value = (value << 64) | word
    return value


def informative(signature):
    ones = bin(signature).count("1")
    return MIN_ONES <= ones <= WIDTH - MIN_ONES


# ----------------------------------------------------------------------------
# Proof of matched nets
# ----------------------------------------------------------------------------
class Cones:
    """SMT-LIB definitions of nets back to registers, ports and macros."""

    def __init__(self, design, cells, simulation, tag):
        self.design = design
        self.cells = cells
        self.simulation = simulation
        self.tag = tag
        self.lines = []
        self.defined = set()
        self.variables = set()

    def name(self, net):
        return f"|{self.tag}:{net}|"

    def variable(self, key):
        self.variables.add(key)
        return f"|v:{key}|"

    def define(self, start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.defined:
                stack.pop()
                continue
            driver = self.design.driver.get(net)
            if driver is None:
                port = self.design.port_of.get(net, net)
                if port in self.design.inputs:
                    term = "false" if port in HELD_LOW else self.variable("port:" + port)
                else:
                    term = self.variable("undriven:" + net)
            else:
                instance, pin = driver
                master = self.design.masters[instance]
                cell = self.cells[master]
                if cell["gate"] or pin not in cell["eval"]:
                    term = self.variable(f"{instance}/{pin}")
                elif cell["ff"]:
                    first, second = cell["ff"]["vars"]
                    state = self.variable("reg:" + instance)
                    if not self.simulation.state_polarity(master):
                        state = f"(not {state})"
                    values = {first: state, second: f"(not {state})"}
                    term = function_to_smt(cell["outputs"][pin], lambda name: values[name])
                else:
                    sources = {name: self.design.pins[instance].get(name) for name in cell["inputs"]}
                    missing = [source for source in sources.values() if source is not None and source not in self.defined]
                    if missing:
                        stack.extend(missing)
                        continue
                    term = function_to_smt(cell["outputs"][pin],
                                           lambda name: self.name(sources[name]) if sources.get(name) else "false")
            self.lines.append(f"(define-fun {self.name(net)} () Bool {term})")
            self.defined.add(net)
            stack.pop()


def prove_pairs(pairs, released, new, cells, old_sim, new_sim, work):
    """Pairs (new net, released net) that are not proved equal."""
    old_cones = Cones(released, cells, old_sim, "o")
    new_cones = Cones(new, cells, new_sim, "n")
    for new_net, old_net in pairs:
        new_cones.define(new_net)
        old_cones.define(old_net)
    with open(work, "w") as handle:
        for key in sorted(old_cones.variables | new_cones.variables):
            handle.write(f"(declare-const |v:{key}| Bool)\n")
        handle.write("\n".join(old_cones.lines + new_cones.lines) + "\n")
        for new_net, old_net in pairs:
            handle.write(f"(push 1)(assert (distinct {new_cones.name(new_net)} {old_cones.name(old_net)}))(check-sat)(pop 1)\n")
    result = subprocess.run([SOLVER, "-smt2", work], capture_output=True, text=True, timeout=1800)
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(answer not in ("sat", "unsat") for answer in answers):
        sys.exit(f"eco_diff: the solver gave no answer for every matched net: {result.stdout[:200]} {result.stderr[:200]}")
    return {pair for pair, answer in zip(pairs, answers) if answer == "sat"}


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
def registers(design, cells):
    return sorted(name for name, master in design.masters.items()
                  if master in cells and cells[master]["ff"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="routed DEF of the release")
    parser.add_argument("--netlist", required=True, help="resynthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--dont-touch", help="instances that stay as written")
    parser.add_argument("--patch", required=True, help="Tcl lists for the layout stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--frozen-except", required=True, help="sign-off list of the removed cells")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    released = read_def(args.released)
    new = read_verilog(args.netlist)
    for design in (released, new):
        unknown = sorted({master for master in design.masters.values() if master not in cells})
        unknown = [master for master in unknown if not master.startswith(("TAPCELL", "FILLER", "DECAP"))]
        if unknown:
            sys.exit(f"eco_diff: no Liberty for {', '.join(unknown)}")
        design.finish(cells)

    draws = {}
    old_sim = Simulation(released, cells, draws)
    new_sim = Simulation(new, cells, draws)

    # Registers whose next state differs
    old_registers = set(registers(released, cells))
    new_registers = registers(new, cells)
    missing = [name for name in new_registers if name not in old_registers]
    extra = sorted(old_registers - set(new_registers))
    if missing or extra:
        sys.exit(f"eco_diff: registers differ by name: new only {missing[:5]}, released only {extra[:5]}")
    changed = [name for name in new_registers if old_sim.next_state(name) != new_sim.next_state(name)]

    # Outputs and macro inputs must agree already
    mismatches = []
    released_port_net = {port: net for net, port in released.port_of.items()}
    for port in sorted(new.outputs):
        if port in released.outputs and not port.startswith("scan_out"):
            if old_sim.net(released_port_net.get(port, port)) != new_sim.net(port):
                mismatches.append("port " + port)
    for instance, master in new.masters.items():
        cell = cells[master]
        if cell["eval"] or cell["ff"] or cell["gate"]:
            continue
        for pin in cell["inputs"]:
            for key, net in new.pins[instance].items():
                if key == pin or key.startswith(pin + "["):
                    old_net = released.pins.get(instance, {}).get(key)
                    if old_net is None or old_sim.net(old_net) != new_sim.net(net):
                        mismatches.append(f"macro pin {instance}/{key}")

    # Released nets by signature, clock and scan nets aside
    clock_pins = {"CLK", "rclk", "wclk"}
    excluded = set()
    for net, loads in released.loads.items():
        if any(pin in clock_pins for _, pin in loads):
            excluded.add(net)
    by_signature = defaultdict(list)
    for net, (instance, pin) in released.driver.items():
        if net in excluded:
            continue
        master = released.masters[instance]
        if cells[master]["gate"]:
            continue
        signature = old_sim.net(net)
        if informative(signature):
            by_signature[signature].append(net)

    # Released fan-in of the changed registers, preferred when several nets match
    old_cone = set()
    stack = [released.pins[name].get("D") for name in changed]
    while stack:
        net = stack.pop()
        if net is None or net in old_cone:
            continue
        old_cone.add(net)
        driver = released.driver.get(net)
        if driver and not cells[released.masters[driver[0]]]["ff"]:
            instance = driver[0]
            stack.extend(released.pins[instance].get(pin) for pin in cells[released.masters[instance]]["inputs"])

    # A released net stands in for a new one only if its logic is shallow and
    # about as deep, so that the copied cone does not hang on a slow ripple
    # chain of the released layout, which no repair of the new cells can mend
    old_depth = logic_depth(released, cells)
    new_depth = logic_depth(new, cells)

    def pick(net, candidates, depth, banned):
        shallow = [old for old in candidates
                   if old_depth.get(old, 0.0) <= min(depth + DEPTH_SLACK, DEPTH_LIMIT) and (net, old) not in banned]
        if not shallow:
            return None
        return min(shallow, key=lambda old: (old_depth.get(old, 0.0), old not in old_cone,
                                             len(released.loads.get(old, [])), old))

    # Copy the new cones down to matching released nets. Every match is then
    # proved, and a match that fails is banned and the cones copied again.
    def copy_cones(banned):
        realized = {}
        matches = []
        new_cells = []
        counter = {"cell": 0, "net": 0}

        def realize(net):
            if net in realized:
                return realized[net]
            signature = new_sim.net(net)
            candidates = by_signature.get(signature) if informative(signature) else None
            chosen = pick(net, candidates, new_depth.get(net, 0.0), banned) if candidates else None
            if chosen:
                realized[net] = chosen
                matches.append((net, chosen))
                return chosen
            driver = new.driver.get(net)
            if driver is None:
                sys.exit(f"eco_diff: net {net} of the new netlist has no match and no driver")
            instance, pin = driver
            master = new.masters[instance]
            if cells[master]["ff"] or cells[master]["gate"] or not cells[master]["eval"]:
                sys.exit(f"eco_diff: {net} comes from {instance} ({master}), which has no match in the layout")
            counter["cell"] += 1
            name = f"eco_cell_{counter['cell']}"
            connections = {}
            for output in cells[master]["outputs"]:
                if output in new.pins[instance]:
                    counter["net"] += 1
                    connections[output] = f"eco_net_{counter['net']}"
                    realized[new.pins[instance][output]] = connections[output]
            new_cells.append((name, master, connections, instance))
            for input_pin in cells[master]["inputs"]:
                source = new.pins[instance].get(input_pin)
                connections[input_pin] = realize(source) if source is not None else None
            return realized[net]

        reconnect = []
        for name in changed:
            target = realize(new.pins[name]["D"])
            reconnect.append((name, "D", target, released.pins[name].get("D")))
        return realized, matches, new_cells, reconnect

    banned = set()
    rounds = 0
    while True:
        rounds += 1
        realized, matches, new_cells, reconnect = copy_cones(banned)
        failed = prove_pairs(matches, released, new, cells, old_sim, new_sim, args.patch + ".smt2")
        print(f"eco_diff: round {rounds}: {len(matches)} matched nets, {len(failed)} not equal")
        if not failed:
            break
        banned |= failed

    # Gates of the layout left without loads
    dont_touch = set()
    if args.dont_touch:
        dont_touch = {plain(line.strip()) for line in open(args.dont_touch) if line.strip()}
    loads = {net: set(items) for net, items in released.loads.items()}
    for name, pin, target, old in reconnect:
        if old is not None:
            loads[old].discard((name, pin))
    for name, master, connections, _ in new_cells:
        for pin, net in connections.items():
            if pin in cells[master]["inputs"] and net in loads:
                loads[net].add((name, pin))
    output_nets = {net for net, port in released.port_of.items() if port in released.outputs}
    dead = []
    dead_set = set()
    worklist = [old for _, _, _, old in reconnect if old is not None]
    while worklist:
        net = worklist.pop()
        if loads.get(net) or net in output_nets:
            continue
        driver = released.driver.get(net)
        if driver is None:
            continue
        instance = driver[0]
        master = released.masters[instance]
        if instance in dead_set or instance in dont_touch or cells[master]["ff"] or cells[master]["gate"]:
            continue
        outputs = [released.pins[instance].get(pin) for pin in cells[master]["outputs"]]
        if any(loads.get(out) or out in output_nets for out in outputs if out):
            continue
        dead.append(instance)
        dead_set.add(instance)
        for pin in cells[master]["inputs"]:
            source = released.pins[instance].get(pin)
            if source is not None and source in loads:
                loads[source].discard((instance, pin))
                worklist.append(source)

    dead_nets = sorted({net for instance in dead for pin, net in released.pins[instance].items()
                        if pin in cells[released.masters[instance]]["outputs"]})

    # Tcl lists for the layout stage, with the database's own names
    def db_net(net):
        return released.raw.get("net:" + net, net)

    with open(args.patch, "w") as handle:
        handle.write("# Generated by eco/eco_diff.py from the released DEF and the resynthesized netlist\n")
        handle.write("set eco_cells {\n")
        for name, master, connections, source in new_cells:
            pairs = " ".join(f"{pin} {{{db_net(net)}}}" for pin, net in connections.items() if net)
            handle.write(f"  {{{name} {master} {{{pairs}}}}}\n")
        handle.write("}\nset eco_reconnect {\n")
        for name, pin, target, _ in reconnect:
            handle.write(f"  {{{{{released.raw[name]}}} {pin} {{{db_net(target)}}}}}\n")
        handle.write("}\nset eco_dead {\n")
        for instance in dead:
            handle.write(f"  {{{released.raw[instance]}}}\n")
        handle.write("}\nset eco_dead_nets {\n")
        for net in dead_nets:
            handle.write(f"  {{{db_net(net)}}}\n")
        handle.write("}\n")

    with open(args.frozen_except, "w") as handle:
        handle.write("# Generated by eco/eco_diff.py: released gates that the ECO leaves without\n")
        handle.write("# loads and removes, the only changes to the released placement\n")
        handle.write("[frozen]\nexcept = [\n")
        for instance in sorted(dead):
            handle.write(f'  "{instance}",\n')
        handle.write("]\n")

    report = {
        "registers_compared": len(new_registers),
        "registers_changed": changed,
        "mismatches": mismatches,
        "cells_added": [{"name": name, "master": master, "from": source,
                         "connections": connections} for name, master, connections, source in new_cells],
        "cells_removed": [{"name": instance, "master": released.masters[instance]} for instance in dead],
        "nets_reused": sorted({old for _, old in matches}),
        "matches_refuted": sorted(f"{new_net} = {old_net}" for new_net, old_net in banned),
        "proof_rounds": rounds,
        "signature_bits": WIDTH,
    }
    json.dump(report, open(args.report, "w"), indent=1)
    print(f"eco_diff: {len(changed)} of {len(new_registers)} registers changed, "
          f"{len(new_cells)} cells to add, {len(dead)} to remove, {len(mismatches)} other mismatches")
    if mismatches:
        for item in mismatches[:20]:
            print("eco_diff: mismatch", item)
        sys.exit(1)


if __name__ == "__main__":
    main()
