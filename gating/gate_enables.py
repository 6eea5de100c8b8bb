#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_enables.py : judge register-file gate enable slack
# ----------------------------------------------------------------------------
import argparse
import pathlib
import re
import sys

GATES = 16
HEADER = re.compile(r"^mode (\S+) corner (\S+) gates (\d+)$")
LINE = re.compile(r"^gate (\S+) (\S+) (ENA|SE) setup (\S+) hold (\S+)$")


def slack(text):
    return None if text == "untimed" else float(text)


def read_figures(path):
    lines = path.read_text().splitlines()
    if not lines or not HEADER.match(lines[0]):
        raise ValueError(f"{path}: no header line")
    mode, corner, count = HEADER.match(lines[0]).groups()
    if int(count) != GATES:
        raise ValueError(f"{path}: {count} register-file clock gates, {GATES} expected")
    rows = []
    for line in lines[1:]:
        match = LINE.match(line)
        if not match:
            raise ValueError(f"{path}: unparsed line '{line}'")
        macro_pin, gate, enable, setup, hold = match.groups()
        rows.append((macro_pin, gate, enable, slack(setup), slack(hold)))
    if len(rows) != 2 * GATES:
        raise ValueError(f"{path}: {len(rows)} enable lines, {2 * GATES} expected")
    return mode, corner, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    args = parser.parse_args()

    table = ["Register-file gate enables (ps): worst slack over the 16 gates, setup and hold, at each corner.",
             "The test enable (SE) is timed in shift, where scan_en is released; the modes hold it constant",
             "elsewhere. Judged: every timed slack 0 or more, ENA timed in every mode, SE timed in shift.",
             f"{'Mode':<8} {'Corner':<6} {'Enable':<6} {'Setup':>8} {'Hold':>8}  {'Worst setup at':<40} Result"]
    failed = False
    for mode in args.modes:
        for corner in args.corners:
            path = pathlib.Path(args.figures) / f"{mode}_{corner}.figures"
            try:
                found_mode, found_corner, rows = read_figures(path)
            except (OSError, ValueError) as error:
                table.append(f"{mode:<8} {corner:<6} {'-':<6} {'-':>8} {'-':>8}  {str(error):<40} FAIL")
                failed = True
                continue
            if (found_mode, found_corner) != (mode, corner):
                table.append(f"{mode:<8} {corner:<6} figures are of {found_mode} {found_corner} FAIL")
                failed = True
                continue
            for enable in ("ENA", "SE"):
                chosen = [row for row in rows if row[2] == enable]
                setups = [row for row in chosen if row[3] is not None]
                holds = [row[4] for row in chosen if row[4] is not None]
                must_time = enable == "ENA" or mode == "shift"
                if not must_time and not setups and not holds:
                    table.append(f"{mode:<8} {corner:<6} {enable:<6} {'held':>8} {'held':>8}  {'-':<40} PASS")
                    continue
                result = "PASS"
                if len(setups) != GATES or len(holds) != GATES:
                    result = "FAIL"
                worst_setup = min(setups, key=lambda row: row[3]) if setups else None
                worst_hold = min(holds) if holds else None
                if (worst_setup and worst_setup[3] < 0) or (worst_hold is not None and worst_hold < 0):
                    result = "FAIL"
                failed |= result == "FAIL"
                table.append(f"{mode:<8} {corner:<6} {enable:<6} "
                             f"{worst_setup[3] if worst_setup else float('nan'):>8.1f} "
                             f"{worst_hold if worst_hold is not None else float('nan'):>8.1f}  "
                             f"{worst_setup[0] if worst_setup else '-':<40} {result}")
    table.append("")
    table.append("GATE ENABLES FAIL" if failed else "GATE ENABLES PASS")
    pathlib.Path(args.report).write_text("\n".join(table) + "\n")
    print("\n".join(table))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
