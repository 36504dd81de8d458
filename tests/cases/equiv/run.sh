#!/usr/bin/env bash
# ------------------------------------------------------------------------------------------------
# run.sh : sequential equivalence of the frame writer against its reference form
# ------------------------------------------------------------------------------------------------
# Specification, section Frame writer: the head and skid kind flags are registers that equal the
# decode of their word in every cycle. yosys matches every named signal of rtl/frame_writer.sv
# against frame_writer_gold.sv (equiv_make) and proves each match (equiv_simple -seq 5,
# equiv_induct -seq 5, equiv_status -assert). A mutant with one skid flag loaded from the wrong
# decode must fail the same proof. Prints one line per failed check and 'N passed, N failed'.
set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=$ROOT/build/equiv
mkdir -p "$OUT"
command -v yosys > /dev/null || { echo "FAIL: yosys not found"; echo "0 passed, 1 failed"; exit 1; }

prove() {  # $1 design file, $2 log name; exit status of the proof
  cat > "$OUT/$2.ys" <<YS
read_slang $ROOT/rtl/surf_pkg.sv $ROOT/rtl/mem_pkg.sv $ROOT/tests/cases/equiv/frame_writer_gold.sv --top frame_writer
rename frame_writer gold
design -stash gold
read_slang $ROOT/rtl/surf_pkg.sv $ROOT/rtl/mem_pkg.sv $1 --top frame_writer
rename frame_writer gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
proc
async2sync
opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
YS
  timeout 600 yosys -q -l "$OUT/$2.log" "$OUT/$2.ys" > "$OUT/$2.out" 2>&1
}

passed=0; failed=0
if prove "$ROOT/rtl/frame_writer.sv" design; then
  if grep -q "Found [1-9][0-9]* \$equiv cells" "$OUT/design.log" \
     && ! grep -q "Unproven" "$OUT/design.log"; then
    passed=$((passed + 1)); grep "Found .* \$equiv cells in equiv" "$OUT/design.log" | tail -1
  else
    echo "FAIL: design: proof ended without a count of proved equivalence points"; failed=$((failed + 1))
  fi
else
  echo "FAIL: design: not proved ($(grep -c Unproven "$OUT/design.log") unproven, log $OUT/design.log)"
  failed=$((failed + 1))
fi

sed 's/      skid_data_q   <= next_data;/      skid_data_q   <= next_start;/' \
  "$ROOT/rtl/frame_writer.sv" > "$OUT/frame_writer_mutant.sv"
if cmp -s "$ROOT/rtl/frame_writer.sv" "$OUT/frame_writer_mutant.sv"; then
  echo "FAIL: mutant: the planted change did not apply"; failed=$((failed + 1))
elif prove "$OUT/frame_writer_mutant.sv" mutant; then
  echo "FAIL: mutant: proved equivalent"; failed=$((failed + 1))
elif grep -q "Unproven" "$OUT/mutant.log"; then
  passed=$((passed + 1))
else
  echo "FAIL: mutant: proof stopped without an unproven point (log $OUT/mutant.log)"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
test "$failed" -eq 0
