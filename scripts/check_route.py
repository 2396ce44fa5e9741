#!/usr/bin/env python3
"""Router violations and negative slack of each level's final layout must stand in the pending list."""
import argparse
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
    parser.add_argument("levels", nargs="+", help="LEVEL=build/layout/LEVEL/final.rpt")
    arguments = parser.parse_args()

    pending = read_pending(arguments.pending)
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
            else:
                print(f"FAIL route {level}: {name} {value:g}, and {item} is not in {arguments.pending}")
                level_failed = failed = True
        if not level_failed:
            print(f"PASS route {level}: figures read from {path}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
