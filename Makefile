# ------------------------------------------------------------------------------------------------
# Makefile : build, test and implementation flow
# ------------------------------------------------------------------------------------------------

SHELL       := /bin/bash
BUILD       := build
PYTHON      ?= python3
PACKAGES    := $(sort $(wildcard rtl/*_pkg.sv))
RTL         := rtl/surf_pkg.sv $(filter-out rtl/surf_pkg.sv,$(PACKAGES)) \
               $(filter-out $(PACKAGES),$(sort $(wildcard rtl/*.sv)))
PRIMS       := $(sort $(wildcard tb/prims/*.sv))
LPF         := constraints/surf_top.lpf
SEED        ?= 1
SEEDS       ?= 1 2 3 4
# The seed whose bitstream is the release image; `full` passes when it and one other seed meet
COMMITTED_SEED ?= 1
DEVICE      := --85k --package CABGA381 --speed 8
# Router of the product: empty for router1, or for example --router router2 --threads 4
PRODUCT_ROUTER ?=

.PHONY: control-sets test lint pins model-test synth fit pnr pack timing placement diag-pnr diag-pack diag-timing model \
        coverage xprop crossings diag-crossings netlist netlist-plant \
        full seed-result seed-results clean

# ------------------------------------------------------------------------------------------------
# CI entry: every check, with the known misses listed in tests/known_misses.txt; eight jobs on
# the developers' fifteen cores (the measured check times replayed through the runner give 18.4
# minutes at eight jobs against 20.0 at seven and 23.2 at six)
# ------------------------------------------------------------------------------------------------
test:
	$(PYTHON) flow/run_checks.py --known tests/known_misses.txt --jobs 8

# ------------------------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------------------------
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY \
	  --top-module surf_top $(RTL) flow/device_prims.sv
	yosys -q -p "read_slang $(RTL) flow/device_prims.sv --top surf_top --empty-blackboxes; \
	  hierarchy -check -top surf_top"

pins:
	$(PYTHON) flow/check_pins.py $(LPF)
	$(PYTHON) flow/check_pins_cases.py

model-test:
	$(PYTHON) -m model.run_tests

# ------------------------------------------------------------------------------------------------
# Implementation: the product (two lanes) and the one-lane diagnostic build
# ------------------------------------------------------------------------------------------------
SYNTH_CMD = read_slang $(RTL) flow/device_prims.sv --top surf_top --empty-blackboxes
# synth_ecp5 options of the product, the one-lane build and the netlist run
SYNTH_OPTS ?= -nowidelut

$(BUILD)/synth/surf_top.json: $(RTL) flow/device_prims.sv
	mkdir -p $(BUILD)/synth
	$(PYTHON) flow/stage.py synth --inputs $(RTL) flow/device_prims.sv --outputs $@ -- \
	  yosys -q -l $(BUILD)/synth/yosys.log -p "$(SYNTH_CMD); \
	    synth_ecp5 $(SYNTH_OPTS) -top surf_top -json $@; tee -q -o $(BUILD)/synth/stat.txt stat"

synth: $(BUILD)/synth/surf_top.json

# Packing alone tells whether the product fits the device
fit: synth
	mkdir -p $(BUILD)/fit
	-nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/surf_top.json --lpf $(LPF) --pack-only \
	  --log $(BUILD)/fit/pack.log > /dev/null 2>&1
	$(PYTHON) flow/fit_check.py $(BUILD)/fit/pack.log --resource-limit TRELLIS_COMB=85

# Flip-flops by clock, set/reset net and mode: each such group fills slice tiles of its own
control-sets: synth
	$(PYTHON) flow/control_sets.py $(BUILD)/synth/surf_top.json --list 12

# Release target: nextpnr fails on a missed clock (no --timing-allow-fail), after writing the
# routed design and the report, which timing, crossings and placement then read; the pack
# (bitstream) follows only a run that meets every clock. A run still placing or routing after
# PNR_TIME_LIMIT seconds is stopped and fails, leaving no report (section Hand-off, Release
# criterion); in the release run of e99cdea seeds 1 to 3 took 2.8 to 4.9 hours beside each other.
PNR_TIME_LIMIT ?= 18000
pnr: synth
	mkdir -p $(BUILD)/pnr/seed$(SEED)
	FLOORPLAN_JSON=$(BUILD)/pnr/seed$(SEED)/floorplan.json \
	$(PYTHON) flow/stage.py pnr_seed$(SEED) \
	  --inputs $(BUILD)/synth/surf_top.json $(LPF) flow/floorplan.py \
	  --outputs $(BUILD)/pnr/seed$(SEED)/surf_top.config \
	  --clears $(BUILD)/pnr/seed$(SEED)/routed.json $(BUILD)/pnr/seed$(SEED)/report.json \
	    $(BUILD)/pnr/seed$(SEED)/surf_top.bit \
	  --time-limit $(PNR_TIME_LIMIT) -- \
	  nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/surf_top.json --lpf $(LPF) \
	    --placer static --seed $(SEED) $(PRODUCT_ROUTER) \
	    --pre-place flow/floorplan.py --pre-route flow/floorplan.py \
	    --textcfg $(BUILD)/pnr/seed$(SEED)/surf_top.config \
	    --write $(BUILD)/pnr/seed$(SEED)/routed.json \
	    --report $(BUILD)/pnr/seed$(SEED)/report.json --detailed-timing-report \
	    --log $(BUILD)/pnr/seed$(SEED)/nextpnr.log

pack: pnr
	ecppack --compress $(BUILD)/pnr/seed$(SEED)/surf_top.config \
	  $(BUILD)/pnr/seed$(SEED)/surf_top.bit

timing:
	$(PYTHON) flow/pnr_summary.py $(BUILD)/pnr/seed$(SEED)/report.json \
	  --log $(BUILD)/pnr/seed$(SEED)/nextpnr.log --expect-clock clk_core --expect-clock clk_sdr --expect-clock ft_clk_i

placement:
	$(PYTHON) flow/placement_png.py $(BUILD)/pnr/seed$(SEED)/routed.json \
	  $(BUILD)/pnr/seed$(SEED)/placement.png \
	  --highlight g_lane[0].g_built.u_lane.u_d_datapath=magenta \
	  --highlight g_lane[1].g_built.u_lane.u_d_datapath=magenta \
	  --highlight g_lane[0].g_built.u_lane.u_o_datapath=yellow \
	  --highlight g_lane[1].g_built.u_lane.u_o_datapath=yellow \
	  --highlight u_memory_system=cyan

$(BUILD)/diag/surf_top.json: $(RTL) flow/device_prims.sv
	mkdir -p $(BUILD)/diag
	$(PYTHON) flow/stage.py diag_synth --inputs $(RTL) flow/device_prims.sv --outputs $@ -- \
	  yosys -q -l $(BUILD)/diag/yosys.log -p "$(SYNTH_CMD) -G LANES_BUILT=1; \
	    synth_ecp5 $(SYNTH_OPTS) -top surf_top -json $@; tee -q -o $(BUILD)/diag/stat.txt stat"

# The diagnostic build's timing may fail: it is reported by diag-timing, not by the pack
diag-pnr: $(BUILD)/diag/surf_top.json
	mkdir -p $(BUILD)/diag/seed$(SEED)
	FLOORPLAN_JSON=$(BUILD)/diag/seed$(SEED)/floorplan.json \
	$(PYTHON) flow/stage.py diag_pnr_seed$(SEED) \
	  --inputs $(BUILD)/diag/surf_top.json $(LPF) flow/floorplan.py \
	  --outputs $(BUILD)/diag/seed$(SEED)/surf_top.config \
	  --clears $(BUILD)/diag/seed$(SEED)/routed.json $(BUILD)/diag/seed$(SEED)/report.json \
	    $(BUILD)/diag/seed$(SEED)/surf_top.bit \
	  --time-limit $(PNR_TIME_LIMIT) -- \
	  nextpnr-ecp5 $(DEVICE) --json $(BUILD)/diag/surf_top.json --lpf $(LPF) \
	    --placer static --seed $(SEED) --timing-allow-fail \
	    --pre-place flow/floorplan.py --pre-route flow/floorplan.py \
	    --textcfg $(BUILD)/diag/seed$(SEED)/surf_top.config \
	    --write $(BUILD)/diag/seed$(SEED)/routed.json \
	    --report $(BUILD)/diag/seed$(SEED)/report.json --detailed-timing-report \
	    --log $(BUILD)/diag/seed$(SEED)/nextpnr.log

diag-pack: diag-pnr
	ecppack --compress $(BUILD)/diag/seed$(SEED)/surf_top.config \
	  $(BUILD)/diag/seed$(SEED)/surf_top.bit

diag-timing:
	$(PYTHON) flow/pnr_summary.py $(BUILD)/diag/seed$(SEED)/report.json \
	  --log $(BUILD)/diag/seed$(SEED)/nextpnr.log --expect-clock clk_core --expect-clock clk_sdr --expect-clock ft_clk_i

# Routed delays of every crossing against the limits of section Clocks, Crossing limits. The
# delays are read from the routed design by flow/crossing_delays.py in a nextpnr of its own, so
# a routed run made with an earlier script is judged by the current one without a new route.
crossings:
	CROSSING_DELAYS=$(BUILD)/pnr/seed$(SEED)/crossing_paths.json \
	$(PYTHON) flow/stage.py crossing_paths_seed$(SEED) \
	  --inputs $(BUILD)/pnr/seed$(SEED)/routed.json flow/crossing_delays.py \
	  --outputs $(BUILD)/pnr/seed$(SEED)/crossing_paths.json -- \
	  nextpnr-ecp5 $(DEVICE) --json $(BUILD)/pnr/seed$(SEED)/routed.json \
	    --run flow/crossing_delays.py --log $(BUILD)/pnr/seed$(SEED)/crossing_paths.log
	$(PYTHON) flow/check_crossings.py $(BUILD)/pnr/seed$(SEED)/report.json \
	  --delays $(BUILD)/pnr/seed$(SEED)/crossing_paths.json --netlist $(BUILD)/synth/surf_top.json

# The one-lane build drops the write-pointer synchronizers of builders 2 and 3's request FIFOs
# and the memories of their data FIFOs, which nothing reads
diag-crossings:
	CROSSING_DELAYS=$(BUILD)/diag/seed$(SEED)/crossing_paths.json \
	$(PYTHON) flow/stage.py diag_crossing_paths_seed$(SEED) \
	  --inputs $(BUILD)/diag/seed$(SEED)/routed.json flow/crossing_delays.py \
	  --outputs $(BUILD)/diag/seed$(SEED)/crossing_paths.json -- \
	  nextpnr-ecp5 $(DEVICE) --json $(BUILD)/diag/seed$(SEED)/routed.json \
	    --run flow/crossing_delays.py --log $(BUILD)/diag/seed$(SEED)/crossing_paths.log
	$(PYTHON) flow/check_crossings.py $(BUILD)/diag/seed$(SEED)/report.json \
	  --delays $(BUILD)/diag/seed$(SEED)/crossing_paths.json --netlist $(BUILD)/diag/surf_top.json \
	  --tied 'u_memory_system.g_builder[2].u_request_fifo.u_sync_wr_gray' \
	  --tied 'u_memory_system.g_builder[3].u_request_fifo.u_sync_wr_gray' \
	  --tied 'u_memory_system.g_builder[2].u_data_fifo.memory_q' \
	  --tied 'u_memory_system.g_builder[3].u_data_fifo.memory_q'

# ------------------------------------------------------------------------------------------------
# Outside CI
# ------------------------------------------------------------------------------------------------
model:
	$(MAKE) -C model/ring model

# Line coverage of rtl/ by the unit and top-level testbenches (record runs/coverage)
coverage:
	$(PYTHON) flow/coverage.py --jobs 3

# Four-state run of the real top in Icarus after each domain's reset (record runs/xprop)
xprop:
	$(PYTHON) tb/xprop/run_xprop.py
	$(PYTHON) tb/xprop/run_xprop.py --plant

# Product netlist with the short scenario's parameters, simulated with the ECP5 cell models of
# yosys through the short scenario; netlist-plant must fail (record runs/netlist)
NETLIST_PARAMS := -G FRAME_LINES=64 -G SDRAM_INIT_WAIT=4000
NETLIST_JOBS   ?= 3

$(BUILD)/netlist/surf_top.json: $(RTL) flow/device_prims.sv
	mkdir -p $(BUILD)/netlist
	$(PYTHON) flow/stage.py netlist_synth --inputs $(RTL) flow/device_prims.sv --outputs $@ \
	  $(BUILD)/netlist/yosys.log -- \
	  yosys -q -l $(BUILD)/netlist/yosys.log -p "$(SYNTH_CMD) $(NETLIST_PARAMS); \
	    synth_ecp5 $(SYNTH_OPTS) -top surf_top -json $@; tee -q -o $(BUILD)/netlist/stat.txt stat"

netlist: $(BUILD)/netlist/surf_top.json
	$(PYTHON) tb/netlist/run_netlist.py --scenario short --json $< --jobs $(NETLIST_JOBS)

netlist-plant: $(BUILD)/netlist/surf_top.json
	$(PYTHON) tb/netlist/run_netlist.py --scenario short --json $< --jobs $(NETLIST_JOBS) --plant lut

# Full-size runs: the product placed, routed and packed on four seeds and the one-lane build,
# started first; beside them three chains: the quality run and every top-level scenario at
# 640 x 480 with the rate run (FULL_JOBS at a time), the units out of context and the
# four-state run, and line coverage. Each part logs to build/full and leaves a .fail file when
# it fails; each routed run's clock, hold and crossing checks and placement picture follow its
# own pack (target seed-result), so the run ends soon after its slowest seed.
# The chains run at low priority (SIM_NICE): nextpnr is single-threaded, and beside them at
# normal priority (load 15 to 37 on 15 cores) router1 took 2.2 times as long per arc.
# A seed that misses a clock leaves no bitstream and fails its own steps only: the product's
# verdict is the release criterion of flow/release_verdict.py (the committed seed and one other
# met, every seed reported). Fails when that criterion or any other part fails (several hours).
SCENARIOS := full spread band cluster right_edge corner sparse_dense sparse_tiling lines lines45 \
             one_line45 faults resets short replay_reset replay_burst replay_flood rate
FULL_JOBS ?= 3
# Parts of the release run that fail on the design as it stands, each listed in the README's
# known misses: quality_r2, the second descriptors' nearest-neighbour agreement (94.81 % of the
# 95 % target, the cap of 80 leaving a query's own second record out of the turned frame)
FULL_KNOWN_MISSES := quality_r2
# Wall-time guard of each full-size scenario: the rate run takes 45 to 80 minutes alone and the
# runs share the machine with place and route (the 1,500 s default of run_top.py is for CI)
FULL_TIMEOUT ?= 14400
SIM_NICE    ?= nice -n 15

full:
	rm -rf $(BUILD)/full; mkdir -p $(BUILD)/full
	$(MAKE) -j2 synth $(BUILD)/diag/surf_top.json
	{ $(MAKE) diag-pack SEED=1 > $(BUILD)/full/diag_pack_seed1.log 2>&1 || touch $(BUILD)/full/diag_pack.fail; \
	  $(MAKE) diag-timing SEED=1 > $(BUILD)/full/diag_timing.log 2>&1 || touch $(BUILD)/full/diag_timing.fail; \
	  $(MAKE) diag-crossings SEED=1 > $(BUILD)/full/diag_crossings.log 2>&1 \
	    || touch $(BUILD)/full/diag_crossings.fail; } & \
	for seed in $(SEEDS); do \
	  { $(MAKE) pack SEED=$$seed > $(BUILD)/full/pack_seed$$seed.log 2>&1 || touch $(BUILD)/full/pack_seed$$seed.fail; \
	    $(MAKE) seed-result SEED=$$seed > $(BUILD)/full/steps_seed$$seed.log 2>&1; } & \
	done; \
	{ $(SIM_NICE) $(PYTHON) -m model.quality --no-secondary --report $(BUILD)/quality.txt \
	    > $(BUILD)/full/quality.log 2>&1 || touch $(BUILD)/full/quality.fail; \
	  $(SIM_NICE) $(PYTHON) -m model.quality --secondary --report $(BUILD)/quality_r2.txt \
	    > $(BUILD)/full/quality_r2.log 2>&1 || touch $(BUILD)/full/quality_r2.fail; \
	  printf '%s\n' $(SCENARIOS) | xargs -P $(FULL_JOBS) -I{} sh -c \
	    '$(SIM_NICE) $(PYTHON) tb/top/run_top.py --scenario {} --timeout $(FULL_TIMEOUT) > $(BUILD)/full/top_{}.log 2>&1 \
	     || touch $(BUILD)/full/top_{}.fail'; } & \
	{ $(SIM_NICE) $(PYTHON) flow/ooc.py d_datapath --seeds 1 2 3 > $(BUILD)/full/ooc_d.log 2>&1 || \
	    touch $(BUILD)/full/ooc_d.fail; \
	  $(SIM_NICE) $(PYTHON) flow/ooc.py o_datapath --seeds 1 2 3 > $(BUILD)/full/ooc_o.log 2>&1 || \
	    touch $(BUILD)/full/ooc_o.fail; \
	  $(SIM_NICE) $(MAKE) xprop > $(BUILD)/full/xprop.log 2>&1 || touch $(BUILD)/full/xprop.fail; } & \
	$(SIM_NICE) $(MAKE) coverage > $(BUILD)/full/coverage.log 2>&1 || touch $(BUILD)/full/coverage.fail & \
	wait
	status=0; \
	$(PYTHON) flow/release_verdict.py $(BUILD)/full --seeds $(SEEDS) --committed $(COMMITTED_SEED) \
	  || status=1; \
	for part in $(SCENARIOS); do test -f $(BUILD)/full/top_$$part.fail || test -s $(BUILD)/full/top_$$part.log \
	  || { echo "scenario $$part: no log"; status=1; }; done; \
	for fail in $(BUILD)/full/*.fail; do test -e "$$fail" || continue; \
	  part=$$(basename $$fail .fail); case $$part in pack_seed*) continue;; esac; \
	  if echo " $(FULL_KNOWN_MISSES) " | grep -q " $$part "; then \
	    echo "KNOWN MISS: $$part (listed in FULL_KNOWN_MISSES; log in $(BUILD)/full)"; continue; fi; \
	  echo "FAILED: $$part (log in $(BUILD)/full)"; status=1; done; \
	for part in $(FULL_KNOWN_MISSES); do test -e $(BUILD)/full/$$part.fail || \
	  echo "NOTE: known miss $$part now passes"; done; \
	exit $$status

# One product seed's steps into build/full/seedN.result, run by `full` as soon as that seed's
# pack ends. A seed whose place and route left no report (stopped by PNR_TIME_LIMIT, or failed
# before routing) is reported as `route fail`; its other steps cannot run.
seed-result:
	mkdir -p $(BUILD)/full
	result=$(BUILD)/full/seed$(SEED).result; rm -f $$result; \
	if ! test -f $(BUILD)/pnr/seed$(SEED)/report.json; then \
	  echo "seed $(SEED): no routed report"; echo "route fail" > $$result; exit 0; fi; \
	echo "route pass" > $$result; \
	for step in placement timing crossings; do \
	  if $(MAKE) $$step SEED=$(SEED); then verdict=pass; else verdict=fail; fi; \
	  echo "$$step $$verdict" >> $$result; \
	done; \
	if test -f $(BUILD)/pnr/seed$(SEED)/surf_top.bit; then echo "bitstream pass"; \
	else echo "bitstream fail"; fi >> $$result

# Every seed's steps and the release verdict over them, for a product routed outside `full`
seed-results:
	for seed in $(SEEDS); do $(MAKE) seed-result SEED=$$seed || exit 1; done
	$(PYTHON) flow/release_verdict.py $(BUILD)/full --seeds $(SEEDS) --committed $(COMMITTED_SEED)

clean:
	rm -rf $(BUILD)/*
