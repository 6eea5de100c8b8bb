#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py : scan chain trace, shift patterns and scoring
# ----------------------------------------------------------------------------
import argparse
import json
import os
import random
import re
import sys

# Keeps the shared reader from leaving compiled files in the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from netlist import Netlist  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
PATTERN_MARGIN = 64
FIT_SAMPLES = 256
SHIFT_LINE = re.compile(r"^SHIFT (\d+) ([01xXzZ]+)$")


def scan_port_index(name):
    return int(re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", name).group(1))


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------
def stage_output(netlist, flop):
    """Output net of a scan flop and whether it inverts SI."""
    pins = netlist.instances[flop][1]
    if "QN" in pins:
        return pins["QN"], 1
    if "Q" in pins:
        return pins["Q"], 0
    return None, 0


def next_stages(netlist, net, scan_out):
    """Scan inputs and scan_out reached from a net through buffers and inverters."""
    found = []
    seen = {net}
    frontier = [(net, 0)]
    while frontier:
        current, parity = frontier.pop()
        if current == scan_out:
            found.append(("port", scan_out, parity))
        for name, pin in netlist.loads.get(current, []):
            master = netlist.master(name)
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, parity))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                output = netlist.pin_net(name, "Y")
                if output and output not in seen:
                    seen.add(output)
                    frontier.append((output, parity ^ (1 if INVERTER.match(master) else 0)))
    return found


def trace_chain(netlist, scan_in, scan_out, limit):
    """Flops from scan_in to scan_out in netlist order, and the total inversion."""
    flops = []
    parity = 0
    net = scan_in
    problem = None
    while len(flops) <= limit:
        found = next_stages(netlist, net, scan_out)
        if len(found) != 1:
            where = flops[-1] if flops else scan_in
            kinds = ", ".join(name for _, name, _ in found) or "nothing"
            problem = f"after {where}: {len(found)} successors ({kinds})"
            break
        kind, name, hop_parity = found[0]
        parity ^= hop_parity
        if kind == "port":
            return flops, parity, None
        if name in flops:
            problem = f"loop at {name}"
            break
        flops.append(name)
        net, stage_parity = stage_output(netlist, name)
        parity ^= stage_parity
        if net is None:
            problem = f"{name} drives no output"
            break
    return flops, parity, problem or "longer than the chain list"


def expected_parity(netlist, listed):
    """Inversion along the listed flops, each stage counted from its output pin."""
    parity = 0
    for flop in listed:
        if flop not in netlist.instances:
            continue
        parity ^= stage_output(netlist, flop)[1]
    return parity


# ----------------------------------------------------------------------------
# Patterns
# ----------------------------------------------------------------------------
def chain_patterns(chains, longest):
    """Walking one, walking zero, then pseudo-random bits, distinct on each chain.

    The random part is one chain longer than the others, so that all of each
    part reaches scan_out within the run.
    """
    span = longest + PATTERN_MARGIN
    patterns = []
    for chain in chains:
        index = chain["index"]
        offset = 7 * index + 3
        walking_one = [1 if cycle == offset else 0 for cycle in range(span)]
        walking_zero = [0 if cycle == offset else 1 for cycle in range(span)]
        generator = random.Random(0x5CA11 + index)
        random_bits = [generator.getrandbits(1) for _ in range(span + longest)]
        patterns.append(walking_one + walking_zero + random_bits)
    return patterns


def prepare(args):
    chains = json.load(open(args.chains))["chains"]
    netlist = Netlist(args.netlist)
    longest = max(chain["length"] for chain in chains)
    width = max(scan_port_index(chain["scan_in"]) for chain in chains) + 1

    os.makedirs(args.out, exist_ok=True)
    plan = {"netlist": args.netlist, "chains": []}
    for chain in chains:
        listed = chain["flops"]
        if chain["length"] != len(listed):
            print(f"FAIL  chain {chain['index']}: length {chain['length']} but {len(listed)} flops listed")
        traced, traced_parity, problem = trace_chain(netlist, chain["scan_in"], chain["scan_out"], len(listed) + 16)
        structure = problem is None and traced == listed and chain["length"] == len(listed)
        if structure:
            parity = traced_parity
            print(f"PASS  chain {chain['index']}: {len(traced)} flops in the listed order, "
                  f"{'inverting' if parity else 'not inverting'}")
        else:
            parity = expected_parity(netlist, listed)
            first = next((n for n, (a, b) in enumerate(zip(traced, listed)) if a != b), min(len(traced), len(listed)))
            detail = problem or f"{len(traced)} flops traced"
            print(f"FAIL  chain {chain['index']}: netlist departs from the list at position {first} ({detail})")
        plan["chains"].append({"index": chain["index"], "scan_in": scan_port_index(chain["scan_in"]),
                               "scan_out": scan_port_index(chain["scan_out"]), "length": chain["length"],
                               "invert": parity, "structure": structure})
    plan["width"] = width

    patterns = chain_patterns(chains, longest)
    cycles = len(patterns[0])
    plan["cycles"] = cycles
    with open(os.path.join(args.out, "patterns.mem"), "w") as out:
        for cycle in range(cycles):
            word = ["0"] * width
            for chain, pattern in zip(plan["chains"], patterns):
                word[width - 1 - chain["scan_in"]] = str(pattern[cycle])
            out.write("".join(word) + "\n")
    with open(os.path.join(args.out, "scan_shift.svh"), "w") as out:
        out.write(f"localparam int SCAN_WIDTH  = {width};\n")
        out.write(f"localparam int SHIFT_COUNT = {cycles};\n")
    with open(os.path.join(args.out, "plan.json"), "w") as out:
        json.dump(plan, out, indent=1)
    print(f"scan_shift: {len(chains)} chains, longest {longest}, {cycles} shifts a chain")
    return 0


# ----------------------------------------------------------------------------
# Scoring
# ----------------------------------------------------------------------------
def fit(observed, source, first):
    """Delay and inversion under which a chain output repeats a source pattern."""
    for delay in range(1, len(source) - first - FIT_SAMPLES):
        for invert in (0, 1):
            if all(observed[cycle] == str(source[cycle - delay + 1] ^ invert)
                   for cycle in range(first + delay - 1, len(observed))):
                return delay, invert
    return None


def judge(args):
    plan = json.load(open(os.path.join(args.work, "plan.json")))
    chains = json.load(open(args.chains))["chains"]
    longest = max(chain["length"] for chain in chains)
    patterns = chain_patterns(chains, longest)
    width = plan["width"]

    observed = {}
    finished = False
    for line in open(args.log):
        line = line.strip()
        match = SHIFT_LINE.match(line)
        if match:
            bits = match.group(2).lower()
            if len(bits) != width:
                print(f"FAIL  unparsed shift line: {line}")
                return 1
            observed[int(match.group(1))] = bits
        elif line == "SHIFT DONE":
            finished = True
    cycles = plan["cycles"]
    if not finished or sorted(observed) != list(range(cycles)):
        print(f"FAIL  simulation ended after {len(observed)} of {cycles} shifts")
        return 1

    failing = set()
    print(f"{'Chain':>5}  {'Length':>6}  {'Inverting':>9}  {'Mismatches':>10}  Result")
    for chain, pattern in zip(plan["chains"], patterns):
        column = width - 1 - chain["scan_out"]
        stream = [observed[cycle][column] for cycle in range(cycles)]
        length = chain["length"]
        mismatches = 0
        first_bad = None
        for cycle in range(length - 1, cycles):
            expected = str(pattern[cycle - length + 1] ^ chain["invert"])
            if stream[cycle] != expected:
                mismatches += 1
                if first_bad is None:
                    first_bad = cycle
        if mismatches == 0:
            result = "PASS"
        else:
            failing.add(chain["index"])
            random_start = 2 * (longest + PATTERN_MARGIN)
            seen = []
            for source_chain, source in zip(plan["chains"], patterns):
                found = fit(stream, source, random_start)
                if found:
                    seen.append(f"scan_in[{source_chain['scan_in']}] after {found[0]} shifts"
                                f"{', inverted' if found[1] else ''}")
            result = f"FAIL  first wrong shift {first_bad}, carries " + ("; ".join(seen) or "no input pattern")
        print(f"{chain['index']:>5}  {length:>6}  {'yes' if chain['invert'] else 'no':>9}  {mismatches:>10}  {result}")

    misrouted = {chain["index"] for chain in plan["chains"] if not chain["structure"]}
    if misrouted:
        print("FAIL  chains " + ", ".join(map(str, sorted(misrouted))) + " differ from the chain list in the netlist")
    if args.expect_fail is not None:
        expected = {int(index) for index in args.expect_fail.split(",")}
        if failing == expected and misrouted == expected:
            print("SCAN CASE rejected: chains " + ", ".join(map(str, sorted(expected))) + " fail as planted")
            return 0
        print(f"SCAN CASE not rejected as planted: shift failures {sorted(failing)}, "
              f"netlist differences {sorted(misrouted)}, planted {sorted(expected)}")
        return 1
    if failing or misrouted:
        print(f"SCAN FAIL {len(failing)} chains shift wrongly, {len(misrouted)} differ from the list")
        return 1
    print("SCAN PASS")
    return 0


# ----------------------------------------------------------------------------
# Faulty netlist
# ----------------------------------------------------------------------------
def plant_faults(args):
    """Copy of the netlist with one flop bypassed and two chains crossed."""
    chains = json.load(open(args.chains))["chains"]
    netlist = Netlist(args.netlist)
    text = netlist.text

    def rewire(text, flop, pin, new_net):
        old_net = netlist.pin_net(flop, pin)
        pattern = re.compile(r"(\s\\?" + re.escape(flop) + r"\s+\([^;]*?\." + pin + r"\()" + re.escape(old_net) + r"\)")
        text, count = pattern.subn(lambda match: match.group(1) + new_net + ")", text, count=1)
        if count != 1:
            sys.exit(f"scan_shift: could not rewire {flop}.{pin}")
        return text

    # Bypass: the flop after the middle one takes its scan input from the
    # middle one's input, so the chain is one stage shorter
    bypassed = chains[2]["flops"]
    middle = len(bypassed) // 2
    text = rewire(text, bypassed[middle + 1], "SI", netlist.pin_net(bypassed[middle], "SI"))

    # Crossing: two chains of equal length exchange their tails at one place
    first, second = chains[0]["flops"], chains[1]["flops"]
    place = min(len(first), len(second)) // 3
    net_first = netlist.pin_net(first[place], "SI")
    net_second = netlist.pin_net(second[place], "SI")
    text = rewire(text, first[place], "SI", net_second)
    text = rewire(text, second[place], "SI", net_first)

    with open(args.out, "w") as out:
        out.write(text)
    print(f"scan_shift: {args.out}: chain 2 bypasses {bypassed[middle]}, "
          f"chains 0 and 1 cross at position {place}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("--netlist", required=True)
    step.add_argument("--chains", required=True)
    step.add_argument("--out", required=True)
    step = commands.add_parser("judge")
    step.add_argument("--work", required=True)
    step.add_argument("--chains", required=True)
    step.add_argument("--log", required=True)
    step.add_argument("--expect-fail", help="chain indices that must fail, and no others")
    step = commands.add_parser("fault")
    step.add_argument("--netlist", required=True)
    step.add_argument("--chains", required=True)
    step.add_argument("--out", required=True)
    args = parser.parse_args()
    return {"prepare": prepare, "judge": judge, "fault": plant_faults}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
