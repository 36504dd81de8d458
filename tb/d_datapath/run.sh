#!/usr/bin/env bash
# ------------------------------------------------------------------------------------------------
# run.sh : D datapath testbench, vectors, builds, runs and planted faults
# ------------------------------------------------------------------------------------------------
# Usage: tb/d_datapath/run.sh [--seed N] [--keypoints K] [--no-edges]
# Exits non-zero on a build error, a failed check, a missing summary line, or a planted fault
# that the testbench does not report.

set -uo pipefail
cd "$(dirname "$0")/../.."

seed=1
keypoints=800
edges=1
while [ $# -gt 0 ]; do
  case "$1" in
    --seed)      seed="$2"; shift 2 ;;
    --keypoints) keypoints="$2"; shift 2 ;;
    --no-edges)  edges=0; shift ;;
    *)           echo "unknown option $1"; exit 2 ;;
  esac
done

build=build/test_d
mkdir -p "$build"
status=0
rtl="rtl/surf_pkg.sv rtl/d_pkg.sv $(ls rtl/d_*.sv | grep -v '^rtl/d_pkg.sv$' | tr '\n' ' ')"
# Simulation models of the slice cells that the sample pipes instantiate
prims="tb/prims/PFUMX.sv tb/prims/L6MUX21.sv tb/prims/CCU2C.sv"

# ------------------------------------------------------------------------------------------------
# Vectors and simulators
# ------------------------------------------------------------------------------------------------
vectors() {
  python3 tb/d_datapath/make_vectors.py --out "$build/$1" "${@:2}" || exit 1
}

simulator() {
  local lines=$1
  verilator --binary --timing --timescale 1ns/100ps -j 2 -Wall -Wno-UNUSEDPARAM \
    --top-module tb_d_datapath -GFRAME_LINES="$lines" --Mdir "$build/obj$lines" -o sim \
    $rtl $prims tb/d_datapath/tb_d_datapath.sv > "$build/verilate$lines.log" 2>&1
  if [ $? -ne 0 ]; then
    grep -E '^%' "$build/verilate$lines.log" | head -20
    echo "build of FRAME_LINES $lines failed"
    exit 1
  fi
}

# run NAME EXPECT LINES VECTORS ARGS...: EXPECT is pass, or fail when a planted fault must add
# failed checks to those of the clean run
clean_failed=0
run() {
  local name=$1 expect=$2 lines=$3 plan=$4
  local log="$build/$name.log"
  "$build/obj$lines/sim" +vectors="$build/$plan" +seed="$seed" "${@:5}" > "$log" 2>&1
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
    clean_failed=$failed
    echo "$name: $summary"
  elif [ "$failed" -le "$clean_failed" ]; then
    echo "$name: planted fault not reported ($summary, clean run $clean_failed failed)"
    status=1
  else
    echo "$name: planted fault reported ($summary, clean run $clean_failed failed)"
    diff <(grep '^FAIL' "$build/main64.log" | sed 's/^FAIL edge [0-9]*: //') \
         <(grep '^FAIL' "$log" | sed 's/^FAIL edge [0-9]*: //') | grep '^>' | head -3
  fi
}

vectors main64 --plan main --frame-lines 64 --seed "$seed"
simulator 64
run main64 pass 64 main64 +coverage
report='^(corner|case|half|angle|top window|rows written|bottom edge|full rows|row_done'
report+='|after the reset|reset at|jobs passed|jobs taken|[0-9]+ jobs offered)'
grep -E "$report" "$build/main64.log"
grep '^FAIL' "$build/main64.log" | head -40

# Planted faults: one expected value, one stripe word
fault_write=$(awk '$1 == "write" {print $2}' "$build/main64/faults.txt")
fault_job=$(awk '$1 == "job" {print $2}' "$build/main64/faults.txt")
run fault_expected fail 64 main64 +corrupt_expected="$fault_job"
run fault_write fail 64 main64 +corrupt_write="$fault_write"

if [ "$edges" -eq 1 ]; then
  vectors edges480 --plan edges --frame-lines 480 --seed "$seed" --keypoints "$keypoints"
  simulator 480
  run edges480 pass 480 edges480
  grep -E '^(right-edge|bottom-right|jobs passed)' "$build/edges480.log"
  grep '^FAIL' "$build/edges480.log" | head -20
fi

exit $status
