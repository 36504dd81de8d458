#!/bin/bash
# ------------------------------------------------------------------------------------------------
# run_partial_store.sh : build and run the partial store testbench with Verilator
# ------------------------------------------------------------------------------------------------
# Usage: tb/lane/run_partial_store.sh [plusargs...], e.g. +rounds=3 +seed=2
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/lane}
obj=$build/obj_partial_store
mkdir -p "$build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --top-module tb_partial_store \
  --Mdir "$obj" -o tb_partial_store "$root/rtl/surf_pkg.sv" "$root/rtl/sched_pkg.sv" \
  "$root/rtl/partial_store.sv" "$root/tb/lane/tb_partial_store.sv" \
  > "$build/verilator_partial_store.log" 2>&1 \
  || { tail -40 "$build/verilator_partial_store.log"; echo "0 passed, 1 failed"; exit 1; }
"$obj/tb_partial_store" "$@" | tee "$build/run_partial_store.log"
# The run passes only when its last summary line reports no failed check
grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run_partial_store.log" | tail -n 1 \
  | grep -q ' 0 failed$'
