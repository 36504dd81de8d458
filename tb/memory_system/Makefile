# ------------------------------------------------------------------------------------------------
# Makefile : memory system lint, testbench and out-of-context timing
# ------------------------------------------------------------------------------------------------

ROOT  := $(abspath ../..)
SEEDS ?= 1 2

RTL_FILES := $(addprefix $(ROOT)/rtl/, surf_pkg.sv mem_pkg.sv cdc_reset_sync.sv cdc_sync_bits.sv \
         cdc_fifo.sv cdc_packet_fifo.sv cdc_handshake.sv cdc_pulse.sv camera_capture.sv \
         frame_writer.sv \
         sdram_ctrl.sv sdram_arbiter.sv sdram_phy.sv mem_read_capture.sv mem_replay.sv \
         mem_reset_copy.sv \
         mem_packet_gate.sv mem_camera_watchdog.sv camera_monitor.sv memory_system.sv \
         mem_skid.sv io_input_reg.sv io_output_reg.sv io_bidir_reg.sv)

# A copy of an RTL file kept outside the repository can stand in for the original, to show that
# a check fails on a wrong design: RTL_OVERRIDE lists the copies (absolute paths), each replacing
# the file of the same name in rtl/, and the build goes to a folder named after them, e.g.
#   make -C tb/memory_system sim RTL_OVERRIDE=/tmp/mutant/sdram_arbiter.sv
RTL_OVERRIDE ?=
OVERRIDE     := $(abspath $(strip $(RTL_OVERRIDE)))
$(foreach o,$(OVERRIDE),$(if $(filter %/$(notdir $(o)),$(RTL_FILES)),,\
  $(error RTL_OVERRIDE: $(o) replaces no file of the RTL list)))
$(foreach o,$(OVERRIDE),$(if $(wildcard $(o)),,$(error RTL_OVERRIDE: $(o) not found)))
RTL   := $(foreach f,$(RTL_FILES),$(or $(filter %/$(notdir $(f)),$(OVERRIDE)),$(f)))
BUILD := $(ROOT)/build/mem$(if $(OVERRIDE),_override$(subst /,_,$(OVERRIDE)))

MODELS := $(sort $(wildcard $(ROOT)/tb/prims/*.sv)) $(ROOT)/tb/models/sdram_model.sv \
          $(ROOT)/tb/models/sdram_capture_check.sv $(ROOT)/tb/models/sensor_model.sv

.PHONY: all lint slang sim mutants ooc ooc_core clean

all: lint slang sim

# ------------------------------------------------------------------------------------------------
# Lint
# ------------------------------------------------------------------------------------------------
lint:
	verilator --lint-only -Wall --top-module memory_system lint.vlt $(RTL) $(ROOT)/flow/device_prims.sv

slang:
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/slang.log -p "read_slang $(RTL) $(ROOT)/flow/device_prims.sv \
	  --top memory_system --empty-blackboxes; hierarchy -check -top memory_system"

# ------------------------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------------------------
# The simulation is long (78 ms of simulated time), so the model is built for speed
SIM_OPT := -O3 -CFLAGS -O2

$(BUILD)/obj/tb_memory_system: $(RTL) $(MODELS) tb_memory_system.sv
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps $(SIM_OPT) -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_memory_system --Mdir $(BUILD)/obj -o tb_memory_system \
	  $(RTL) $(MODELS) tb_memory_system.sv

# The run is made at the read-capture corners of the I/O timing budget side by side, clk_sdr_rd
# at the built phase: every read word changing at tOH with the fast corner's board and pads
# (toh), and at tAC with the slow corner's (tac); 'typical' is the testbench's own board with the
# model's tOH to tAC window. SIM_ARGS adds plusargs to every run. It fails unless the last line
# of each run reports no failed check.
CORNERS  ?= toh tac
SIM_ARGS ?=

sim: $(BUILD)/obj/tb_memory_system
	for corner in $(CORNERS); do \
	  $(BUILD)/obj/tb_memory_system +sdram_corner=$$corner $(SIM_ARGS) \
	    > $(BUILD)/sim_$$corner.log 2>&1 & \
	done; wait
	status=0; \
	for corner in $(CORNERS); do \
	  echo "---- corner $$corner"; cat $(BUILD)/sim_$$corner.log; \
	  grep '^[0-9]* passed, [0-9]* failed$$' $(BUILD)/sim_$$corner.log | tail -n 1 \
	    | grep -q ' 0 failed$$' || status=1; \
	done; \
	for corner in $(CORNERS); do \
	  echo "$$corner: $$(grep '^[0-9]* passed, [0-9]* failed$$' $(BUILD)/sim_$$corner.log | tail -n 1)"; \
	done; \
	exit $$status

# Two wrong builds that the testbench must reject within the first frames: a read latency one
# cycle short (fetched words shifted) and an SDRAM model with a longer tRCD than the controller
# allows for (timing check). Three wrong read timings of the sim build follow, each a corner and
# plusargs (name:plusarg,plusarg): data out 0.08 ns beyond the slow corner's setup slack, the fast
# corner's data changing 0.12 ns inside its hold slack, and the fast corner with clk_sdr_rd
# 1.875 ns after clk_sdr.
MUTANTS := READ_LATENCY=7 MODEL_T_RCD=25.0
TIMING_MUTANTS := late_data:+sdram_corner=tac,+sdram_data_out_ns=5.8 \
                  early_change:+sdram_corner=toh,+sdram_data_out_ns=1.5 \
                  late_phase:+sdram_corner=toh,+sdram_rd_phase_ns=1.875

mutants: $(RTL) $(MODELS) tb_memory_system.sv $(BUILD)/obj/tb_memory_system
	mkdir -p $(BUILD)
	for mutant in $(TIMING_MUTANTS); do \
	  name=$${mutant%%:*}; \
	  $(BUILD)/obj/tb_memory_system +stop_us=6000 $$(echo $${mutant#*:} | tr ',' ' ') \
	    > $(BUILD)/$$name.log 2>&1; \
	  grep '^[0-9]* passed, [0-9]* failed$$' $(BUILD)/$$name.log | tail -n 1 > $(BUILD)/$$name.result; \
	  echo "$$mutant: $$(cat $(BUILD)/$$name.result)"; \
	  grep -q '^[0-9]* passed, [1-9][0-9]* failed$$' $(BUILD)/$$name.result || exit 1; \
	done
	for mutant in $(MUTANTS); do \
	  name=$$(echo $$mutant | tr '=.' '__'); \
	  verilator --binary --timing --timescale 1ns/1ps $(SIM_OPT) -j 2 -Wno-fatal -Wno-lint \
	    -Wno-style --top-module tb_memory_system --Mdir $(BUILD)/$$name -o tb -G$$mutant \
	    $(RTL) $(MODELS) tb_memory_system.sv > $(BUILD)/$$name.build.log 2>&1 || exit 1; \
	  $(BUILD)/$$name/tb +stop_us=6000 > $(BUILD)/$$name.log 2>&1; \
	  grep '^[0-9]* passed, [0-9]* failed$$' $(BUILD)/$$name.log | tail -n 1 \
	    > $(BUILD)/$$name.result; \
	  echo "$$mutant: $$(cat $(BUILD)/$$name.result)"; \
	  grep -q '^[0-9]* passed, [1-9][0-9]* failed$$' $(BUILD)/$$name.result || exit 1; \
	done

# ------------------------------------------------------------------------------------------------
# Out-of-context synthesis and place and route, seeds side by side
# ------------------------------------------------------------------------------------------------
# The device primitives are black boxes for synthesis, and the ports of the SDRAM and camera
# pins get pads (TRELLIS_IO) that ooc_pads.py puts on their sites of the pin plan, so nextpnr
# packs the I/O registers and the forwarded clock into the I/O cells and routes the paths to them
# at their real length. The clocks are asked for at the frequencies they run at (ooc_clocks.py).
PADS := sdram_clk_o sdram_cke_o sdram_cs_n_o sdram_ras_n_o sdram_cas_n_o sdram_we_n_o sdram_ba_o \
        sdram_a_o sdram_dqm_o cam_d_i cam_fv_i cam_lv_i cam_trigger_o

$(BUILD)/memory_system.json: $(RTL) $(ROOT)/flow/device_prims.sv
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/synth.log -p "read_slang $(RTL) $(ROOT)/flow/device_prims.sv \
	  --top memory_system --empty-blackboxes; \
	  synth_ecp5 -nowidelut -top memory_system; \
	  tee -o $(BUILD)/memory_system_stat.txt stat; \
	  iopadmap -bits -ignore TRELLIS_IO B -outpad \$$__OB I:B -inpad \$$__IB O:B \
	    $(addprefix memory_system/w:,$(PADS)); \
	  setparam -set DIR \"OUTPUT\" t:\$$__OB; setparam -set DIR \"INPUT\" t:\$$__IB; \
	  chtype -set TRELLIS_IO t:\$$__OB t:\$$__IB; \
	  write_json $@"

# Every SDRAM output and enable I/O register must be fed by its own pin-side flip-flop
ooc: $(BUILD)/memory_system.json
	python3 check_pin_stage.py $<
	for seed in $(SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
	    --seed $$seed --pre-pack ooc_clocks.py --pre-pack ooc_pads.py --json $< \
	    --report $(BUILD)/memory_system_$$seed.json > $(BUILD)/pnr_$$seed.log 2>&1 & \
	done; wait
	python3 ooc_report.py --transfers \
	  $(addprefix $(BUILD)/memory_system_, $(addsuffix .json, $(SEEDS)))

# The arbiter and controller alone, clk_sdr only
$(BUILD)/sdram_core.json: $(ROOT)/rtl/surf_pkg.sv $(ROOT)/rtl/mem_pkg.sv $(ROOT)/rtl/sdram_ctrl.sv \
                          $(ROOT)/rtl/sdram_arbiter.sv sdram_core_ooc.sv
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/synth_core.log -p "read_slang $^ --top sdram_core_ooc; \
	  synth_ecp5 -nowidelut -top sdram_core_ooc -json $@; \
	  tee -o $(BUILD)/sdram_core_stat.txt stat"

ooc_core: $(BUILD)/sdram_core.json
	for seed in $(SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
	    --seed $$seed --pre-pack ooc_clocks.py --json $< \
	    --report $(BUILD)/sdram_core_$$seed.json > $(BUILD)/pnr_core_$$seed.log 2>&1 & \
	done; wait
	python3 ooc_report.py $(addprefix $(BUILD)/sdram_core_, $(addsuffix .json, $(SEEDS)))

clean:
	rm -rf $(BUILD)
