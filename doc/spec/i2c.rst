Sensor I2C master
=================

The host configures the four sensors over one I2C bus, ``cam_scl_io`` and ``cam_sda_io`` (open
drain, LVCMOS18, pulled up on the board and by the pads). The engine is the only master on the
bus. A transfer is described in the registers I2C_CONTROL, I2C_REGISTER and I2C_WRITE_DATA and
started by the START bit of I2C_CONTROL. It writes the register address of one or two bytes and
then 1 to 4 data bytes, or it writes the register address and reads 1 to 4 bytes after a
repeated START. Transfers run in Standard-mode (100 kHz) or Fast-mode (400 kHz), timed from
clk_core. The outcome is read from I2C_STATUS and the bytes read from I2C_READ_DATA.

The following table lists the modules of the unit.

=======================  ========  ============================================================
Module                   Clock     Function
=======================  ========  ============================================================
``i2c_master``           clk_core  line inputs, bus sequencer, status and read bytes
``i2c_glitch_filter``    clk_core  spike filter of the synchronized lines
``reg_file``             clk_core  the I2C registers, the START and RESET pulses, the count of
                                   writes ignored while a transfer runs
``io_bidir_reg``         clk_core  pad cells ``u_i2c_pins`` of ``surf_top``: output, enable and
                                   input registers
=======================  ========  ============================================================

``reg_file`` hands the command to ``i2c_master`` as an ``i2c_command_t`` and takes its state as
an ``i2c_status_t`` (both in ``host_pkg``), through ports of ``host_link``. The register map and
the host's sequence are those of the interface specification, section I2C registers.

Transfers
---------

I2C_REGISTER and I2C_WRITE_DATA are write-only, since the host knows what it wrote and their 48
bits would cost about 45 LUTs in the read multiplexer. The bytes of a transfer are numbered on
the bus from 0, which is the number I2C_STATUS gives for
a NACK. The target address is 7 bits, the register address one byte (bits 7:0 of I2C_REGISTER)
or two (bits 15:8 first), and the data bytes go out or come in from bits 7:0 up.

=====  ==========================================================================================
Kind   Bus sequence
=====  ==========================================================================================
Write  START, address + W, register address (1 or 2 bytes), data (1 to 4 bytes), STOP
Read   START, address + W, register address (1 or 2 bytes), repeated START, address + R, data (1
       to 4 bytes, each acknowledged by the master except the last), STOP
=====  ==========================================================================================

A transfer starts once both lines have been high for the tBUF count below. A NACK of any byte
the master sends ends the transfer with a STOP and NACK set. A target may hold SCL low after
any falling edge (clock stretching): the master counts tHIGH only from the cycle it sees SCL
high.

Bus timing
----------

The master counts clk_core cycles (T = 9.091 ns). Each SCL low phase lasts LOW cycles, and SDA
changes HOLD cycles after SCL is pulled low. After releasing SCL the master waits until it sees
SCL high, then keeps it high for HIGH cycles. The input path takes L = 13 cycles from a line's
change at the pad to the master's reaction at the pad (pad register, slice register, two
synchronizer stages, seven filter samples, the sequencer, the enable register). The LOW count
also sets the setup and hold of START and STOP and the bus-free time. The counts are listed
below.

========  ========  =========  ========  =========  ==============================================
Count     100 kHz   us         400 kHz   us         Sets
========  ========  =========  ========  =========  ==============================================
LOW       550       5.000      176       1.600      tLOW, tHD;STA, tSU;STA, tSU;STO, tBUF
HIGH      540       4.909      90        0.818      tHIGH (from SCL seen high)
HOLD      110       1.000      44        0.400      tHD;DAT
========  ========  =========  ========  =========  ==============================================

The times at the pins follow from the counts, taken between the changes of the pads' enable
registers; the rise time tr of a released line (at most 1,000 ns in Standard-mode and 300 ns in
Fast-mode by the bus specification) only lengthens the times the master waits for. They are
compared below, in us, with the minimums of the I2C-bus specification and user manual, section
Electrical specifications and timing for I/O stages and bus lines (tVD;DAT is a maximum). tr is
taken at its largest, 1.0 and 0.3 us.

============  ======================  ========  ========  ======  ========  ========  ======
Figure        Time at the pins        100 kHz   Minimum   Margin  400 kHz   Minimum   Margin
============  ======================  ========  ========  ======  ========  ========  ======
tLOW          LOW T                   5.000     4.7       0.300   1.600     1.3       0.300
tHIGH         (HIGH + L) T            5.027     4.0       1.027   0.936     0.6       0.336
tHD;STA       LOW T                   5.000     4.0       1.000   1.600     0.6       1.000
tSU;STA       (LOW + L) T             5.118     4.7       0.418   1.718     0.6       1.118
tSU;DAT       (LOW - HOLD) T - tr     3.000     0.25      2.750   0.900     0.1       0.800
tHD;DAT       HOLD T                  1.000     0         1.000   0.400     0         0.400
tVD;DAT       HOLD T + tr             2.000     3.45      1.450   0.700     0.9       0.200
tSU;STO       (LOW + L) T             5.118     4.0       1.118   1.718     0.6       1.118
tBUF          at least (LOW + L) T    5.118     4.7       0.418   1.718     1.3       0.418
SCL period    (LOW + HIGH + L) T      10.027    10.0      0.027   2.536     2.5       0.036
============  ======================  ========  ========  ======  ========  ========  ======

The 0.3 us margin of tLOW is left for the fall of SCL at the master's own pull-down, which shortens
it, and covers the specification's largest fall time (tf, 300 ns). The clock runs at most at 99.7
and 394.3 kHz; rise times and clock stretching slow it further. The unit testbench measures every
interval at the pins with ideal edges (run of ``tb/i2c/run.sh`` on commit 8e9556f, 815 and 816 SCL
periods): smallest tLOW 4,999.5 and 1,599.8 ns, tHIGH 5,026.8 and 936.3 ns, tHD;STA 4,999.5 and
1,599.8 ns, tSU;STA 5,117.7 and 1,718.0 ns, tSU;DAT 3,999.6 and 1,199.9 ns, tHD;DAT 999.9 and 400.0
ns, tSU;STO 5,117.7 and 1,718.0 ns, tBUF 5,499.4 and 2,099.8 ns, SCL period 10,026.3 and 2,536.1
ns, at 100 and 400 kHz.

Line inputs
-----------

The pads' input registers sample both lines on clk_core. A slice register (``pad_q``) takes the
samples out of the I/O cells, then ``cdc_sync_bits`` (``u_i2c.u_sync``, two stages) and
``i2c_glitch_filter`` follow. The slice register is there for the crossing check of section
Clocks, resets and crossings, which requires the first stage of every ``cdc_sync_bits`` to be fed
by a slice flip-flop; the check then reports ``u_i2c.u_sync`` as a same-clock path, as it does
``u_link_up_sync``. The pad register and the two stages give a sample two cycles to settle.

The filter passes a new level only after it has been sampled in seven consecutive cycles. A
pulse shorter than 6 T (54.5 ns) meets at most six clock edges and never passes, so the
spikes the Fast-mode specification requires suppressed (tSP, up to 50 ns) are removed. A pulse
of 7 T (63.6 ns) or longer always passes.

Pins
----

The pads' output registers hold 0 at all times, so the master only ever pulls a line low or
releases it: ``scl_drive_o`` and ``sda_drive_o`` go through the pads' enable registers. Both
lines are released in reset and from configuration.

Clock stretching, time-out and bus clear
----------------------------------------

Wherever the master waits for a line it has released, it counts the cycles of the wait: SCL
after a low phase (clock stretching, or a stuck SCL), SDA at a STOP, and SCL before the START.
When the count reaches 2^(13 + n) cycles, n being the TIMEOUT field of I2C_CONTROL, the
transfer ends with TIMEOUT set and both lines released, without a STOP. The field runs from 74.5
us (0) to 9.53 ms (7, its reset value); the master tests one bit of its wait count, so the
time-out costs no comparator.

If SDA is low while SCL is high for the LOW count before a START, a target is taken to be
holding SDA in the middle of a byte (after an aborted transfer, for example). The master then
clears the bus as the bus specification's section Bus clear describes: up to nine clock pulses
with SDA released, at the transfer's rate, until SDA is seen high at the end of a pulse, then a
STOP, and the transfer starts after the bus-free time. CLEARED in I2C_STATUS records it. If SDA
is still low after the nine pulses, or low again after the STOP, the transfer ends with STUCK
set and no START.

Reset
-----

The RESET bit of I2C_CONTROL stops a transfer at once: its write takes effect two cycles after
the register file takes the write, the master leaves its sequence the cycle after, and the pads'
enable registers release both lines in the next cycle, four clk_core cycles after the write is
taken. No STOP is sent, ABORTED and DONE are set, and the I2C registers keep their values. A
RESET while no transfer runs has no effect. A target that was driving SDA when the transfer
stopped is freed by the bus clear of the next transfer. A clk_core reset clears the master and
the registers, and the lines are released one cycle after the drive registers clear.

Resources and timing
--------------------

The figures below come from ``python3 flow/ooc.py i2c_master`` (yosys ``synth_ecp5 -nowidelut``,
``nextpnr-ecp5 --out-of-context --freq 146``, seeds 1 and 2 in one run and seed 3 in another) and
from ``reg_file`` and the product synthesized alone, all on commit 8e9556f, against the RTL of
release 1.0 (commit d37da35) for the differences.

==========================  ==============================  =====================================
Figure                      Value                           Note
==========================  ==============================  =====================================
``i2c_master``              335 LUT4, 11 CCU2C, 109         363 logic cells after packing
                            flip-flops
clk_core Fmax               179.5, 181.4, 177.1 MHz         110 MHz clock, aim 146 MHz: met
``reg_file``, I2C part      +54 LUT4, +4 CCU2C, +79         registers, pulses, count of ignored
                            flip-flops                      writes, read multiplexer inputs
product synthesis           +298 LUT4, +17 CCU2C, +193      ``make synth``: 43,166 LUT4, 7,446
                            flip-flops                      CCU2C, 53,393 flip-flops
product fit                 70,936 of 83,640 logic cells    ``make fit``; 70,600 (84.4 %) for
                            (84.8 %), limit 85 %            release 1.0, 158 cells left
==========================  ==============================  =====================================

The worst path of every seed runs from a flag of the sequencer through six LUT levels of its
state decode into a status flag. Three choices keep the unit small: the time-out tests one bit of
the wait count instead of comparing it with a register, the read bytes are cleared through the
flip-flops' synchronous reset, and I2C_REGISTER and I2C_WRITE_DATA are write-only. Before them the
product packed 71,132 logic cells (85.05 %, over the limit, commit 853c85a).

Verification
------------

``tb/i2c/run.sh`` builds ``tb_i2c`` with Verilator: ``reg_file``, ``i2c_master`` and the pad
cells as ``surf_top`` connects them, the I2C target of ``tb/models/i2c_target.sv`` on pulled-up
lines, and a second spike filter. The target checks every bus interval against the minimums of
section Bus timing at the rate under test (tLOW, tHIGH, tHD;STA, tSU;STA, tSU;DAT, tHD;DAT with
tVD;DAT, tSU;STO, tBUF and the SCL period) and prints each violation. The master has no
bit-exact model, so each case writes out what the target and the registers must show. The cases
are listed below.

=========================================================  =====================================
Case                                                       Checked
=========================================================  =====================================
reset values; RESET and START in one write                 registers, lines released, no START
writes of 1 to 4 bytes, 1- and 2-byte register address,    I2C_STATUS, the target's bytes, one
both rates                                                 STOP each
reads of 1 to 4 bytes, both register widths, both rates    I2C_READ_DATA, one repeated START,
                                                           the last byte NACKed by the master
bus timing of all the above                                every interval measured at both
                                                           rates, the SCL period within 1 % of
                                                           100 and 400 kHz
NACK of the address (write and read), of a register byte,  NACK and its byte number, STOP, no
of a data byte, of the address after the repeated START    byte written after the NACK
clock stretched 25 us after every byte, two 45 ns          bytes, timing, the transfer's length
releases inside each stretch, both rates
SCL held by the target inside a transfer and before the    TIMEOUT after 16,384 cycles, BUSY
START                                                      and SCL in I2C_STATUS while held, no
                                                           START, next transfer correct
RESET while the target drives SDA in a read, and while     lines released within 4 cycles,
the master holds SDA after a START; RESET while idle       ABORTED; next transfer clears the
                                                           bus (CLEARED) and completes
writes to I2C_WRITE_DATA, I2C_REGISTER and I2C_CONTROL     all three ignored and counted, one
(with START and another time-out) during a transfer        transfer on the bus; a START alone
                                                           repeats it; the count restarts
SDA held low throughout; SDA held through a STOP; SDA low  STUCK after nine clock pulses;
again after a bus clear                                    TIMEOUT; STUCK after CLEARED
pulses of 1 to 10 cycles of both polarities at the filter  passed from 7 cycles on
the pad output registers in every cycle                    never 1
=========================================================  =====================================

``python3 tb/i2c/mutants.py`` runs the testbench on 17 copies of the RTL, each with one planted
fault (the filter's sample count, the LOW and HIGH counts, the wait for SCL high, the NACK of the
address and its byte number, the repeated START, the NACK of the last read byte, SDA kept by a
RESET, the time-out missing and doubled, the bus clear and its pulse count, writes taken while
busy, ignored writes not counted, the register address bytes swapped), after an unchanged run
that must pass; each must make it fail. ``tb/i2c/run_top.sh`` runs ``tb_i2c_top``: ``surf_top``
with the bridge and host models and an I2C target on its pins, where REG_WRITE and REG_READ
packets run a 400 kHz write of two bytes and a 100 kHz read of them back, with the target's
timing checks; a copy of the RTL with SCL and SDA swapped at ``u_i2c_pins`` fails it. All three
are in ``flow/checks.txt``, and ``tb/i2c/run.sh`` is a run of ``flow/coverage.py``.

Not covered: rise and fall times at the pins (the testbench has ideal edges, and the margins
above are calculated), a second master on the bus (arbitration is not built), clock stretching
by a target inside a byte rather than after it, and SCL held low by a target during a high
phase.
