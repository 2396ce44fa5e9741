#!/usr/bin/env python3
import argparse
import fnmatch
import math
import pathlib
import sys

from budget_table import LEVELS, MODES, LEVEL_TITLES, InputError, cell, fail, read_level, read_text, simple_table

# MARGINS
# A late budget is the worst flat figure plus 35 ps (5% of the period),
# because the top's route still has violations and its closure will move
# wires in the hub and the east gap. An early budget is the earliest flat
# figure less 10 ps, which covers the driving cell that a partition's own
# timing adds at an input (up to 3 ps) and the shorter wires of a closed route.
LATE_MARGIN = 35
EARLY_MARGIN = 10


class Proposal:
    def __init__(self, port, budgets, kept=False):
        self.port = port
        self.old_max = budgets.budget(port.name, port.direction, "max")
        self.old_min = budgets.budget(port.name, port.direction, "min")
        self.new_max = self.old_max if port.late is None or kept else math.ceil(port.late + LATE_MARGIN)
        self.new_min = self.old_min if port.early is None or kept else math.floor(port.early - EARLY_MARGIN)
        if self.old_max is None or self.old_min is None:
            raise InputError(f"{budgets.path}: {port.name} has no -max or no -min delay")

    def pattern(self, names):
        others = [name for name in names if name != self.port.name and name.startswith(self.port.name)]
        if len(self.port.bits) == 1 and self.port.name in self.port.bits:
            return self.port.name
        if others:
            raise InputError(f"{self.port.name}* would also match {', '.join(others)}")
        return self.port.name + "*"


def proposals(flat_dir, constraints_dir, level, mode, keep):
    budgets, ports = read_level(flat_dir, constraints_dir, level, mode)
    return budgets, [Proposal(port, budgets, any(fnmatch.fnmatchcase(port.name, pattern) for pattern in keep))
                     for port in ports]


# SDC FRAGMENT
# It stands in place of the PORT BUDGETS section of LEVEL.MODE.sdc.
def sdc_fragment(level, mode, entries):
    names = [entry.port.name for entry in entries]
    lines = ["# PORT BUDGETS",
             f"# Flat timing's worst figure over every copy, plus {LATE_MARGIN} ps for -max and less "
             f"{EARLY_MARGIN} ps for -min.",
             "# Ports that flat timing leaves untimed keep their first budgets.",
             "source /opt/signoff/sdc.tcl",
             "set outside [at_mean_arrival clk]"]
    for direction in ("input", "output"):
        lines += ["", f"# {direction.capitalize()}s"]
        for entry in entries:
            if entry.port.direction != direction:
                continue
            target = f"[get_ports {{{entry.pattern(names)}}}]"
            lines.append(f"set_{direction}_delay {{*}}$outside -max {entry.new_max:g} {target}")
            lines.append(f"set_{direction}_delay {{*}}$outside -min {entry.new_min:g} {target}")
    return "\n".join(lines) + "\n"


# TOML ENTRIES
# Entries before the "*" entry bind first, so each port group gets its own
# budget in ns for the mode that it was measured in. Ports whose budgets
# stay are left to the "*" entry.
def toml_entries(level, by_mode):
    lines = ["# PORT BUDGETS",
             f"# From flat timing: the worst figure over every copy, plus {LATE_MARGIN} ps on the "
             f"latest and less {EARLY_MARGIN} ps on the earliest"]
    for mode, entries in by_mode.items():
        names = [entry.port.name for entry in entries]
        for entry in entries:
            if (entry.new_max, entry.new_min) == (entry.old_max, entry.old_min):
                continue
            key = "input_ns" if entry.port.direction == "input" else "output_ns"
            lines += ["", "[[timing.port]]", f'name = ["{entry.pattern(names)}"]', f'modes = ["{mode}"]',
                      f"{key} = [{entry.new_min / 1000:.3f}, {entry.new_max / 1000:.3f}]"]
    return "\n".join(lines) + "\n"


# BEFORE AND AFTER
# The partition's own slack on a port after the rebudget is about the flat
# slack less the margin, since the budget then holds the flat figure and the
# margin. The worst slack and the worst figure can come from different copies.
def slack_after(slack, figure, margin):
    return None if slack is None or figure is None else slack - margin


def change_table(level, mode, entries):
    rows = []
    for entry in entries:
        port = entry.port
        rows.append([port.name, "in" if port.direction == "input" else "out",
                     cell(entry.old_max), cell(port.late), cell(entry.new_max),
                     cell(slack_after(port.setup, port.late, LATE_MARGIN)),
                     cell(entry.old_min), cell(port.early), cell(entry.new_min),
                     cell(slack_after(port.hold, port.early, EARLY_MARGIN))])
    header = ["port", "dir", "max before", "max flat", "max after", "setup after",
              "min before", "min flat", "min after", "hold after"]
    caption = f"{LEVEL_TITLES[level]} port budgets before and after the rebudget, {mode} mode, in ps"
    return [f".. table:: {caption}", ""] + simple_table(header, rows) + [""]


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Propose the partitions' port budgets from flat timing, as SDC and sign-off entries.")
    parser.add_argument("--flat", default="build/flat", help="folder of the flat timing's MODE.CORNER.ports.tsv")
    parser.add_argument("--constraints", default="constraints", help="folder of the partitions' LEVEL.MODE.sdc")
    parser.add_argument("--out", required=True, help="folder for the proposals")
    parser.add_argument("--note", default="", help="a sentence on the layouts that the figures come from")
    parser.add_argument("--keep", nargs="*", default=[], help="port patterns whose budgets stay as they are")
    parser.add_argument("--keep-reason", default="", help="why the kept ports keep their budgets")
    return parser.parse_args()


def main():
    args = parse_arguments()
    out_dir = pathlib.Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    table = [f".. Generated by scripts/rebudget.py from the flat timing in {args.flat} and the",
             f"   partitions' constraints in {args.constraints}; not edited by hand.", ""]
    if args.note:
        table += [args.note, ""]
    table += [f"Late budgets take the worst flat figure plus {LATE_MARGIN} ps, early budgets the earliest "
              f"less {EARLY_MARGIN} ps. Ports that flat timing leaves untimed keep their budgets.", ""]
    if args.keep:
        if not args.keep_reason:
            fail("--keep needs --keep-reason")
        table += [f"Kept as they were: {', '.join(args.keep)}. {args.keep_reason}", ""]
    try:
        for level in LEVELS:
            by_mode = {}
            for mode in MODES:
                budgets, entries = proposals(args.flat, args.constraints, level, mode, args.keep)
                by_mode[mode] = entries
                (out_dir / f"{level}.{mode}.budgets.sdc").write_text(sdc_fragment(level, mode, entries))
                table += change_table(level, mode, entries)
            (out_dir / f"{level}.budgets.toml").write_text(toml_entries(level, by_mode))
    except InputError as error:
        fail(error)
    (out_dir / "rebudget.rst").write_text("\n".join(table))
    print(f"proposals in {out_dir}")


if __name__ == "__main__":
    main()
