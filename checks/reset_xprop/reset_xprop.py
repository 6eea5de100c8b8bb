#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_xprop.py : unknown-output scoring and seeded start scopes
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys

# Keeps the shared reader from leaving compiled files in the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from netlist import Netlist  # noqa: E402

FLOP = re.compile(r"^(DFF|SDF)")
ROW = re.compile(r"^XPROP\s+(\S+)\s+(judged|reported)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\d+)$")
SUMMARY = re.compile(r"^XPROP (\d+) samples from ([\d.]+) ns to ([\d.]+) ns$")
EXPECTED_OUTPUTS = ["phy_clk", "phy_tx_valid", "phy_tx_sop", "phy_tx_eop", "phy_tx_abort", "apb_pready",
                    "apb_pslverr", "scan_out", "phy_tx_data", "apb_prdata"]


# ----------------------------------------------------------------------------
# Seeded scopes
# ----------------------------------------------------------------------------
def scopes(args):
    """Option lines that start the named flops from a defined value."""
    netlist = Netlist(args.netlist)
    lines = []
    for pattern in args.pattern:
        matched = sorted(name for name, (master, _) in netlist.instances.items()
                         if FLOP.match(master) and re.search(pattern, name))
        if not matched:
            print(f"reset_xprop: no flop of {args.netlist} matches {pattern}")
            return 1
        for name in matched:
            lines.append(args.format.replace("{scope}", f"{args.prefix}.{name}"))
            print(f"reset_xprop: defined start for {name}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    return 0


# ----------------------------------------------------------------------------
# Scoring
# ----------------------------------------------------------------------------
def read_log(path):
    rows = {}
    summary = None
    verdict = None
    for line in open(path):
        line = line.rstrip()
        if not line.startswith("XPROP "):
            continue
        match = ROW.match(line)
        if match:
            name, role, unknown, first, last, valid = match.groups()
            rows[name] = {"role": role, "unknown": int(unknown), "first": float(first), "last": float(last),
                          "valid": int(valid)}
            continue
        match = SUMMARY.match(line)
        if match:
            summary = match.groups()
            continue
        if line == "XPROP PASS" or line.startswith("XPROP FAIL"):
            verdict = line
            continue
        if re.match(r"^XPROP\s+output\s", line):
            continue
        raise ValueError(f"unparsed line: {line}")
    missing = [name for name in EXPECTED_OUTPUTS if name not in rows]
    if missing or summary is None or verdict is None:
        raise ValueError(f"incomplete report in {path}: missing {', '.join(missing) or 'summary or verdict'}")
    return rows, summary, verdict


def judge(args):
    failed = False
    for run, path in zip(args.run, args.log):
        try:
            rows, summary, verdict = read_log(path)
        except (OSError, ValueError) as error:
            print(f"FAIL  {run}: {error}")
            failed = True
            continue
        print(f"{run}: {summary[0]} samples from {summary[1]} ns to {summary[2]} ns")
        print(f"  {'Output':<13} {'Role':<9} {'Unknown':>8} {'First ns':>10} {'Last ns':>10} {'Valid':>6}")
        unknown_judged = []
        for name in EXPECTED_OUTPUTS:
            row = rows[name]
            first = f"{row['first']:.1f}" if row["unknown"] else "-"
            last = f"{row['last']:.1f}" if row["unknown"] else "-"
            print(f"  {name:<13} {row['role']:<9} {row['unknown']:>8} {first:>10} {last:>10} {row['valid']:>6}")
            if row["role"] == "judged" and row["unknown"]:
                unknown_judged.append(name)
        consistent = (verdict == "XPROP PASS") == (not unknown_judged)
        if not consistent:
            print(f"FAIL  {run}: bench verdict '{verdict}' disagrees with its table")
            failed = True
        elif unknown_judged:
            print(f"FAIL  {run}: unknown after reset: {', '.join(unknown_judged)}")
            failed = True
        else:
            print(f"PASS  {run}")
    print("XPROP FAIL" if failed else "XPROP PASS")
    return 1 if failed else 0


def case(args):
    """The faulty copy must leave the register's output unknown."""
    try:
        rows, _, verdict = read_log(args.log)
    except (OSError, ValueError) as error:
        print(f"reset_xprop case: {error}")
        return 1
    if not verdict.startswith("XPROP FAIL") or rows[args.output]["unknown"] == 0:
        print(f"reset_xprop case: {args.output} not reported unknown ({verdict})")
        return 1
    print(f"reset_xprop case: {args.output} unknown in {rows[args.output]['unknown']} samples, rejected")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("scopes")
    step.add_argument("--netlist", required=True)
    step.add_argument("--pattern", nargs="+", required=True)
    step.add_argument("--prefix", required=True)
    step.add_argument("--format", required=True)
    step.add_argument("--out", required=True)
    step = commands.add_parser("judge")
    step.add_argument("--run", nargs="+", required=True)
    step.add_argument("--log", nargs="+", required=True)
    step = commands.add_parser("case")
    step.add_argument("--log", required=True)
    step.add_argument("--output", required=True)
    args = parser.parse_args()
    if args.command == "judge" and len(args.run) != len(args.log):
        parser.error("one log a run")
    return {"scopes": scopes, "judge": judge, "case": case}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
