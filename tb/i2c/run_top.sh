#!/bin/bash
# ------------------------------------------------------------------------------------------------
# run_top.sh : build and run the I2C check at the pins of surf_top with Verilator
# ------------------------------------------------------------------------------------------------
# Usage: tb/i2c/run_top.sh [extra verilator options]   (from the repository root)
# LANES_BUILT (default 2, the product; 0 leaves the lanes out, which the I2C path does not
# touch), RTL_DIR (default rtl) and OUT (default build/i2c_top) may be set in the environment.
# Exit status 0 only when the run ends with '0 failed'.
set -e
cd "$(dirname "$0")/../.."
R=${RTL_DIR:-rtl}
OUT=${OUT:-build/i2c_top}
LANES_BUILT=${LANES_BUILT:-2}
mkdir -p $OUT
PACKAGES="$R/surf_pkg.sv $(ls $R/*_pkg.sv | grep -v surf_pkg)"
RTL="$PACKAGES $(ls $R/*.sv | grep -v _pkg.sv)"
TB="$(ls tb/prims/*.sv) tb/models/bridge_model.sv tb/models/host_model.sv
    tb/models/i2c_target.sv tb/i2c/tb_i2c_top.sv"
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_i2c_top -GLANES_BUILT=$LANES_BUILT --Mdir $OUT/obj_tb -o tb_i2c_top "$@" \
  $RTL $TB > $OUT/verilator_tb.log 2>&1 || { tail -40 $OUT/verilator_tb.log; exit 1; }
$OUT/obj_tb/tb_i2c_top | tee $OUT/tb_i2c_top.log
grep -E '^[0-9]+ passed, [0-9]+ failed$' $OUT/tb_i2c_top.log | tail -1 | grep -q ' 0 failed$'
