#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

usage() {
  cat <<EOF
usage: tests/bench/run.sh [-m verilator|fourstate|both] [-o DIR] [-j JOBS] [-c CASES] [RUN ...]

Builds the top-level testbench and runs it once per entry of the bench's
plusargs list in designs/tinamou_stb.json, or once per RUN given (such as
"+test=smoke" or "+test=backpressure +seed=3"). +period_ns is added from the
design's clock. A run with "+random_start=N" starts the design from random
register contents drawn with seed N. The script fails if any run fails.

  -m   simulator: verilator (two-state), fourstate, or both (default)
  -o   output folder (default build/h_tb/bench)
  -j   runs at a time (default 1)
  -c   folder of the cases (default tests/cases)

Environment:
  VERILATOR      Verilator command (default verilator)
  FOURSTATE_SIM  four-state simulator command that takes -f FILES, --top TOP,
                 --seed N and plusargs, and compiles and runs in one go
  SEED           seed of the four-state simulator (default 1)
  FOURSTATE_RANDOM
                 options of the four-state simulator for a random start of
                 the design, with SEED standing for N (needed by runs with
                 +random_start=N)
EOF
}

mode=both
out=build/h_tb/bench
jobs=1
cases=
while getopts "m:o:j:c:h" option; do
  case "$option" in
    m) mode=$OPTARG ;;
    o) out=$OPTARG ;;
    j) jobs=$OPTARG ;;
    c) cases=$OPTARG ;;
    *) usage; exit 2 ;;
  esac
done
shift $((OPTIND - 1))

verilator_cmd=${VERILATOR:-verilator}
fourstate_cmd=${FOURSTATE_SIM:-}
fourstate_random=${FOURSTATE_RANDOM:-}
seed=${SEED:-1}
design=designs/tinamou_stb.json

if [[ "$mode" != verilator && -z "$fourstate_cmd" ]]; then
  echo "FOURSTATE_SIM is not set; the four-state runs need it (see tools/)" >&2
  exit 2
fi

# RUNS AND CLOCK
period=$(python3 -c "import json; print(json.load(open('$design'))['clocks'][0]['period_ns'])")
if [[ $# -gt 0 ]]; then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c "import json; print('\n'.join(json.load(open('$design'))['bench']['plusargs']))")
fi
if [[ "$mode" != verilator && -z "$fourstate_random" && "${runs[*]}" == *+random_start=* ]]; then
  echo "FOURSTATE_RANDOM is not set; runs with +random_start need it (see tools/)" >&2
  exit 2
fi
extra=()
if [[ -n "$cases" ]]; then
  extra=("+cases=$cases")
fi

# SOURCES
mkdir -p "$out"
files=$out/files.f
{
  echo rtl/common/stb_pkg.sv
  for folder in common bank stream top; do
    for source in $(ls rtl/$folder/*.sv | sort); do
      [[ "$source" == rtl/common/stb_pkg.sv ]] || echo "$source"
    done
  done
  echo models/fakeram_256x64.sv
  echo models/fakeram_256x128.sv
  echo tb/kit_cells.sv
  echo tb/tinamou_stb_tb.sv
} > "$files"

run_name() {
  echo "$1" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9=,_]/_/g'
}

# Judges one log: the last line must be BENCH PASS, with no failure before it.
# Lines that start with '- ' are the simulator's own report after $finish.
judge() {
  local log=$1 status=$2
  [[ "$status" -eq 0 ]] || return 1
  [[ "$(grep -v '^- ' "$log" | tail -n 1)" == "BENCH PASS" ]] || return 1
  ! grep -q -E 'BENCH FAIL|^%Error|^%Fatal|Assertion failed|^Error' "$log"
}

declare -A result
declare -A seconds

# Random register contents at the start, for a run that asks for them.
random_start() {
  local simulator=$1 plusargs=$2 draw
  [[ "$plusargs" =~ \+random_start=([0-9]+) ]] || return 0
  draw=${BASH_REMATCH[1]}
  if [[ "$simulator" == verilator ]]; then
    echo "+verilator+rand+reset+2 +verilator+seed+$draw"
  else
    echo "${fourstate_random//SEED/$draw}"
  fi
}

run_one() {
  local simulator=$1 plusargs=$2 name log start status start_state
  name=$(run_name "$plusargs")
  log=$out/$simulator/$name.log
  start_state=$(random_start "$simulator" "$plusargs")
  start=$(date +%s.%N)
  if [[ "$simulator" == verilator ]]; then
    # shellcheck disable=SC2086
    nice "$out/verilator/bench" $plusargs $start_state "${extra[@]}" +period_ns="$period" > "$log" 2>&1
  else
    # shellcheck disable=SC2086
    nice $fourstate_cmd $start_state -f "$files" --top tinamou_stb_tb --seed "$seed" $plusargs "${extra[@]}" \
      +period_ns="$period" > "$log" 2>&1
  fi
  status=$?
  echo "$(date +%s.%N) $start" | awk '{ printf "%.1f\n", $1 - $2 }' > "$log.seconds"
  if judge "$log" "$status"; then
    echo PASS > "$log.result"
  else
    echo FAIL > "$log.result"
  fi
}

run_all() {
  local simulator=$1 plusargs name
  mkdir -p "$out/$simulator"
  for plusargs in "${runs[@]}"; do
    run_one "$simulator" "$plusargs" &
    while [[ $(jobs -rp | wc -l) -ge $jobs ]]; do
      wait -n
    done
  done
  wait
  for plusargs in "${runs[@]}"; do
    name=$(run_name "$plusargs")
    result[$simulator,$name]=$(cat "$out/$simulator/$name.log.result")
    seconds[$simulator,$name]=$(cat "$out/$simulator/$name.log.seconds")
  done
}

# TWO-STATE BUILD AND RUNS
simulators=()
if [[ "$mode" == verilator || "$mode" == both ]]; then
  mkdir -p "$out/verilator"
  echo "building the bench in $out/verilator"
  if ! nice $verilator_cmd --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
      --top-module tinamou_stb_tb -Mdir "$out/verilator" -o bench -f "$files" \
      > "$out/verilator/build.log" 2>&1; then
    tail -n 30 "$out/verilator/build.log"
    echo "BENCH BUILD FAILED"
    exit 1
  fi
  simulators+=(verilator)
  run_all verilator
fi

# FOUR-STATE RUNS
if [[ "$mode" == fourstate || "$mode" == both ]]; then
  simulators+=(fourstate)
  run_all fourstate
fi

# SUMMARY
failed=0
printf '%-32s' run
for simulator in "${simulators[@]}"; do
  printf '  %-18s' "$simulator"
done
echo
for plusargs in "${runs[@]}"; do
  name=$(run_name "$plusargs")
  printf '%-32s' "$name"
  for simulator in "${simulators[@]}"; do
    printf '  %-4s %8s s     ' "${result[$simulator,$name]}" "${seconds[$simulator,$name]}"
    [[ "${result[$simulator,$name]}" == PASS ]] || failed=1
  done
  echo
done
for simulator in "${simulators[@]}"; do
  total=0
  for plusargs in "${runs[@]}"; do
    total=$(echo "$total ${seconds[$simulator,$(run_name "$plusargs")]}" | awk '{ print $1 + $2 }')
  done
  echo "$simulator: $total s in all runs"
done
if [[ $failed -ne 0 ]]; then
  echo "BENCH RUNS FAILED"
  exit 1
fi
echo "BENCH RUNS PASSED"
