#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).parent))
import simrun  # noqa: E402

TOLERANCE = 0.01

# The broken copy reads BUILD as nine operators whatever the build, so the
# bench expects the full rate and the count check must fail.
BROKEN_FILE = "rtl/top/stb_ctrl.sv"
BROKEN_LINE = "WORD_BUILD: read_value = 32'(DERIV_OPS);"
BROKEN_TEXT = "WORD_BUILD: read_value = 32'd9;"


def make_broken(folder):
    source = Path(BROKEN_FILE).read_text()
    if source.count(BROKEN_LINE) != 1:
        raise SystemExit(f"FAIL deriv_ops broken: the BUILD read is not found exactly once in {BROKEN_FILE}")
    copy = folder / Path(BROKEN_FILE).name
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(source.replace(BROKEN_LINE, BROKEN_TEXT))
    return copy


def check(ops, test, text, code, seconds):
    """Return the failures of one run; print its figures."""
    failures = []
    lines = text.rstrip().splitlines()
    if code == -1:
        failures.append(f"timed out after {seconds:.0f} s")
    elif code != 0:
        failures.append(f"simulator exit {code}")
    if not lines or lines[-1].strip() != "BENCH PASS":
        failures.append("no 'BENCH PASS' as last line")

    build = re.search(r"^FIGURE deriv_ops (\d+)", text, re.M)
    if test == "workload":
        figure = re.search(r"^FIGURE updates_per_cycle ([0-9.eE+-]+)", text, re.M)
        expected = 2 * ops / 9
        if not build or int(build.group(1)) != ops:
            failures.append(f"BUILD gives {build.group(1) if build else 'nothing'}, not {ops}")
        if not figure:
            failures.append("no updates_per_cycle figure")
        else:
            value = float(figure.group(1))
            error = value / expected - 1
            print(f"  deriv_ops {ops} workload: updates_per_cycle {value:.4f}, "
                  f"expected 2 x {ops} / 9 = {expected:.4f}, off by {100 * error:+.2f}%")
            if abs(error) > TOLERANCE:
                failures.append(f"updates_per_cycle {value:.4f} not within 1% of {expected:.4f}")
    return failures


def main():
    parser = argparse.ArgumentParser(
        description="Smoke and workload runs of the top-level bench at other operator counts")
    parser.add_argument("ops", type=int, nargs="+", help="DERIV_OPS values, 3 to 9")
    parser.add_argument("--tests", default="smoke,workload")
    parser.add_argument("--out", default="build/h_own/deriv_ops")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--timeout", type=float, default=1800)
    parser.add_argument("--broken", action="store_true",
                        help="run on a copy whose BUILD register ignores the count, where the check must fail")
    args = parser.parse_args()
    sim = simrun.simulator()

    failed = 0
    caught = []
    for ops in args.ops:
        folder = Path(args.out) / ("broken" if args.broken else "") / f"ops{ops}"
        filelist = folder / "files.f"
        replace = ["--replace", f"{BROKEN_FILE}={make_broken(folder)}"] if args.broken else []
        status = simrun.subprocess.run([sys.executable, str(Path(__file__).parent / "filelist.py"), *replace,
                                        "--define", f"STB_DERIV_OPS={ops}", "--output", str(filelist)])
        for test in args.tests.split(","):
            if status.returncode != 0:
                print(f"FAIL deriv_ops {ops} {test}: no file list")
                failed += 1
                continue
            command = sim + ["-f", str(filelist), "--top", "tinamou_stb_tb", "--seed", args.seed, f"+test={test}"]
            code, text, seconds = simrun.run(command, folder / f"{test}.log", args.timeout)
            failures = check(ops, test, text, code, seconds)
            if failures:
                failed += 1
                caught += [failure for failure in failures if failure.startswith("BUILD gives")]
                print(f"FAIL deriv_ops {ops} {test} ({seconds:.0f} s): {'; '.join(failures)}")
                print(simrun.tail(text))
            else:
                print(f"PASS deriv_ops {ops} {test} ({seconds:.0f} s)")

    if args.broken:
        if caught:
            print(f"PASS deriv_ops broken: the check fails on the broken copy ({caught[0]})")
            sys.exit(0)
        print("FAIL deriv_ops broken: the check did not flag the BUILD count on the broken copy")
        sys.exit(1)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
