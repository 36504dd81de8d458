# ------------------------------------------------------------------------------------------------
# packet_case.lpf : the packet FIFO case places its pins freely; no constraint
# ------------------------------------------------------------------------------------------------
