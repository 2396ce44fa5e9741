#!/usr/bin/env python3
"""Router violations and negative slack of each level's final layout must stand in the pending list.

A level timed on its partitions' views (the top) may name a folder of flat
timing over the hierarchy (--flat LEVEL=DIR). A negative setup or hold figure
of that level that the list does not name then passes only where the flat
session of the same corner in the functional mode (DIR/func.CORNER.rpt, the
partitions' own netlists and parasitics) reads no negative slack of that kind.
A missing or unreadable flat report fails.
"""
import argparse
import math
import re
import sys

FIGURES = {
    "router_violations": ("routing", lambda value: value > 0),
    "slow_wns_ps": ("slack", lambda value: value < 0),
    "fast_wns_ps": ("slack", lambda value: value < 0),
    "slow_hold_wns_ps": ("slack", lambda value: value < 0),
    "fast_hold_wns_ps": ("slack", lambda value: value < 0),
}


def read_report(path):
    figures = {}
    with open(path) as report:
        for line in report:
            parts = line.split()
            if len(parts) != 2:
                raise ValueError(f"{path}: unreadable line: {line.strip()}")
            figures[parts[0]] = float(parts[1])
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    return figures


def read_flat(path):
    figures = {}
    with open(path) as report:
        for line in report:
            parts = line.split()
            if len(parts) != 2:
                raise ValueError(f"{path}: unreadable line: {line.strip()}")
            figures[parts[0]] = parts[1]
    missing = [name for name in ("mode", "stage", "parasitics", "setup_wns_ps", "hold_wns_ps") if name not in figures]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    if (figures["mode"], figures["stage"], figures["parasitics"]) != ("func", "final", "spef"):
        raise ValueError(f"{path}: not a functional session on the final layout's extracted parasitics")
    for name in ("setup_wns_ps", "hold_wns_ps"):
        value = float(figures[name])
        if not math.isfinite(value) or abs(value) >= 1e20:
            raise ValueError(f"{path}: no timed path for {name}")
        figures[name] = value
    return figures


def flat_reading(folder, name):
    """The flat figure that stands for the flow's figure NAME: same corner, setup or hold."""
    corner = name.split("_", 1)[0]
    kind = "hold_wns_ps" if "_hold_" in name else "setup_wns_ps"
    path = f"{folder}/func.{corner}.rpt"
    return path, read_flat(path)[kind]


def read_pending(path):
    items = set()
    with open(path) as pending:
        for line in pending:
            found = re.match(r"\s*(\S+:\S+)\s", line)
            if found:
                items.add(found.group(1))
    return items


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--flat", action="append", default=[], metavar="LEVEL=DIR",
                        help="flat timing reports over the hierarchy for a level timed on views")
    parser.add_argument("levels", nargs="+", help="LEVEL=build/layout/LEVEL/final.rpt")
    arguments = parser.parse_args()

    pending = read_pending(arguments.pending)
    flat_folders = dict(entry.split("=", 1) for entry in arguments.flat)
    failed = False
    for entry in arguments.levels:
        level, path = entry.split("=", 1)
        try:
            figures = read_report(path)
        except (OSError, ValueError) as error:
            print(f"FAIL route {level}: {error}")
            failed = True
            continue
        level_failed = False
        for name, (check, is_miss) in FIGURES.items():
            value = figures[name]
            if not is_miss(value):
                continue
            item = f"{level}:{check}"
            if item in pending:
                print(f"OPEN route {level}: {name} {value:g}, listed as {item}")
            elif check == "slack" and level in flat_folders:
                try:
                    flat_path, flat = flat_reading(flat_folders[level], name)
                except (OSError, ValueError) as error:
                    print(f"FAIL route {level}: {name} {value:g} on the partitions' views, and {error}")
                    level_failed = failed = True
                    continue
                if flat < 0:
                    print(f"FAIL route {level}: {name} {value:g} on the partitions' views and {flat:g} "
                          f"in flat timing ({flat_path}), and {item} is not in {arguments.pending}")
                    level_failed = failed = True
                else:
                    print(f"FLAT route {level}: {name} {value:g} on the partitions' views, "
                          f"{flat:g} in flat timing over the hierarchy ({flat_path})")
            else:
                print(f"FAIL route {level}: {name} {value:g}, and {item} is not in {arguments.pending}")
                level_failed = failed = True
        if not level_failed:
            print(f"PASS route {level}: figures read from {path}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
