#!/usr/bin/env python3
"""Layout XOR of a revision against its base on the frozen layers."""

import argparse
import sys
import time

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="GDS of the base")
    parser.add_argument("revision", help="GDS of the revision")
    parser.add_argument("report", help="text report to write")
    parser.add_argument("--free", default="",
                        help="GDS layer numbers that may change, separated by spaces")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--markers", type=int, default=20,
                        help="differences listed for each layer")
    args = parser.parse_args()
    free = {int(number) for number in args.free.split()}
    start = time.time()

    # Read both layouts
    layouts = []
    for path in (args.base, args.revision):
        layout = kdb.Layout()
        layout.read(path)
        layouts.append(layout)
        print(f"xor: read {path}, top cell {layout.top_cell().name}", flush=True)
    base, revision = layouts
    if base.dbu != revision.dbu:
        sys.exit(f"xor: FAIL, database units differ ({base.dbu} and {revision.dbu})")

    # List every layer of either layout that must not change
    frozen = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer not in free:
                frozen.add((info.layer, info.datatype))
    if not frozen:
        sys.exit("xor: FAIL, no frozen layer in the layouts")

    # XOR each frozen layer over the whole hierarchy
    rows = []
    total = 0
    markers = []
    stores = [kdb.DeepShapeStore() for _ in layouts]
    for store in stores:
        store.threads = args.threads
    for layer, datatype in sorted(frozen):
        regions = []
        for layout, store in zip(layouts, stores):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(kdb.Region())
            else:
                regions.append(kdb.Region(layout.top_cell().begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        count = difference.count()
        total += count
        rows.append((layer, datatype, regions[0].count(), regions[1].count(), count))
        if count:
            for polygon in list(difference.each())[:args.markers]:
                box = polygon.bbox()
                markers.append(f"{layer}/{datatype} ({box.left * base.dbu:.3f} {box.bottom * base.dbu:.3f}) "
                               f"({box.right * base.dbu:.3f} {box.top * base.dbu:.3f})")
        print(f"xor: {layer}/{datatype} {count} differences", flush=True)

    # Write the report
    verdict = "PASS" if total == 0 else "FAIL"
    with open(args.report, "w") as out:
        out.write(f"Layout XOR on the frozen layers\n\n")
        out.write(f"base      {args.base}\n")
        out.write(f"revision  {args.revision}\n")
        out.write(f"free      GDS layers {' '.join(str(n) for n in sorted(free))}\n\n")
        out.write(f"{'layer':>10} {'base shapes':>12} {'revision':>12} {'xor':>8}\n")
        for layer, datatype, before, after, count in rows:
            out.write(f"{layer:>6}/{datatype:<3} {before:>12} {after:>12} {count:>8}\n")
        out.write(f"\n{len(rows)} frozen layers, {total} differences\n")
        for marker in markers:
            out.write(f"difference {marker}\n")
        out.write(f"XOR {verdict}\n")
    print(f"xor: {len(rows)} frozen layers, {total} differences, {time.time() - start:.0f} s, "
          f"report {args.report}")
    print(f"xor: {verdict}")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
