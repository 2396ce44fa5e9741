#!/usr/bin/env python3
"""Cut table of the top's global route: nets against tracks per cross-section."""

import argparse
import collections
import re
import sys

# CROSS-SECTIONS
# Die coordinates in um. A vertical cut at x counts the east-west wiring
# between y1 and y2 on the horizontal layers, a horizontal cut at y the
# north-south wiring between x1 and x2 on the vertical layers.
CUTS = [
    ("band beside the keep-out", "x", 231.0, 191.46, 237.492),
    ("hub, east-west", "x", 264.0, 191.46, 237.492),
    ("hub, north-south", "y", 214.0, 246.012, 282.672),
    ("mouth of the east gap", "x", 296.0, 191.46, 203.46),
    ("east gap", "x", 400.0, 191.46, 203.46),
    ("column channel north", "y", 260.0, 282.672, 294.648),
    ("column channel south", "y", 190.8, 282.672, 294.648),
    ("over the west lower bank", "y", 120.0, 1.008, 282.672),
    ("over the east lower bank", "y", 120.0, 294.648, 576.522),
    ("under the stream unit", "x", 290.0, 0.0, 3.24),
]

HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_guides(path):
    boxes = collections.defaultdict(list)
    net = None
    with open(path) as guide:
        for number, line in enumerate(guide, 1):
            words = line.split()
            if not words:
                continue
            if len(words) == 1 and words[0] not in "()":
                net = words[0]
            elif words[0] in "()":
                continue
            elif len(words) == 5 and net is not None:
                x1, y1, x2, y2 = (int(value) for value in words[:4])
                boxes[words[4]].append((net, x1, y1, x2, y2))
            else:
                fail(f"{path}:{number}: unparsed guide line")
    if not boxes:
        fail(f"{path}: no guides")
    return boxes


def read_def(path):
    units = None
    tracks = collections.defaultdict(list)
    straps = collections.defaultdict(list)
    in_special = False
    width = 0
    with open(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("TRACKS"):
                words = line.split()
                axis, start, count, step, layer = words[1], int(words[2]), int(words[4]), int(words[6]), words[8]
                tracks[(layer, axis)].append((start, count, step))
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                match = re.search(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
                if match:
                    layer, width = match.group(1), int(match.group(2))
                    x1, y1 = int(match.group(3)), int(match.group(4))
                    x2 = x1 if match.group(5) == "*" else int(match.group(5))
                    y2 = y1 if match.group(6) == "*" else int(match.group(6))
                    straps[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), width))
    if units is None or not tracks:
        fail(f"{path}: no units or tracks")
    return units, tracks, straps


def track_positions(tracks, layer, axis):
    positions = set()
    for start, count, step in tracks.get((layer, axis), []):
        positions.update(start + index * step for index in range(count))
    return sorted(positions)


def usable_tracks(tracks, straps, layer, cut_axis, at, low, high):
    # A vertical cut crosses horizontal tracks, which DEF lists as TRACKS Y.
    axis = "Y" if cut_axis == "x" else "X"
    positions = [p for p in track_positions(tracks, layer, axis) if low <= p <= high]
    blocked = 0
    for position in positions:
        for x1, y1, x2, y2, width in straps.get(layer, []):
            half = width // 2
            if cut_axis == "x" and x1 <= at <= x2 and y1 - half <= position <= y1 + half and y1 == y2:
                blocked += 1
                break
            if cut_axis == "y" and y1 <= at <= y2 and x1 - half <= position <= x1 + half and x1 == x2:
                blocked += 1
                break
    return len(positions), len(positions) - blocked


def crossing_nets(boxes, layer, cut_axis, at, low, high):
    nets = set()
    for net, x1, y1, x2, y2 in boxes.get(layer, []):
        if cut_axis == "x" and x1 < at < x2 and y1 < high and y2 > low:
            nets.add(net)
        if cut_axis == "y" and y1 < at < y2 and x1 < high and x2 > low:
            nets.add(net)
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guide")
    parser.add_argument("def_file")
    parser.add_argument("--title", default="Cut table")
    arguments = parser.parse_args()

    boxes = read_guides(arguments.guide)
    units, tracks, straps = read_def(arguments.def_file)

    rows = []
    for name, axis, at_um, low_um, high_um in CUTS:
        at, low, high = (round(value * units) for value in (at_um, low_um, high_um))
        layers = HORIZONTAL if axis == "x" else VERTICAL
        all_nets = set()
        cells = []
        total_usable = 0
        for layer in layers:
            nets = crossing_nets(boxes, layer, axis, at, low, high)
            raw, usable = usable_tracks(tracks, straps, layer, axis, at, low, high)
            if raw == 0:
                fail(f"{name}: no {layer} tracks")
            all_nets |= nets
            total_usable += usable
            cells.append(f"{len(nets)} / {usable}")
        span = f"{'x' if axis == 'x' else 'y'} = {at_um:g}, {low_um:g} to {high_um:g}"
        rows.append([name, span] + cells + [f"{len(all_nets)} / {total_usable}", f"{100.0 * len(all_nets) / total_usable:.0f}%"])

    print(arguments.title)
    print("=" * len(arguments.title))
    print()
    print("Generated by scripts/cut_table.py from the global route's guides and the")
    print("design's tracks and straps. Each cell is nets crossing over usable tracks;")
    print("a vertical cut counts M2, M4 and M6, a horizontal cut M3, M5 and M7.")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    header = ["cross-section", "cut (um)", "M2 or M3", "M4 or M5", "M6 or M7", "all", "load"]
    for row in [header] + rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")


if __name__ == "__main__":
    main()
