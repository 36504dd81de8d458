# ------------------------------------------------------------------------------------------------
# crossing_case.lpf : pin of the crossing case's I/O register
# ------------------------------------------------------------------------------------------------
# The I/O output register is packed into its I/O cell only on a located pin
LOCATE COMP "io_o" SITE "A17";
IOBUF  PORT "io_o" IO_TYPE=LVCMOS33;
