#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_areas.py : the spare areas of a layout settings file, for the checks
# ----------------------------------------------------------------------------
# The spare script places its clusters by the list spare_areas of a layout
# settings file: {NAME DOMAIN X0 Y0 X1 Y1 PITCH_X PITCH_Y}, fractions of the
# core and pitches in um. The floorplan check's spare rule takes the same
# areas as NAME:DOMAIN:X0:Y0:X1:Y1. This script reads the one definition in
# the file and prints the check's form, so that the areas are written once.
# It stops on a file with no definition or more than one, and on any word of
# the list that does not parse.
import re
import sys


def fail(message):
    print(f"spare_areas: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: spare_areas.py SETTINGS_TCL")
    path = sys.argv[1]
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = "\n".join(line for line in lines if not line.lstrip().startswith("#"))

    starts = [match.end() for match in re.finditer(r"^\s*set\s+spare_areas\s+\{", text, re.M)]
    if len(starts) != 1:
        fail(f"{path}: {len(starts)} definitions of spare_areas, wanted one")
    depth, index = 1, starts[0]
    while depth and index < len(text):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    if depth:
        fail(f"{path}: spare_areas is not closed")
    body = text[starts[0]:index - 1]

    number = r"([0-9]*\.?[0-9]+)"
    group = re.compile(r"\{\s*(\w+)\s+(\w+)\s+" + r"\s+".join([number] * 6) + r"\s*\}")
    areas = []
    position = 0
    for match in group.finditer(body):
        if body[position:match.start()].strip():
            fail(f"{path}: not parsed in spare_areas: {body[position:match.start()].strip()!r}")
        name, domain, *values = match.groups()
        fx0, fy0, fx1, fy1 = (float(value) for value in values[:4])
        if not (0 <= fx0 < fx1 <= 1 and 0 <= fy0 < fy1 <= 1):
            fail(f"{path}: area {name} is not inside the core: {values[:4]}")
        areas.append(":".join([name, domain] + values[:4]))
        position = match.end()
    if body[position:].strip():
        fail(f"{path}: not parsed in spare_areas: {body[position:].strip()!r}")
    if not areas:
        fail(f"{path}: spare_areas is empty")
    print(" ".join(areas))


if __name__ == "__main__":
    main()
