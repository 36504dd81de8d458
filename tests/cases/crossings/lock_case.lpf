# ------------------------------------------------------------------------------------------------
# lock_case.lpf : oscillator and reset pins of the LOCK cases, as in the product's pin plan
# ------------------------------------------------------------------------------------------------
FREQUENCY PORT "clk_osc_i" 25 MHZ;
LOCATE COMP "clk_osc_i"   SITE "A6";
IOBUF  PORT "clk_osc_i"   IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "rst_ext_n_i" SITE "B6";
IOBUF  PORT "rst_ext_n_i" IO_TYPE=LVCMOS33 PULLMODE=UP;
