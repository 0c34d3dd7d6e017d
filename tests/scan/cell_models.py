#!/usr/bin/env python3
"""Gate models for ASAP7 netlists in every threshold flavor."""

import argparse
import pathlib
import re
import sys

FLAVORS = ("R", "L", "SL")
BLOCK_START = re.compile(r"^\s*(module|primitive)\s+(\w+)")


def blocks(text):
    """Yield (kind, name, text) for each module and primitive of a file."""
    lines = text.splitlines(keepends=True)
    index = 0
    while index < len(lines):
        match = BLOCK_START.match(lines[index])
        if not match:
            index += 1
            continue
        kind, name = match.groups()
        end = "end" + kind
        start = index
        while not lines[index].strip().startswith(end):
            index += 1
        index += 1
        yield kind, name, "".join(lines[start:index])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model_dir", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()

    # Read the kit's RVT models
    sources = sorted(args.model_dir.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not sources:
        sys.exit(f"cell models: no ASAP7 models in {args.model_dir}")

    # Keep each primitive once, and copy each cell to every flavor
    # The kit ships RVT models only. The flavors share their function, and the
    # primitives are repeated in every file of the kit.
    primitives = {}
    cells = []
    for source in sources:
        for kind, name, text in blocks(source.read_text()):
            if kind == "primitive":
                primitives.setdefault(name, text)
            elif name.endswith("_ASAP7_75t_R"):
                base = name[: -len("R")]
                for flavor in FLAVORS:
                    cells.append(text.replace(name, base + flavor, 1))

    # Write one library file
    args.output.parent.mkdir(parents=True, exist_ok=True)
    with args.output.open("w") as output:
        output.write("`timescale 1ns/10ps\n")
        output.write("`celldefine\n")
        for text in cells:
            output.write(text + "\n")
        output.write("`endcelldefine\n")
        for text in primitives.values():
            output.write(text + "\n")
    print(f"cell models: {len(cells)} cells in {len(FLAVORS)} flavors and "
          f"{len(primitives)} primitives from {len(sources)} files")


if __name__ == "__main__":
    main()
