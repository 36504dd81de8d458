I/O timing budget
=================

The external interfaces of surf_top are timed by calculation from the figures of the parts at
each end of the board traces. Every I/O of the SDRAM, the bridge and the cameras passes through
an ECP5 I/O register block, so each budget is a sum of fixed delays and needs no routed figure.
Slack is positive when the interface meets its requirement. All times are in ns. This is the
first version of the budget, and the figures that it could not take from a data sheet are marked
as assumed and listed again in section 5.

1. Method and common figures
----------------------------

Times are counted from the launching edge of a clock at the I/O register blocks. Where both
ends of a check are clocked from the same PLL over primary clock networks, the clock insertion
delay is common and cancels, and only the skew between the networks is kept. Each check is made
at the slow corner and at the fast corner, with the clock and data paths of one check always at
the same corner.

The ECP5 family data sheet tables (external switching characteristics and sysCLOCK PLL timing)
could not be read through the reference search. The I/O register and buffer delays are therefore
taken from the timing model that nextpnr-ecp5 0.11.1 times the design with (the Project Trellis
database for speed grade 8). That model has no fast corner, so the fast corner is taken as 0.6
of its minimum figures. The ECP5 figures used are listed below.

=======================================  ===========  ===========================================
Term                                     Value        Source
=======================================  ===========  ===========================================
ODDRX1F clock to pad driver              0.739-0.743  Trellis speed 8, IOLOGIC MODE=ODDRX1F
OREG clock to pad driver                 1.018        Trellis speed 8, IOLOGIC MODE=OREG
IREG setup / hold (DI)                   0.317/0.258  Trellis speed 8, IOLOGIC MODE=IREG
Fabric register hold (M input)           0.196-0.231  Trellis speed 8, SLOGICB
LVCMOS33 output buffer                   1.819-2.193  Trellis speed 8, PIO IOTYPE=LVCMOS33
LVCMOS33 input buffer                    0.921-0.970  Trellis speed 8, PIO IOTYPE=LVCMOS33
LVCMOS18 input buffer                    1.145-1.237  Trellis speed 8, PIO IOTYPE=LVCMOS18
Fast corner factor                       0.6          assumed
Clock insertion, pin to I/O register     1.5-3.5      assumed (not in the timing model)
PLL output jitter, each edge             0.10         assumed
CLKOS to CLKOP static phase error        0.10         assumed
clk_sdr duty-cycle error (falling edge)  0.10         assumed
Primary clock skew between sinks         0.10         assumed
=======================================  ===========  ===========================================

2. SDRAM at 133.33 MHz
----------------------

2.1 Clocking
~~~~~~~~~~~~

One PLL makes clk_sdr (CLKOP) and clk_sdr_rd (CLKOS) from the 25 MHz oscillator. The SDRAM clock
leaves through an ODDRX1F clocked by clk_sdr with D0 = 0 and D1 = 1, so its rising edge follows
the falling edge of clk_sdr. Commands, address, bank address, CKE and DQM leave through output
registers on clk_sdr, and the SDRAM samples them on the forwarded edge half a period later. Every
output register of the SDRAM, DQ and DQ enables included, is fed by a clk_sdr flip-flop of its own
with no logic between them (the pin-side stage), so the fabric path into each I/O register is one
short route from a flip-flop placed beside the pad.

An ECP5 I/O register block has one clock for its input, output and tristate registers (the
nextpnr packer rejects a block with two), so the data pins cannot capture on clk_sdr_rd and
launch on clk_sdr. All three registers of every DQ pin
are clocked by clk_sdr_rd, and the pin-side stage in front of the DQ output and enable registers
runs on clk_sdr. The nextpnr acceptance run of the pin checker (flow/check_pins.py
with --nextpnr) placed the pins this way and packed all 150 I/O registers of the plan.

The PLL settings are listed below. The phase step of CLKOS is one eighth of the VCO period, 0.234
ns (11.25 degrees at 133.33 MHz), and the phase of CLKOS against CLKOP is
((CLKOS_CPHASE - CLKOP_CPHASE) x 8 + CLKOS_FPHASE - CLKOP_FPHASE) steps.

============  =====  ==============================================
Parameter     Value  Result
============  =====  ==============================================
CLKI_DIV      3      PFD at 8.333 MHz
CLKFB_DIV     16     feedback from CLKOP, 25 x 16 / 3 = 133.33 MHz
CLKOP_DIV     4      VCO at 533.33 MHz, clk_sdr at 133.33 MHz
CLKOS_DIV     4      clk_sdr_rd at 133.33 MHz
CLKOP_CPHASE  3      reference phase
CLKOP_FPHASE  0
CLKOS_CPHASE  3      clk_sdr_rd in phase with clk_sdr (section 2.4)
CLKOS_FPHASE  0
FEEDBK_PATH   CLKOP
============  =====  ==============================================

2.2 SDRAM figures
~~~~~~~~~~~~~~~~~

The budget uses a 256 Mbit x32 SDR SDRAM of the 8M x 32 family (four banks of 2M words, A[11:0],
BA[1:0]), the Winbond W9825G2JB in speed grade -6, at CAS latency 3. Its figures are below.

=====================  =========  ================================================================
Term                   Value      Source
=====================  =========  ================================================================
tCK, CL = 3 (minimum)  6.0        W9825G2JB data sheet, AC Characteristics and Operating Condition
tAC, CL = 3 (maximum)  5.0        same table
tOH (minimum)          3.0        same table, at the data sheet test load
tOH used               2.5        assumed, 0.5 ns below the data sheet for the lighter board load
tDS / tDH              1.5/1.0    same table
tAS, tCMS, tCKS / tAH  1.5/1.0    same table (tCMH and tCKH are also 1.0)
Board trace            0.30-0.45  assumed, 45 to 65 mm at 6.9 ps/mm, clock and data matched
=====================  =========  ================================================================

2.3 Write and command timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A command or write word is launched at 0 and sampled by the forwarded SDRAM clock edge of the
same cycle. The forwarded edge reaches the SDRAM at 3.75 + ODDRX1F + output buffer + trace, and
the data at OREG + output buffer + trace. The uncertainty is 0.30 for commands (jitter,
duty-cycle error and skew) and 0.40 for DQ, which adds the CLKOS phase error. Setup slack is the
earliest clock minus the latest data, tDS and the uncertainty. Hold slack is the next launch
(7.5 + earliest data) minus the latest clock, tDH and the uncertainty.

==========================  ===========  ===========
Term                        Slow corner  Fast corner
==========================  ===========  ===========
SDRAM clock at the SDRAM    6.61-7.14    5.58-5.96
Output at the SDRAM         3.14-3.66    2.00-2.38
Command setup slack         1.15         1.41
Command hold slack          2.20         2.24
DQ write setup slack        1.05         1.31
DQ write hold slack         2.10         2.14
==========================  ===========  ===========

2.4 Read capture
~~~~~~~~~~~~~~~~

Read data are launched by the forwarded SDRAM clock edge at tAC and held until tOH after the
following edge. They pass the trace and the input buffer to the input register, which must see
them valid for its setup and hold. The capture edge of clk_sdr_rd must fall in the window below,
widened on each side by 0.40 of uncertainty.

========================================  ===========  ===========
Term                                      Slow corner  Fast corner
========================================  ===========  ===========
Latest SDRAM clock edge                   7.14         5.96
Latest data at the register (+ tAC 5.0)   13.56        11.99
Earliest capture edge (+ setup + 0.40)    14.27        12.58
Earliest SDRAM clock edge                 6.61         5.58
Earliest data change (+ 7.5 + tOH 2.5)    17.83        16.44
Latest capture edge (- hold - 0.40)       17.17        15.88
========================================  ===========  ===========

The window common to both corners runs from 14.27 to 15.88. The clk_sdr_rd edge two periods after
the launching clk_sdr edge, at 15.00 for a zero phase step, lies in it. The slack against the
phase step of CLKOS is:

===========  =====  ===========  ==========
Phase step   ns     Setup slack  Hold slack
===========  =====  ===========  ==========
-3           -0.70  0.02         1.58
-2           -0.47  0.26         1.35
-1           -0.23  0.49         1.12
0            0.00   0.73         0.88
+1           +0.23  0.96         0.65
+2           +0.47  1.20         0.41
+3           +0.70  1.43         0.18
===========  =====  ===========  ==========

The chosen phase is step 0 (CLKOS_CPHASE = 3, CLKOS_FPHASE = 0), which gives the largest of the
smaller slacks: 0.73 of setup at the slow corner and 0.88 of hold at the fast corner. Every step
from -3 to +3 closes, so the phase can be moved by the PLL parameters alone. The first word of a
read burst is in the input registers after the clk_sdr_rd edge four cycles after the clk_sdr edge
on which the command's I/O register launches the READ (CAS latency 3, plus one cycle of round
trip). The controller's command register takes the READ three cycles before that launch, one
cycle each for the PHY's input stage, the pin-side stage and the I/O register, and a transfer
register on clk_sdr follows the input register, so the controller tags each read word eight
clk_sdr cycles after its command register takes the READ.

The slack at step 0 changes with the figures as follows.

=====================================  ===========  ==========
Change                                 Setup slack  Hold slack
=====================================  ===========  ==========
None                                   0.73         0.88
tAC 5.4 (speed grade -75)              0.33         0.88
tOH 2.0                                0.73         0.38
tOH 3.0 (data sheet figure)            0.73         1.38
Fast corner factor 0.5                 0.73         0.56
Board traces 0.20-0.60                 0.43         0.68
=====================================  ===========  ==========

2.5 Transfers between clk_sdr_rd and clk_sdr
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read data leave the DQ input registers on clk_sdr_rd for registers on clk_sdr, and write data and
output enables go the other way, from the pin-side stage on clk_sdr to the DQ output and enable
registers. Each of those transfers is a single route from one flip-flop to its own I/O cell. At
phase step 0 both clocks have the same phase, so each transfer has one period less 0.30 of
uncertainty (jitter, CLKOS phase error and skew between the two networks). The routed delay of
each transfer, from the launching clock pin to the capturing register, must lie within these
limits.

======================================  =========================  ==========================
Transfer                                Maximum: clock to output,  Minimum: clock to output
                                        route and setup            and route
======================================  =========================  ==========================
Read data, DQ registers to clk_sdr      7.20                       0.73 (0.44 at fast corner)
Write data and enables, pin-side stage  7.20                       0.50 (0.30 at fast corner)
======================================  =========================  ==========================

The maximum is compared with the cross-domain delay that nextpnr reports for each pair of
clocks. nextpnr reports no minimum for cross-domain paths, so the minimum is checked from the
routed net delays of the speed grade 8 model. If the phase is moved by n steps, the maximum of the
read transfer falls by n x 0.234 and its minimum by n x 0.39, and a positive step makes the write
transfer land on the clk_sdr_rd edge one period after the nearest one.

2.6 Read capture in simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The memory-system testbench and the top-level testbench check the capture of section 2.4 for
every read word. clk_sdr_rd runs at the built phase, step 0, in phase with clk_sdr; the
top-level testbench takes it from the PLL model with the settings of section 2.1 and checks that
the phase it measures is 0. The SDRAM model changes each read word at one delay after its clock
edge, and the board delays of the testbenches are those of one corner of section 2.4 at a time.
The corners are listed below (selected with +sdram_corner).

======  ========  ===========  ===========  ===========  ===========  ===========
Corner  Data out  SDRAM clock  Commands     Read data    Setup        Hold
                  after the    after        back to the  and 0.40     and 0.40
                  clk_sdr      clk_sdr      DQ           uncertainty  uncertainty
                  fall         rise         registers
======  ========  ===========  ===========  ===========  ===========  ===========
toh     2.50      1.83         2.00         0.85         0.59         0.56
tac     5.00      3.39         3.66         1.42         0.72         0.66
======  ========  ===========  ===========  ===========  ===========  ===========

The toh corner is the fast corner with every word changing at the tOH used, so it shows the hold
side of the window; the tac corner is the slow corner with every word changing at tAC, so it
shows the setup side. Without +sdram_corner the testbenches keep their own figures (4.0 ns to
the SDRAM, 1.5 ns back, the model's data between 2.7 and 5.4 ns) with no setup or hold margin.
Before commit 55abdfc the top-level testbench's SDRAM clock reached the model half a period
late, since Verilator 5.046 does not carry a delayed assignment longer than half a period over
the next edge of a process woken by both edges; each edge now has a process of its own. For
every word the check (tb/models/sdram_capture_check.sv) requires that exactly one clk_sdr_rd
edge takes it, the edge four periods after the clk_sdr edge whose I/O registers launched the
READ (or, for a later word of the burst, that word's cycle), that the word is on the DQ pins for
the setup figure before that edge and for the hold figure after it, and that the transfer
register holds it after the next clk_sdr edge, eight cycles after the controller's command
register took the READ. The results are below; the slacks are the least seen over all words and
equal the calculation of section 2.4.

======================================  ======  ======  =========  ======  ======  ==========
Run                                     Corner  Bursts  Words      Setup   Hold    Result
======================================  ======  ======  =========  ======  ======  ==========
make -C tb/memory_system sim            toh     20,489  3,164,703  5.47    0.88    0 failed
make -C tb/memory_system sim            tac     20,489  3,164,702  0.73    5.40    0 failed
run_top.py --scenario short             toh     1,606   119,312    5.47    0.88    0 failed
run_top.py --scenario short             tac     1,606   119,312    0.73    5.40    0 failed
======================================  ======  ======  =========  ======  ======  ==========

The memory-system runs also pass all of their other checks (48,965 passed, 0 failed each), and
the top-level runs pass every check of the scenario (3,524 passed, 0 failed each) with the trace
at the bridge pins identical to that of the testbench's own board figures. The runs are of
commit 1585928; the memory-system runs of 89323a7 give the same counts. The memory-system
testbench ran clk_sdr_rd 1.875 ns after clk_sdr before (the top-level testbench already took
the PLL model's phase, 0); that phase is not built, and nothing in this budget calls for it, so
no run keeps it. The checks fail on wrong timing, each shown once in ``make -C tb/memory_system
mutants`` (runs to 6 ms):

==============================================  ===============  ==============================
Wrong timing                                    Checks           Read capture
==============================================  ===============  ==============================
tac with data out 5.80 (setup slack -0.07)      658 passed,      every burst, setup 0.644 of
                                                257 failed       0.717
toh with data out 1.50 (hold slack -0.12)       658 passed,      every burst, held 0.438 of
                                                257 failed       0.555
toh with clk_sdr_rd 1.875 ns after clk_sdr      402 passed,      every burst, setup slack
(the phase the testbench ran at before)         513 failed       -0.15; fetched words wrong
``READ_LATENCY`` 7 in the design and the check  402 passed,      every burst taken 4 periods
                                                513 failed       after launch, 3 expected
==============================================  ===============  ==============================

At the old phase each clk_sdr_rd edge of the fast corner takes the word after the one it should,
so the fetched lines are wrong as well. The top-level short scenario at the tac corner with data
out 5.80 fails the capture check on all of its 1,606 bursts (setup slack -0.07) while its other
3,524 checks pass, since the zero-delay registers still take each word on the right edge.

3. USB FIFO bridge at 100 MHz
-----------------------------

The bridge drives the 100 MHz clock into ft_clk_i on the primary clock pin B11, and clk_ft runs
from it without a PLL. The bridge launches data and flags on its rising edge and samples the
FPGA's outputs on the next one. The FT600Q-FT601Q IC Datasheet timing table could not be read
through the reference search, so every bridge figure is assumed.

=======================================  =========  =================================
Term                                     Value      Source
=======================================  =========  =================================
Clock period                             10.0       bridge clock at 100 MHz
Clock to data, BE and flags              1.0-7.0    assumed
Input setup / hold at the bridge         2.0/0.5    assumed
Clock jitter                             0.15       assumed
Input register with SCLK_ZEROHOLD delay  2.0/0.0    assumed, setup / hold at the pins
Board trace, every signal                0.15-0.30  assumed, at most 45 mm
=======================================  =========  =================================

A plain input register on the primary clock sees its clock one insertion delay after the pin,
so it needs the data held for that delay. The earliest data change (1.0 + 0.15 trace) then fails
hold by 2.14 at the slow corner and 0.40 at the fast corner. Every bridge input (data, BE, TXE_N
and RXF_N) therefore passes a DELAYG in mode SCLK_ZEROHOLD before its input register, which
nextpnr accepts and packs into the I/O register block. The outputs leave through output registers
on clk_ft, so their clock to pin time is insertion + OREG + output buffer, 3.20 to 6.71. The
four checks with the pin delays and traces are:

==================================  ==========================================  =====
Check                               Calculation                                 Slack
==================================  ==========================================  =====
Read setup (next edge)              10.0 + 0.15 - 7.0 - 0.30 - 2.0 - 0.15       0.70
Read hold                           1.0 + 0.15 - 0.30 - 0.0 - 0.15              0.70
Write setup (next edge)             10.0 - 0.30 - 6.71 - 0.30 - 2.0 - 0.15      0.54
Write hold                          0.15 + 3.20 + 0.15 - 0.5 - 0.15             2.85
==================================  ==========================================  =====

The write setup needs the bridge traces to stay within 45 mm. At 0.60 of trace on the clock and
on the data it falls to -0.06.

4. Cameras at 24 MHz
--------------------

Each camera drives its pixel clock into a primary clock pin, and its data, frame valid and line
valid are captured in input registers on that clock without a PLL. No sensor data sheet was
found, so the sensor figures are assumed. The sensor must change its outputs on the falling edge
of PCLK and the FPGA captures on the rising edge. A sensor that changed its outputs on the rising
edge would fail hold by 3.97.

=============================  ===========  ==========================================
Term                           Value        Source
=============================  ===========  ==========================================
Clock period                   41.67        24 MHz, assumed from the sensors' blanking
PCLK high time                 18.75-22.92  assumed, 45 to 55 % duty cycle
Falling edge to data valid     0.0-8.0      assumed
Board and cable, every signal  0.30-1.00    assumed
Clock uncertainty              0.20         assumed
=============================  ===========  ==========================================

The setup check takes the earliest rising edge, its trace and the shortest insertion delay
against the latest data, its trace, the LVCMOS18 input buffer and the register setup. The hold
check takes the next falling edge and the earliest data against the latest rising edge and the
longest insertion delay.

=============================  ========================================================  =====
Check                          Calculation                                               Slack
=============================  ========================================================  =====
Setup at the rising edge       18.75 + 0.30 + 1.5 - (8.0 + 1.00 + 1.24 + 0.32) - 0.20    9.80
Hold to the next falling edge  41.67 + 0.30 + 0.69 - (22.92 + 1.00 + 3.5 + 0.26) - 0.20  14.78
=============================  ========================================================  =====

5. Assumed figures and open items
---------------------------------

The following are not yet confirmed, and each budget holds only with them.

* The ECP5 external switching and PLL figures (insertion delay, fast corner, jitter, phase error,
  duty cycle, skew, and the SCLK_ZEROHOLD setup and hold) are assumed, because the ECP5 family
  data sheet tables were not read. The SDRAM budget depends on them only through the 0.40 of
  uncertainty and the fast corner factor.
* The bridge figures are all assumed. Its write setup has 0.54 of slack and depends on the
  insertion delay, which is not in the timing model. If the data sheet gives more than 3.5, the
  outputs need a clock with the insertion removed (a PLL on clk_ft).
* The sensor figures and the sensor's output edge are assumed.
* The DQ bus turnaround between reads and writes (SDRAM tHZ against the FPGA tristate register)
  is not yet budgeted.
* The routed limits of section 2.5 are checked on the routed full design by the crossing check
  and on the memory system alone by its out-of-context run, which places the SDRAM pads on the
  sites of the pin plan. The one-lane diagnostic build before the pin-side stage missed the
  write-side maximum (7.41 ns); the full design has not been routed with the stage yet.

The budgets also set these requirements outside the FPGA.

* The SDRAM traces are 45 to 65 mm with the clock matched to the data. A second-source SDRAM
  needs tAC of at most 5.4 and tOH of at least 2.0 at CAS latency 3 and 133.33 MHz.
* The bridge traces, clock included, are at most 45 mm.
* Each sensor changes its data, frame valid and line valid on the falling edge of PCLK.
