#!/usr/bin/env python3
"""Scan flop count of a gate netlist."""

import argparse
import pathlib
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\S+)\s*\((.*?)\);(.*?)^\s*endmodule", re.S | re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
KEYWORDS = {"input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
TIE_CELL = re.compile(r"^TIE(HI|LO)x\d+_ASAP7_75t_\w+$")


def parse_modules(paths):
    """Return the instances of each module as (master, name, pins)."""
    modules = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", path.read_text())
        for name, _ports, body in MODULE.findall(text):
            instances = []
            for statement in body.split(";"):
                match = INSTANCE.match(statement)
                if not match or match.group(1) in KEYWORDS:
                    continue
                master, instance, connections = match.groups()
                pins = {pin: net.strip() for pin, net in PIN.findall(connections)}
                instances.append((master, instance.strip(), pins))
            modules[name.lstrip("\\")] = instances
    return modules


def count(modules, name, report, depth=0):
    """Count the scan flops of a module and its submodules, spares left out."""
    instances = modules[name]
    tied = set()
    for master, _instance, pins in instances:
        if TIE_CELL.match(master):
            tied.update(pins.values())

    # Scan flops whose scan input is tied stand outside the chains
    chained = 0
    spare = []
    for master, instance, pins in instances:
        if SCAN_FLOP.match(master):
            scan_input = pins.get("SI", "")
            if scan_input in tied or re.fullmatch(r"1'b[01]|", scan_input):
                spare.append(instance)
            else:
                chained += 1
    indent = "  " * depth
    report.append(f"{indent}{name}: {chained} scan flops, {len(spare)} spare with a tied scan input"
                  f"{': ' + ' '.join(spare) if spare else ''}")

    # Add each submodule instance
    total = chained
    children = {}
    for master, _instance, _pins in instances:
        if master in modules:
            children[master] = children.get(master, 0) + 1
    for child, copies in sorted(children.items()):
        each = count(modules, child, report, depth + 1)
        report.append(f"{indent}  {copies} x {child}: {copies * each} scan flops")
        total += copies * each
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", type=pathlib.Path)
    parser.add_argument("netlists", type=pathlib.Path, nargs="+")
    args = parser.parse_args()

    # Read every netlist, the top's first
    modules = parse_modules(args.netlists)
    if args.top not in modules:
        sys.exit(f"scan flops: no module {args.top} in {' '.join(map(str, args.netlists))}")

    # Count and report
    report = []
    total = count(modules, args.top, report)
    for line in report:
        print(f"scan flops: {line}")
    print(f"scan flops: {args.top} total {total}")
    if args.output:
        args.output.write_text(f"{total}\n")


if __name__ == "__main__":
    main()
