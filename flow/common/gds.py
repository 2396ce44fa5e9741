#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
TECH_LEF = "lef/asap7_tech_1x_201209.lef"
CELL_LEFS = ["lef/asap7sc7p5t_28_L_1x_220121a.lef", "lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
SRAM_LEFS = ["lef/fakeram_256x64.lef", "lef/fakeram_256x128.lef"]
CELL_GDS = ["gds/asap7sc7p5t_28_L_220121a.gds", "gds/asap7sc7p5t_28_SL_220121a.gds"]
LAYER_FILE = "KLayout/asap7.lyt"

# The kit ships these SRAMs without a layout. They are streamed as empty
# cells, which sign-off takes as black boxes drawn from their LEF pins, and
# chip assembly replaces them with the memories' own layout.
ABSTRACT_ONLY = r"fakeram_\d+x\d+"


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream out one level's DEF as GDS.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("gds_file", metavar="GDS")
    parser.add_argument("--partition", nargs=2, action="append", default=[], metavar=("LEF", "GDS"),
                        help="a hardened block placed in the DEF, by its abstract and its own GDS")
    parser.add_argument("--abstract-only", default=ABSTRACT_ONLY, metavar="REGEX",
                        help="masters without a layout, streamed as empty cells (default: %(default)s)")
    return parser.parse_args()


def macro_names(lef_file):
    with open(lef_file) as lef:
        return re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE)


def design_name(def_file):
    with open(def_file) as text:
        for line in text:
            found = re.match(r"\s*DESIGN\s+(\S+)\s*;", line)
            if found:
                return found.group(1)
    sys.exit(f"{def_file}: no DESIGN statement")


def cell_names(gds_file):
    layout = db.Layout()
    layout.read(gds_file)
    return {cell.name for cell in layout.each_cell()}


def placements(layout, top):
    # Parents come before children in top-down order, so one pass adds up
    # every copy that the hierarchy makes of a cell.
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in counts:
            continue
        cell = layout.cell(index)
        for instance in cell.each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + counts[index] * instance.cell_inst.size()
    return counts


def main():
    args = parse_arguments()

    # READ OPTIONS
    # The technology's LEF paths count from the DEF's folder, so every LEF is
    # named here in full, and the folder's own LEFs are not read.
    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, LAYER_FILE))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    partition_lefs = [os.path.abspath(lef) for lef, _ in args.partition]
    config.lef_files = [os.path.join(PLATFORM, lef) for lef in [TECH_LEF] + CELL_LEFS + SRAM_LEFS] + partition_lefs

    # Every master gets its LEF geometry first, and a GDS then overwrites the
    # cells that it holds. The SRAMs are emptied below.
    config.macro_resolution_mode = 1

    # Via cells carry the level's name, so that the partitions' vias and the
    # top's never meet under one name in the merged file.
    top_name = design_name(args.def_file)
    via_prefix = f"{top_name}_VIA_"
    config.via_cellname_prefix = via_prefix

    # DEF
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"{args.def_file}: no cell {top_name} after reading")
    masters = {layout.cell(index).name for index in top.called_cells()}
    masters = {name for name in masters if not name.startswith(via_prefix)}

    # STANDARD CELLS
    filled = set()
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for gds in CELL_GDS:
        path = os.path.join(PLATFORM, gds)
        filled |= cell_names(path)
        layout.read(path, merge)

    # PARTITIONS
    # A partition's GDS must overwrite the cell of its abstract. The abstract
    # is emptied first, so that a GDS without that cell leaves it empty, and a
    # top cell that the read adds means that the names differ.
    for lef, gds in args.partition:
        blocks = [name for name in macro_names(lef) if layout.has_cell(name)]
        for name in blocks:
            layout.cell(name).clear()
        before = {cell.name for cell in layout.top_cells()}
        layout.read(gds, merge)
        added = {cell.name for cell in layout.top_cells()} - before
        strays = sorted(added - filled)
        if strays:
            sys.exit(f"{gds}: top cell {' '.join(strays)} is no macro of {lef}")
        empty = [name for name in blocks if layout.cell(name).is_empty()]
        if empty:
            sys.exit(f"{gds}: no layout for {' '.join(empty)}")
        filled |= set(blocks)

    # CHECK
    missing = sorted(masters - filled)
    allowed = re.compile(args.abstract_only)
    unlaid = [name for name in missing if not allowed.fullmatch(name)]
    if unlaid:
        print(f"FAIL {top_name}: no layout for {len(unlaid)} masters: {' '.join(unlaid)}", file=sys.stderr)
        sys.exit(1)

    # EMPTY SRAM CELLS
    # The LEF's pins and supply bars are an abstract, not the macro's layout,
    # so they must not reach the GDS. The routed wires onto the pins stay in
    # the parent cells.
    for cell in layout.each_cell():
        if allowed.fullmatch(cell.name):
            cell.clear()

    # UNUSED KIT CELLS
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # REPORT
    counts = placements(layout, top)
    for index in sorted(counts, key=lambda i: layout.cell(i).name):
        name = layout.cell(index).name
        if allowed.fullmatch(name):
            if not layout.cell(index).is_empty():
                sys.exit(f"{name}: SRAM cell is not empty after streaming")
            print(f"empty reference {name}: {counts[index]} placements, no layout in the kit")
    print(f"cells {len(counts) - 1} under {top_name}, {len(masters)} masters in the DEF, "
          f"{len(args.partition)} partitions merged")

    # WRITE
    # The file appears only once it is whole, so that make never takes a
    # broken one for done.
    partial = args.gds_file + ".partial"
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(partial, save)
    os.replace(partial, args.gds_file)
    print(f"wrote {args.gds_file}")


if __name__ == "__main__":
    main()
