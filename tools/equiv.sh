#!/bin/bash
# tools/equiv.sh LEVEL THREADS [DATABASE FOLDER]: proves build/synth/LEVEL/LEVEL.v, or the
# netlist of a layout database written into FOLDER, equal to the RTL
set -euo pipefail
level=$1
threads=${2:-4}
database=${3:-}
folder=${4:-}

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real output folder with its inputs one folder below.
synth=$(realpath "build/synth/$level")
if [ -z "$database" ]; then
    run=$synth
else
    if [ -z "$folder" ] || [ ! -f "$database" ]; then
        echo "equiv.sh: give an existing layout database and an output folder" >&2
        exit 4
    fi
    mkdir -p "$folder"
    run=$(realpath "$folder")
fi
rm -rf "$run/equiv"
mkdir -p "$run/equiv"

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

# NETLIST
# A layout netlist has its chains stitched, so the proof holds scan_en and
# test_mode at 0, as the function check does, and leaves scan_out out of
# both sides, since the RTL ties it low. The checker finds no partner for
# the lockup latches and then gives no answer, so the copy ties every scan
# flop's SI low. That is unseen while scan_en is 0, and a flop whose scan
# enable is stitched to a wrong net still shows as a difference. Cells
# without signal pins (taps, fill, decap) are left out.
removed=()
constants=""
hints="['stages']"
if [ -z "$database" ]; then
    cp "$run/$level.v" "$run/equiv/$level.v"
else
    cat > "$run/write_netlist.tcl" <<TCL
read_db [file normalize {$database}]
set block [ord::get_db_block]
foreach bterm [\$block getBTerms] {
    if {[string match {scan_out*} [\$bterm getName]]} { odb::dbBTerm_destroy \$bterm }
}
set tie [odb::dbInst_create \$block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] equiv_scan_tie]
set low [odb::dbNet_create \$block equiv_scan_low]
[\$tie findITerm L] connect \$low
foreach inst [\$block getInsts] {
    if {[string match {SDFH*} [[\$inst getMaster] getName]]} {
        set scan_pin [\$inst findITerm SI]
        \$scan_pin disconnect
        \$scan_pin connect \$low
    }
}
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [\$lib getMasters] {
        set signals 0
        foreach mterm [\$master getMTerms] {
            if {[\$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {\$signals == 0} { lappend physical [\$master getName] }
    }
}
write_verilog -remove_cells \$physical {$run/equiv/$level.v}
TCL
    nice laypnr -no_init -no_splash -exit -threads "$threads" -log "$run/write_netlist.log" \
        "$run/write_netlist.tcl" > /dev/null
    removed=(--remove-port scan_out)
    constants="constants: {scan_en: 0, test_mode: 0}"
    hints="['$synth/stages']"
fi

# REFERENCE
mapfile -t sources < "$synth/sources.f"
gatesyn ref --top "$level" $(printf -- '--lib %s ' "${libs[@]}") "${boxes[@]}" "${removed[@]}" -I rtl/common \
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
hints: $hints
threads: $threads
budget_wall_s: ${EQUIV_BUDGET_S:-1800}
report_json: 'equiv/report.json'
$constants
$rules
JOB

# PROOF
# Only exit 0 is a proof. Undecided (2) and a run past its budget fail too.
cd "$run"
eqcheck --config equiv.yaml
