#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_list_merge.py : one spare-cell list from the timer's sessions
# ----------------------------------------------------------------------------
# flow/spare_list.tcl writes the spare cells once for each mode and corner.
# This script joins those lists into the hand-off's spare list: each spare's
# master, place and leaf net, and for each mode its clock and the rise
# arrival at the clock pin at each corner. Every session must list the same
# cells on the same places and leaf nets, every flop must have a clock and
# an arrival in every session, and every other cell none. Any line that does
# not parse stops the merge.
import argparse
import re
import sys

ROW = re.compile(r"^(spare_\S+)\s+(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$")
HEADER = re.compile(r"^name\s+master\s+x_um\s+y_um\s+orient\s+clock_net\s+clock\s+arrival_(\S+)_(SS|FF)_ps$")
SESSION = re.compile(r"^# mode (\S+) \(\S+\), corner (SS|FF)$")


def fail(message):
    print(f"spare_list_merge: {message}", file=sys.stderr)
    sys.exit(1)


def read_session(path):
    """Mode, corner, source line and the rows of one session's list."""
    rows = {}
    order = []
    mode = corner = source = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            where = f"{path}:{number}"
            if line.startswith("# Spare cells of"):
                source = line
                continue
            match = SESSION.match(line)
            if match:
                mode, corner = match.groups()
                continue
            match = HEADER.match(line)
            if match:
                if (mode, corner) != match.groups():
                    fail(f"{where}: header names {match.groups()}, the session {mode} {corner}")
                continue
            match = ROW.match(line)
            if not match:
                fail(f"{where}: line not parsed: {line!r}")
            name, master, x_um, y_um, orient, net, clock, arrival = match.groups()
            is_flop = net != "-"
            if is_flop and (clock == "-" or not re.match(r"^-?[0-9]+\.[0-9]$", arrival)):
                fail(f"{where}: flop {name} without a clock or an arrival")
            if not is_flop and (clock, arrival) != ("-", "-"):
                fail(f"{where}: {name} has no clock pin but a clock {clock} or arrival {arrival}")
            if name in rows:
                fail(f"{where}: {name} listed twice")
            rows[name] = (master, x_um, y_um, orient, net, clock, arrival)
            order.append(name)
    if mode is None or source is None:
        fail(f"{path}: no session or source line")
    if not rows:
        fail(f"{path}: no spare cell")
    return mode, corner, source, order, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--modes", nargs="+", required=True, help="modes in column order")
    parser.add_argument("--out", required=True)
    parser.add_argument("sessions", nargs="+", help="one list per mode and corner")
    args = parser.parse_args()

    sessions = {}
    for path in args.sessions:
        mode, corner, source, order, rows = read_session(path)
        if (mode, corner) in sessions:
            fail(f"{path}: a second list of {mode} at {corner}")
        sessions[(mode, corner)] = (source, order, rows)
    wanted = {(mode, corner) for mode in args.modes for corner in ("SS", "FF")}
    if set(sessions) != wanted:
        fail(f"sessions {sorted(sessions)}, wanted {sorted(wanted)}")

    first_source, order, first = sessions[(args.modes[0], "SS")]
    for key, (source, other_order, rows) in sessions.items():
        if source != first_source:
            fail(f"{key[0]} {key[1]} read another layout: {source}")
        if other_order != order:
            fail(f"{key[0]} {key[1]} lists other cells than {args.modes[0]} SS")
        for name in order:
            if rows[name][:5] != first[name][:5]:
                fail(f"{name}: master, place or leaf net differ in {key[0]} {key[1]}")

    columns = ["name", "master", "x_um", "y_um", "orient", "clock_net"]
    for mode in args.modes:
        columns += [f"clock_{mode}", f"arrival_{mode}_SS_ps", f"arrival_{mode}_FF_ps"]
    table = [columns]
    flops = 0
    for name in order:
        master, x_um, y_um, orient, net = first[name][:5]
        fields = [name, master, x_um, y_um, orient, net]
        for mode in args.modes:
            slow = sessions[(mode, "SS")][2][name]
            fast = sessions[(mode, "FF")][2][name]
            if slow[5] != fast[5]:
                fail(f"{name}: clock {slow[5]} at SS and {fast[5]} at FF in {mode}")
            fields += [slow[5], slow[6], fast[6]]
        flops += net != "-"
        table.append(fields)
    widths = [max(len(row[index]) for row in table) for index in range(len(columns))]
    lines = [first_source.replace("flow/spare_list.tcl",
                                  "flow/spare_list.tcl and flow/spare_list_merge.py"),
             "# arrivals: rise at the clock pin, late at SS and early at FF, in ps"]
    lines += ["  ".join(f"{field:<{width}}" for field, width in zip(row, widths)).rstrip() for row in table]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {args.out}, {len(order)} spare cells, {flops} flops, modes {' '.join(args.modes)}")


if __name__ == "__main__":
    main()
