#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

SRAMS = ["fakeram_256x64", "fakeram_256x128"]

# The power check adds a fixed figure to each SRAM instance on top of its
# Liberty power, so the copy keeps leakage and timing and drops only the
# internal-power tables, which would count the access energy twice.
DROPPED_GROUP = "internal_power"


def kit_libraries():
    lib_dir = Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/lib/NLDM"
    return [lib_dir / f"{name}.lib" for name in SRAMS]


# GROUP SCAN
def groups(text, name):
    """Give the span of every group NAME (...) { ... }, from the start of its line to the end of its brace's line."""
    spans = []
    head = re.compile(r"\b" + name + r"\s*\([^)]*\)\s*\{")
    position = 0
    while True:
        match = head.search(text, position)
        if not match:
            return spans
        depth = 0
        index = match.end() - 1
        while index < len(text):
            character = text[index]
            if character == '"':
                index = text.index('"', index + 1)
            elif text.startswith("/*", index):
                index = text.index("*/", index) + 1
            elif character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        if depth != 0:
            raise ValueError(f"{name} group at offset {match.start()} has no closing brace")
        start = text.rfind("\n", 0, match.start()) + 1
        if text[start:match.start()].strip():
            start = match.start()
        end = text.find("\n", index)
        end = len(text) if end < 0 else end + 1
        if text[index + 1:end].strip():
            end = index + 1
        spans.append((start, end))
        position = end


def balanced(text):
    text = re.sub(r'"[^"]*"|/\*.*?\*/', "", text, flags=re.S)
    return text.count("{") == text.count("}") and text.count("(") == text.count(")")


def strip_power(text, source):
    if not balanced(text):
        raise ValueError(f"{source}: braces or parentheses do not balance")
    cells = re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    if len(cells) != 1:
        raise ValueError(f"{source}: expected one cell, found {len(cells)}")
    spans = groups(text, DROPPED_GROUP)
    if not spans:
        raise ValueError(f"{source}: no {DROPPED_GROUP} group, so this is not the view that the check double-counts")

    pieces = []
    last = 0
    for start, end in spans:
        pieces.append(text[last:start])
        last = end
    pieces.append(text[last:])
    result = "".join(pieces)

    # CHECKS ON THE COPY
    if DROPPED_GROUP in result or not balanced(result):
        raise ValueError(f"{source}: the copy still holds {DROPPED_GROUP} or lost its balance")
    leakage = re.findall(r"^\s*cell_leakage_power\s*:\s*([0-9.eE+-]+)", text, re.M)
    if not leakage or re.findall(r"^\s*cell_leakage_power\s*:\s*([0-9.eE+-]+)", result, re.M) != leakage:
        raise ValueError(f"{source}: no cell_leakage_power to keep")
    return result, cells[0], len(spans), leakage[0]


def main():
    parser = argparse.ArgumentParser(
        description="Write copies of the SRAM Liberty views without their internal-power tables, for the power check")
    parser.add_argument("output", help="folder for the copies, under build/")
    parser.add_argument("--lib", action="append", type=Path,
                        help="Liberty view to copy (default: the kit's fakeram_256x64 and fakeram_256x128)")
    args = parser.parse_args()

    copies = []
    for source in args.lib or kit_libraries():
        try:
            text = source.read_text()
            copies.append((source, *strip_power(text, source)))
        except (OSError, ValueError) as error:
            print(f"FAIL sram_power_lib: {error}")
            sys.exit(1)

    # WRITE
    # Every view is checked before any is written, so a failed run leaves
    # no mixed set behind.
    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    for source, text, cell, count, leakage in copies:
        target = output / source.name
        partial = target.with_name(target.name + ".partial")
        partial.write_text(text)
        partial.replace(target)
        print(f"PASS sram_power_lib {cell}: {count} {DROPPED_GROUP} groups taken out, "
              f"cell_leakage_power {leakage} kept, {target}")


if __name__ == "__main__":
    main()
