#!/usr/bin/env bash
# ------------------------------------------------------------------------------------------------
# run.sh : sequential equivalence of units against their reference forms
# ------------------------------------------------------------------------------------------------
# Specification, sections Frame writer and address mapping (memory system) and Frame ring,
# Pipeline: registers that stand for a decode after another register (the frame writer's kind
# flags, the ring manager's camera match) equal that decode in every cycle. For each unit yosys
# matches every named signal of rtl/UNIT.sv against UNIT_gold.sv (equiv_make) and proves each
# match (equiv_simple -seq 5, equiv_induct -seq 5, equiv_status -assert). A mutant of each unit
# must fail the same proof. Prints one line per failed check and 'N passed, N failed'.
set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=$ROOT/build/equiv
mkdir -p "$OUT"
passed=0; failed=0
command -v yosys > /dev/null || { echo "FAIL: yosys not found"; echo "0 passed, 1 failed"; exit 1; }

prove() {  # $1 unit, $2 design file, $3 packages, $4 log name; exit status of the proof
  cat > "$OUT/$4.ys" <<YS
read_slang $3 $ROOT/tests/cases/equiv/$1_gold.sv --top $1
rename $1 gold
design -stash gold
read_slang $3 $2 --top $1
rename $1 gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
proc
memory -nomap
memory_map
async2sync
opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
YS
  timeout 900 yosys -q -l "$OUT/$4.log" "$OUT/$4.ys" > "$OUT/$4.out" 2>&1
}

check() {  # $1 unit, $2 packages, $3 sed expression of the mutant
  local unit=$1 pkgs=$2 mutation=$3
  if prove "$unit" "$ROOT/rtl/$unit.sv" "$pkgs" "$unit"; then
    if grep -q "Found [1-9][0-9]* \$equiv cells" "$OUT/$unit.log" \
       && ! grep -q "Unproven" "$OUT/$unit.log"; then
      passed=$((passed + 1))
      echo "$unit: $(grep -o "Found [0-9]* \$equiv cells" "$OUT/$unit.log" | tail -1 | cut -d' ' -f2) equivalence points proved"
    else
      echo "FAIL: $unit: proof ended without a count of proved equivalence points"
      failed=$((failed + 1))
    fi
  else
    echo "FAIL: $unit: not proved ($(grep -c Unproven "$OUT/$unit.log") unproven lines, log $OUT/$unit.log)"
    failed=$((failed + 1))
  fi
  sed "$mutation" "$ROOT/rtl/$unit.sv" > "$OUT/${unit}_mutant.sv"
  if cmp -s "$ROOT/rtl/$unit.sv" "$OUT/${unit}_mutant.sv"; then
    echo "FAIL: $unit mutant: the planted change did not apply"; failed=$((failed + 1))
  elif prove "$unit" "$OUT/${unit}_mutant.sv" "$pkgs" "${unit}_mutant"; then
    echo "FAIL: $unit mutant: proved equivalent"; failed=$((failed + 1))
  elif grep -q "Unproven" "$OUT/${unit}_mutant.log"; then
    passed=$((passed + 1))
  else
    echo "FAIL: $unit mutant: proof stopped without an unproven point (log $OUT/${unit}_mutant.log)"
    failed=$((failed + 1))
  fi
}

# frame writer: a skid data flag loaded from the START decode
check frame_writer "$ROOT/rtl/surf_pkg.sv $ROOT/rtl/mem_pkg.sv" \
  's/      skid_data_q   <= next_data;/      skid_data_q   <= next_start;/'
# ring manager: the camera match taken from the event's camera one cycle late
check ring_manager "$ROOT/rtl/surf_pkg.sv" \
  's/\&\& (load_camera_q == camera_t'"'"'(c));/\&\& (event_camera_q == camera_t'"'"'(c));/'

echo "$passed passed, $failed failed"
test "$failed" -eq 0
