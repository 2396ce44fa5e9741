#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Read a hand-off GDS back and check its cells.")
    parser.add_argument("gds_file", metavar="GDS")
    parser.add_argument("--top", required=True, help="the one top cell that the file must hold")
    parser.add_argument("--cell", nargs=2, action="append", default=[], metavar=("NAME", "COPIES"),
                        help="a partition cell and how often the top places it")
    return parser.parse_args()


def fail(message):
    print(f"FAIL gds: {message}")
    sys.exit(1)


def placements(layout, top):
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in counts:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + counts[index] * instance.cell_inst.size()
    return counts


def main():
    args = parse_arguments()

    # READ
    layout = db.Layout()
    try:
        layout.read(args.gds_file)
    except RuntimeError as error:
        fail(f"{args.gds_file} does not read: {error}")

    # TOP CELL
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fail(f"top cells {' '.join(tops) or 'none'}, expected {args.top} alone")
    top = layout.cell(args.top)
    counts = placements(layout, top)
    box = top.dbbox()
    print(f"PASS gds top {args.top}: {box.width():.3f} x {box.height():.3f} um from ({box.left:.3f}, {box.bottom:.3f}), "
          f"{len(counts) - 1} cells below it")

    # PARTITIONS
    # A partition cell must carry its own layout, not only the pins of an abstract.
    for name, copies in args.cell:
        cell = layout.cell(name)
        if cell is None:
            fail(f"no cell {name}")
        if cell.is_empty() or not cell.child_instances():
            fail(f"cell {name} holds no placed cells")
        found = counts.get(cell.cell_index(), 0)
        if found != int(copies):
            fail(f"{args.top} places {name} {found} times, expected {copies}")
        box = cell.dbbox()
        print(f"PASS gds cell {name}: {found} placement{'' if found == 1 else 's'}, {box.width():.3f} x {box.height():.3f} um, "
              f"{cell.child_instances()} instances inside")


if __name__ == "__main__":
    main()
