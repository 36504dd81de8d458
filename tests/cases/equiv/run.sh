#!/usr/bin/env bash
# ------------------------------------------------------------------------------------------------
# run.sh : sequential equivalence of units against their reference forms
# ------------------------------------------------------------------------------------------------
# Specification, sections Frame writer and address mapping (memory system) and Frame ring,
# Pipeline: registers that stand for a decode after another register (the frame writer's kind
# flags, loaded from the line FIFO entry's flags, and the ring manager's camera match) equal that
# decode in every cycle; the packet gate's whole-packet test, written as two constant
# comparisons in lookup tables (record Logic-cell savings for release 2), equals its 32-bit
# comparison, and the wrap of add29 in the D datapath package, taken in lookup tables, equals
# its carry-chain comparison (proved through the corner map), as do the orientation sequencer's
# bank thresholds. For each unit yosys flattens
# the proof top of rtl/UNIT.sv and of UNIT_gold.sv, matches every named signal (equiv_make) and
# proves each match (equiv_simple -seq 5, equiv_induct -seq 5, equiv_status -assert); the frame
# writer's tops put the write side's encoding (line_entry) before the design. A mutant of each
# unit must fail the same proof. Prints one line per failed check and 'N passed, N failed'.
set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=$ROOT/build/equiv
mkdir -p "$OUT"
passed=0; failed=0
command -v yosys > /dev/null || { echo "FAIL: yosys not found"; echo "0 passed, 1 failed"; exit 1; }

prove() {  # $1 gold files, $2 design files, $3 top, $4 log name; exit status of the proof
  cat > "$OUT/$4.ys" <<YS
read_slang $1 --top $3
hierarchy -top $3
flatten
rename $3 gold
design -stash gold
read_slang $2 --top $3
hierarchy -top $3
flatten
rename $3 gate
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

check() {  # $1 unit, $2 gold files, $3 design files less the unit, $4 top, $5 sed of the mutant
  local unit=$1 gold=$2 rest=$3 top=$4 mutation=$5
  if prove "$gold" "$rest $ROOT/rtl/$unit.sv" "$top" "$unit"; then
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
  elif prove "$gold" "$rest $OUT/${unit}_mutant.sv" "$top" "${unit}_mutant"; then
    echo "FAIL: $unit mutant: proved equivalent"; failed=$((failed + 1))
  elif grep -q "Unproven" "$OUT/${unit}_mutant.log"; then
    passed=$((passed + 1))
  else
    echo "FAIL: $unit mutant: proof stopped without an unproven point (log $OUT/${unit}_mutant.log)"
    failed=$((failed + 1))
  fi
}

E=$ROOT/tests/cases/equiv
PKG="$ROOT/rtl/surf_pkg.sv $ROOT/rtl/mem_pkg.sv"
# frame writer, behind the line FIFO entry's encoding: a skid data flag loaded from the START flag
check frame_writer "$PKG $E/frame_writer_gold.sv $E/frame_writer_top_gold.sv" \
  "$PKG $E/frame_writer_top_gate.sv" frame_writer_top \
  's/      skid_data_q   <= next_data;/      skid_data_q   <= next_start;/'
# ring manager: the camera match taken from the event's camera one cycle late
check ring_manager "$ROOT/rtl/surf_pkg.sv $E/ring_manager_gold.sv" "$ROOT/rtl/surf_pkg.sv" \
  ring_manager 's/\&\& (load_camera_q == camera_t'"'"'(c));/\&\& (event_camera_q == camera_t'"'"'(c));/'

# packet gate: the whole-packet test against the level with the word taken this cycle, one off
check mem_packet_gate "$ROOT/rtl/surf_pkg.sv $ROOT/rtl/mem_skid.sv $E/mem_packet_gate_gold.sv" \
  "$ROOT/rtl/surf_pkg.sv $ROOT/rtl/mem_skid.sv" \
  mem_packet_gate 's/LINE_PACKET_WORDS + 1)/LINE_PACKET_WORDS + 2)/'

# D datapath package through the corner map: add29 wraps at 28 instead of 29
check d_pkg "$ROOT/rtl/surf_pkg.sv $E/d_pkg_gold.sv $ROOT/rtl/d_corner_map.sv" \
  "$ROOT/rtl/surf_pkg.sv $ROOT/rtl/d_corner_map.sv" d_corner_map \
  's/at_least(12'"'"'(sum), 29)/at_least(12'"'"'(sum), 28)/'

# orientation sequencer: the bank thresholds one bank off
check orient_sequencer "$ROOT/rtl/surf_pkg.sv $ROOT/rtl/orient_pkg.sv $E/orient_sequencer_gold.sv" \
  "$ROOT/rtl/surf_pkg.sv $ROOT/rtl/orient_pkg.sv" orient_sequencer \
  's/not_below(16'"'"'(residue_q\[7\]), b + 1)/not_below(16'"'"'(residue_q[7]), b + 2)/'

echo "$passed passed, $failed failed"
test "$failed" -eq 0
