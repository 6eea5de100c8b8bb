#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sdc_compare.py : written SDCs against their sources
# ----------------------------------------------------------------------------
import argparse
import filecmp
import os
import re
import sys

DELAY_NAMES = {"max": "setup", "min": "hold"}
CATEGORY_NAMES = {
    "worst": "worst endpoint",
    "input": "endpoint from an input",
    "output": "output",
    "generated_from": "endpoint from a generated clock",
    "generated_to": "endpoint to a generated clock",
}


class FigureError(Exception):
    pass


# ----------------------------------------------------------------------------
# Slack figures of one session
# ----------------------------------------------------------------------------
def read_figures(path, mode, corner, role):
    """{key: slack in ps, or a word for a port or group without one} of a session's figures."""
    if not os.path.isfile(path):
        raise FigureError(f"no figures {path}")
    figures = {}
    ended = False
    with open(path) as figure_file:
        for number, line in enumerate(figure_file, start=1):
            fields = line.rstrip("\n").split("\t")
            if ended:
                raise FigureError(f"{path} line {number}: text after the end")
            if number == 1:
                if fields != ["session", mode, corner, role]:
                    raise FigureError(f"{path}: session '{line.strip()}', expected {mode} {corner} {role}")
                continue
            if fields[0] == "group" and len(fields) == 4 and fields[1] in DELAY_NAMES:
                key = ("group", fields[1], fields[2], "")
                value = fields[3]
            elif fields[0] == "slack" and len(fields) == 6 and fields[1] in CATEGORY_NAMES \
                    and fields[2] in DELAY_NAMES:
                key = (fields[1], fields[2], fields[3], fields[4])
                value = fields[5]
            elif fields[0] == "port" and len(fields) == 5 and fields[1] in DELAY_NAMES \
                    and fields[2] in ("from", "to"):
                key = ("port", fields[1], fields[2], fields[3])
                value = fields[4]
            elif fields[0] == "end" and len(fields) == 2 and fields[1].isdigit():
                if int(fields[1]) != len(figures):
                    raise FigureError(f"{path}: {len(figures)} figures, the session wrote {fields[1]}")
                ended = True
                continue
            else:
                raise FigureError(f"{path} line {number}: cannot read '{line.rstrip()}'")
            if key in figures:
                raise FigureError(f"{path} line {number}: {' '.join(key)} given twice")
            if value in ("none", "clock", "constant_0", "constant_1"):
                figures[key] = value
            elif re.fullmatch(r"-?\d+\.\d+", value):
                figures[key] = float(value)
            else:
                raise FigureError(f"{path} line {number}: slack '{value}'")
    if not ended:
        raise FigureError(f"{path}: no end line, the session did not finish")
    return figures


def describe(key):
    category, delay, group, name = key
    if category == "group":
        return f"{DELAY_NAMES[delay]} of group {group}"
    if category == "port":
        return f"{DELAY_NAMES[delay]} {group} port {name}"
    return f"{DELAY_NAMES[delay]} {CATEGORY_NAMES[category]} {name} ({group})"


# Ports first in the list of faults, then groups, then endpoints
CATEGORY_ORDER = ["port", "group", "output", "input", "generated_from", "generated_to", "worst"]


def compare_session(source, written, tolerance):
    """Compared count, largest difference, where, and the faults."""
    faults = []
    largest = 0.0
    where = ""
    for key in sorted(set(source) | set(written), key=lambda key: (CATEGORY_ORDER.index(key[0]), key)):
        if key not in written:
            faults.append(f"{describe(key)} only with the source SDC")
            continue
        if key not in source:
            faults.append(f"{describe(key)} only with the written SDC")
            continue
        if isinstance(source[key], str) or isinstance(written[key], str):
            if source[key] != written[key]:
                faults.append(f"{describe(key)} {source[key]} with the source SDC, {written[key]} written")
            continue
        difference = written[key] - source[key]
        if abs(difference) > abs(largest) or not where:
            largest, where = difference, describe(key)
        if abs(difference) > tolerance:
            faults.append(f"{describe(key)} {source[key]:.4f} ps with the source SDC, "
                          f"{written[key]:.4f} ps written")
    return len(source), largest, where, faults


def timing(args):
    rows = []
    details = []
    failures = 0
    for item in args.session:
        session, source_path, written_path = item.split("=")
        mode, corner = session.rsplit("_", 1)
        try:
            source = read_figures(source_path, mode, corner, "source")
            written = read_figures(written_path, mode, corner, "written")
            count, largest, where, faults = compare_session(source, written, args.tolerance_ps)
        except (OSError, FigureError) as error:
            count, largest, where, faults = 0, None, "", [str(error)]
        passed = not faults and count > 0
        if not count and not faults:
            faults = ["no figures"]
        failures += not passed
        largest_text = f"{largest:+.4f}" if largest is not None else "-"
        where = where if largest else "-"
        rows.append((mode, corner, str(count), largest_text, where, "PASS" if passed else "FAIL"))
        for fault in faults[:args.fault_lines]:
            details.append(f"{mode} {corner}: {fault}")
        if len(faults) > args.fault_lines:
            details.append(f"{mode} {corner}: and {len(faults) - args.fault_lines} more")

    columns = ("mode", "corner", "figures", "largest_ps", "at", "result")
    widths = [max(len(row[index]) for row in rows + [columns]) for index in range(5)]
    lines = [
        "Written SDCs timed against their sources on the routed block",
        f"Each written SDC must give every figure of its source within {args.tolerance_ps:g} ps, "
        "one session a mode and corner.",
        "",
    ]
    for row in [columns, tuple("-" * width for width in widths) + ("------",)] + rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)) + "  " + row[5])
    lines.append("")
    lines += details
    lines.append(f"{failures} of {len(rows)} sessions failed")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as report_file:
            report_file.write(text)
    return 1 if failures or not rows else 0


# ----------------------------------------------------------------------------
# Written SDCs of two releases
# ----------------------------------------------------------------------------
REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^{}]+)\}\]")
REFERENCE_NOTE = re.compile(r"^# (\S+) reference pin at ")
MEAN_NOTE = re.compile(r"^# (\S+) reference pin at \S+ ps, mean register arrival (\S+) ps")


def budget_references(lines):
    """{clock: pins} of the budgets in a written SDC, and {clock: mean arrival}."""
    references = {}
    means = {}
    for line in lines:
        clock = re.search(r"-clock (\S+) -reference_pin", line)
        pin = REFERENCE.search(line)
        if clock and pin:
            references.setdefault(clock.group(1), set()).add(pin.group(1))
        note = MEAN_NOTE.match(line)
        if note:
            means[note.group(1)] = float(note.group(2))
    return references, means


def release(args):
    failures = 0
    label = args.earlier_label
    for name in args.source_copies:
        earlier = os.path.join(args.earlier, name)
        later = os.path.join(args.later, name)
        if os.path.isfile(earlier) and os.path.isfile(later) and filecmp.cmp(earlier, later, shallow=False):
            print(f"PASS  source {os.path.basename(name)} equals {label}'s")
        else:
            print(f"FAIL  source {os.path.basename(name)} differs from {label}'s or is missing")
            failures += 1

    for name in args.written:
        earlier_path = os.path.join(args.earlier, name)
        later_path = os.path.join(args.later, name)
        if not (os.path.isfile(earlier_path) and os.path.isfile(later_path)):
            print(f"FAIL  {name} is missing from one of the hand-offs")
            failures += 1
            continue
        with open(earlier_path) as earlier_file:
            earlier = earlier_file.read().split("\n")
        with open(later_path) as later_file:
            later = later_file.read().split("\n")
        if earlier == later:
            print(f"PASS  {name} equals {label}'s")
            continue

        # Only the reference pins and their arrival notes may differ
        def masked(lines):
            return [REFERENCE.sub("-reference_pin [get_pins {PIN}]", line)
                    if not REFERENCE_NOTE.match(line) else REFERENCE_NOTE.match(line).group(0)
                    for line in lines]
        if masked(earlier) != masked(later):
            first = next(index for index, (a, b) in enumerate(zip(masked(earlier), masked(later))) if a != b) \
                if len(earlier) == len(later) else min(len(earlier), len(later))
            print(f"FAIL  {name} differs from {label}'s in more than its reference pins (line {first + 1})")
            failures += 1
            continue
        before, means_before = budget_references(earlier)
        after, means_after = budget_references(later)
        moved = []
        for clock in sorted(after):
            if after[clock] == before.get(clock):
                continue
            shift = (f", mean arrival {means_after[clock] - means_before[clock]:+.2f} ps"
                     if clock in means_before and clock in means_after else "")
            moved.append(f"{clock} ({' '.join(sorted(after[clock]))} for "
                         f"{' '.join(sorted(before.get(clock, [])))}{shift})")
        print(f"PASS  {name} equals {label}'s but for the reference pins of {' and '.join(moved)}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Written SDCs against their sources")
    commands = parser.add_subparsers(dest="command", required=True)
    timing_parser = commands.add_parser("timing", help="routed slack with the source and the written SDC")
    timing_parser.add_argument("--session", nargs="+", required=True,
                               help="MODE_CORNER=SOURCE_FIGURES=WRITTEN_FIGURES")
    timing_parser.add_argument("--tolerance-ps", type=float, default=0.01)
    timing_parser.add_argument("--fault-lines", type=int, default=10)
    timing_parser.add_argument("--report")
    release_parser = commands.add_parser("release", help="written SDCs of two releases")
    release_parser.add_argument("--earlier", required=True, help="earlier release's hand-off")
    release_parser.add_argument("--later", required=True, help="later release's hand-off")
    release_parser.add_argument("--earlier-label", required=True)
    release_parser.add_argument("--source-copies", nargs="+", required=True, help="copies of the sources read")
    release_parser.add_argument("--written", nargs="+", required=True, help="written SDCs")
    args = parser.parse_args()
    return timing(args) if args.command == "timing" else release(args)


if __name__ == "__main__":
    sys.exit(main())
