#!/usr/bin/env python3
"""Copy a layout with one standard cell moved by one placement site."""

import argparse

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="GDS to copy")
    parser.add_argument("target", help="GDS to write")
    parser.add_argument("--step", type=float, default=0.054, help="move in um, east")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.source)
    top = layout.top_cell()

    # Take the standard cell nearest the middle of the layout
    box = top.bbox()
    middle = box.center()
    best = None
    for instance in top.each_inst():
        if "_ASAP7_75t_" not in instance.cell.name or instance.is_regular_array():
            continue
        distance = instance.bbox().center().distance(middle)
        if best is None or distance < best[0]:
            best = (distance, instance)
    if best is None:
        raise SystemExit("move_cell: no standard cell in the top cell")
    instance = best[1]
    before = instance.bbox()

    # Move it and write the copy
    instance.transform(kdb.Trans(kdb.Vector(round(args.step / layout.dbu), 0)))
    layout.write(args.target)
    print(f"move_cell: moved {instance.cell.name} at ({before.left * layout.dbu:.3f} "
          f"{before.bottom * layout.dbu:.3f}) by {args.step} um, wrote {args.target}")


if __name__ == "__main__":
    main()
