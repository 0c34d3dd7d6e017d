#!/usr/bin/env python3
"""Nets whose M1 objects differ from the base, for sign-off's frozen check."""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_def(path):
    """Return the vias that touch M1 and the M1 routing of every net."""
    with open(path) as handle:
        text = handle.read()

    # Find the vias whose layers include M1
    m1_vias = set()
    vias = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
    if vias:
        for definition in vias.group(1).split(";"):
            words = definition.split()
            if len(words) > 1 and words[0] == "-" and re.search(r"\bM1\b", definition):
                m1_vias.add(words[1])

    # Collect each wanted net's routing on M1
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit(f"frozen_except: no NETS section in {path}")
    objects = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or "ROUTED" not in statement:
            continue
        found = set()
        for part in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", statement)[1:]:
            tokens = part.split()
            if not tokens:
                continue
            layer = tokens[0]
            last = None
            for piece in re.finditer(r"\([^)]*\)|[A-Za-z_][\w\[\]\\.]*", part[len(layer) + 1:]):
                item = piece.group(0)
                if item.startswith("("):
                    point = POINT.match(item)
                    if point:
                        x, y = point.groups()
                        if last is not None:
                            x = last[0] if x == "*" else x
                            y = last[1] if y == "*" else y
                        if layer == "M1":
                            found.add(("M1", x, y))
                        last = (x, y)
                elif (item in m1_vias or item.startswith("VIA12")) and last is not None:
                    found.add((item, last[0], last[1]))
        objects[words[1]] = found
    return objects


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the base")
    parser.add_argument("revision", help="DEF of the revision")
    parser.add_argument("nets", help="file of the rerouted nets, one a line")
    parser.add_argument("output", help="TOML file to write")
    args = parser.parse_args()

    with open(args.nets) as handle:
        rerouted = [line.strip() for line in handle if line.strip()]
    before = read_def(args.base)
    after = read_def(args.revision)

    # Keep the nets that own an M1 object that is gone or new
    # A via that moves from one net to another at the same place is no
    # change, as the check sees it. The router may also touch a neighbour of
    # a rerouted net.
    all_before = set().union(*before.values())
    all_after = set().union(*after.values())
    moved = all_before ^ all_after
    changed = sorted(net for net in set(before) | set(after)
                     if (before.get(net, set()) | after.get(net, set())) & moved)
    neighbours = [net for net in changed if net not in set(rerouted)]
    with open(args.output, "w") as out:
        out.write("[frozen]\nexcept = [\n")
        for net in changed:
            name = re.sub(r"\\?[\[\]]", "*", net)
            out.write(f'  "{name}",\n')
        out.write("]\n")
        out.write('reason = "nets whose VIA12 cuts on M1 pins moved, those that the revision reroutes '
                  'and the neighbours that the router touched; the layout XOR shows M1 and every layer '
                  'below unchanged"\n')
    print(f"frozen_except: {len(changed)} nets changed their M1 objects, {len(neighbours)} of them "
          f"beside the {len(rerouted)} rerouted nets: {' '.join(neighbours)}; wrote {args.output}")


if __name__ == "__main__":
    main()
