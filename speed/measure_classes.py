#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# measure_classes.py : failing setup endpoints sorted by unit and by cause
# ----------------------------------------------------------------------------
# Reads the endpoint files that measure_paths.tcl writes (MODE_CORNER.tsv,
# one line an endpoint with its worst path's shape) and writes a report:
# for each mode and corner the failing count, worst and total slack and a
# slack histogram; the failing endpoints by unit, by register and by cause;
# and the worst paths of each cause with their levels of logic.
#
# Causes, the first that applies:
#   port      the path starts or ends at a port
#   macro     the path starts or ends at a register-file pin
#   fanout    a net on the path drives 16 loads or more
#   distance  start and end lie 50 um or more apart, or the path runs
#             over 120 um of placement distance
#   depth     the rest: the logic between two registers is the limit
# A file that is missing, empty, or holds a line that does not parse fails
# the report.
import argparse
import collections
import pathlib
import re
import sys

FIELDS = ["slack_ps", "group", "start", "end", "start_kind", "end_kind", "levels", "buffers", "max_fanout",
          "distance_um", "path_wire_um", "arrival_ps", "cells"]
BINS = [(-1e9, -60), (-60, -40), (-40, -20), (-20, 0), (0, 20), (20, 50), (50, 100), (100, 200)]
FANOUT = 16
DISTANCE_UM = 50.0
WIRE_UM = 120.0


def cause(path):
    if "port" in (path["start_kind"], path["end_kind"]):
        return "port"
    if "macro" in (path["start_kind"], path["end_kind"]):
        return "macro"
    if path["max_fanout"] >= FANOUT:
        return "fanout"
    if path["distance_um"] >= DISTANCE_UM or path["path_wire_um"] >= WIRE_UM:
        return "distance"
    return "depth"


def unit(name):
    head = name.split("/")[0]
    return head.split(".")[0] if "." in head else ("port" if "/" not in name else "top")


def register(name):
    head = name.split("/")[0]
    return re.sub(r"\[\d+\]", "[*]", head)


def read(path):
    rows, total, hold = [], None, None
    text = path.read_text().splitlines()
    if not text:
        raise ValueError(f"{path}: empty")
    for number, line in enumerate(text, 1):
        if line.startswith("# worst hold "):
            hold = float(line.split()[3])
            continue
        if line.startswith("# endpoints "):
            total = int(line.split()[2])
            continue
        if line.startswith("#") or line.startswith("slack_ps\t"):
            continue
        parts = line.split("\t")
        if len(parts) != len(FIELDS):
            raise ValueError(f"{path}:{number}: {len(parts)} fields, not {len(FIELDS)}")
        row = dict(zip(FIELDS, parts))
        for key in ("slack_ps", "distance_um", "path_wire_um", "arrival_ps"):
            row[key] = float(row[key])
        for key in ("levels", "buffers", "max_fanout"):
            row[key] = int(row[key])
        rows.append(row)
    if hold is None:
        raise ValueError(f"{path}: no worst hold line")
    if total is None:
        raise ValueError(f"{path}: no closing endpoint count, the session did not finish")
    if total != len(rows):
        raise ValueError(f"{path}: {len(rows)} lines for {total} endpoints")
    return rows, hold


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--worst", type=int, default=4, help="worst paths listed for each cause")
    parser.add_argument("--below", type=float, default=0.0, help="endpoints below this slack (ps) are sorted")
    args = parser.parse_args()

    files = sorted(pathlib.Path(args.folder).glob("*_*.tsv"))
    if not files:
        print(f"measure_classes: no endpoint files in {args.folder}", file=sys.stderr)
        return 1
    out = []
    try:
        sessions = [(file.stem, *read(file)) for file in files]
    except ValueError as error:
        print(f"measure_classes: {error}", file=sys.stderr)
        return 1

    out.append("Setup endpoints below 200 ps, worst path of each (measure_paths.tcl)")
    out.append("")
    head = "".join(f"{f'{low:g}..{high:g}' if low > -1e8 else f'<{high:g}':>10}" for low, high in BINS)
    out.append(f"{'session':<14}{'hold_ps':>9}{'failing':>8}{'wns_ps':>9}{'tns_ps':>11}  histogram of setup slack, ps")
    out.append(f"{'':<14}{'':>9}{'':>8}{'':>9}{'':>11}  {head}")
    for name, rows, hold in sessions:
        failing = [row for row in rows if row["slack_ps"] < 0]
        wns = min((row["slack_ps"] for row in rows), default=float("inf"))
        tns = sum(row["slack_ps"] for row in failing)
        counts = [sum(1 for row in rows if low <= row["slack_ps"] < high) for low, high in BINS]
        out.append(f"{name:<14}{hold:>9.1f}{len(failing):>8}{wns:>9.1f}{tns:>11.1f}  " + "".join(f"{count:>10}" for count in counts))

    for name, rows, hold in sessions:
        failing = [row for row in rows if row["slack_ps"] < args.below]
        if not failing:
            continue
        out.append("")
        out.append(f"== {name}: {len(failing)} endpoints below {args.below:g} ps ==")
        by_cause = collections.defaultdict(list)
        for row in failing:
            by_cause[cause(row)].append(row)
        out.append(f"{'cause':<10}{'count':>7}{'wns_ps':>9}{'levels':>8}  (levels: median of the class)")
        for key in ("depth", "fanout", "distance", "macro", "port"):
            rows_of = by_cause.get(key, [])
            if rows_of:
                levels = sorted(row["levels"] for row in rows_of)[len(rows_of) // 2]
                out.append(f"{key:<10}{len(rows_of):>7}{min(r['slack_ps'] for r in rows_of):>9.1f}{levels:>8}")
        out.append("")
        out.append(f"{'end unit':<14}{'count':>7}{'wns_ps':>9}  causes")
        by_unit = collections.defaultdict(list)
        for row in failing:
            by_unit[unit(row["end"])].append(row)
        for key, rows_of in sorted(by_unit.items(), key=lambda item: min(r["slack_ps"] for r in item[1])):
            causes = collections.Counter(cause(row) for row in rows_of)
            out.append(f"{key:<14}{len(rows_of):>7}{min(r['slack_ps'] for r in rows_of):>9.1f}  "
                       + ", ".join(f"{c} {n}" for c, n in causes.most_common()))
        out.append("")
        out.append(f"{'end register':<52}{'count':>7}{'wns_ps':>9}  worst start")
        by_register = collections.defaultdict(list)
        for row in failing:
            by_register[register(row["end"])].append(row)
        for key, rows_of in sorted(by_register.items(), key=lambda item: min(r["slack_ps"] for r in item[1])):
            worst = min(rows_of, key=lambda row: row["slack_ps"])
            out.append(f"{key[:51]:<52}{len(rows_of):>7}{worst['slack_ps']:>9.1f}  {register(worst['start'])}")
        for key in ("depth", "fanout", "distance", "macro", "port"):
            rows_of = sorted(by_cause.get(key, []), key=lambda row: row["slack_ps"])
            if not rows_of:
                continue
            out.append("")
            out.append(f"Worst {key} paths: slack, levels + buffers, largest fanout, distance / path um, start -> end, cells")
            for row in rows_of[:args.worst]:
                out.append(f"  {row['slack_ps']:7.1f}  {row['levels']:2d}+{row['buffers']:<2d} fo {row['max_fanout']:<3d} "
                           f"{row['distance_um']:6.1f}/{row['path_wire_um']:6.1f} um  {row['start']} -> {row['end']}")
                out.append(f"           {row['cells']}")
    text = "\n".join(out) + "\n"
    pathlib.Path(args.report).write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
