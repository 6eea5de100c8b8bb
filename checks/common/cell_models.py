#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_models.py : cell models for netlists, project models first
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys

# Keeps the shared reader from leaving compiled files in the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist  # noqa: E402

MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", re.M)


def split_modules(text):
    starts = [match.start() for match in MODULE.finditer(text)]
    pieces = {}
    for number, start in enumerate(starts):
        end = text.find("endmodule", start)
        if end < 0 or (number + 1 < len(starts) and end > starts[number + 1]):
            raise ValueError(f"module without endmodule at offset {start}")
        name = MODULE.match(text, start).group(1)
        pieces.setdefault(name, text[start:end + len("endmodule")])
    return pieces


def merge(args):
    """Generated models less those that the project models define."""
    generated = split_modules(open(args.generated).read())
    if not generated:
        print(f"cell_models: no models in {args.generated}")
        return 1
    own = set()
    for path in args.own:
        own.update(MODULE.findall(open(path).read()))
    kept = [body for name, body in generated.items() if name not in own]
    with open(args.out, "w") as out:
        out.write("`timescale 1ns / 1ps\n")
        for body in kept:
            out.write(body + "\n")
    print(f"cell_models: {len(kept)} generated models, {len(own)} project models")
    return 0


def check(args):
    """Every cell of a netlist has exactly one model."""
    defined = {}
    for path in args.models:
        for name in MODULE.findall(open(path).read()):
            defined.setdefault(name, []).append(path)
    twice = sorted(name for name, paths in defined.items() if len(paths) > 1)
    if twice:
        print("cell_models: defined more than once: " + ", ".join(twice))
        return 1
    netlist = Netlist(args.netlist)
    masters = {master for master, _ in netlist.instances.values()}
    missing = sorted(masters - defined.keys())
    if missing:
        print(f"cell_models: no model for {', '.join(missing)} in {args.netlist}")
        return 1
    print(f"cell_models: {len(masters)} cell types of {args.netlist} have models")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("merge")
    step.add_argument("--generated", required=True)
    step.add_argument("--own", nargs="*", default=[])
    step.add_argument("--out", required=True)
    step = commands.add_parser("check")
    step.add_argument("--models", nargs="+", required=True)
    step.add_argument("--netlist", required=True)
    args = parser.parse_args()
    return {"merge": merge, "check": check}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
