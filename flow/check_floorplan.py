#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : floorplan and scan checks of a placed DEF
# ----------------------------------------------------------------------------
import argparse
import fnmatch
import json
import os
import re
import sys
from collections import defaultdict

ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
                "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
SIGNAL_LAYERS = {f"M{index}" for index in range(1, 8)}
SYNCHRONIZER = re.compile(r"\.stage[12](\[[0-9]+\])?\$|^u_clocks\.")
TEST_MUX = re.compile(r"^u_clocks\.u_([a-z]+)_test_mux\.")


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def read_def(path):
    design = {"rows": [], "components": {}, "status": {}, "pins": {}, "nets": {},
              "special_layers": defaultdict(set), "net_layers": defaultdict(set)}
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    area = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) / units for value in area.groups())

    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x / units, y / units, (x + count_x * step_x) / units,
                               (y + max(count_y, 1) * max(step_y, 0)) / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if match:
            name, master, status, x, y, orientation = match.groups()
            design["components"][plain(name)] = (master, int(x) / units, int(y) / units, orientation)
            design["status"][plain(name)] = status
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", statement)
            if match:
                design["components"][plain(match.group(1))] = (match.group(2), None, None, None)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for statement in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not match:
            continue
        name = plain(match.group(1))
        if re.search(r"USE\s+(POWER|GROUND)", statement):
            continue
        layer = re.search(r"LAYER\s+(\S+)", statement)
        place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        design["pins"][name] = {
            "net": plain(match.group(2)),
            "layer": layer.group(1) if layer else None,
            "location": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
        }

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    for statement in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)", statement)
        if match:
            for layer in re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD)\s+(M\d+)", statement):
                design["special_layers"][layer].add(plain(match.group(1)))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for statement in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)", statement)
        if not match:
            continue
        net = plain(match.group(1))
        design["nets"][net] = [(plain(inst), pin) for inst, pin in
                               re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)]
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d+)", statement):
            design["net_layers"][layer].add(net)
    return design


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        if not passed:
            self.failures += 1


def bus_order(names, base):
    bits = [name for name in names if re.fullmatch(re.escape(base) + r"\[\d+\]", name)]
    if bits:
        return sorted(bits, key=lambda name: int(re.search(r"\[(\d+)\]$", name).group(1)))
    return [base] if base in names else []


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def cell_box(design, masters, name):
    master, x, y, orientation = design["components"][name]
    width, height = masters[master]["size"]
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_outline(report, design, masters, args):
    die = design["die"]
    rows = design["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))
    width, height = core[2] - core[0], core[3] - core[1]
    ratio = width / height
    report.check("outline", abs(ratio - args.aspect) <= 0.05 * args.aspect and width > height,
                 f"core {width:.2f} x {height:.2f} um, ratio {ratio:.3f} (wide edge north)")

    core_area = (die[2] - die[0] - 2 * args.core_margin) * (die[3] - die[1] - 2 * args.core_margin)
    used = 0.0
    for name, (master, x, y, orientation) in design["components"].items():
        if master not in masters:
            report.check("masters", False, f"{name}: master {master} not in the LEF")
            continue
        if "WELLTAP" in masters[master]["class"] or "ENDCAP" in masters[master]["class"]:
            continue
        used += masters[master]["size"][0] * masters[master]["size"][1]
    utilization = used / core_area
    report.check("utilization", args.min_utilization <= utilization <= args.max_utilization,
                 f"{100 * utilization:.1f} % of {core_area:.0f} um2 "
                 f"(bounds {100 * args.min_utilization:.0f} to {100 * args.max_utilization:.0f} %)")
    return core


def check_macros(report, design, masters, args):
    macros = {name: value for name, value in design["components"].items()
              if masters.get(value[0], {}).get("class", "").startswith("BLOCK")}
    report.check("macro count", len(macros) == args.macros, f"{len(macros)} macros, {args.macros} expected")

    bad = [f"{name} {ORIENTATIONS.get(value[3], value[3])}" for name, value in macros.items()
           if value[3] not in ("N", "FN")]
    report.check("macro orientation", not bad, "R0 or MY only" if not bad else ", ".join(bad))

    # Pin edge: west in R0, east in MY. Each must face another pin edge.
    boxes = {name: cell_box(design, masters, name) for name in macros}
    unfaced = []
    channels = []
    for name, box in boxes.items():
        facing_east = macros[name][3] == "FN"
        found = None
        for other, other_box in boxes.items():
            if other == name or other_box[1] >= box[3] or other_box[3] <= box[1]:
                continue
            gap = other_box[0] - box[2] if facing_east else box[0] - other_box[2]
            other_east = macros[other][3] == "FN"
            if gap > 0 and other_east != facing_east and (found is None or gap < found):
                found = gap
        if found is None or abs(found - args.channel) > args.channel_tolerance:
            unfaced.append(f"{name} ({'none' if found is None else f'{found:.2f} um'})")
        else:
            channels.append(found)
    report.check("pin channels", not unfaced,
                 f"{len(channels)} pin edges face a {min(channels, default=0):.2f} to "
                 f"{max(channels, default=0):.2f} um channel" if not unfaced else "unfaced: " + ", ".join(unfaced))

    # Keep-out: no row and no cell within the halo, nor in a channel
    intruders = []
    for name, box in boxes.items():
        halo = args.halo - 0.01
        keep_out = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        for row in design["rows"]:
            if overlaps(row, keep_out):
                intruders.append(f"row at ({row[0]:.2f}, {row[1]:.2f}) near {name}")
        for cell, value in design["components"].items():
            if cell in macros or value[1] is None:
                continue
            if overlaps(cell_box(design, masters, cell), keep_out):
                intruders.append(f"{cell} near {name}")
    report.check("keep-outs", not intruders,
                 f"no row or cell within {args.halo} um of a macro" if not intruders
                 else f"{len(intruders)} intrusions, first {intruders[:3]}")
    return macros


def check_pins(report, design):
    pins = design["pins"]
    names = set(pins)
    die = design["die"]

    def side(name):
        x, y = pins[name]["location"]
        if y >= die[3] - 1.0:
            return "north"
        if y <= die[1] + 1.0:
            return "south"
        if x <= die[0] + 1.0:
            return "west"
        if x >= die[2] - 1.0:
            return "east"
        return "inside"

    unplaced = sorted(name for name in names if pins[name]["location"] is None)
    report.check("pins placed", not unplaced, f"{len(names)} ports" if not unplaced else ", ".join(unplaced[:5]))
    if unplaced:
        return

    north = []
    for carrier in range(4):
        for part in ("i", "q", "valid"):
            north += bus_order(names, f"fe_c{carrier}_{part}")
    north += bus_order(names, "phy_clk") + bus_order(names, "phy_tx_data")
    for flag in ("sop", "eop", "abort", "valid", "ready"):
        north += bus_order(names, f"phy_tx_{flag}")
    north += bus_order(names, "phy_rx_symbol") + bus_order(names, "phy_rx_valid")
    apb = []
    for base in ("pclk", "presetn", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata",
                 "apb_prdata", "apb_pready", "apb_pslverr"):
        apb += bus_order(names, base)
    test = []
    for base in ("scan_clk", "scan_en", "test_mode", "scan_in", "scan_out"):
        test += bus_order(names, base)
    dfe = bus_order(names, "dfe_clk") + bus_order(names, "dfe_rst_n")
    east = bus_order(names, "lclk_hs") + bus_order(names, "lclk_ls") + bus_order(names, "link_rst_n")

    expected = {"north": set(north), "west": set(apb + test + dfe), "east": set(east), "south": set()}
    wrong = [f"{name} on {side(name)}" for name in sorted(names)
             if not any(name in members and side(name) == edge for edge, members in expected.items())]
    report.check("pin sides", not wrong, "every port on its edge" if not wrong else ", ".join(wrong[:6]))

    placed_north = sorted((name for name in names if side(name) == "north"),
                          key=lambda name: pins[name]["location"][0])
    report.check("north order", placed_north == north,
                 f"{len(north)} ports west to east" if placed_north == north
                 else f"first difference at {next((a, b) for a, b in zip(placed_north + [''] * len(north), north) if a != b)}")

    def lowest(group):
        return min(pins[name]["location"][1] for name in group)

    def highest(group):
        return max(pins[name]["location"][1] for name in group)

    groups = [group for group in (apb, test, dfe) if group]
    ordered = all(lowest(upper) > highest(lower) for upper, lower in zip(groups, groups[1:]))
    report.check("west order", ordered, "APB, test, then DFE pins, north to south")

    layers = sorted({pins[name]["layer"] for name in names} - SIGNAL_LAYERS)
    report.check("pin layers", not layers, "M1 to M7" if not layers else f"pins on {layers}")


def check_layers(report, design):
    upper = {"M8", "M9"}
    wires = sorted(layer for layer in upper if design["net_layers"].get(layer))
    power = set()
    for layer in upper:
        power |= design["special_layers"].get(layer, set())
    report.check("signal layers", not wires, "no signal wire above M7" if not wires else f"signals on {wires}")
    report.check("mesh layers", bool(power) and power <= {"VDD", "VSS"},
                 f"M8 and M9 carry {sorted(power) or 'nothing'}")


def check_taps(report, design, masters, args):
    taps = defaultdict(list)
    cells = []
    for name, (master, x, y, orientation) in design["components"].items():
        kind = masters.get(master, {}).get("class", "")
        if x is None or kind.startswith("BLOCK"):
            continue
        width = masters[master]["size"][0]
        if "WELLTAP" in kind or "ENDCAP" in kind:
            taps[round(y, 3)].append(x + width / 2)
        else:
            cells.append((name, x + width / 2, round(y, 3)))
    far = [name for name, x, y in cells
           if min((abs(x - tap) for tap in taps.get(y, [])), default=1e9) > args.tap_distance]
    report.check("tap distance", not far,
                 f"{len(cells)} cells within {args.tap_distance} um of a tap in their row" if not far
                 else f"{len(far)} cells too far, first {far[:3]}")


def trace_domain(design, masters, drivers, instance):
    net = design["pin_net"].get((instance, "CLK"))
    for _ in range(32):
        if net is None or net not in drivers:
            return None
        source, _ = drivers[net]
        match = TEST_MUX.match(source)
        if match:
            return match.group(1)
        master = design["components"][source][0]
        if master.startswith("ICG"):
            net = design["pin_net"].get((source, "CLK"))
        elif re.match(r"(BUF|INV|HB)", master):
            net = design["pin_net"].get((source, "A"))
        else:
            return None
    return None


def connectivity(design, masters):
    if "pin_net" not in design:
        pin_net = {}
        drivers = {}
        for net, members in design["nets"].items():
            for instance, pin in members:
                pin_net[(instance, pin)] = net
                if instance == "PIN":
                    continue
                master = design["components"].get(instance, ("",))[0]
                if masters.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
                    drivers[net] = (instance, pin)
        design["pin_net"] = pin_net
        design["drivers"] = drivers
    return design["pin_net"], design["drivers"]


def check_scan(report, design, masters, args):
    with open(args.chains) as handle:
        listing = json.load(handle)
    chains = listing["chains"]
    report.check("scan chain count", len(chains) == args.scan_chains,
                 f"{len(chains)} chains, {args.scan_chains} expected")

    pin_net, drivers = connectivity(design, masters)

    scan_flops = {name for name, value in design["components"].items() if value[0].startswith("SDFH")}
    listed = [flop for chain in chains for flop in chain["flops"]]
    missing = scan_flops - set(listed)
    unknown = set(listed) - scan_flops
    twice = len(listed) - len(set(listed))
    report.check("scan coverage", not missing and not unknown and not twice,
                 f"{len(listed)} scan flops, each in one chain" if not (missing or unknown or twice)
                 else f"{len(missing)} unchained, {len(unknown)} not scan flops, {twice} repeated")

    # Repairs may buffer a shift path or pass it through inverter pairs
    def source_net(net):
        inversions = 0
        for _ in range(16):
            source = drivers.get(net)
            if source is None:
                break
            master = design["components"][source[0]][0]
            if not re.match(r"(BUF|HB|INV)", master):
                break
            inversions += master.startswith("INV")
            net = pin_net.get((source[0], "A"))
        return net if inversions % 2 == 0 else None

    broken = []
    mixed = []
    synchronizers = []
    for chain in chains:
        flops = chain["flops"]
        previous = pin_net.get(("PIN", chain["scan_in"]))
        for flop in flops:
            if previous is None or source_net(pin_net.get((flop, "SI"))) != previous:
                broken.append(f"{chain['index']}:{flop}")
                break
            previous = pin_net.get((flop, "QN"))
        else:
            if source_net(pin_net.get(("PIN", chain["scan_out"]))) != previous:
                broken.append(f"{chain['index']}:{chain['scan_out']}")
        domains = {trace_domain(design, masters, drivers, flop) for flop in flops}
        if len(domains) != 1 or None in domains or chain["domain"] not in domains:
            mixed.append(f"{chain['index']} ({', '.join(sorted(str(domain) for domain in domains))})")
        synchronizers += [flop for flop in flops if SYNCHRONIZER.search(flop)]
    report.check("scan stitching", not broken, "scan_in to scan_out through every flop" if not broken
                 else "broken at " + ", ".join(broken[:4]))
    report.check("scan domains", not mixed, "one clock domain a chain" if not mixed
                 else "mixed: " + ", ".join(mixed))
    report.check("scan synchronizers", not synchronizers, "no synchronizer or clock-unit flop in a chain"
                 if not synchronizers else ", ".join(synchronizers[:4]))
    by_domain = defaultdict(list)
    for chain in chains:
        by_domain[chain["domain"]].append(len(chain["flops"]))
    uneven = [domain for domain, counts in by_domain.items() if max(counts) - min(counts) > 1]
    report.check("scan lengths", not uneven,
                 ", ".join(f"{domain} {min(counts)} to {max(counts)}" for domain, counts in sorted(by_domain.items()))
                 if not uneven else "uneven in " + ", ".join(uneven))

    # scan_en reaches the flops through a buffer tree
    loads = defaultdict(int)
    for net, members in design["nets"].items():
        loads[net] = sum(1 for instance, pin in members if (instance, pin) != drivers.get(net) and instance != "PIN")
    unbuffered = []
    deepest = 0
    for flop in scan_flops:
        net = pin_net.get((flop, "SE"))
        depth = 0
        while net is not None and net != "scan_en" and depth < 16:
            if loads[net] > args.scan_fanout:
                unbuffered.append(net)
            source = drivers.get(net)
            net = pin_net.get((source[0], "A")) if source else None
            depth += 1
        if net != "scan_en":
            unbuffered.append(f"{flop} not on scan_en")
        deepest = max(deepest, depth)
    unbuffered = sorted(set(unbuffered))
    root_loads = loads.get("scan_en", 0)
    report.check("scan_en tree", not unbuffered and scan_flops and root_loads <= args.scan_fanout,
                 f"{deepest} buffer levels, at most {args.scan_fanout} loads a net, {root_loads} at the port"
                 if not unbuffered else ", ".join(unbuffered[:4]))


# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
def spare_clock(design, drivers, instance):
    """Domain and gate count on the way from a spare flop's clock pin back to
    its test clock mux, through tree buffers and inverters only."""
    net = design["pin_net"].get((instance, "CLK"))
    gates = 0
    for _ in range(32):
        if net is None or net not in drivers:
            return None, gates
        source, _ = drivers[net]
        match = TEST_MUX.match(source)
        if match:
            return match.group(1), gates
        master = design["components"][source][0]
        if master.startswith("ICG"):
            gates += 1
            net = design["pin_net"].get((source, "CLK"))
        elif re.match(r"(BUF|INV|HB)", master):
            net = design["pin_net"].get((source, "A"))
        else:
            return None, gates
    return None, gates


def fence_boxes(design, core, args):
    pins = design["pins"]
    boxes = []
    link = [pins[name]["location"][1] for name in args.link_clock_pins
            if name in pins and pins[name]["location"]]
    if link:
        boxes.append(("link clock root fence", (core[2] - args.link_root_width, min(link) - args.fence_margin,
                                                core[2], max(link) + args.fence_margin)))
    ports = [pins[name]["location"][0] for name in pins if pins[name]["location"]
             and any(fnmatch.fnmatchcase(name, pattern) for pattern in args.port_register_ports)]
    if ports:
        boxes.append(("port-register band", (min(ports) - args.fence_margin, core[3] - args.port_register_depth,
                                             max(ports) + args.fence_margin, core[3])))
    return boxes


def check_spares(report, design, masters, args, core):
    spares = {name: value for name, value in design["components"].items() if name.startswith(args.spare_prefix)}
    if not spares and not args.spare_area:
        return
    report.check("spare count", bool(spares) and bool(args.spare_area),
                 f"{len(spares)} spare cells" if spares and args.spare_area
                 else "spare cells without spare areas" if spares else "no spare cell, areas are listed")
    if not spares:
        return
    pin_net, drivers = connectivity(design, masters)
    with open(args.chains) as handle:
        chained = {flop for chain in json.load(handle)["chains"] for flop in chain["flops"]}

    # Every logic input on its own cluster's tie cell
    loose = []
    for name, (master, *_rest) in spares.items():
        cluster = name[:name.rfind("_") + 1]
        for pin, direction in masters.get(master, {}).get("pins", {}).items():
            if direction != "INPUT" or pin == "CLK" or pin in ("VDD", "VSS"):
                continue
            net = pin_net.get((name, pin))
            source = drivers.get(net)
            if source is None or not design["components"][source[0]][0].startswith("TIE") \
                    or not source[0].startswith(cluster):
                loose.append(f"{name}/{pin}")
    report.check("spare ties", not loose, "every logic input on its cluster's tie cell" if not loose
                 else f"{len(loose)} inputs not tied, first {loose[:3]}")

    unfixed = sorted(name for name in spares if design["status"].get(name) != "FIXED")
    report.check("spare fixed", not unfixed, "every spare cell FIXED" if not unfixed
                 else f"{len(unfixed)} not fixed, first {unfixed[:3]}")

    scanned = sorted(name for name in spares if name in chained or spares[name][0].startswith("SDF"))
    report.check("spare scan", not scanned, "no spare cell swapped or in a chain" if not scanned
                 else f"{len(scanned)} in scan, first {scanned[:3]}")

    # Each flop on an ungated clock of the domain that owns its place
    areas = []
    for text in args.spare_area:
        name, domain, *bounds = text.split(":")
        fx0, fy0, fx1, fy1 = (float(value) for value in bounds)
        width, height = core[2] - core[0], core[3] - core[1]
        areas.append((name, domain, (core[0] + fx0 * width, core[1] + fy0 * height,
                                     core[0] + fx1 * width, core[1] + fy1 * height)))
    wrong = []
    flops = 0
    for name, (master, x, y, _) in spares.items():
        if not masters.get(master, {}).get("pins", {}).get("CLK"):
            continue
        flops += 1
        owner = next((area for area in areas if area[2][0] <= x < area[2][2] and area[2][1] <= y < area[2][3]), None)
        domain, gates = spare_clock(design, drivers, name)
        if owner is None or domain != owner[1] or gates:
            wrong.append(f"{name} on {domain}{' behind a gate' if gates else ''}"
                         f" in {owner[0] if owner else 'no area'}")
    report.check("spare clocks", flops and not wrong,
                 f"{flops} flops, each on an ungated clock of its area" if flops and not wrong
                 else f"{len(wrong)} flops off their area's clock, first {wrong[:3]}" if wrong else "no spare flop")

    inside = []
    for label, box in fence_boxes(design, core, args):
        inside += [f"{name} in the {label}" for name in spares
                   if spares[name][1] is not None and overlaps(cell_box(design, masters, name), box)]
    report.check("spare fences", not inside, "no spare cell in a fence" if not inside
                 else f"{len(inside)} inside, first {inside[:3]}")


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan checks of a placed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    parser.add_argument("--lef", nargs="+", default=[
        os.path.join(lef_dir, name) for name in (
            "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef")])
    parser.add_argument("--aspect", type=float, default=1.6)
    parser.add_argument("--core-margin", type=float, default=2.16)
    parser.add_argument("--min-utilization", type=float, default=0.50)
    parser.add_argument("--max-utilization", type=float, default=0.70)
    parser.add_argument("--macros", type=int, default=8)
    parser.add_argument("--halo", type=float, default=1.5)
    parser.add_argument("--channel", type=float, default=6.0)
    parser.add_argument("--channel-tolerance", type=float, default=0.5)
    parser.add_argument("--tap-distance", type=float, default=30.0)
    parser.add_argument("--scan-chains", type=int, default=8)
    parser.add_argument("--scan-fanout", type=int, default=32)
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--spare-area", action="append", default=[],
                        help="NAME:DOMAIN:X0:Y0:X1:Y1, fractions of the core, earlier areas first")
    parser.add_argument("--link-clock-pins", nargs="+", default=["lclk_hs", "lclk_ls", "link_rst_n"])
    parser.add_argument("--link-root-width", type=float, default=8.0)
    parser.add_argument("--fence-margin", type=float, default=4.0)
    parser.add_argument("--port-register-ports", nargs="*", default=[])
    parser.add_argument("--port-register-depth", type=float, default=4.0)
    args = parser.parse_args()

    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    report = Report()
    core = check_outline(report, design, masters, args)
    check_macros(report, design, masters, args)
    check_pins(report, design)
    check_layers(report, design)
    check_taps(report, design, masters, args)
    check_scan(report, design, masters, args)
    check_spares(report, design, masters, args, core)
    print(f"{report.failures} checks failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
