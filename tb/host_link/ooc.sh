#!/bin/bash
# ------------------------------------------------------------------------------------------------
# ooc.sh : out-of-context synthesis and timing of the host link
# ------------------------------------------------------------------------------------------------
# Usage: tb/host_link/ooc.sh [SEED ...]   (from the repository root; seeds 1 2 by default)
# OUT (default build/host/ooc) is the build folder and FREQ (default 110) the clock given to
# nextpnr for both clocks, in MHz.
#
# Out of context there are no pins. The I/O cell modules are read with the port-only device
# primitives; their flip-flop primitives map to fabric flip-flops, and the pin buffers and
# delay cells are replaced by wires (ooc_pins.v, written below), so the bridge tristates become
# plain outputs (tribuf -logic -formal). syn_useioff is removed from the flip-flops; the bus
# paths through the I/O cells belong to the I/O budget. Each clock is checked against its aim,
# about a third above its frequency: clk_core 146 MHz (110 MHz clock), clk_ft 133 MHz (100 MHz
# clock). Prints one line per seed and clock, the resource counts, the worst path of each clock
# with its source lines, and 'N passed, N failed' (one check per clock: the best seed reaches
# the aim). A seed without a report or a clock without its critical path section fails.
cd "$(dirname "$0")/../.."
OUT=${OUT:-build/host/ooc}
FREQ=${FREQ:-110}
mkdir -p $OUT
SEEDS=${*:-1 2}
RTL="rtl/surf_pkg.sv rtl/host_pkg.sv rtl/cdc_reset_sync.sv rtl/cdc_sync_bits.sv rtl/cdc_fifo.sv
     rtl/ft_phy.sv rtl/host_rx.sv rtl/host_tx.sv rtl/reg_file.sv rtl/host_router.sv
     rtl/host_replay.sv rtl/host_event.sv rtl/list_parser.sv rtl/list_buffers.sv
     rtl/host_packet_fifo.sv rtl/host_packet_merge.sv rtl/host_skid.sv rtl/dispatcher.sv
     rtl/host_link.sv rtl/io_input_reg.sv rtl/io_output_reg.sv rtl/io_bidir_reg.sv
     flow/device_prims.sv"

cat > $OUT/ooc_pins.v <<'PINS'
// written by tb/host_link/ooc.sh: pin buffers and delay cells as wires, out of context only
module DELAYG (input A, output Z);
  parameter DEL_MODE = "USER_DEFINED";
  parameter DEL_VALUE = 0;
  assign Z = A;
endmodule

module TRELLIS_IO (inout B, input I, input T, output O);
  parameter DIR = "INPUT";
  generate
    if (DIR == "INPUT") begin : g_input
      assign O = B;
    end else if (DIR == "OUTPUT") begin : g_output
      assign B = I;
      assign O = 1'b0;
    end else begin : g_bidir
      assign B = T ? 1'bz : I;
      assign O = B;
    end
  endgenerate
endmodule
PINS

RTL=$(echo $RTL)
TMPDIR=/tmp yosys -p "read_slang $RTL --top host_link --empty-blackboxes; hierarchy -top host_link;
          techmap -map $OUT/ooc_pins.v t:DELAYG t:TRELLIS_IO; proc; flatten;
          tribuf -logic -formal; synth_ecp5 -nowidelut -top host_link;
          setattr -unset syn_useioff t:TRELLIS_FF; tee -o $OUT/stat.txt stat;
          write_json $OUT/host_link.json" > $OUT/yosys.log 2>&1 \
  || { echo "FAIL synthesis, see $OUT/yosys.log"; echo "0 passed, 2 failed"; exit 1; }
grep -E "^ +[0-9]+ +(LUT4|TRELLIS_FF|TRELLIS_DPR16X4|CCU2C|DP16KD|MULT18X18D)$" $OUT/stat.txt \
  | tail -6

for SEED in $SEEDS; do
  rm -f $OUT/report_s$SEED.json
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json $OUT/host_link.json \
    --freq $FREQ --placer static --seed $SEED --timing-allow-fail \
    --report $OUT/report_s$SEED.json --log $OUT/nextpnr_s$SEED.log > /dev/null 2>&1 &
done
wait

python3 - $OUT $SEEDS <<'EOF'
import json, re, sys
out, seeds = sys.argv[1], sys.argv[2:]
aims = {"clk_core_i": 146.0, "clk_ft_i": 133.0}
best = {clock: 0.0 for clock in aims}
passed = failed = 0
for seed in seeds:
    try:
        report = json.load(open("%s/report_s%s.json" % (out, seed)))
    except (OSError, ValueError):
        print("FAIL: seed %s: no report" % seed)
        failed += 1
        continue
    for clock, entry in sorted(report["fmax"].items()):
        best[clock] = max(best.get(clock, 0.0), entry["achieved"])
        print("seed %s: %-10s %6.1f MHz" % (seed, clock, entry["achieved"]))
    log = open("%s/nextpnr_s%s.log" % (out, seed)).read()
    for clock in aims:
        block = log.split("Critical path report for clock '%s'" % clock)
        if clock not in report["fmax"] or len(block) < 2:
            print("FAIL: seed %s: no timing of %s" % (seed, clock))
            failed += 1
            continue
        path = block[-1].split("\n\n")[0]
        lines = sorted(set(re.findall(r"(rtl/[a-z0-9_]+\.sv):(\d+)", path)))
        ends = re.findall(r"(?:Source|Sink) (\S+)", path)
        print("    worst %s path %s -> %s" % (clock, ends[0] if ends else "?",
                                           ends[-1] if ends else "?"))
        print("      through %s" % (", ".join("%s:%s" % line for line in lines)
                                    or "registers only"))
for clock, aim in aims.items():
    if best.get(clock, 0.0) >= aim:
        passed += 1
    else:
        failed += 1
        print("FAIL: %s best %.1f MHz, aim %.0f MHz" % (clock, best.get(clock, 0.0), aim))
print("%d passed, %d failed" % (passed, failed))
sys.exit(0 if failed == 0 else 1)
EOF
