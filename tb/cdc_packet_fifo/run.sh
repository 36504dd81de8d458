#!/bin/bash
# ------------------------------------------------------------------------------------------------
# run.sh : build and run the cdc_packet_fifo unit testbench with Verilator
# ------------------------------------------------------------------------------------------------
# Usage: tb/cdc_packet_fifo/run.sh [SEED]   (from anywhere in the repository; SEED default 1)
# Specification, section Clocks, resets and crossings (Crossings). Builds the testbench for the
# product's pixel FIFO (WIDTH 33, DEPTH_LOG2 9, PACKET_WORDS 162) and two small ones (20/4/5 and
# 20/3/4), and runs each with a slow write clock (24 MHz into 100 MHz), a write clock faster
# than the read clock (150 MHz into 100 MHz) and, for the small ones, a read clock four times
# slower than the write clock (100 MHz into 24 MHz). RTL_DIR (default rtl) and OUT (default
# build/cdc_packet_fifo) may be set in the environment; tb/cdc_packet_fifo/mutants.py uses them.
# Prints each run's lines and closes with the summed 'N passed, N failed'; a run that does not
# build, does not end with such a line or ends with failures counts as one more failure. Exit
# status 0 only when the sum ends with '0 failed'.
set -u
cd "$(dirname "$0")/../.."
R=${RTL_DIR:-rtl}
OUT=${OUT:-build/cdc_packet_fifo}
SEED=${1:-1}
mkdir -p "$OUT"
RTL="$R/cdc_reset_sync.sv $R/cdc_sync_bits.sv $R/cdc_packet_fifo.sv"
TB=tb/cdc_packet_fifo/tb_cdc_packet_fifo.sv

# name WIDTH DEPTH_LOG2 PACKET_WORDS scale, then the runs as write,read periods in ns
CONFIGS=("product 33 9 162 1 41.667,10.0 6.667,10.0"
         "small5 20 4 5 3 41.667,10.0 7.0,10.0 10.0,41.667"
         "small4 20 3 4 3 41.667,10.0 7.0,10.0 10.0,41.667")

passed=0
failed=0
for config in "${CONFIGS[@]}"; do
  read -r name width depth words scale runs <<< "$config"
  obj="$OUT/obj_$name"
  # The runs are short and the build is most of the time, so the C++ is compiled at -O1
  if ! verilator --binary --timing --timescale 1ns/1ps -j 2 -CFLAGS -O1 -Wno-fatal -Wno-lint \
      -Wno-style --top-module tb_cdc_packet_fifo -GWIDTH="$width" -GDEPTH_LOG2="$depth" \
      -GPACKET_WORDS="$words" --Mdir "$obj" -o tb_cdc_packet_fifo $RTL $TB \
      > "$OUT/verilator_$name.log" 2>&1; then
    tail -20 "$OUT/verilator_$name.log"
    echo "FAIL $name: the testbench does not build"
    failed=$((failed + 1))
    continue
  fi
  for run in $runs; do
    t_wr=${run%,*}
    t_rd=${run#*,}
    log="$OUT/${name}_${t_wr}_${t_rd}.log"
    timeout 1200 "$obj/tb_cdc_packet_fifo" +seed="$SEED" +scale="$scale" +t_wr="$t_wr" \
      +t_rd="$t_rd" > "$log" 2>&1
    grep -E '^(FAIL|cdc_packet_fifo|scenario|[0-9]+ passed)' "$log"
    last=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
    if [ -z "$last" ]; then
      echo "FAIL $name write $t_wr ns read $t_rd ns: no 'N passed, N failed' line"
      failed=$((failed + 1))
      continue
    fi
    passed=$((passed + ${last%% passed*}))
    run_failed=${last#*passed, }
    failed=$((failed + ${run_failed%% failed}))
  done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
