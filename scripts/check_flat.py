#!/usr/bin/env python3
import argparse
import math
import sys

# Sign-off figures come from the final layout with extracted parasitics and
# a built clock tree, so a session run any other way fails.
SETTINGS = {"stage": "final", "parasitics": "spef", "clocks": "propagated"}
SLACKS = ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps")


def read_report(path):
    figures = {}
    with open(path) as report:
        for line in report:
            parts = line.split()
            if len(parts) != 2:
                raise ValueError(f"unreadable line: {line.strip()}")
            figures[parts[0]] = parts[1]
    missing = [name for name in ("mode", "corner", *SETTINGS, *SLACKS) if name not in figures]
    if missing:
        raise ValueError(f"no {', '.join(missing)}")
    for name in SLACKS:
        figures[name] = float(figures[name])
    return figures


def main():
    parser = argparse.ArgumentParser(description="Judge the flat timing sessions of the hierarchy.")
    parser.add_argument("reports", nargs="+", help="build/flat/MODE.CORNER.rpt")
    arguments = parser.parse_args()

    failed = False
    for path in arguments.reports:
        try:
            figures = read_report(path)
        except (OSError, ValueError) as error:
            print(f"FAIL flat {path}: {error}")
            failed = True
            continue
        session = f"{figures['mode']} {figures['corner']}"
        slacks = (f"setup WNS {figures['setup_wns_ps']:g} ps TNS {figures['setup_tns_ps']:g} ps, "
                  f"hold WNS {figures['hold_wns_ps']:g} ps TNS {figures['hold_tns_ps']:g} ps")
        problems = [f"{name} {figures[name]} where {wanted} is needed"
                    for name, wanted in SETTINGS.items() if figures[name] != wanted]
        for check in ("setup", "hold"):
            slack = figures[f"{check}_wns_ps"]
            if not math.isfinite(slack) or abs(slack) >= 1e20:
                problems.append(f"no timed {check} path")
            elif slack < 0:
                problems.append(f"negative {check} slack")
        if problems:
            print(f"FAIL flat {session}: {', '.join(problems)} ({slacks})")
            failed = True
        else:
            print(f"PASS flat {session}: {slacks}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
