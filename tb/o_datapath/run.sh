#!/usr/bin/env bash
# ------------------------------------------------------------------------------------------------
# run.sh : O datapath testbench, vectors, builds, runs and planted faults
# ------------------------------------------------------------------------------------------------
# Usage: tb/o_datapath/run.sh [--seed N] [--keypoints K] [--no-sweep]
# Exits non-zero on a vector or build error, a failed check, a missing summary line, or a
# planted fault that the testbench does not report. Planted faults: one expected angle, stripe
# values with bit 15 and bit 0 flipped, and wrong keypoint time and idle latency figures.

set -uo pipefail
cd "$(dirname "$0")/../.."

seed=1
keypoints=800
sweep=1
while [ $# -gt 0 ]; do
  case "$1" in
    --seed)      seed="$2"; shift 2 ;;
    --keypoints) keypoints="$2"; shift 2 ;;
    --no-sweep)  sweep=0; shift ;;
    *)           echo "unknown option $1"; exit 2 ;;
  esac
done

build=build/test_o2
mkdir -p "$build"
status=0
units=$(ls rtl/atan2_cordic.sv rtl/orient_*.sv rtl/o_*.sv | grep -v '_pkg\.sv$' | tr '\n' ' ')
rtl="rtl/surf_pkg.sv rtl/orient_pkg.sv $units"
md5sum $rtl tb/o_datapath/tb_o_datapath.sv tb/o_datapath/make_vectors.py > "$build/sources.md5"

# ------------------------------------------------------------------------------------------------
# Vectors and simulators
# ------------------------------------------------------------------------------------------------
vectors() {
  if ! python3 tb/o_datapath/make_vectors.py --out "$build/$1" "${@:2}"; then
    echo "vectors $1 failed"
    exit 1
  fi
}

simulator() {
  local lines=$1
  verilator --binary --timing --timescale 1ns/100ps -j 2 -Wall -Wno-UNUSEDPARAM \
    --top-module tb_o_datapath -GFRAME_LINES="$lines" --Mdir "$build/obj$lines" -o sim \
    $rtl tb/o_datapath/tb_o_datapath.sv > "$build/verilate$lines.log" 2>&1
  if [ $? -ne 0 ]; then
    grep -E '^%' "$build/verilate$lines.log" | head -20
    echo "build of FRAME_LINES $lines failed"
    exit 1
  fi
}

# run NAME EXPECT LINES VECTORS ARGS...: EXPECT is pass, or fail when a planted fault must add
# failed checks to those of the clean run of the same vectors
declare -A clean_failed
run() {
  local name=$1 expect=$2 lines=$3 plan=$4
  local log="$build/$name.log"
  timeout 600 "$build/obj$lines/sim" +vectors="$build/$plan" +seed="$seed" "${@:5}" > "$log" 2>&1
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ -z "$summary" ]; then
    echo "$name: no summary line, see $log"
    status=1
    return
  fi
  local passed=${summary%% passed*}
  local failed=${summary#*, }
  failed=${failed%% failed}
  if [ "$expect" = pass ]; then
    if [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then status=1; fi
    clean_failed[$plan]=$failed
    echo "$name: $summary"
  elif [ "$failed" -le "${clean_failed[$plan]:-0}" ]; then
    echo "$name: planted fault not reported ($summary, clean run ${clean_failed[$plan]:-0} failed)"
    status=1
  else
    echo "$name: planted fault reported ($summary, clean run ${clean_failed[$plan]:-0} failed)"
    grep -m 3 '^FAIL' "$log"
  fi
}

report='^(timed|latency|results checked|rows done|jobs in flight|jobs taken|reset [0-9]'
report+='|rule|case|half|plan |phase [0-9]+: [0-9]+ results)'

vectors main64 --plan main --frame-lines 64 --seed "$seed"
grep -E '^(FRAME_LINES|known|near-tie|beat)' "$build/main64/summary.txt"
simulator 64
run main64 pass 64 main64
grep -E "$report" "$build/main64.log"
grep '^FAIL' "$build/main64.log" | head -40

# Planted faults: one expected angle, a stripe value in bit 15 and in bit 0 (the top and bottom
# bits the stripe keeps), and the two timing figures
fault_job=$(awk '$1 == "job" {print $2}' "$build/main64/faults.txt")
mapfile -t fault_writes < <(awk '$1 == "write" {print $2, $3, $4}' "$build/main64/faults.txt")
if [ -z "$fault_job" ] || [ "${#fault_writes[@]}" -ne 2 ]; then
  echo "faults.txt lacks a planted fault"
  status=1
else
  run fault_expected fail 64 main64 +corrupt_expected="$fault_job"
  for entry in "${fault_writes[@]}"; do
    read -r fault_write fault_value fault_bit <<< "$entry"
    run "fault_write_bit$fault_bit" fail 64 main64 +corrupt_write="$fault_write" \
      +corrupt_value="$fault_value" +corrupt_bit="$fault_bit"
  done
fi
run fault_keypoint_time fail 64 main64 +keypoint_cycles=326
run fault_latency_base fail 64 main64 +latency_base=552

if [ "$sweep" -eq 1 ]; then
  vectors sweep480 --plan sweep --frame-lines 480 --seed "$seed" --keypoints "$keypoints"
  grep -E '^(FRAME_LINES|sweep)' "$build/sweep480/summary.txt"
  simulator 480
  run sweep480 pass 480 sweep480
  grep -E '^(latency|results checked|rows done|jobs in flight)' "$build/sweep480.log"
  grep -E '^case .*(edge,|corner of|blocks|wrap)' "$build/sweep480.log"
  grep '^FAIL' "$build/sweep480.log" | head -20
fi

exit $status
