Synthesized netlist through the short scenario
==============================================

The netlist of ``synth_ecp5 -nowidelut`` on ``surf_top`` runs the top-level testbench's
``short`` scenario (640 x 64 frames) with the checks of the RTL run: every record against the
bit-exact model, pixel lines, LIST_DONE, registers and events.

**On 66d84c9 (RTL of 389469b, the O stripe rotation fixed) the committed flow fails: 3,530
passed, 28 failed.** The failures came from the simulation model of the block RAM, not from the
netlist: the project's DP16KD model assigned its array and its read
latches with non-blocking assignments from both ports' processes, and Verilator 5.046 drops the
pending update of such a variable when the other port's clock rises at the same time in a later
iteration of its 'act' region (section `Lost block RAM updates`_). With the model changed so
that no variable takes non-blocking assignments from two processes, and a check of the
generated C++ against the pattern, ``make netlist`` on the same netlist passes: **3,542 passed,
0 failed**, and its trace of every packet at the bridge pins is identical to the RTL run's
(section `Results`_).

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
(``--timing -O3``, C++ at ``-O1``, ``-DNETLIST``). After the build it reads the C++ that
Verilator wrote (the 'act' check, section `Lost block RAM updates`_); ``--act-check OBJ`` runs
only that check on a Verilator folder. The simulation's time-out is 7,200 s of wall time
(``--timeout``). The cells are simulated with:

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

Checks of the flow itself, each seen to fail once:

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
'act' check on the C++ of run 1 below          DP16KD model of 66d84c9: ``FAIL act check:
                                               408 variables take non-blocking assignments
                                               from processes on different triggers``, the
                                               latch and array of each of the 204 block
                                               RAMs; 3 passed, 1 failed, exit 1
'act' check, a folder without C++              ``FAIL act check: no 'act' triggers (0) or no
                                               eval_act function (0) ...``, 0 passed,
                                               1 failed, exit 1
=============================================  ===============================================

Results
-------

Private copy of 66d84c9 (``rtl/``, ``flow/``, ``tb/top`` and ``tb/prims`` as committed),
machine shared and loaded (load average about 3 to 15 on 15 cores during the runs). One
synthesis serves all runs: 656 s, 1.8 GB; 43,142 LUT4, 7,407 CCU2C, 3,042 PFUMX, 1,248 L6MUX21,
60,726 TRELLIS_FF, 833 TRELLIS_DPR16X4, 204 DP16KD, 96 MULT18X18D, 68 TRELLIS_IO.

================================  ==========================================================
Run                               Figure
================================  ==========================================================
1: committed model                ``make netlist``, ``NETLIST_JOBS=4``, DP16KD model of
                                  66d84c9. Verilog 13 s; build 1,331 s; simulation to
                                  9.343 ms 4,370 s (one thread); 5,722 s in the script,
                                  6,383 s with the synthesis; 5.0 GB peak; **3,530 passed,
                                  28 failed**, exit status 2
1: failures                       21 outbound bus words at 7.186 ms that are not a packet
                                  header (1,729 packets against 1,730), the 2 replayed
                                  pixel lines (camera 0 frame 1, lines 17 and 35, one
                                  32-bit word each), SCALE record id 6183 (4 descriptor
                                  bytes off), OK records ids 5125 and 5144 (1 and 8 bytes
                                  off by 1 or 2), list 6 with 800 of 801 records, register
                                  read 13 ``RECORDS_OUT`` 951 with 950 records arrived
1: trace against the RTL run      1,858 lines against 1,838; ``summary.txt`` identical
                                  (SDRAM beats, refreshes, bridge words, clocks, pins); 5
                                  packets differ in content (the 2 pixel lines, records
                                  6183, 5125 and 5144), the packet of record id 6290 at
                                  7.186 ms is missing (its header word read as
                                  ``00000000``) and 21 bus failure lines are added
1: 'act' check on its C++         ``--act-check`` afterwards: 408 variables (table of
                                  checks above)
2: changed model, scratch copy    A scratch copy of this tree with ``tb/netlist`` as now,
                                  ``run_netlist.py`` run as ``make netlist`` does, on the
                                  netlist of run 1, ``--jobs 3``: build 1,561 s; 'act'
                                  check 963 triggers, 61,844 variables, 0 from processes
                                  on different triggers; simulation 4,478 s; 6,078 s in
                                  all; **3,543 passed, 0 failed** (the 3,539 checks of the
                                  scenario and 4 of the 'act' check)
2: trace against the RTL run      ``trace.txt`` (1,838 lines: every packet at the bridge
                                  pins with its time, register reads, events) and
                                  ``summary.txt`` identical byte for byte
3: changed model, this copy       ``make netlist``, ``NETLIST_JOBS=2``, netlist of run 1
                                  (its Verilog up to date, so one check fewer than run 2):
                                  build 1,837 s; 'act' check 0 of 61,844 variables;
                                  simulation 4,291 s; 6,160 s in all; **3,542 passed,
                                  0 failed**, exit status 0
3: trace against the RTL run      ``trace.txt`` and ``summary.txt`` identical byte for byte
4: planted fault, this copy       ``make netlist-plant``, ``NETLIST_JOBS=2``: INIT of the
                                  LUT4 before ``g_lane[0].g_built.u_lane.u_normalizer.``
                                  ``stage5_shifted_q[4]`` fe54 inverted to 01ab; build
                                  2,134 s, 'act' check 0 of 61,844 variables, simulation
                                  3,609 s, 5,801 s in all; **3,456 passed, 90 failed**,
                                  exit status 2: 90 records of lists 0, 4, 6 and 8 (30,
                                  30, 20, 10) with descriptor bytes off
RTL run of this copy              ``python3 tb/top/run_top.py --scenario short``: build
                                  510 s, simulation 216 s; **3,524 passed, 0 failed**; no
                                  file it compiles was changed
================================  ==========================================================

Against the passing run the planted fault turns the result from 0 to 90 failures, the test the
planted run is for. History: on bdddc96 (O stripe rotation not yet fixed) 3,388 passed, 150
failed, planted 3,388 passed, 154 failed (section `The O stripe rotation`_); on 43e7941 3,521
passed, 0 failed, planted 3,433 passed, 90 failed.

Run of 2c9c8c5
~~~~~~~~~~~~~~

``make netlist`` with ``NETLIST_JOBS=2`` in a clean clone of 2c9c8c5 (the commit of the release
run of that day), machine shared with the product's place and route: synthesis 42,774 LUT4,
7,430 CCU2C, 53,168 TRELLIS_FF, 1,335 TRELLIS_DPR16X4, 204 DP16KD, 96 MULT18X18D; build 1,575 s;
'act' check 0 of 54,788 variables from processes on different triggers; simulation 4,169 s;
5,779 s in all; **3,543 passed, 0 failed**; ``trace.txt`` (1,838 lines) and ``summary.txt``
identical byte for byte to those of the RTL ``short`` scenario of the release run of 2c9c8c5.
``make netlist-plant`` on the same netlist (LUT4 before ``g_lane[0].g_built.u_lane.u_normalizer.``
``stage5_shifted_q[4]`` inverted): **3,456 passed, 90 failed**, exit status 2, as it must.

Lost block RAM updates
----------------------

The failures of run 1 (section `Results`_), on the committed tree:

========================================  ====================================================
Failure                                   Detail
========================================  ====================================================
2 replayed pixel lines                    camera 0 frame 1, lines 17 and 35, one word each:
                                          the word 512 positions earlier in the stream of
                                          162-word pixel line packets, the depth of the
                                          replay's ``cdc_fifo`` (``HOST_DEPTH_LOG2`` 9)
1 record packet lost                      record id 6290 of list 6 at 7.186 ms: its header
                                          word reads ``00000000``, so the bus check fails on
                                          the 21 words that follow; list 6 holds 800 of its
                                          801 records and ``RECORDS_OUT`` reads 951 with 950
                                          records arrived
3 records with bytes off                  SCALE id 6183 of list 6 (4 descriptor bytes, one
                                          word), OK ids 5125 and 5144 of list 5 (1 and 8
                                          bytes off by 1 or 2)
========================================  ====================================================

The scratch copy of bdddc96 with the rotation fixed (3,531 passed, 8 failed; another synthesis,
43,103 LUT4) had the same pixel lines and records 6183, 5125 and 5144, and instead of the lost
packet a SCALE record id 6903 with its x16/y16 word off and a record of camera 2 frame 0 that no
list asked for. It was not rerun with the changed model.

Cause. Verilator 5.046 schedules in two regions: 'act' holds the logic that can feed a trigger
(clocks, asynchronous resets and, through them in this netlist, most of the flip-flops and all 204
block RAMs: 2,257 'act' functions against 531 'nba' ones in the C++ of run 1), 'nba' the rest. One
time step loops in 'act' until no new trigger fires and only then commits the non-blocking
assignments. When a trigger fires for the first time in a time step, the generated code first
clears the pending non-blocking assignments of every variable that a process on that trigger
assigns, whichever process set them. The DP16KD model of 66d84c9 wrote ``memory`` and ``latch_q``
with non-blocking assignments from both ports' processes, so the clear before one port's process
also drops a write or read update that the other port made in an earlier iteration of the same time
step. In the C++ of run 1 the clear of a block RAM's flags is guarded by all four of its triggers
(``clock[0]``, ``reset[0]``, ``clock[1]``, ``reset[1]``) while each port's process is guarded by
its own two.

The two ports' triggers fire in different 'act' iterations when their clocks rise at one time
but come from different sources: the PLL clocks (``clk_sdr``, ``clk_core``) are set by the
``tb/prims`` PLL model's delayed processes and reach the model's ``clock`` array in the same
iteration, the bridge and pixel clocks are nets the testbench forces, whose forced value is
computed one iteration later. The drifting bridge and pixel clocks, each edge at its ideal time
rounded to 1 ps, can meet a PLL edge at the same picosecond, at the same times in every run. Block
RAMs with their ports on such a
pair of clocks, from the C++ of run 1: the replay FIFO (``clk_sdr`` to ``clk_ft``), the
four line FIFOs (pixel clocks to ``clk_sdr``), the host link's two FIFOs (``clk_ft`` and
``clk_core``); the four pixel FIFOs (pixel clocks to ``clk_ft``) have two forced clocks. A
lost write leaves the entry's previous contents: the replay read the word one FIFO lap earlier,
and a record packet lost its header word to a stale ``00000000``, which fits a lost write into
the host link's outbound FIFO (``clk_core`` to ``clk_ft``). A lost line FIFO write leaves a
wrong pixel word in the SDRAM frame, which fits the records of cameras 1 and 2 with a few
descriptor bytes off. Which RAM each record failure came from was not traced;
that all of them go with the model change, and that the netlist's trace then equals the RTL
run's, is measured (section `Results`_).

The flip-flops are not affected: a TRELLIS_FF is one process and the clear before it is guarded by
its own clock and set/reset triggers only, so a later trigger of the same flip-flop repeats its own
evaluation (an asynchronous reset then wins, as on the device). Whatever the iteration in which a
domain's clock arrives, every flip-flop evaluates before any non-blocking assignment of the time
step is committed, and so samples the values before the edge; this holds for the same-phase
``clk_sdr`` and ``clk_sdr_rd`` and for every pair of clocks whose edges meet. The clock models were
therefore left as they are. The RTL runs never use the DP16KD model (the RTL FIFOs write their
arrays from one process), and in the C++ of the ``cdc_fifo`` netlist alone (read again with
``--act-check``: one 'act' block, no delayed assignment in it) the block RAM was in the 'nba'
region; neither could show the loss.

Fix (``tb/netlist/DP16KD.sv``). No variable of the model takes non-blocking assignments from two
processes: the array takes its writes as blocking assignments in the writing port's process, and
each port has its own read latch (``g_port[p].latch_q``), assigned only by that port's process.
A port still samples its address, data and enables before the edge (its process runs before any
commit of the time step) and reads the word settled before the edge, so every write and read the
netlist asks for happens at its clock edge, as on the device. What changes is only a read of a
row that the other port writes at the same time: it returned the old contents and now returns
the old or the new ones by the simulator's order; the model states that it does not decide
this collision.

The 'act' check (``act_hazards`` in ``tb/netlist/run_netlist.py``) reads every guarded block of
the 'act' evaluation in the generated C++ and the variables it gives a delayed value
(``__VdlySet__<var>__v<n> = 1U``, ``__Vdly__<var> = ...``, called 'act' functions included), and
fails when one variable is assigned under two different trigger sets; it also fails when it
finds no 'act' triggers, no 'act' evaluation, no guarded block with a delayed assignment, or a
guard it cannot read. It depends on the C++ that Verilator 5.046 writes; another version that
writes other names fails it rather than passing.

The O stripe rotation
---------------------

The first lasting difference between the RTL and the netlist of ``o_datapath`` (synthesized
alone with the same commands and ``FRAME_LINES`` 64, flip-flop outputs compared in VCD dumps of
``tb/o_datapath``'s main plan) is ``u_stripe.rotated8_q``: the netlist writes the fourth value of
a group to all four banks. The rotation in ``rtl/o_stripe.sv`` indexed with ``2'(j - 1)`` and
``2'(j - 2)``, ``j`` an ``int``. A size cast keeps the signedness of its operand (IEEE 1800-2017,
6.24.1), so for ``j`` = 0 and 3 the index is -1 or -2, out of the range ``[3:0]``: read_slang
reads x there (``yosys eval`` on a four-line module shows it), which the synthesis resolves as it
likes, while Verilator takes the two bits as unsigned and reads element 3 or 2. The RTL runs
therefore passed and the netlist did not. ``rtl/orient_window.sv``'s ``4'(...)`` index has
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

On bdddc96 the whole flow gave 3,388 passed, 150 failed (144 records of lists 0, 1, 4, 5, 6 and
8 with angle and most descriptor bytes off, and the 6 failures of the previous section); a
scratch copy with the two indexes changed gave 3,531 passed, 8 failed (synthesis 43,103 LUT4
and 7,405 CCU2C; build 1,631 s, simulation 4,477 s). Commit 389469b makes this change in
``rtl/o_stripe.sv`` and adds a CI check that fails on a size cast inside an index
(``flow/check_rtl_idioms.py``).

Run of 442c7b0
--------------

Commit 442c7b0 moved queues, delay lines and stripe write values of both datapaths into LUT RAM
(TRELLIS_DPR16X4 1,335, was 833), so its netlist was run again: ``make netlist NETLIST_JOBS=2``
in the checkout of 8f3173a (``rtl/`` and ``flow/`` as in 442c7b0), at low priority beside four
place-and-route runs (load 5 to 13 on 15 cores).

================================  ==========================================================
Item                              Figure
================================  ==========================================================
Netlist                           21.9 MB of Verilog; 'act' check: 963 triggers, 54,308
                                  variables with delayed assignments, 0 from processes on
                                  different triggers
Build, run                        1,849 s, 4,014 s (5,906 s in all)
Result                            3,543 passed, 0 failed; 1,730 packets out, 40 in, last
                                  packet at 9.343 ms
================================  ==========================================================

The planted LUT fault (``make netlist-plant``) and the comparison of the bridge packets with an
RTL run were not repeated on this commit. The RTL changes after 442c7b0 (3bfc1a5: the Gray
pointer decode of ``cdc_fifo``, the watchdog's deadline read and drop decision, the hold enable
of ``cdc_handshake``) have not run on a netlist.

What the run does not cover
---------------------------

- The simulated netlist is synthesized with FRAME_LINES 64 and SDRAM_INIT_WAIT 4,000, as every
  top-level scenario builds the RTL; the product's netlist (480 lines, 13,400 cycles) was not
  simulated. On bdddc96 the product (``make synth``, 891 s) had 5 LUT4 fewer and 3 CCU2C more,
  the same flip-flops, block RAMs and multipliers. A 480-line scenario on the netlist would take
  several hours a run.
- Zero-delay simulation: no timing, no hold check, no reset or clock-domain race that needs
  delays to show.
- The DP16KD and MULT18X18D models are written from the primitives' documented behaviour and
  checked only through these runs; the bit layout of 1, 2 and 4-bit ports inside a row and the
  36-bit word order are assumptions of the model. They do not affect these runs: the netlist's
  four initialized block RAMs are 18 bits wide, and every block RAM has one width on both
  ports (32 of 36 bits, 165 of 18, 6 of 9, 1 of 1 on bdddc96). A read of a row that the other
  port writes at the same time is not decided by the model (see above).
- The 'act' check covers delayed assignments in Verilator's 'act' region only; the 'nba' region
  commits once per time step after all its processes and has no such clear. It reads the C++ of
  Verilator 5.046 and was seen to fail only on the DP16KD pattern above. Which block RAM each of
  the eight earlier failures came from was inferred from the RAMs' clocks, not traced.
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

Run of be72735
~~~~~~~~~~~~~~

``make netlist NETLIST_JOBS=3`` in a clean clone of be72735 (the commit of the release run of
2026-12-23 from 17:57), beside two product routing runs: synthesis 42,739 LUT4, 7,429 CCU2C,
53,168 TRELLIS_FF, 1,335 TRELLIS_DPR16X4, 204 DP16KD, 96 MULT18X18D; build 661 s; 'act' check 0
of 54,788 variables from processes on different triggers; simulation 1,102 s; 1,782 s in all;
**3,543 passed, 0 failed**; ``trace.txt`` (1,838 lines) and ``summary.txt`` (19 lines) identical
byte for byte to those of the RTL ``short`` scenario of the release run of be72735. ``make
netlist-plant`` on the same netlist (the LUT4 before ``g_lane[0].g_built.u_lane.u_normalizer.``
``stage5_shifted_q[4]``, INIT f3c0 inverted to 0c3f): **3,456 passed, 90 failed**, exit status
2, as it must.

Run of f6d693a
~~~~~~~~~~~~~~

``make netlist NETLIST_JOBS=3`` in the checkout of f6d693a (its RTL is that of the release run
of f6d693a started 2026-12-24 at 03:03), beside the release run at low priority: synthesis
42,903 LUT4, 7,429 CCU2C, 53,176 TRELLIS_FF, 1,335 TRELLIS_DPR16X4, 204 DP16KD, 96 MULT18X18D;
build 758 s; 'act' check 0 of 54,796 variables from processes on different triggers; simulation
1,329 s; 2,110 s in all; **3,543 passed, 0 failed**; ``trace.txt`` (1,838 lines) and
``summary.txt`` identical byte for byte to those of the RTL ``short`` scenario of the release
run of f6d693a. ``make netlist-plant`` on the same netlist (the LUT4 before
``g_lane[0].g_built.u_lane.u_normalizer.stage5_shifted_q[4]``, INIT f3c0 inverted to 0c3f):
**3,456 passed, 90 failed**, exit status 2, as it must.

Run of d37da35
~~~~~~~~~~~~~~

``make netlist NETLIST_JOBS=3`` in the checkout of d37da35 (the RTL of the release run of
d37da35 started 2026-12-24 at 05:57), at low priority beside two release runs: synthesis 42,868
LUT4, 7,429 CCU2C, 53,200 TRELLIS_FF; build 2,915 s; 'act' check 0 of 54,820 variables from
processes on different triggers; simulation 1,757 s; 4,755 s in all; **3,543 passed, 0
failed**; ``trace.txt`` and ``summary.txt`` identical byte for byte to those of the RTL
``short`` scenario of the release run of d37da35. ``make netlist-plant`` on the same netlist
(the LUT4 before ``g_lane[0].g_built.u_lane.u_normalizer.stage5_shifted_q[4]``, INIT fe54
inverted to 01ab): **3,456 passed, 90 failed**, exit status 2, as it must.
