"""Horizontal track count across the top's north margin.

Reads a routed DEF and, at each x given, counts in the height band from
y_low to y_high:
  - the M4 and M6 tracks (TRACKS Y),
  - those that a supply wire on the same layer covers there (SPECIALNETS),
  - the signal wires on M4 and M6 that cross that x in the band (NETS).

The link's demand is one wire per link bit at every x, whatever the layer.
Usage: margin_tracks.py DEF Y_LOW Y_HIGH X[,X...]
The script stops with an error when the DEF has no M4 or M6 tracks, no
special wires or no routed nets, so that a missing section never reads as
free tracks.
"""

import re
import sys

LAYERS = ("M4", "M6")


def main(argv):
    if len(argv) != 5:
        sys.exit(__doc__)
    path, y_low, y_high = argv[1], float(argv[2]), float(argv[3])
    xs = [float(value) for value in argv[4].split(",")]
    units = None
    tracks = {}
    specials = {layer: [] for layer in LAYERS}
    used = {x: {layer: set() for layer in LAYERS} for x in xs}
    section = None
    net = None
    routed_nets = 0
    point = r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)"
    segment = re.compile(r"(M\d+) " + point + r" " + point)
    special = re.compile(r"(M\d+) (\d+) \+ SHAPE \S+ " + point + r" " + point)
    with open(path) as def_file:
        for line in def_file:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("TRACKS Y"):
                fields = text.split()
                layer = fields[-2]
                if layer in LAYERS:
                    start, count, step = int(fields[2]), int(fields[4]), int(fields[6])
                    tracks[layer] = [start + index * step for index in range(count)]
            elif text.startswith("SPECIALNETS"):
                section = "special"
            elif text.startswith("NETS"):
                section = "nets"
            elif text.startswith("END SPECIALNETS") or text.startswith("END NETS"):
                section = None
            elif section == "special":
                match = special.search(text)
                if match and match.group(1) in LAYERS:
                    layer, width = match.group(1), int(match.group(2))
                    x1, y1 = int(match.group(3)), int(match.group(4))
                    x2 = x1 if match.group(5) == "*" else int(match.group(5))
                    y2 = y1 if match.group(6) == "*" else int(match.group(6))
                    if y1 == y2:
                        specials[layer].append((min(x1, x2), max(x1, x2), y1 - width // 2, y1 + width // 2))
            elif section == "nets":
                if text.startswith("- "):
                    net = text.split()[1]
                    continue
                match = segment.search(text)
                if not match or match.group(1) not in LAYERS:
                    continue
                routed_nets += 1
                layer = match.group(1)
                x1, y1 = int(match.group(2)), int(match.group(3))
                x2 = x1 if match.group(4) == "*" else int(match.group(4))
                y2 = y1 if match.group(5) == "*" else int(match.group(5))
                if y1 != y2 or not (y_low <= y1 / units <= y_high):
                    continue
                low, high = min(x1, x2) / units, max(x1, x2) / units
                for x in xs:
                    if low <= x <= high:
                        used[x][layer].add((net, y1))
    if units is None or any(layer not in tracks for layer in LAYERS):
        sys.exit(f"margin_tracks: {path} has no units or no M4 and M6 tracks")
    if not any(specials.values()) or routed_nets == 0:
        sys.exit(f"margin_tracks: {path} has no supply wires on M4 or M6, or no routed nets")
    # A track is covered when a supply wire lies within a pitch of it
    pitch = {layer: tracks[layer][1] - tracks[layer][0] for layer in LAYERS}
    print(f"margin_tracks: {path}, y {y_low:.2f} to {y_high:.2f} um")
    print("x_um,m4_tracks,m4_covered,m6_tracks,m6_covered,free,m4_used,m6_used,used")
    for x in xs:
        row = [f"{x:.1f}"]
        free = 0
        for layer in LAYERS:
            inside = [y for y in tracks[layer] if y_low <= y / units <= y_high]
            xu = round(x * units)
            boxes = [box for box in specials[layer] if box[0] <= xu <= box[1]]
            covered = sum(1 for y in inside
                          if any(box[2] - pitch[layer] < y < box[3] + pitch[layer] for box in boxes))
            free += len(inside) - covered
            row += [str(len(inside)), str(covered)]
        row.append(str(free))
        counts = [len(used[x][layer]) for layer in LAYERS]
        row += [str(count) for count in counts] + [str(sum(counts))]
        print(",".join(row))


if __name__ == "__main__":
    main(sys.argv)
