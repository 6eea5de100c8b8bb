#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_targets.py : judge clock tree and Gray bus figures
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys

MODES = ("func_hs", "func_ls", "shift", "capture")
CORNERS = ("SS", "FF")
FIFOS = ("u_fifo0", "u_fifo1", "u_fifo2", "u_fifo3")

# Clock of each judged domain in each mode
DOMAIN_CLOCKS = {
    "func_hs": {"link": "lclk_hs", "dfe": "dfe_clk", "pclk": "pclk"},
    "func_ls": {"link": "lclk_ls", "dfe": "dfe_clk", "pclk": "pclk"},
    "shift": {"link": "scan_clk", "dfe": "scan_clk", "pclk": "scan_clk", "scan_clk": "scan_clk"},
    "capture": {"link": "scan_clk", "dfe": "scan_clk", "pclk": "scan_clk", "scan_clk": "scan_clk"},
}
GEAR_TREES = {"gear_hs": "lclk_hs", "gear_ls": "lclk_ls"}
GRAY_CLOCKS = {
    "func_hs": {"write_count": "dfe_clk", "read_pointer": "lclk_hs"},
    "func_ls": {"write_count": "dfe_clk", "read_pointer": "lclk_ls"},
}

# PHY budgets of each mode from phy_clk at its pin: input and output delay
# (ps). The period is the link clock's in the mode's constraints.
PHY_BUDGETS = {"func_hs": (450.0, 400.0), "func_ls": (720.0, 640.0)}

NUMBER = r"(-?\d+(?:\.\d+)?)"
PATTERNS = {
    "head": re.compile(r"^mode (\S+) corner (\S+)$"),
    "domain": re.compile(r"^domain (\S+) clock (\S+) leaves (\d+) registers (\d+) macros (\d+) gates (\d+) strays (\d+)$"),
    "skew": re.compile(rf"^skew (\S+) {NUMBER} {NUMBER} {NUMBER} {NUMBER}$"),
    "latency": re.compile(rf"^latency (\S+) {NUMBER} {NUMBER} (\S+)$"),
    "pulse": re.compile(rf"^pulse (\S+) (\S+) {NUMBER} {NUMBER} {NUMBER}$"),
    "gray": re.compile(rf"^gray (\S+)\.(\S+) (\S*) bits (\d+) spread {NUMBER} earliest {NUMBER} latest {NUMBER} starts (\d+)$"),
    "gray_starts": re.compile(r"^gray_starts (\S+) (.*)$"),
    "flavors": re.compile(r"^flavors R (\d+) L (\d+) SL (\d+) physical (\d+)$"),
    "phy": re.compile(rf"^phy (output|ready|rx) (max|min) slack {NUMBER} from (\S+) to (\S+) clocks (\S+) (\S+)$"),
    "phy_clk": re.compile(rf"^phy_clk (\S+) period {NUMBER} arrival {NUMBER} {NUMBER} mean {NUMBER}$"),
    "end": re.compile(r"^end$"),
}


class Verdict:
    def __init__(self):
        self.lines = []
        self.failed = False

    def error(self, text):
        self.lines.append(f"ERROR {text}")
        self.failed = True

    def judge(self, passed, text):
        self.lines.append(f"{'PASS ' if passed else 'FAIL '} {text}")
        if not passed:
            self.failed = True


def read_figures(path, mode, corner, verdict):
    figures = {"domain": {}, "skew": {}, "latency": {}, "pulse": {}, "gray": {}, "flavors": None,
               "phy": {}, "phy_clk": None}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        verdict.error(f"{mode} {corner}: {error}")
        return None
    if not lines or not PATTERNS["head"].match(lines[0]):
        verdict.error(f"{mode} {corner}: {path} has no heading")
        return None
    head = PATTERNS["head"].match(lines[0])
    if head.groups() != (mode, corner):
        verdict.error(f"{mode} {corner}: {path} holds {head.group(1)} {head.group(2)}")
        return None
    ended = False
    for line in lines[1:]:
        for kind, pattern in PATTERNS.items():
            match = pattern.match(line)
            if match:
                break
        else:
            verdict.error(f"{mode} {corner}: unparsed line '{line}'")
            continue
        values = match.groups()
        if kind == "domain":
            figures["domain"][values[0]] = {"clock": values[1], "leaves": int(values[2]), "registers": int(values[3]),
                                            "macros": int(values[4]), "gates": int(values[5]), "strays": int(values[6])}
        elif kind == "skew":
            figures["skew"][values[0]] = tuple(float(value) for value in values[1:])
        elif kind == "latency":
            figures["latency"][values[0]] = (float(values[1]), float(values[2]), values[3])
        elif kind == "pulse":
            figures["pulse"][values[0]] = (values[1], float(values[2]), float(values[3]), float(values[4]))
        elif kind == "gray":
            figures["gray"][(values[0], values[1])] = {
                "clocks": values[2], "bits": int(values[3]), "spread": float(values[4]),
                "earliest": float(values[5]), "latest": float(values[6]), "starts": int(values[7])}
        elif kind == "flavors":
            figures["flavors"] = tuple(int(value) for value in values)
        elif kind == "phy":
            figures["phy"][(values[0], values[1])] = {
                "slack": float(values[2]), "from": values[3], "to": values[4], "launch": values[5], "capture": values[6]}
        elif kind == "phy_clk":
            figures["phy_clk"] = (values[0], float(values[1]), float(values[2]), float(values[3]), float(values[4]))
        elif kind == "end":
            ended = True
    if not ended:
        verdict.error(f"{mode} {corner}: {path} ends early")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True, help="folder of MODE_CORNER.figures files")
    parser.add_argument("--report", required=True)
    parser.add_argument("--skew-ps", type=float, required=True)
    parser.add_argument("--link-insertion-ps", type=float, required=True)
    parser.add_argument("--dfe-insertion-ps", type=float, required=True)
    parser.add_argument("--gray-ps", type=float, required=True)
    parser.add_argument("--slvt-percent", type=float, required=True)
    parser.add_argument("--pulse-ps", type=float, required=True)
    parser.add_argument("--gear-logs", nargs="*", default=[], help="gear-switch simulation logs, for their narrowest pulse")
    parser.add_argument("--modes", nargs="+", default=list(MODES[:3]), choices=MODES)
    args = parser.parse_args()

    verdict = Verdict()
    results = {}
    for mode in args.modes:
        for corner in CORNERS:
            path = os.path.join(args.figures, f"{mode}_{corner}.figures")
            figures = read_figures(path, mode, corner, verdict)
            if figures is not None:
                results[(mode, corner)] = figures

    table = []

    # Skew within each domain, both corners on one row
    table.append("Clock skew (ps): spread of the active-edge arrival over the leaves, the register and macro clock")
    table.append("pins, gated or not, the larger of the late and the early spread. Shown, not judged: the spread with")
    table.append("the clock-gate pins, and at SS the latest late against the earliest early arrival (derates added).")
    table.append(f"{'Mode':<8} {'Domain':<9} {'Clock':<9} {'Regs':>5} {'Macros':>6} {'Gates':>5} "
                 f"{'SS':>6} {'FF':>6} {'SS+gates':>8} {'FF+gates':>8} {'SS late-early':>13} {'Limit':>5}  Result")
    for mode in args.modes:
        expected = dict(DOMAIN_CLOCKS[mode])
        expected.update(GEAR_TREES)
        for domain, clock in expected.items():
            judged = domain in DOMAIN_CLOCKS[mode]
            row = {}
            for corner in CORNERS:
                figures = results.get((mode, corner))
                if figures is None:
                    continue
                info = figures["domain"].get(domain)
                skew = figures["skew"].get(domain)
                where = f"skew {mode} {corner} {domain}"
                if info is None or skew is None:
                    verdict.error(f"{where}: not measured")
                    continue
                if info["clock"] != clock:
                    verdict.error(f"{where}: clocked by {info['clock']}, expected {clock}")
                    continue
                if info["leaves"] == 0:
                    verdict.error(f"{where}: no sinks")
                    continue
                if info["strays"]:
                    verdict.error(f"{where}: {info['strays']} loads on the tree that are no known sink")
                worst = max(skew[0], skew[1])
                if judged:
                    verdict.judge(worst <= args.skew_ps, f"{where} {worst:.1f} ps (limit {args.skew_ps:g})")
                row[corner] = (info, worst, skew[2], skew[3])
            if len(row) != len(CORNERS):
                continue
            info = row["SS"][0]
            result = "report"
            if judged:
                result = "PASS" if all(row[corner][1] <= args.skew_ps for corner in CORNERS) else "FAIL"
            table.append(f"{mode:<8} {domain:<9} {clock:<9} {info['registers']:>5} {info['macros']:>6} {info['gates']:>5} "
                         f"{row['SS'][1]:>6.1f} {row['FF'][1]:>6.1f} {row['SS'][2]:>8.1f} {row['FF'][2]:>8.1f} "
                         f"{row['SS'][3]:>13.1f} {(f'{args.skew_ps:g}' if judged else '-'):>5}  {result}")
    table.append("")

    # Insertion delay, judged at SS
    table.append("Insertion delay (ps): largest late clock arrival at a leaf from the clock port, judged at SS.")
    table.append(f"{'Mode':<8} {'Domain':<9} {'Clock':<9} {'SS':>6} {'FF':>6} {'Limit':>5}  {'Result':<6}  Latest leaf at SS")
    for mode in ("func_hs", "func_ls"):
        for domain, limit in (("link", args.link_insertion_ps), ("dfe", args.dfe_insertion_ps)):
            row = {}
            for corner in CORNERS:
                figures = results.get((mode, corner))
                if figures is None:
                    continue
                latency = figures["latency"].get(domain)
                if latency is None:
                    verdict.error(f"insertion {mode} {corner} {domain}: not measured")
                    continue
                row[corner] = latency
            if len(row) != len(CORNERS):
                continue
            passed = row["SS"][0] <= limit
            verdict.judge(passed, f"insertion {mode} SS {domain} {row['SS'][0]:.1f} ps (limit {limit:g})")
            table.append(f"{mode:<8} {domain:<9} {DOMAIN_CLOCKS[mode][domain]:<9} {row['SS'][0]:>6.1f} {row['FF'][0]:>6.1f} "
                         f"{limit:>5g}  {'PASS' if passed else 'FAIL':<6}  {row['SS'][2]}")
    table.append("")

    # Gray pointer buses
    table.append("Gray bus skew (ps): latest late minus earliest early data arrival at the first-stage D pins,")
    table.append("counted from the launching clock edge with its latency.")
    table.append(f"{'Mode':<8} {'Bus':<22} {'Clock':<9} {'Bits':>4} {'SS':>6} {'FF':>6} {'Limit':>5}  Result")
    for mode in ("func_hs", "func_ls"):
        for bus, clock in GRAY_CLOCKS[mode].items():
            for fifo in FIFOS:
                row = {}
                for corner in CORNERS:
                    figures = results.get((mode, corner))
                    if figures is None:
                        continue
                    gray = figures["gray"].get((fifo, bus))
                    where = f"gray {mode} {corner} {fifo}.{bus}"
                    if gray is None:
                        verdict.error(f"{where}: not measured")
                        continue
                    if gray["clocks"] != clock:
                        verdict.error(f"{where}: launched by '{gray['clocks']}', expected {clock}")
                        continue
                    if gray["bits"] == 0 or gray["starts"] == 0:
                        verdict.error(f"{where}: no bits or no launching register")
                        continue
                    verdict.judge(gray["spread"] <= args.gray_ps, f"{where} {gray['spread']:.1f} ps (limit {args.gray_ps:g})")
                    row[corner] = gray
                if len(row) != len(CORNERS):
                    continue
                passed = all(row[corner]["spread"] <= args.gray_ps for corner in CORNERS)
                table.append(f"{mode:<8} {fifo + '.' + bus:<22} {clock:<9} {row['SS']['bits']:>4} "
                             f"{row['SS']['spread']:>6.1f} {row['FF']['spread']:>6.1f} {args.gray_ps:>5g}  "
                             f"{'PASS' if passed else 'FAIL'}")
    table.append("")

    # Threshold flavours
    counts = {figures["flavors"] for figures in results.values() if figures["flavors"] is not None}
    table.append("SLVT share: standard cells by threshold flavour; taps and fill not counted")
    if len(counts) != 1 or len(results) != len(args.modes) * len(CORNERS):
        verdict.error(f"flavours: {len(counts)} different counts over {len(results)} sessions")
    else:
        regular, low, super_low, physical = counts.pop()
        total = regular + low + super_low
        if total == 0:
            verdict.error("flavours: no standard cells")
        else:
            share = 100.0 * super_low / total
            passed = share <= args.slvt_percent
            verdict.judge(passed, f"slvt share {share:.2f} % (limit {args.slvt_percent:g})")
            table.append(f"{'RVT':>8} {'LVT':>8} {'SLVT':>8} {'Total':>8} {'Taps+fill':>10} {'SLVT %':>7} {'Limit':>6}  Result")
            table.append(f"{regular:>8} {low:>8} {super_low:>8} {total:>8} {physical:>10} {share:>7.2f} "
                         f"{args.slvt_percent:>6g}  {'PASS' if passed else 'FAIL'}")
    table.append("")

    # Duty cycle of the running link clock, reported only
    simulated = []
    for path in args.gear_logs:
        try:
            text = open(path).read()
        except OSError:
            continue
        exact = re.findall(r"^PULSE phy_clk min_high_fs (\d+) min_low_fs (\d+)$", text, re.M)
        if exact:
            simulated += [int(value) / 1000.0 for pair in exact for value in pair]
        else:
            simulated += [int(value) for value in re.findall(r"^FIGURE phy_clk_min_(?:high|low)_ps (\d+)$", text, re.M)]
    simulated = f"{min(simulated):g} ps narrowest phy_clk pulse over {len(args.gear_logs)} runs" if simulated else "not run"
    table.append(f"Link clock pulse widths (ps, report only): narrowest high and low pulse of a 50 % source from the")
    table.append(f"late arrivals of both edges, against {args.pulse_ps:g}. Gear-switch simulation: {simulated}.")
    table.append(f"{'Mode':<8} {'Point':<13} {'Clock':<9} {'Period':>6} {'SS high':>7} {'SS low':>7} {'FF high':>7} "
                 f"{'FF low':>7}  Narrowest")
    for mode in ("func_hs", "func_ls"):
        for point in ("link", "link_register", "link_macro", "link_gate", "phy_clk"):
            row = {}
            # A sink kind that the layout lacks (gates before release 2.0) has no row
            if point.startswith("link_") and not any(
                    point in results[(mode, corner)]["pulse"] for corner in CORNERS if (mode, corner) in results):
                continue
            for corner in CORNERS:
                figures = results.get((mode, corner))
                if figures is None:
                    continue
                pulse = figures["pulse"].get(point)
                if pulse is None:
                    verdict.error(f"pulse {mode} {corner} {point}: not measured")
                    continue
                row[corner] = pulse
            if len(row) != len(CORNERS):
                continue
            narrowest = min(min(row[corner][2], row[corner][3]) for corner in CORNERS)
            side = "above" if narrowest > args.pulse_ps else "equal to" if narrowest == args.pulse_ps else "below"
            table.append(f"{mode:<8} {point:<13} {row['SS'][0]:<9} {row['SS'][1]:>6.0f} {row['SS'][2]:>7.1f} "
                         f"{row['SS'][3]:>7.1f} {row['FF'][2]:>7.1f} {row['FF'][3]:>7.1f}  "
                         f"{narrowest:.1f}, {side} {args.pulse_ps:g}")
    table.append("")

    # PHY ports against phy_clk, reported only
    table.append("PHY ports against phy_clk (ps, report only): worst slack of each port group with the mode's")
    table.append("budgets, and the pin window that follows from it, counted from the phy_clk edge at its pin and")
    table.append("clock uncertainty included. phy_clk arrival (late, early) is at its driver, beside the mean")
    table.append("arrival of the link registers.")
    table.append(f"{'Mode':<8} {'Corner':<6} {'Group':<7} {'Setup':>7} {'Hold':>7}  Pin window")
    for mode in ("func_hs", "func_ls"):
        input_delay, output_delay = PHY_BUDGETS[mode]
        for corner in CORNERS:
            figures = results.get((mode, corner))
            if figures is None:
                continue
            if figures["phy_clk"] is None:
                verdict.error(f"phy_clk {mode} {corner}: not measured")
                continue
            clock, period, late, early, mean = figures["phy_clk"]
            for group in ("output", "ready", "rx"):
                setup = figures["phy"].get((group, "max"))
                hold = figures["phy"].get((group, "min"))
                if setup is None or hold is None:
                    verdict.error(f"phy {mode} {corner} {group}: not measured")
                    continue
                if group == "output":
                    window = (f"changes {hold['slack']:.1f} to {period - output_delay - setup['slack']:.1f} "
                              f"after the edge")
                else:
                    window = (f"setup {period - input_delay - setup['slack']:.1f} before, "
                              f"hold {-hold['slack']:.1f} after the edge")
                table.append(f"{mode:<8} {corner:<6} {group:<7} {setup['slack']:>7.1f} {hold['slack']:>7.1f}  {window}")
            table.append(f"{mode:<8} {corner:<6} {'phy_clk':<7} {'':>7} {'':>7}  period {period:.1f}, arrival "
                         f"{late:.1f} / {early:.1f}, mean {clock} register arrival {mean:.1f}, "
                         f"difference {late - mean:+.1f}")
    table.append("")

    misses = [line for line in verdict.lines if not line.startswith("PASS")]
    table += misses + ([""] if misses else [])
    table.append("CLOCK TARGETS " + ("FAIL" if verdict.failed else "PASS"))
    report = "\n".join(table) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as out:
        out.write(report)
    print(report, end="")
    return 1 if verdict.failed else 0


if __name__ == "__main__":
    sys.exit(main())
