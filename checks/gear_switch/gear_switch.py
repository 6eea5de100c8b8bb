#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gear_switch.py : phy_clk pulse widths and beat scoring of bench runs
# ----------------------------------------------------------------------------
import argparse
import math
import re
import sys

FIGURE = re.compile(r"^FIGURE (phy_clk_min_high_ps|phy_clk_min_low_ps|phy_clk_max_low_ps) (-?\d+)$")
MODEM = re.compile(r"^modem: (\d+) accepted \((\d+) since restart\), (\d+) duplicates, (\d+) rejected, "
                   r"(\d+) NAKs, (\d+) restarts, (\d+) beats$")
CARRIER = re.compile(r"^carrier (\d+): (\d+) packets closed, (\d+) received, (\d+) dropped$")
PERIOD = re.compile(r"^test \S+, seed \d+, lclk_hs period ([\d.]+) ns$")
PULSE = re.compile(r"^PULSE phy_clk min_high_fs (-?\d+) min_low_fs (-?\d+) period_fs (-?\d+)$")


def read_run(path):
    figures = {}
    modem = None
    carriers = []
    failures = []
    passed = False
    period = None
    for line in open(path):
        line = line.rstrip()
        match = PULSE.match(line)
        if match:
            figures["min_high_fs"], figures["min_low_fs"], figures["period_fs"] = (int(value) for value in match.groups())
            continue
        match = PERIOD.match(line)
        if match:
            period = float(match.group(1))
            continue
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = int(match.group(2))
            continue
        match = MODEM.match(line)
        if match:
            modem = [int(value) for value in match.groups()]
            continue
        match = CARRIER.match(line)
        if match:
            carriers.append([int(value) for value in match.groups()])
            continue
        if line.startswith("BENCH FAIL"):
            failures.append(line)
        elif line == "BENCH PASS":
            passed = True
    return figures, modem, carriers, failures, passed, period


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs="+", required=True)
    parser.add_argument("--log", nargs="+", required=True)
    parser.add_argument("--period-ns", type=float, required=True, help="high-gear period of the runs")
    parser.add_argument("--low-period-ns", type=float, required=True, help="low-gear period of the runs")
    args = parser.parse_args()
    if len(args.run) != len(args.log):
        parser.error("one log a run")

    # Exactly half the faster gear period, against the probe's pulses in fs
    min_pulse_fs = round(min(args.period_ns, args.low_period_ns) * 500000.0)
    print(f"Narrowest phy_clk pulse allowed: {min_pulse_fs / 1000.0:.3f} ps (gear periods {args.period_ns:g} and "
          f"{args.low_period_ns:g} ns)")

    failed = False
    narrowest = None
    print(f"{'Run':<26} {'High ps':>9} {'Low ps':>9} {'Stop ps':>8} {'Packets':>8} {'Beats':>7} "
          f"{'NAKs':>5}  Result")
    for run, path in zip(args.run, args.log):
        try:
            figures, modem, carriers, failures, passed, period = read_run(path)
        except OSError as error:
            print(f"{run:<26} FAIL  {error}")
            failed = True
            continue
        problems = list(failures)
        # The bench prints its period to 1 ps
        if period is None or abs(period - args.period_ns) > 0.0006:
            problems.append(f"run at a high-gear period of {period} ns, not {args.period_ns:g} ns")
        needed = ("phy_clk_min_high_ps", "phy_clk_min_low_ps", "phy_clk_max_low_ps")
        if any(name not in figures for name in needed):
            problems.append("phy_clk pulse figures missing from the log")
        if "min_high_fs" not in figures:
            problems.append("no exact pulse line from the probe")
        if not passed:
            problems.append("no BENCH PASS")
        # The run ends in high gear, so the last phy_clk period is the one simulated
        simulated = figures.get("period_fs")
        if simulated is not None and abs(simulated - args.period_ns * 1.0e6) > 1.0:
            problems.append(f"simulated high-gear period {simulated / 1000.0:.3f} ps, not {args.period_ns * 1000.0:.3f} ps")
        high = figures.get("min_high_fs")
        low = figures.get("min_low_fs")
        if high is not None:
            high, low = high / 1000.0, low / 1000.0
            if min(high, low) * 1000.0 < min_pulse_fs:
                problems.append(f"phy_clk pulse of {min(high, low):.3f} ps, below {min_pulse_fs / 1000.0:.3f} ps")
            if narrowest is None or min(high, low) < narrowest[0]:
                narrowest = (min(high, low), run)
        lost = [f"carrier {c[0]}: {c[1]} closed, {c[2]} received, {c[3]} dropped"
                for c in carriers if c[1] != c[2] + c[3] or c[3] != 0]
        problems += lost
        packets = sum(c[2] for c in carriers)
        beats = modem[6] if modem else "-"
        naks = modem[4] if modem else "-"
        result = "PASS" if not problems else "FAIL  " + "; ".join(problems)
        print(f"{run:<26} {f'{high:.3f}' if high is not None else '-':>9} {f'{low:.3f}' if low is not None else '-':>9} "
              f"{figures.get('phy_clk_max_low_ps', '-'):>8} {packets:>8} {beats:>7} {naks:>5}  {result}")
        failed |= bool(problems)

    if narrowest:
        print(f"narrowest phy_clk pulse: {narrowest[0]:.3f} ps ({narrowest[1]})")
    print("GEAR FAIL" if failed else "GEAR PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
