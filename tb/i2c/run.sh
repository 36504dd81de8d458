#!/bin/bash
# ------------------------------------------------------------------------------------------------
# run.sh : build and run the I2C master testbench with Verilator
# ------------------------------------------------------------------------------------------------
# Usage: tb/i2c/run.sh [extra verilator options]   (from the repository root)
# RTL_DIR (default rtl) and OUT (default build/i2c) may be set in the environment;
# tb/i2c/mutants.py uses them. Exit status 0 only when the run ends with '0 failed'.
set -e
cd "$(dirname "$0")/../.."
R=${RTL_DIR:-rtl}
OUT=${OUT:-build/i2c}
mkdir -p $OUT
RTL="$R/surf_pkg.sv $R/host_pkg.sv $R/cdc_sync_bits.sv $R/reg_file.sv $R/i2c_glitch_filter.sv
     $R/i2c_master.sv $R/io_bidir_reg.sv"
TB="tb/prims/IFS1P3DX.sv tb/prims/OFS1P3DX.sv tb/prims/OFS1P3BX.sv tb/prims/TRELLIS_IO.sv
    tb/prims/DELAYG.sv tb/models/i2c_target.sv tb/i2c/tb_i2c.sv"
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_i2c --Mdir $OUT/obj_tb -o tb_i2c "$@" $RTL $TB > $OUT/verilator_tb.log 2>&1 \
  || { tail -40 $OUT/verilator_tb.log; exit 1; }
$OUT/obj_tb/tb_i2c | tee $OUT/tb_i2c.log
grep -E '^[0-9]+ passed, [0-9]+ failed$' $OUT/tb_i2c.log | tail -1 | grep -q ' 0 failed$'
