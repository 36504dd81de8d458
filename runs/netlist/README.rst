Synthesized netlist through the short scenario
==============================================

The netlist of ``synth_ecp5 -nowidelut`` on ``surf_top`` runs the top-level testbench's
``short`` scenario (640 x 64 frames) with the checks of the RTL run: every record against the
bit-exact model, pixel lines, LIST_DONE, registers and events.

**On bdddc96 the run fails: 3,388 passed, 150 failed.** The orientation of almost every record
is wrong in the netlist, because of an index expression in the O stripe that the synthesis reads
differently from Verilator (section `The O stripe rotation`_). With that expression changed, a
scratch copy still fails 8 checks: two replayed pixel words, two SCALE records, one record no
list asked for and two records with a few descriptor bytes off; their cause is open (section
`Failures left with the rotation fixed`_).

How it is run
-------------

.. code-block:: sh

   make netlist          # synthesis (only when rtl/ or flow/device_prims.sv changed), run
   make netlist-plant    # the same netlist with a planted LUT fault; must fail
   # NETLIST_JOBS=N sets Verilator's jobs (default 3)

Neither target is part of ``make test``. The synthesis is the product's (``SYNTH_CMD`` and
``synth_ecp5 -nowidelut -top surf_top``) with the two simulation parameters of the scenario
given to read_slang, as the one-lane build gives ``LANES_BUILT``; ``flow/stage.py`` reruns it
only when its inputs' content changes:

.. code-block:: sh

   yosys -q -l build/netlist/yosys.log -p "$(SYNTH_CMD) -G FRAME_LINES=64 \
     -G SDRAM_INIT_WAIT=4000; synth_ecp5 -nowidelut -top surf_top \
     -json build/netlist/surf_top.json; tee -q -o build/netlist/stat.txt stat"
   python3 tb/netlist/run_netlist.py --scenario short --json build/netlist/surf_top.json
   python3 tb/netlist/run_netlist.py --scenario short --json build/netlist/surf_top.json \
     --plant lut

``tb/netlist/run_netlist.py`` reads the ``-G`` parameters from the synthesis log and fails unless
they are the scenario's, writes the netlist as Verilog with yosys (``read_json``,
``write_verilog -noattr``; wire and cell names hidden except the ports and the reset nets the
testbench probes) and builds ``tb/top/tb_surf_top.sv`` around it with Verilator 5.046
(``--timing -O3``, C++ at ``-O1``, ``-DNETLIST``). The simulation's time-out is 7,200 s of wall
time (``--timeout``; the 3,000 s of the first version would have cut the bdddc96 run, 3,504 s on
the loaded machine). The cells are simulated with:

==================================================================  ==========================
Cells                                                               Model
==================================================================  ==========================
LUT4, TRELLIS_FF, CCU2C, PFUMX, L6MUX21, TRELLIS_DPR16X4            yosys,
                                                                    ``cells_sim_ecp5.v`` and
                                                                    the files it includes,
                                                                    where yosys installs them
                                                                    (``NO_INCLUDES`` defined)
EHXPLLL, ODDRX1F, DELAYG, TRELLIS_IO                                ``tb/prims``
DP16KD, MULT18X18D                                                  ``tb/netlist`` (yosys
                                                                    declares both as black
                                                                    boxes only)
==================================================================  ==========================

The synthesis maps the I/O registers (IFS1P3DX, OFS1P3DX, OFS1P3BX) into TRELLIS_FF, so the yosys
model simulates them. TRELLIS_IO and DP16KD are declared both by the yosys files and by the
project's models; the project's are read first and kept, and the script fails on any other
duplicate or a duplicate kept from yosys. The DP16KD model covers the configurations the
synthesis emits (widths 1, 9, 18 and 36, no output register, the three write modes, synchronous
and asynchronous read reset) and stops the elaboration on any other; the MULT18X18D model covers
the combinational multiplier only.

The testbench's ``NETLIST`` guard (``tb/top/tb_surf_top.sv``) instantiates ``surf_top`` without
parameters, leaves out the count of the builders' fetch handshakes and the arbiter's word meters
(combinational nets without a name in the netlist), and sets the board nets of the SDRAM bus
from the pins' power-up levels (without it the SDRAM model saw the all-zero start value of
``board_command`` as MODE commands until the first pin change at 30.8 us: 3,976 failures on
43e7941). The script fails when the guard is missing. Without ``NETLIST`` the testbench
preprocesses (``verilator -E -P``) to the same text as on bdddc96.

Checks of the flow itself, each seen to fail once on this copy:

=============================================  ===============================================
Input                                          Result
=============================================  ===============================================
``--json`` names a missing file                ``FAIL netlist: build/failcheck/none.json
                                               missing``, 0 passed, 1 failed, exit 1
JSON present, no ``yosys.log`` beside it       ``FAIL netlist: synthesis log ... missing``,
                                               1 passed, 1 failed, exit 1
``tb_surf_top.sv`` of bdddc96 (no guard)       ``testbench()`` called with the root at a
                                               scratch folder holding it: ``FAIL testbench:
                                               tb/top/tb_surf_top.sv has no NETLIST guard
                                               ...``, no testbench returned
=============================================  ===============================================

Results
-------

Private copy of bdddc96 (``rtl/`` and ``flow/`` as committed; testbench with the ``NETLIST``
guard), machine shared and loaded (load average about 6 to 44 on 15 cores during the runs):

================================  ==========================================================
Step                              Figure
================================  ==========================================================
Synthesis                         876 s, 1.8 GB; 43,031 LUT4, 7,407 CCU2C, 3,042 PFUMX,
                                  1,248 L6MUX21, 60,659 TRELLIS_FF, 833 TRELLIS_DPR16X4,
                                  204 DP16KD, 96 MULT18X18D, 68 TRELLIS_IO
Netlist to Verilog                11 s, 32 MB
Verilator build                   1,296 s (normal), 1,510 s (planted), 5.0 GB peak
Simulation to 9.343 ms            3,504 s (normal), 4,231 s (planted), one thread each
                                  (RTL run of the same copy: 188 s, build 357 s)
``make netlist``                  4,810 s of wall time after the synthesis; **3,388 passed,
                                  150 failed**, script exit status 1
Failures                          144 records with status OK of lists 0, 1, 4, 5, 6 and 8
                                  (27, 29, 29, 29, 20, 10; angle and most descriptor bytes
                                  off), 2 SCALE records of list 6 (4 descriptor bytes off;
                                  position off), list 6 short of one record (800 of 801),
                                  1 record of camera 2 that no list asked for, 2 replayed
                                  pixel lines with one 32-bit word wrong each
Trace against the RTL run         1,838 lines each, ``summary.txt`` identical (SDRAM beats,
                                  refreshes, bridge words, clocks, pins); the record
                                  packets differ
``make netlist-plant``            INIT of the LUT4 before
                                  ``g_lane[0].g_built.u_lane.u_normalizer.stage5_shifted_q[4]``
                                  f3c0 inverted to 0c3f: 3,388 passed, 154 failed, script
                                  exit status 1; 4 more records fail (lists 0 and 4) and 87
                                  records of lists 0, 4, 6 and 8 fail with other bytes
RTL run of the same copy          ``python3 tb/top/run_top.py --scenario short``: 3,524
                                  passed, 0 failed
================================  ==========================================================

The planted run fails, but against a failing baseline it shows less than on 43e7941: that the
fault adds failures and changes the failing bytes, not that it turns a passing run into a
failing one.

History: on 43e7941 the same flow (with a patched copy of the testbench) gave 3,521 passed,
0 failed, and the planted LUT fault 3,433 passed, 90 failed.

The O stripe rotation
---------------------

The first lasting difference between the RTL and the netlist of ``o_datapath`` (synthesized
alone with the same commands and ``FRAME_LINES`` 64, flip-flop outputs compared in VCD dumps of
``tb/o_datapath``'s main plan) is ``u_stripe.rotated8_q``: the netlist writes the fourth value of
a group to all four banks. The rotation in ``rtl/o_stripe.sv`` indexes with ``2'(j - 1)`` and
``2'(j - 2)``, ``j`` an ``int``. A size cast keeps the signedness of its operand (IEEE 1800-2017,
6.24.1), so for ``j`` = 0 and 3 the index is -1 or -2, out of the range ``[3:0]``: read_slang
reads x there (``yosys eval`` on a four-line module shows it), which the synthesis resolves as it
likes, while Verilator takes the two bits as unsigned and reads element 3 or 2. The RTL runs
therefore pass and the netlist does not. ``rtl/orient_window.sv``'s ``4'(...)`` index has
unsigned operands and is not affected; no other index of ``rtl/`` is a size cast.

``o_datapath`` under ``tb/o_datapath``, main plan, FRAME_LINES 64, seed 1; the fix is
``(j + 3) % 4`` and ``(j + 2) % 4`` in those two indexes, in a scratch copy:

================================  ==========================================================
Design simulated                  Result
================================  ==========================================================
RTL of bdddc96                    5,416 passed, 0 failed
Netlist of bdddc96                3,630 passed, 1,786 failed
Netlist with the fix              5,416 passed, 0 failed
================================  ==========================================================

The whole flow (``make netlist``) on a scratch copy of bdddc96 with the same two indexes
changed: synthesis 43,103 LUT4 and 7,405 CCU2C (72 more and 2 fewer than bdddc96, the rotation
multiplexers now built), the rest equal; build 1,631 s, simulation 4,477 s; **3,531 passed,
8 failed**. Every orientation is right; the 8 failures are those of the next section.

Commit 389469b makes this change in ``rtl/o_stripe.sv`` and adds a CI check that fails on a
size cast inside an index (``flow/check_rtl_idioms.py``). ``make netlist`` was not run on that
commit; the figures above are of the scratch copy.

Failures left with the rotation fixed
-------------------------------------

========================================  ====================================================
Failure                                   Detail
========================================  ====================================================
2 replayed pixel lines                    camera 0 frame 1, line 17 word 145 and line 35 word
                                          122, one 32-bit word wrong each
2 SCALE records of list 6                 id 6183 with 4 descriptor bytes (one word) off,
                                          id 6903 with its x16/y16 word off; list 6 then
                                          holds 800 of its 801 records
1 record of camera 2 frame 0              index 145, id 0, that no list asked for
2 OK records of list 5                    ids 5125 and 5144: 1 and 8 descriptor bytes off by
                                          1 or 2 (fixed-RTL run only; on bdddc96 their
                                          angle is off as well)
========================================  ====================================================

The first three rows are the same, at the same places, in all three top-level netlist runs
(bdddc96, planted fault, rotation fixed), although the fixed orientations change which rows the
builders fetch and when. The two wrong replayed words are each the word of the same frame three
lines and 26 words earlier (line 14 word 119, line 32 word 96). Counted in the replay's stream of
162-word line packets, each is the word 512 positions earlier, the depth of the replay's
``cdc_fifo`` (``HOST_DEPTH_LOG2`` 9): the read returned what that FIFO entry held one lap
before, as if the entry's write had been lost or the read had come before it. The SDRAM model
reports no protocol error and the SDRAM beat counts equal the RTL run's. What was run to narrow
it down, none of which shows these failures:

================================  ==========================================================
Run                               Result
================================  ==========================================================
RTL top, ``o_stripe`` netlist     bdddc96 with only ``o_stripe`` replaced by its own
                                  synthesized netlist (``synth_ecp5`` alone), ``short``:
                                  3,380 passed, 144 failed; 141 failure lines equal to the
                                  netlist run's, 3 records with one descriptor byte more or
                                  less off; no pixel line, no SCALE record and no list
                                  count fails
``cdc_fifo`` netlist alone        33 x 512, 133.3 and 100 MHz clocks with a common edge
                                  every 30 ns, 2 ms: 199,980 words in order, 0 wrong, with
                                  both clocks direct and with either one through
                                  ``tb/prims/TRELLIS_IO``
================================  ==========================================================

So the replay FIFO's netlist alone does not lose words, and the RTL memory system under nearly
the same traffic does not either. Failures at fixed times whatever the traffic point to the
clocks, whose edges are the same in every run: a race of the zero-delay simulation where two
clock domains' edges meet (the SDRAM, core and bridge clocks reach the netlist's cells through
the ``tb/prims`` PLL model, pads and the cell models' own clock assignments, so the order of
their processes inside one time step differs from the RTL's), or a real difference of the
synthesized memory system, host link or D datapath. Not settled; the netlist item stays unmet
until it is.

What the run does not cover
---------------------------

- The simulated netlist is synthesized with FRAME_LINES 64 and SDRAM_INIT_WAIT 4,000, as every
  top-level scenario builds the RTL; the product's netlist (480 lines, 13,400 cycles) was not
  simulated. On bdddc96 the product (``make synth``, 891 s) has 5 LUT4 fewer and 3 CCU2C more,
  the same flip-flops, block RAMs and multipliers. A 480-line scenario on the netlist would take
  several hours a run.
- Zero-delay simulation: no timing, no hold check, no reset or clock-domain race that needs
  delays to show.
- The DP16KD and MULT18X18D models are written from the primitives' documented behaviour and
  checked only through these runs; the bit layout of 1, 2 and 4-bit ports inside a row and the
  36-bit word order are assumptions of the model. They do not affect these runs: the netlist's
  four initialized block RAMs are 18 bits wide, and every block RAM has one width on both
  ports (32 of 36 bits, 165 of 18, 6 of 9, 1 of 1 on bdddc96).
- Verilator is two-state: the ``x`` constants of the netlist (unused RAM data and address bits,
  LUT RAM initial values) simulate as zeros. An index that reads x in the RTL is not reported by
  any RTL run; the netlist run is what found the O stripe's.
- The lane-reset fetch count (``check_fetch_in_flight``) and the arbiter's word meters are not
  available on the netlist, so the ``resets`` and ``rate`` scenarios cannot pass there as they
  are.
- The released pins: ``assign cam_scl_io = 1'bz`` (and ``cam_sda_io``, ``ft_wakeup_n_io``)
  becomes an output driving ``x`` in the netlist, and a trial of nextpnr on a one-pin design
  configured such a pin as an output buffer with an unrouted data input. Whether the pin is
  released on the device was not checked; no check of this run reads these pins.
