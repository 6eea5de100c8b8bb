#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_reset.py : copy of an RTL file with one reset assignment removed
# ----------------------------------------------------------------------------
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--register", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = open(args.rtl).read().splitlines(keepends=True)
    assignment = re.compile(r"^\s*" + re.escape(args.register) + r"\s*<=\s*[^;]*;\s*$")

    # The first assignment to the register inside an "if (!rst_n" branch
    in_reset = False
    removed = None
    for number, line in enumerate(lines):
        if re.search(r"\bif\s*\(\s*!rst_n\b", line):
            in_reset = True
        elif re.search(r"\bend\s+else\b", line):
            in_reset = False
        if in_reset and assignment.match(line):
            removed = number
            break
    if removed is None:
        print(f"drop_reset: no reset of {args.register} in {args.rtl}")
        return 1

    del lines[removed]
    with open(args.out, "w") as out:
        out.writelines(lines)
    print(f"drop_reset: {args.out}: reset of {args.register} removed (line {removed + 1} of {args.rtl})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
