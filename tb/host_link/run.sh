#!/bin/bash
# ------------------------------------------------------------------------------------------------
# run.sh : build and run the host link testbench with Verilator
# ------------------------------------------------------------------------------------------------
# Usage: tb/host_link/run.sh [extra verilator options]   (from the repository root)
# RTL_DIR (default rtl), OUT (default build/host) and VECTORS (default: written by
# make_vectors.py into OUT) may be set in the environment; tb/host_link/mutants.sh uses them.
# Exit status 0 only when the run ends with '0 failed'.
set -e
cd "$(dirname "$0")/../.."
R=${RTL_DIR:-rtl}
OUT=${OUT:-build/host}
mkdir -p $OUT
if [ -z "$VECTORS" ]; then
  VECTORS=$OUT/vectors/lists.hex
  python3 tb/host_link/make_vectors.py $VECTORS
fi
RTL="$R/surf_pkg.sv $R/host_pkg.sv $R/cdc_reset_sync.sv $R/cdc_sync_bits.sv $R/cdc_fifo.sv
     $R/ft_phy.sv $R/host_rx.sv $R/host_tx.sv $R/reg_file.sv $R/host_router.sv
     $R/host_replay.sv $R/host_event.sv $R/list_parser.sv $R/list_buffers.sv
     $R/host_packet_fifo.sv $R/host_packet_merge.sv $R/host_skid.sv $R/dispatcher.sv
     $R/host_link.sv $R/io_input_reg.sv $R/io_output_reg.sv $R/io_bidir_reg.sv"
TB="tb/prims/IFS1P3DX.sv tb/prims/OFS1P3DX.sv tb/prims/OFS1P3BX.sv tb/prims/TRELLIS_IO.sv
    tb/prims/DELAYG.sv tb/models/bridge_model.sv tb/models/host_model.sv tb/host_link/lane_stub.sv
    tb/host_link/line_source.sv tb/host_link/tb_host_link.sv"
# The run is short (7 ms) and the build is most of its time, so the C++ is compiled at -O1
verilator --binary --timing -j 2 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_host_link \
  --Mdir $OUT/obj_tb -o tb_host_link "$@" $RTL $TB > $OUT/verilator_tb.log 2>&1 \
  || { tail -30 $OUT/verilator_tb.log; exit 1; }
$OUT/obj_tb/tb_host_link +vectors=$VECTORS | tee $OUT/tb_host_link.log
grep -E '^[0-9]+ passed, [0-9]+ failed$' $OUT/tb_host_link.log | tail -1 | grep -q ' 0 failed$'
