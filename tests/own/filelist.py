#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

# Kit cells that the RTL instantiates, and the SRAM views, for RTL runs
CELL_MODELS = [
    "tests/unit/bank/ICGx1_ASAP7_75t_L.sv",
    "tests/unit/top/AO22x2_ASAP7_75t_L.sv",
    "models/fakeram_256x64.sv",
    "models/fakeram_256x128.sv",
]


def main():
    parser = argparse.ArgumentParser(
        description="Write a simulator argument file for the top level from its design list")
    parser.add_argument("--design", default="designs/tinamou_stb.json")
    parser.add_argument("--no-bench", action="store_true", help="leave out the design's own bench")
    parser.add_argument("--replace", action="append", default=[], metavar="OLD=NEW",
                        help="take NEW in place of the RTL file OLD")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--output", required=True)
    parser.add_argument("extra", nargs="*", help="more source files, after the design")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    replace = dict(item.split("=", 1) for item in args.replace)
    unused = set(replace) - set(design["files"])
    if unused:
        sys.exit(f"filelist: {', '.join(sorted(unused))} not in {args.design}")

    lines = [f"+incdir+{folder}" for folder in design.get("inc", [])]
    lines += [f"+define+{item}" for item in args.define]
    lines += CELL_MODELS
    lines += [replace.get(name, name) for name in design["files"]]
    if not args.no_bench:
        bench = design["bench"]
        lines += [f"+incdir+{folder}" for folder in bench.get("inc", [])]
        lines += bench["files"]
    lines += args.extra

    missing = [line for line in lines if not line.startswith("+") and not Path(line).is_file()]
    if missing:
        sys.exit(f"filelist: missing {', '.join(missing)}")
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
