#!/usr/bin/env python3
"""Write the rebudget's proposals into the partitions' constraints and sign-off files."""

import argparse
import pathlib
import sys

LEVELS = ("stb_bank", "stb_stream")
MODES = ("func", "shift")
SDC_SECTION = "# PORT BUDGETS\n"
TOML_BEGIN = "# FLAT BUDGETS, written by scripts/apply_budgets.py from scripts/rebudget.py\n"
TOML_END = "# END FLAT BUDGETS\n"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read(path):
    if not path.is_file():
        fail(f"{path}: missing")
    return path.read_text()


def apply_sdc(sdc_path, fragment):
    text = read(sdc_path)
    if text.count(SDC_SECTION) != 1:
        fail(f"{sdc_path}: no single PORT BUDGETS section")
    if not fragment.startswith(SDC_SECTION):
        fail(f"{sdc_path}: the proposal does not start with its PORT BUDGETS section")
    head = text[:text.index(SDC_SECTION)]
    sdc_path.write_text(head + fragment)


def apply_toml(toml_path, entries):
    text = read(toml_path)
    if TOML_BEGIN in text:
        if text.count(TOML_END) != 1:
            fail(f"{toml_path}: flat budgets without their end line")
        text = text[:text.index(TOML_BEGIN)] + text[text.index(TOML_END) + len(TOML_END):]
    anchor = "\n# PORT BUDGETS\n"
    if text.count(anchor) != 1:
        fail(f"{toml_path}: no single PORT BUDGETS comment")
    body = "\n".join(line for line in entries.splitlines() if not line.startswith("# ")).strip()
    if "[[timing.port]]" not in body:
        fail(f"{toml_path}: the proposal has no port entries")
    block = TOML_BEGIN + body + "\n" + TOML_END + "\n"
    position = text.index(anchor) + 1
    toml_path.write_text(text[:position] + block + text[position:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("proposals", help="output folder of scripts/rebudget.py")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--signoff", default="signoff")
    arguments = parser.parse_args()
    proposals = pathlib.Path(arguments.proposals)
    for level in LEVELS:
        for mode in MODES:
            fragment = read(proposals / f"{level}.{mode}.budgets.sdc")
            apply_sdc(pathlib.Path(arguments.constraints) / f"{level}.{mode}.sdc", fragment)
        apply_toml(pathlib.Path(arguments.signoff) / f"{level}.toml", read(proposals / f"{level}.budgets.toml"))
        print(f"PASS {level}: budgets written")


if __name__ == "__main__":
    main()
