#!/bin/bash
# Usage: tests/unit/bank/run.sh [DERIV_OPS] [plusargs], from the repository root
set -euo pipefail
ops=${1:-9}
shift || true
out=build/unit_bank/ops$ops
mkdir -p $out
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 +define+STB_DERIV_OPS=$ops \
  --top-module stb_bank_tb -f tests/unit/bank/files.f \
  $(ls rtl/bank/*.sv | grep -v -f <(sed -n 's|^rtl/bank/||p' tests/unit/bank/files.f)) \
  -Mdir $out/obj -o tb > $out/build.log 2>&1 || { tail -20 $out/build.log; exit 1; }
$out/obj/tb "$@" | tee $out/run.log
grep -q '^PASS' $out/run.log
