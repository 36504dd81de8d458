`verilator_config
// Testbench processes update their own state with blocking assignments so that a later
// statement of the same edge sees it; they are never synthesized.
lint_off -rule BLKSEQ -file "*tb/top/*.sv"
// Scenario waits take their length from the command file.
lint_off -rule ZERODLY -file "*tb/top/host_driver.sv"
lint_off -rule ZERODLY -file "*tb/top/tb_surf_top.sv"
// Clock edges wait for their accumulated ideal times.
lint_off -rule ZERODLY -file "*tb/top/drift_clock.sv"
// The trigger count and the SDRAM bus are read by clocked and by delayed testbench processes.
lint_off -rule SYNCASYNCNET -file "*tb/top/tb_surf_top.sv"
