#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

BENCH_TOP = "tinamou_stb_tb"
BENCH_FILES = ["tb/tinamou_stb_tb.sv"]
BENCH_DATA = ["tests/cases"]
BENCH_SECONDS = 40
BENCH_RUNS = [
    "+test=smoke",
    "+test=exponents",
    "+test=stagger",
    "+test=materials",
    "+test=backpressure +seed=1",
    "+test=hard_reset",
    "+test=soft_reset",
    "+test=registers",
    "+test=workload",
    "+test=saturation",
    "+test=reset_random +seed=1",
    "+test=round_corner",
]
MACROS = ["fakeram_256x64", "fakeram_256x128"]


def rtl(folder):
    files = sorted(p.relative_to(ROOT).as_posix() for p in (ROOT / "rtl" / folder).glob("*.sv"))
    if folder == "common":
        package = "rtl/common/stb_pkg.sv"
        files = [package] + [f for f in files if f != package]
    return files


def design(top, files, bench_files, reset, more_resets, macros, instance=None, goal=None):
    bench = {
        "top": BENCH_TOP,
        "files": bench_files + BENCH_FILES,
        "inc": [],
        "data": BENCH_DATA,
        "seconds": BENCH_SECONDS,
        "plusargs": BENCH_RUNS,
    }
    if instance:
        bench["instance"] = instance
    entry = {
        "top": top,
        "files": files,
        "inc": ["rtl/common"],
        "clocks": [{"port": "clk", "period_ns": 0.709, "target_ns": 0.709}],
        "reset": reset,
        "bench": bench,
        "spec": "doc/specification.rst",
        "model": "model/stb_model.py",
        "macros": macros,
        "platform": "asap7",
        "flow": {"config": "Makefile", "sdc": [f"constraints/{top}.func.sdc"]},
        "goal": {"figure": goal, "claimed": None} if goal else None,
        "lineage": {"kind": "own", "documents": []},
    }
    if more_resets:
        entry["more_resets"] = more_resets
    return entry


def designs():
    common, bank, stream, top = rtl("common"), rtl("bank"), rtl("stream"), rtl("top")
    hard = {"port": "rst_n", "active": "low", "sync": False}
    synchronous = {"port": "rst_n", "active": "low", "sync": True}
    packet = [{"port": "hard_rst_n", "active": "low", "sync": True}]
    return {
        "tinamou_stb": design("tinamou_stb", common + bank + stream + top, [], hard, None, MACROS + ["stb_bank", "stb_stream"], goal="updates_per_cycle_at_nine_operators"),
        "stb_bank": design("stb_bank", common + bank, stream + top, synchronous, None, MACROS, "dut.u_bank0"),
        "stb_stream": design("stb_stream", common + stream, bank + top, synchronous, packet, MACROS, "dut.u_stream"),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    stale = []
    for name, entry in designs().items():
        path = ROOT / "designs" / f"{name}.json"
        text = json.dumps(entry, indent=2) + "\n"
        if args.check:
            if not path.exists() or path.read_text() != text:
                stale.append(path.relative_to(ROOT).as_posix())
        else:
            path.write_text(text)
    for path in stale:
        print(f"FAIL {path} does not list the RTL as it stands (run scripts/design_lists.py)")
    if args.check and not stale:
        print("PASS design lists match the RTL")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
