#!/usr/bin/env bash
# ------------------------------------------------------------------------------------------------
# run.sh : carry feed cells trimmed, proved and counted
# ------------------------------------------------------------------------------------------------
# Record Logic-cell savings for release 2. For the bench addsub (an adder and a comparison)
# and the hand-built chains d_bank_address and d_carry_add (carry in injected by the first half),
# synthesis (synth_ecp5 -nowidelut), flow/carry_trim.py, then: the trimmed netlist is proved
# equivalent to the untrimmed one (yosys with the CCU2C simulation model, equiv_simple -seq 2,
# equiv_induct -seq 2, each freed carry port a free value in every cycle), and out-of-context
# packing must give fewer logic cells. A planted fault (the constant carry in of a chain whose
# first half passes it on, freed) must fail the proof, and the tool must fail on a file that is
# not a netlist. Prints one line per failed check and 'N passed, N failed'.
set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
CASE=$ROOT/tests/cases/carry_trim
OUT=$ROOT/build/carry_trim
mkdir -p "$OUT"
passed=0; failed=0
for tool in yosys nextpnr-ecp5 python3; do
  command -v $tool > /dev/null \
    || { echo "FAIL: $tool not found"; echo "0 passed, 1 failed"; exit 1; }
done
pass() { passed=$((passed + 1)); }
fail() { echo "FAIL: $*"; failed=$((failed + 1)); }

prove() {  # $1 gold json, $2 gate json, $3 top, $4 log name; exit status of the proof
  cat > "$OUT/$4.ys" <<YS
read_verilog -overwrite +/lattice/cells_sim_ecp5.v
read_json $1
hierarchy -top $3
flatten
rename $3 gold
design -stash gold
read_verilog -overwrite +/lattice/cells_sim_ecp5.v
read_json $2
hierarchy -top $3
flatten
rename $3 gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
proc
setundef -undriven -anyseq gate
opt_clean
async2sync
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
YS
  timeout 600 yosys -q -l "$OUT/$4.log" "$OUT/$4.ys" > "$OUT/$4.out" 2>&1
}

comb() {  # $1 json, $2 log: TRELLIS_COMB after out-of-context packing
  nextpnr-ecp5 --85k --package CABGA381 --json "$1" --pack-only --out-of-context --log "$2" \
    > /dev/null 2>&1
  grep 'TRELLIS_COMB:' "$2" | tail -1 | awk '{print $3}' | tr -d '/'
}

case_unit() {  # $1 top, $2 source files, $3 yosys options of read_slang
  local top=$1 files=$2 options=$3 n=$OUT/$1
  if ! yosys -q -l "$n.synth.log" -p "read_slang $files $options --top $top; \
      synth_ecp5 -nowidelut -top $top -json $n.json" > /dev/null 2>&1; then
    fail "$top: synthesis failed (log $n.synth.log)"; return
  fi
  if ! python3 "$ROOT/flow/carry_trim.py" "$n.json" "$n.trim.json" --expect-module "$top" \
      > "$n.trim.out"; then
    fail "$top: carry_trim failed: $(cat "$n.trim.out")"; return
  fi
  python3 "$CASE/proof_netlist.py" "$n.json" "$n.gold.json" "$top" \
    && python3 "$CASE/proof_netlist.py" "$n.trim.json" "$n.gate.json" "$top" \
    || { fail "$top: proof netlists not written"; return; }
  if prove "$n.gold.json" "$n.gate.json" "$top" "${top}_proof" \
      && grep -q 'Found [1-9][0-9]* \$equiv cells' "$OUT/${top}_proof.log" \
      && ! grep -q Unproven "$OUT/${top}_proof.log"; then
    pass
  else
    fail "$top: trimmed netlist not proved equivalent (log $OUT/${top}_proof.log)"
  fi
  local before after
  before=$(comb "$n.json" "$n.pack.log"); after=$(comb "$n.trim.json" "$n.trim.pack.log")
  if [ -n "$before" ] && [ -n "$after" ] && [ "$after" -lt "$before" ]; then
    pass
    echo "$top: $(sed 's/^carry_trim: //' "$n.trim.out"); TRELLIS_COMB $before -> $after"
  else
    fail "$top: TRELLIS_COMB not reduced ('$before' -> '$after')"
  fi
}

RTL="$ROOT/rtl/surf_pkg.sv $ROOT/rtl/d_pkg.sv"
case_unit addsub "$CASE/addsub.sv" ""
case_unit d_bank_address "$RTL $ROOT/rtl/d_bank_address.sv $ROOT/flow/device_prims.sv" \
  "--empty-blackboxes"
case_unit d_carry_add "$RTL $ROOT/rtl/d_carry_add.sv $ROOT/flow/device_prims.sv" \
  "--empty-blackboxes -G CARRY_IN=1"

# planted fault: a propagating chain's carry in freed must not prove
if python3 "$CASE/proof_netlist.py" "$OUT/addsub.trim.json" "$OUT/addsub.fault.json" addsub \
    --free-first-cin; then
  if prove "$OUT/addsub.gold.json" "$OUT/addsub.fault.json" addsub addsub_fault; then
    fail "planted fault: freed carry in proved equivalent"
  elif grep -q Unproven "$OUT/addsub_fault.log"; then
    pass
  else
    fail "planted fault: proof stopped without an unproven point (log $OUT/addsub_fault.log)"
  fi
else
  fail "planted fault: not planted"
fi

# a file that is not a netlist
echo "not a netlist" > "$OUT/bad.json"
if python3 "$ROOT/flow/carry_trim.py" "$OUT/bad.json" "$OUT/bad.trim.json" > /dev/null; then
  fail "carry_trim accepted a file that is not a netlist"
else
  pass
fi

echo "$passed passed, $failed failed"
test "$failed" -eq 0
