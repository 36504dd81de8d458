#!/bin/bash
# ------------------------------------------------------------------------------------------------
# run_builder.sh : build and run the stripe builder testbench with Verilator
# ------------------------------------------------------------------------------------------------
# Usage: tb/lane/run_builder.sh [plusargs...], e.g. +runs=200 +seed=3
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/lane}
obj=$build/obj_builder
mkdir -p "$build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --top-module tb_stripe_builder \
  --Mdir "$obj" -o tb_stripe_builder "$root/rtl/surf_pkg.sv" "$root/rtl/sched_pkg.sv" \
  "$root/rtl/stripe_builder.sv" "$root/tb/lane/tb_stripe_builder.sv" \
  > "$build/verilator_builder.log" 2>&1 \
  || { tail -40 "$build/verilator_builder.log"; echo "0 passed, 1 failed"; exit 1; }
"$obj/tb_stripe_builder" "$@" | tee "$build/run_builder.log"
# The run passes only when its last summary line reports no failed check
grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run_builder.log" | tail -n 1 | grep -q ' 0 failed$'
