#!/usr/bin/env python3
"""Cut table of the top's global route: track use per layer and cross-section."""

import argparse
import bisect
import collections
import csv
import re
import sys

# CROSS-SECTIONS
# Die coordinates in um. A vertical cut at x counts the east-west wiring
# between y1 and y2 on the horizontal layers, a horizontal cut at y the
# north-south wiring between x1 and x2 on the vertical layers. The cut
# stands at one place, or at every GCell edge of a range along its channel,
# where the table keeps the fullest. Cuts lie on GCell edges, so that a
# guide crosses one only where its net runs from one GCell to the next.
CUTS = [
    ("band beside the keep-out", "x", (216.012, 246.012), 191.46, 237.492),
    ("hub, east-west", "x", (246.012, 282.672), 191.46, 237.492),
    ("hub, north-south", "y", (196.761, 226.761), 246.012, 282.672),
    ("mouth of the east gap", "x", 296.0, 191.46, 203.46),
    ("east gap", "x", (300.0, 576.312), 191.46, 203.46),
    ("column channel north", "y", (237.492, 349.8), 282.672, 294.648),
    ("column channel south", "y", (45.12, 191.46), 282.672, 294.648),
    ("gap above the stream unit, east-west", "x", (101.52, 475.2), 41.04, 45.12),
    ("gap above the stream unit, north-south under u_bank0", "y", 43.08, 101.52, 282.672),
    ("gap above the stream unit, north-south in the column", "y", 43.08, 282.672, 294.648),
    ("gap above the stream unit, north-south under u_bank1", "y", 43.08, 294.648, 475.2),
    ("strip under the stream unit", "x", (101.52, 475.2), 0.0, 1.08),
]

HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")
TOP_LAYER = 7


def fail(message):
    print(f"FAIL cut table: {message}", file=sys.stderr)
    sys.exit(1)


def read_guides(path):
    boxes = collections.defaultdict(list)
    net = None
    try:
        guide = open(path)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    with guide:
        for number, line in enumerate(guide, 1):
            words = line.split()
            if not words or words[0] in ("(", ")"):
                continue
            if len(words) == 1:
                net = words[0]
            elif len(words) == 5 and net is not None and re.fullmatch(r"M\d+", words[4]):
                try:
                    x1, y1, x2, y2 = (int(value) for value in words[:4])
                except ValueError:
                    fail(f"{path}:{number}: unparsed guide line")
                boxes[words[4]].append((net, x1, y1, x2, y2))
            else:
                fail(f"{path}:{number}: unparsed guide line")
    if not boxes:
        fail(f"{path}: no guides")
    return boxes


# Placement of a LEF rectangle by DEF orientation, for a macro of size (width, height)
def orient(rect, orientation, width, height):
    x1, y1, x2, y2 = rect
    if orientation == "N":
        return x1, y1, x2, y2
    if orientation == "S":
        return width - x2, height - y2, width - x1, height - y1
    if orientation == "FN":
        return width - x2, y1, width - x1, y2
    if orientation == "FS":
        return x1, height - y2, x2, height - y1
    fail(f"orientation {orientation} not handled")


def read_lef(path, units):
    macros = {}
    name = None
    layer = None
    try:
        lef = open(path)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    with lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "rects": collections.defaultdict(list)}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT" and re.fullmatch(r"M\d+", layer or ""):
                macros[name]["rects"][layer].append(tuple(round(float(value) * units) for value in words[1:5]))
    if not macros or any(macro["size"] is None for macro in macros.values()):
        fail(f"{path}: no macro with a size")
    return macros


def read_def(path):
    units = None
    tracks = collections.defaultdict(list)
    blocked = collections.defaultdict(list)
    instances = []
    section = None
    wire = re.compile(r"(?:ROUTED|NEW) (M\d+) (\d+)(?: \+ SHAPE \w+)? \( (\S+) (\S+)(?: \S+)? \) \( (\S+) (\S+)(?: \S+)? \)")
    placed = re.compile(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)")
    try:
        design = open(path)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    with design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("TRACKS"):
                words = line.split()
                axis, start, count, step, layer = words[1], int(words[2]), int(words[4]), int(words[6]), words[8]
                tracks[(layer, axis)].append((start, count, step))
            elif line.startswith(("COMPONENTS", "BLOCKAGES", "SPECIALNETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = placed.match(line)
                if match:
                    instances.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)))
            elif section == "BLOCKAGES":
                match = re.search(r"LAYER (M\d+).* RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    blocked[match.group(1)].append(tuple(int(match.group(index)) for index in range(2, 6)))
            elif section == "SPECIALNETS":
                match = wire.search(line)
                if match:
                    layer, half = match.group(1), int(match.group(2)) // 2
                    x1, y1 = int(match.group(3)), int(match.group(4))
                    x2 = x1 if match.group(5) == "*" else int(match.group(5))
                    y2 = y1 if match.group(6) == "*" else int(match.group(6))
                    blocked[layer].append((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    if units is None or not tracks:
        fail(f"{path}: no units or tracks")
    if not any(blocked.values()):
        fail(f"{path}: no supply straps or blockages")
    return units, tracks, blocked, instances


def add_macros(blocked, instances, macros):
    for name, master, x, y, orientation in instances:
        if master not in macros:
            continue
        width, height = macros[master]["size"]
        for layer, rects in macros[master]["rects"].items():
            for rect in rects:
                x1, y1, x2, y2 = orient(rect, orientation, width, height)
                blocked[layer].append((x + x1, y + y1, x + x2, y + y2))


def track_positions(tracks, layer, axis):
    positions = set()
    for start, count, step in tracks.get((layer, axis), []):
        positions.update(start + index * step for index in range(count))
    return sorted(positions)


# Track positions across the cut, and those that no strap, blockage or
# partition covers where they cross it
def cut_tracks(tracks, blocked, layer, cut_axis, at, low, high):
    # A vertical cut crosses horizontal tracks, which DEF lists as TRACKS Y.
    axis = "Y" if cut_axis == "x" else "X"
    positions = [p for p in track_positions(tracks, layer, axis) if low <= p < high]
    spans = []
    for x1, y1, x2, y2 in blocked.get(layer, []):
        if cut_axis == "x" and x1 <= at <= x2:
            spans.append((y1, y2))
        elif cut_axis == "y" and y1 <= at <= y2:
            spans.append((x1, x2))
    spans.sort()
    starts = [span[0] for span in spans]
    reach = []
    for span in spans:
        reach.append(max(span[1], reach[-1]) if reach else span[1])
    free = []
    for position in positions:
        index = bisect.bisect_right(starts, position) - 1
        if index < 0 or reach[index] < position:
            free.append(position)
    return positions, free


# Guides that cross the cut, as (net, start, end) along it
def crossing_guides(boxes, cut_axis, at):
    crossing = []
    for net, x1, y1, x2, y2 in boxes:
        if cut_axis == "x" and x1 < at < x2:
            crossing.append((net, y1, y2))
        elif cut_axis == "y" and y1 < at < y2:
            crossing.append((net, x1, x2))
    return crossing


# Tracks and crossing nets of one cut, by layer and in all. The peak is
# the fullest GCell along the cut, as the global router sees its edges.
def cut_figures(name, boxes, tracks, blocked, axis, at, low, high, gcell):
    rows = []
    all_nets = set()
    total_raw = total_usable = 0
    windows = range(low // gcell * gcell, high, gcell)
    for layer in HORIZONTAL if axis == "x" else VERTICAL:
        if int(layer[1:]) > TOP_LAYER:
            continue
        guides = crossing_guides(boxes.get(layer, []), axis, at)
        positions, free = cut_tracks(tracks, blocked, layer, axis, at, low, high)
        if not positions:
            fail(f"{name}: no {layer} tracks")
        nets = {net for net, first, last in guides if first < high and last > low}
        # Whole GCells, also where the span ends inside one
        _, gcell_free = cut_tracks(tracks, blocked, layer, axis, at, windows[0], windows[-1] + gcell)
        peak = (0.0, None)
        for window in windows:
            start, end = window, window + gcell
            used = len({net for net, first, last in guides if first < end and last > start})
            usable = bisect.bisect_left(gcell_free, end) - bisect.bisect_left(gcell_free, start)
            load = used / usable if usable else (float("inf") if used else 0.0)
            if load > peak[0]:
                peak = (load, window)
        all_nets |= nets
        total_raw += len(positions)
        total_usable += len(free)
        rows.append([layer, len(positions), len(free), len(nets), peak])
    rows.append(["all", total_raw, total_usable, len(all_nets), (0.0, None)])
    return rows


def gcell_size(boxes):
    sizes = collections.Counter()
    for rects in boxes.values():
        for _, x1, y1, x2, y2 in rects[:5000]:
            sizes[x2 - x1] += 1
            sizes[y2 - y1] += 1
    size = min(value for value, _ in sizes.most_common(3) if value > 0)
    return size


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guide", help="global-route guides (write_guides)")
    parser.add_argument("def_file", help="the top's DEF, for tracks, straps, blockages and partitions")
    parser.add_argument("lef", nargs="+", help="the partitions' abstracts")
    parser.add_argument("--csv", required=True)
    arguments = parser.parse_args()

    boxes = read_guides(arguments.guide)
    units, tracks, blocked, instances = read_def(arguments.def_file)
    macros = {}
    for path in arguments.lef:
        macros.update(read_lef(path, units))
    if not any(master in macros for _, master, *_ in instances):
        fail(f"{arguments.def_file}: no instance of {', '.join(sorted(macros))}")
    add_macros(blocked, instances, macros)
    gcell = gcell_size(boxes)

    rows = []
    for name, axis, place, low_um, high_um in CUTS:
        low, high = round(low_um * units), round(high_um * units)
        if isinstance(place, tuple):
            first, last = (round(value * units / gcell) for value in place)
            positions = [index * gcell for index in range(first + 1, last)]
        else:
            positions = [round(place * units / gcell) * gcell]
        # Only the guides within the span and the range of the cut
        along = (1, 3) if axis == "x" else (0, 2)
        across = (0, 2) if axis == "x" else (1, 3)
        nearby = {}
        for layer, layer_boxes in boxes.items():
            nearby[layer] = [box for box in layer_boxes
                             if box[1 + along[0]] < high and box[1 + along[1]] > low
                             and box[1 + across[0]] < positions[-1] and box[1 + across[1]] > positions[0]]
        fullest = None
        for at in positions:
            cut_rows = cut_figures(name, nearby, tracks, blocked, axis, at, low, high, gcell)
            load = max(row[3] / row[2] if row[2] else float("inf") for row in cut_rows)
            if fullest is None or load > fullest[0]:
                fullest = (load, at, cut_rows)
        _, at, cut_rows = fullest
        for layer, raw, usable, used, (peak, window) in cut_rows:
            percent = f"{100.0 * used / usable:.0f}" if usable else "inf"
            peak_percent = "" if window is None else "inf" if peak == float("inf") else f"{100.0 * peak:.0f}"
            peak_at = "" if window is None else f"{window / units:g}"
            rows.append([name, axis, at / units, low_um, high_um, layer, raw, usable, used, percent,
                         peak_percent, peak_at])

    with open(arguments.csv, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["cross_section", "cut", "at_um", "from_um", "to_um", "layer",
                         "tracks", "usable", "used", "used_pct", "peak_gcell_pct", "peak_gcell_um"])
        writer.writerows(rows)

    print(f"Cut table of {arguments.guide}")
    print(f"{'cross-section':54} {'cut (um)':31} {'layer':5} {'used':>5} {'usable':>6} {'tracks':>6} "
          f"{'load':>5} {'peak GCell':>17}")
    for name, axis, at, low, high, layer, raw, usable, used, percent, peak, peak_at in rows:
        span = f"{axis} = {at:g}, {low:g} to {high:g}"
        flag = "  over 90%" if percent == "inf" or float(percent) > 90 else ""
        peak_text = f"{peak}% at {peak_at}" if peak else ""
        print(f"{name:54} {span:31} {layer:5} {used:5} {usable:6} {raw:6} {percent:>4}% {peak_text:>17}{flag}")


if __name__ == "__main__":
    main()
