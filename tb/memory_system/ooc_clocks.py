# ------------------------------------------------------------------------------------------------
# ooc_clocks.py : nextpnr clock targets for the memory system alone
# ------------------------------------------------------------------------------------------------

# Each clock is asked for at the frequency it runs at in the device; the Fmax reached above it
# is the unit's margin for the full-device placement.
TARGETS = {
    "clk_core_i": 110.0,
    "clk_sdr_i": 133.33,
    "clk_sdr_rd_i": 133.33,
    "clk_ft_i": 100.0,
    "clk_pix_i[0]": 24.0,
    "clk_pix_i[1]": 24.0,
    "clk_pix_i[2]": 24.0,
    "clk_pix_i[3]": 24.0,
}

# A run of part of the memory system has only some of these clocks
for net, mhz in TARGETS.items():
    if net in ctx.nets:
        ctx.addClock(net, mhz)
