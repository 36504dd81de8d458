# ------------------------------------------------------------------------------------------
# Makefile : frame ring model checks
# ------------------------------------------------------------------------------------------

BUILD   ?= ../../build/ring
TIMEOUT ?= 900
RUMUR   := rumur --threads 2 --colour off --deadlock-detection stuck
CC      := gcc -O2 -mcx16

CONFIGS := ring_message_ring ring_message_sdram ring_message_live ring_pipeline

.PHONY: model variants all clean
.SECONDARY:

all: model variants

# Each configuration must finish inside the time limit with no error found
model: $(addprefix $(BUILD)/,$(CONFIGS))
	@for m in $(CONFIGS); do \
	  echo "== $$m"; \
	  timeout $(TIMEOUT) $(BUILD)/$$m > $(BUILD)/$$m.log 2>&1; rc=$$?; \
	  grep -A3 '^Status:\|^State Space Explored:' $(BUILD)/$$m.log | grep -v '^--$$\|^$$'; \
	  if [ $$rc -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$$m.log; then \
	    echo "FAIL $$m (exit $$rc)"; exit 1; fi; \
	done

variants: $(addprefix $(BUILD)/,$(addsuffix .m,$(CONFIGS)))
	python3 variants.py --work $(BUILD)

# The full model (three slots, four frames, two replays, an SDRAM reset) runs past the time
# limit, so it is checked in three cut-down configurations.

# Safety without an SDRAM reset, one replay
$(BUILD)/ring_message_ring.m: ring_message.m | $(BUILD)
	sed -e '/^liveness /,/;$$/d' \
	    -e 's/^  NSDRRESET:  1;/  NSDRRESET:  0;/' \
	    -e 's/^  NREPLAY:    2;/  NREPLAY:    1;/' $< > $@
	grep -q '^  NSDRRESET:  0;' $@ && grep -q '^  NREPLAY:    1;' $@

# Safety with an SDRAM reset, three frames
$(BUILD)/ring_message_sdram.m: ring_message.m | $(BUILD)
	sed -e '/^liveness /,/;$$/d' \
	    -e 's/^  NFRAME:     4;/  NFRAME:     3;/' $< > $@
	grep -q '^  NFRAME:     3;' $@

# Liveness with two slots, three frames and one replay
$(BUILD)/ring_message_live.m: ring_message.m | $(BUILD)
	sed -e 's/^  NSLOT:      3;/  NSLOT:      2;/' \
	    -e 's/^  NFRAME:     4;/  NFRAME:     3;/' \
	    -e 's/^  NREPLAY:    2;/  NREPLAY:    1;/' $< > $@
	grep -q '^  NSLOT:      2;' $@ && grep -q '^  NFRAME:     3;' $@ && \
	  grep -q '^  NREPLAY:    1;' $@

# Pipeline of the ring manager as built, with its liveness property
$(BUILD)/ring_pipeline.m: ring_pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -o $@ $< -lpthread

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
