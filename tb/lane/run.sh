#!/bin/bash
# ------------------------------------------------------------------------------------------------
# run.sh : build and run the lane testbench with Verilator
# ------------------------------------------------------------------------------------------------
# Usage: tb/lane/run.sh [--lines L] [--keypoints K] [--jobs J] [--layout NAME] [--seed S]
#                       [--standin DIR] [-- plusargs...]
# The datapaths are taken from rtl/, or from behavioural stand-ins in DIR with --standin.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
lines=64; keypoints=24; jobs=2; layout=mixed; seed=1; standin=
while [[ $# -gt 0 ]]; do
  case $1 in
    --lines) lines=$2; shift 2 ;;
    --keypoints) keypoints=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --layout) layout=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --standin) standin=$2; shift 2 ;;
    --) shift; break ;;
    *) echo "unknown option $1"; exit 2 ;;
  esac
done
build=${BUILD_DIR:-$root/build/lane}
vectors=$build/vectors_${lines}_${keypoints}_${jobs}_${layout}_${seed}
python3 "$root/tb/lane/make_vectors.py" --out "$vectors" --lines "$lines" \
  --keypoints "$keypoints" --jobs "$jobs" --layout "$layout" --seed "$seed"

rtl=("$root/rtl/surf_pkg.sv" "$root/rtl/sched_pkg.sv" "$root/rtl/sched_dual_ram.sv"
     "$root/rtl/sched_trig_table.sv" "$root/rtl/sched_components.sv" "$root/rtl/sched_o_stage.sv"
     "$root/rtl/sched_d_stage.sv"
     "$root/rtl/cell_scheduler.sv" "$root/rtl/stripe_builder.sv" "$root/rtl/partial_store.sv"
     "$root/rtl/norm_rsqrt_table.sv" "$root/rtl/normalizer.sv" "$root/rtl/surf_lane.sv")
defines=()
includes=()
if [[ -n $standin ]]; then
  rtl+=("$standin/o_datapath.sv" "$standin/d_datapath.sv")
  includes=("-I$standin")
  defines=("+define+STANDIN")
else
  rtl=("$root/rtl/surf_pkg.sv" $(ls "$root"/rtl/*_pkg.sv | grep -v surf_pkg) "${rtl[@]}")
  for file in "$root"/rtl/d_*.sv "$root"/rtl/o_*.sv "$root"/rtl/orient_*.sv \
              "$root"/rtl/atan2_cordic.sv; do
    [[ -f $file ]] && rtl+=("$file")
  done
  # Simulation models of the slice cells that the D sample pipes instantiate
  rtl+=("$root/tb/prims/PFUMX.sv" "$root/tb/prims/L6MUX21.sv" "$root/tb/prims/CCU2C.sv")
fi
mapfile -t rtl < <(printf '%s\n' "${rtl[@]}" | awk '!seen[$0]++')
obj=$build/obj_${lines}${standin:+_standin}
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --top-module tb_surf_lane \
  -GFRAME_LINES="$lines" "${defines[@]}" "${includes[@]}" --Mdir "$obj" -o tb_surf_lane \
  "${rtl[@]}" "$root/tb/lane/tb_surf_lane.sv" > "$build/verilator_$lines.log" 2>&1 \
  || { tail -40 "$build/verilator_$lines.log"; echo "0 passed, 1 failed"; exit 1; }
log="$build/run_${lines}_${keypoints}_${jobs}_${layout}_${seed}.log"
"$obj/tb_surf_lane" +vectors="$vectors" +jobs="$jobs" +seed="$seed" "$@" | tee "$log"
# The run passes only when its last summary line reports no failed check
grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 | grep -q ' 0 failed$'
