#!/bin/bash
# tools/equiv.sh LEVEL THREADS: proves build/synth/LEVEL/LEVEL.v equal to the RTL
set -euo pipefail
level=$1
threads=${2:-4}

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real synthesis folder with its inputs one folder below.
run=$(realpath "build/synth/$level")
mkdir -p "$run/equiv"
cp "$run/$level.v" "$run/equiv/$level.v"

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT SLVT; do
    for group in INVBUF SIMPLE AO OA; do
        libs+=($(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz | head -1))
    done
    libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libs+=("$lib_dir/fakeram_256x64.lib" "$lib_dir/fakeram_256x128.lib")

boxes=()
clocks="['clk']"
resets="{rst_n: 0}"
rules=""
if [ "$level" = stb_stream ]; then
    resets="{rst_n: 0, hard_rst_n: 0}"
fi
if [ "$level" = tinamou_stb ]; then
    boxes=(--blackbox stb_bank --blackbox stb_stream)
    rules="control_rule: off"
fi

# REFERENCE
mapfile -t sources < "$run/sources.f"
gatesyn ref --top "$level" $(printf -- '--lib %s ' "${libs[@]}") "${boxes[@]}" -I rtl/common \
    --threads "$threads" --findings "$run/equiv/findings.txt" -o "$run/equiv/ref.v" "${sources[@]}"

# JOB
library_list=$(printf "'%s', " "${libs[@]}")
cat > "$run/equiv.yaml" <<JOB
input_paths:
  - ['equiv/ref.v', 'equiv/ref.v.boxes']
  - ['equiv/$level.v', 'equiv/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${library_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: $clocks
reset: $resets
reset_cycles: 16
unset_registers: chosen_after_reset
hints: ['stages']
threads: $threads
budget_wall_s: 1800
report_json: 'equiv/report.json'
$rules
JOB

# PROOF
cd "$run"
eqcheck --config equiv.yaml
