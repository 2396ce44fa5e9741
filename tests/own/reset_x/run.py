#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).parent.parent))
import simrun  # noqa: E402

HERE = Path(__file__).parent
BENCH = HERE / "tb_reset_x.sv"

# The broken copy loses the reset of the write response valid, which then
# stays unknown from power-up.
BROKEN_FILE = "rtl/top/stb_ctrl.sv"
BROKEN_LINE = "      s_axil_bvalid <= 1'b0;\n"


def make_broken(folder):
    source = Path(BROKEN_FILE).read_text()
    if source.count(BROKEN_LINE) != 1:
        raise SystemExit(f"FAIL reset_x broken: the reset line is not found exactly once in {BROKEN_FILE}")
    copy = folder / Path(BROKEN_FILE).name
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(source.replace(BROKEN_LINE, ""))
    return copy


def main():
    parser = argparse.ArgumentParser(
        description="Four-state reset run of the top, and the same run on a copy broken on purpose")
    parser.add_argument("--out", default="build/h_own/reset_x")
    parser.add_argument("--broken", action="store_true", help="run on the broken copy, where the check must fail")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--timeout", type=float, default=1200)
    args = parser.parse_args()
    sim = simrun.simulator()

    folder = Path(args.out) / ("broken" if args.broken else "design")
    replace = []
    if args.broken:
        replace = ["--replace", f"{BROKEN_FILE}={make_broken(folder)}"]
    filelist = folder / "files.f"
    status = subprocess.run([sys.executable, str(HERE.parent / "filelist.py"), "--no-bench", *replace,
                             "--output", str(filelist), str(BENCH)])
    if status.returncode != 0:
        print("FAIL reset_x: no file list")
        sys.exit(1)

    command = sim + ["-f", str(filelist), "--top", "tb_reset_x", "--seed", args.seed]
    code, text, seconds = simrun.run(command, folder / "sim.log", args.timeout)
    verdicts = re.findall(r"^(PASS|FAIL) reset_x.*$", text, re.M)
    for line in re.findall(r"^(?:PASS|FAIL|FIGURE) reset_x.*$", text, re.M):
        print(line)
    failed = code != 0 or not verdicts or "FAIL" in verdicts
    if code == -1:
        print(f"FAIL reset_x: timed out after {seconds:.0f} s")
    elif code != 0 and not verdicts:
        print(f"FAIL reset_x: simulator exit {code}")
        print(simrun.tail(text))

    if args.broken:
        if failed and re.search(r"^FAIL reset_x control outputs unknown.*s_axil_bvalid", text, re.M):
            print(f"PASS reset_x broken: the check fails on the broken copy ({seconds:.0f} s)")
            sys.exit(0)
        print(f"FAIL reset_x broken: the check did not flag s_axil_bvalid on the broken copy ({seconds:.0f} s)")
        sys.exit(1)
    print(f"{'FAIL' if failed else 'PASS'} reset_x ({seconds:.0f} s)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
