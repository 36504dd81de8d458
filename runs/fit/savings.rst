Logic-cell savings for release 2
================================

Release 2 does not fit at the image's limit of 85 % of the logic cells (71,094 of 83,640
TRELLIS_COMB after packing, ``make fit``): the trial fit (record Trial fit of the release 2 lane)
needed 74,283. Main's RTL on ``e81e764`` (release 1.0 and the changes since) already packs into
71,456, 362 over the limit, before the second-descriptor function (+1,250 cells) and the
second-round lane levers (about +670, estimate, section Budgets, Latency, Release 2 lane). This
record measures what can pay for it without dropping or weakening anything of release 1: synthesis
options, a netlist step that removes unneeded carry feed cells, and RTL changes each proved
cycle-equivalent. Nothing here was placed or routed.

Commands
--------

Every command ran under ``nice -n 19`` on the developers' machine (15 cores) beside other runs,
at most three at once. Times are wall-clock seconds of the whole ``make fit`` (synthesis and
packing).

==========================================================  ===================================
Command                                                     Where
==========================================================  ===================================
``make fit SYNTH_OPTS=... BUILD=build_SET``                 ``e81e764``, six option sets
``python3 flow/carry_trim.py IN.json OUT.json``             six netlists, two commits
``nextpnr-ecp5 ... --lpf ... --pack-only`` on OUT.json      the same
``synth_ecp5 -nowidelut`` of one unit, flattened            ``e81e764`` and the change's commit
``nextpnr-ecp5 ... --pack-only --out-of-context``           the same
``bash tests/cases/carry_trim/run.sh``                      ``276db0e``
``bash tests/cases/equiv/run.sh``                           ``5a82d95``
``bash tb/d_datapath/run.sh``                               ``7a8cf3e``
``bash tb/o_datapath/run.sh``                               ``5a82d95``
``make -C tb/memory_system sim``                            ``7a8cf3e``
``make fit``                                                ``7a8cf3e``, ``5a82d95``
``python3 flow/unit_resources.py`` (three tops)             ``e81e764`` and ``7a8cf3e``
==========================================================  ===================================

``nextpnr-ecp5 ...`` is ``nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json OUT.json --lpf
constraints/surf_top.lpf --pack-only`` for the product.

Synthesis options
-----------------

Main's RTL (``e81e764``) with each option set in ``SYNTH_OPTS``; ``-nowidelut`` is the default.
Cells before packing are from ``build/synth/stat.txt``; TRELLIS_COMB and TRELLIS_FF are after
packing. The last column is the same netlist after ``flow/carry_trim.py`` (below).

====================================  ======  =====  =====  ======  ======  ======  =====  ======
``SYNTH_OPTS``                        LUT4    CCU2C  PFUMX  FF      COMB    Saving  Time   Trimmed
====================================  ======  =====  =====  ======  ======  ======  =====  ======
``-nowidelut``                        43,406  7,472  3,042  53,250  71,456  --      772    69,152
``-nowidelut -cmp2softlogic``         43,655  7,169  3,042  53,244  70,695  761     771    68,401
``-nowidelut -dff``                   43,404  7,454  3,042  53,160  71,386  70      1,221  69,098
``-nowidelut -cmp2softlogic -dff``    43,529  7,164  3,042  53,158  70,545  911     1,277  68,259
``-widelut -cmp2softlogic``           43,356  7,167  6,015  53,244  70,388  1,068   632    68,098
``-widelut -cmp2softlogic -dff``      43,094  7,161  5,922  53,158  70,100  1,356   1,184  67,818
====================================  ======  =====  =====  ======  ======  ======  =====  ======

``make fit`` fails on ``-nowidelut`` (71,456, 85.4 %) and ``-nowidelut -dff`` (71,386, 85.3 %)
and passes on the other four (28 passed, 0 failed). TRELLIS_DPR16X4 is 1,369, DP16KD 204 and
MULT18X18D 96 in every set. The L6MUX21 count is 1,248 with ``-nowidelut`` (the read crossbar's
hand-built muxes), 1,372 with ``-widelut -cmp2softlogic`` and 1,323 with all three options. The
savings are smaller than on the trial netlist (931, 234, 1,077 and 1,332), which has the
release 2 logic. ``-dff`` takes 450 to 550 s more for 70 to 290 cells.

Carry feed cells
----------------

``nextpnr-ecp5`` packs every carry chain with a feed-in CCU2C when the first CIN is connected
to any net, a constant included, and with a feed-out CCU2C when the last COUT is connected to a
net, even one that nothing reads; each is two logic cells. ``synth_ecp5`` connects both on every
chain: a constant carry-in, and the last carry-out as an output of the ``$alu`` mapping whether
used or not. Of the 1,216 chains of main's netlist, 1,020 are adders or subtracters whose last
COUT nothing reads, and 196 are comparisons whose COUT is their result.

``flow/carry_trim.py`` rewrites the synthesized netlist with two rules, each checked locally:

* R1: a CCU2C COUT that drives no cell input and no module port is left unconnected, so no feed-out
  is packed (1,020 chains);
* R2: the constant CIN of a chain start is left unconnected when the first half's LUT4 is 0 for
  every value of its non-constant inputs (its carry out is then its generate term alone) and its S0
  drives nothing, so no feed-in is packed (132 chains: the injecting half of ``d_bank_address``
  (116), ``d_carry_add`` with a carry in (8) and ``d_step_add`` negating (8), which section D stripe
  and sample pipes, Resources and timing, describes).

On main's netlist it removes 2,304 logic cells (71,456 to 69,152 TRELLIS_COMB), 2,282 to 2,294 on
the other option sets (table above). The comparisons keep their feed-out, and yosys' own chains
their feed-in: the first half of an ``$alu`` passes the carry on.

``tests/cases/carry_trim/run.sh`` (CI check ``carry_trim``, 10 s) synthesizes a bench of one
adder and one comparison (``addsub.sv``), ``d_bank_address`` and ``d_carry_add`` with a carry in,
trims each and proves the trimmed netlist equivalent to the untrimmed one (yosys with the
CCU2C simulation model of ``synth_ecp5``, ``equiv_simple -seq 2``, ``equiv_induct -seq 2``; each
freed port is a free value in every cycle), then packs both out of context: 31 to 29, 18 to
14 and 16 to 12 TRELLIS_COMB. A planted fault, the constant CIN of the comparison's chain
freed, fails the proof, and the tool fails on a file that is not a netlist: 8 passed, 0 failed.

The Makefile does not call the tool yet: the synthesis rule would run it on
``build/synth/surf_top.json`` after yosys, so that ``make fit``, ``make pnr`` and the netlist
run all take the trimmed netlist. The proof covers the rule, not the placed design: placement
and routing of the trimmed product, its timing on the committed seed and the gate-level
netlist run are to be taken again with the change.

RTL savings
-----------

Each change keeps the unit's behaviour cycle for cycle; each is proved by sequential
equivalence (``tests/cases/equiv/run.sh``: yosys ``equiv_make``, ``equiv_simple -seq 5``,
``equiv_induct -seq 5``) against the previous form with a mutant that must fail, and run through
the unit's testbench. Cells are TRELLIS_COMB after packing the unit alone, flattened, out of
context, with ``-nowidelut``.

===========  =============================================  =====================  ======  =====
Commit       Change                                         Unit                   Before  After
===========  =============================================  =====================  ======  =====
``3964c9a``  whole-packet and whole-line tests as two       ``mem_packet_gate``    113     103
             constant comparisons in lookup tables
             (``not_below`` of ``surf_pkg``), not a 32-bit
             comparison on a carry chain
``3964c9a``  the same                                       ``frame_writer``       158     148
``7a8cf3e``  wrap of ``add29`` (sum >= 29) with             ``d_corner_map``       916     852
             ``at_least`` of ``d_pkg``, not a carry chain
``7a8cf3e``  the same (stripe writer's ``add29``)           ``d_stripe_writer``    1,901   1,941
``5a82d95``  bank thresholds ``b < residue`` as              ``orient_sequencer``   540     494
             ``not_below(residue, b + 1)``
===========  =============================================  =====================  ======  =====

The product holds five packet gates, four frame writers, four corner maps (32 ``add29``), two
stripe writers and two sequencers: about -90, -256, +80 and -92 cells by these unit figures.
The stripe writer grows by 40 with the lookup-table wrap (its LUT4 count rises by 50 where
three CCU2C and their feed cells go); keeping the carry-chain ``add29`` there and the new form
in the corner map only would take those 80 cells back (not done, not measured). ``make fit``
gives 212 for the first two commits together and 430 with the third (below).

``flow/unit_resources.py surf_lane memory_system host_link`` (hierarchy kept, cells before packing,
so without the feed cells) on ``e81e764`` and ``7a8cf3e`` (``units_e81e764.txt`` and
``units_7a8cf3e.txt`` beside this file) changes only the units touched: each corner map 694 to 662,
each packet gate 65 to 60, each frame writer 140 to 134, and the D stripe writer 1,816 to 1,853
(+37, its ``add29``, as after packing); ``host_link`` is unchanged. Most of each saving is feed
cells, which only packing shows.

Proofs (``tests/cases/equiv/run.sh`` on ``5a82d95``: 10 passed, 0 failed): ``mem_packet_gate`` 225
equivalence points against ``mem_packet_gate_gold.sv`` (mutant: the level's limit one higher);
``frame_writer`` 446 points against its existing reference form, which holds the 32-bit comparison
(its mutant is the existing one, not one of this change); ``d_pkg`` 671 points through
``d_corner_map`` against ``d_pkg_gold.sv`` (mutant: the wrap at 28); ``orient_sequencer`` 861 points
against ``orient_sequencer_gold.sv`` (mutant: the thresholds one bank off). Simulation:
``tb/d_datapath/run.sh`` passes (main64 8,643 passed, edges480 53,561 passed, 0 failed; both planted
faults reported); ``make -C tb/memory_system sim`` passes at both read-capture corners (toh and tac:
48,965 passed, 0 failed each, 536 s); ``tb/o_datapath/run.sh`` passes on ``5a82d95`` (main64 5,416
passed, sweep480 4,993 passed, 0 failed; five planted faults reported, 115 s).

The ``add29`` sum is formed between two registers of the corner map (``s5`` to ``bank_o``) and of
the stripe writer (``s3`` to ``s4``); the comparison now maps to lookup tables where it took a
three-CCU2C chain with its two feed cells. Its timing was not placed; section D stripe and sample
pipes, Resources and timing, lists the pipe's out-of-context runs, to be repeated with it.

All three changes replace comparisons with a constant, which ``-cmp2softlogic`` also maps to lookup
tables: with that option their saving is mostly taken already.

Product
-------

``make fit`` on ``7a8cf3e`` (``-nowidelut``) gives 71,244 TRELLIS_COMB (85.2 %, 27 passed, 1
failed), 212 fewer than ``e81e764``, and on ``5a82d95`` 71,026 (84.9 %, 28 passed, 0 failed),
430 fewer and 68 under the limit: main's RTL fits again with these savings alone. Synthesis of
``5a82d95`` gives 43,568 LUT4 and 7,289 CCU2C (43,406 and 7,472 on ``e81e764``); TRELLIS_FF
(53,250), DP16KD (204) and MULT18X18D (96) are unchanged. The same netlist after
``flow/carry_trim.py`` (1,012 COUT and 132 CIN) packs into 68,738 (82.2 %).

===========================================  ============  =======  ===============
Product                                      TRELLIS_COMB  Saving   Under the limit
===========================================  ============  =======  ===============
``e81e764``, ``make fit``                    71,456        --       -362
``7a8cf3e`` (two RTL commits), ``make fit``  71,244        212      -150
``5a82d95`` (three RTL commits), make fit    71,026        430      68
``e81e764`` trimmed                          69,152        2,304    1,942
``5a82d95`` trimmed                          68,738        2,718    2,356
``e81e764``, all three options, trimmed      67,818        3,638    3,276
===========================================  ============  =======  ===============

The RTL savings were not run with the other option sets: with ``-cmp2softlogic`` most of their
212 cells are taken by the option.

Candidates counted or measured on a bench only, not changed: of the 196 comparison chains of
``e81e764`` (a feed-out each, which the trim keeps), the 46 of ``add29`` and the sequencer are gone
with the changes above; the largest group between two signals is the stripe builders' component
order and row tests (44 chains at 7 to 10 bits), which in lookup tables would save about two cells
each (bench of the trial: 15.1 against 13.1 cells at 10 bits) and lengthen their logic paths; the
other comparisons with a constant (camera captures, stripe writers, ``o_stripe``) go to lookup
tables with ``-cmp2softlogic``.

Release 2 function: design notes
--------------------------------

Not RTL: savings inside the trial's design of the second-descriptor function, for its
production RTL. Figures are from the trial's netlist and the trial record; none was measured.

Second counts kept per lane. The trial's dispatcher keeps the second records (7 bits) and the
capped count (10 bits) of each of the five list buffers, 85 flip-flops, each written on a match
of a lane's buffer number, and chooses one of five for the LIST_DONE (+342 cells for the
dispatcher in all). A list's counts are only needed while one of its lane's stages holds it:
two sets a lane (the D stage's job and the O stage's job) are four sets, 68 flip-flops,
each written by its own stage without a buffer match, and the LIST_DONE takes the set of the
job that ends or is aborted.

SECONDS counters. SECONDS_OUT and SECONDS_CAPPED take a 16-bit step into a 33-bit sum. Steps
are at most 80 and 720, so the step registers and the dispatcher's fields need 7 and 10 bits
(15 flip-flops fewer of 32). The 32-bit accumulate stays: its chain spans the count, whatever
the step; with the carry trim it loses its feed-out. The saving is small.

Second angle apart from the store word. Widening the store word from 27 to 45 bits takes five
DP16KD a lane (+4 in all, 208 of 208). Holding the second angle for the 80 second jobs of a list
in a table of its own needs an index to it in the word (7 bits: 27 + relinked + flag + index is
36 bits, four DP16KD) and the table: one DP16KD a lane, which gives back nothing, or 80 entries
of LUT RAM, about 384 cells a lane (trial record), which frees one DP16KD a lane at the cost
of those cells. For the logic-cell limit the widened word is the cheaper form; the table is a
lever for block RAM only.

Where release 2 stands
----------------------

Main packs into 71,456 with ``-nowidelut`` and needs room for the function (+1,250 cells) and
the second-round lane levers (about +670), both by unit before packing, so about 1,920 more
(estimate; packing adds feed cells for their chains, which the trim mostly removes):

=======================================================  ==============  ==================
Flow                                                     Main, packed    With about +1,920
=======================================================  ==============  ==================
``-nowidelut`` (as today)                                71,456          about 73,380
``-nowidelut``, RTL savings (``5a82d95``), trimmed       68,738          about 70,660
``-nowidelut -cmp2softlogic``, trimmed                   68,401          about 70,320
``-widelut -cmp2softlogic -dff``, trimmed                67,818          about 69,740
=======================================================  ==============  ==================

Only these sums are estimates; the limit is 71,094. With the trim, release 2 fits by about 430
cells on today's options and RTL, by about 770 with ``-cmp2softlogic`` and about 1,350 with all
three options, before the savings of the design notes above. Without the trim no option set
measured here makes room for it. None of these netlists has been placed and routed.

The trimmed product placed and routed (e99cdea)
-----------------------------------------------

``flow/carry_trim.py`` on the release run's synthesis of e99cdea (1,017 unused COUT and 132
don't-care CIN disconnected), then nextpnr with the command of ``make pnr`` on seed 1 (router1,
floorplan, no allow-fail), run by hand outside the flow at ``nice -n 5`` beside the release
run, started 2026-12-25 at 10:46. It packs into 68,707 of 83,640 logic cells (82.1 %), 2,298
fewer than the untrimmed 71,005, with the same 204 DP16KD and 96 multipliers. Router1 took
7,516 s (the untrimmed seed 1 beside it: 12,109 s). It meets every clock with no hold violation:
clk_core 116.41, clk_sdr 145.39, clk_ft 114.82 MHz, pixel clocks 78.78 to 89.69 MHz; worst
paths: clk_core 8.59 ns (lane 0's D builder request into its row register), clk_sdr 6.88 ns
(the controller's bank flags into its ready), clk_ft 8.71 ns (the bridge PHY's fill flag into a
data pin's output enable). The crossing check, the placement checks and the simulation of the
trimmed netlist were not run on it, and it was not packed. The trim is still not in the flow;
release 1.1's product is the untrimmed netlist.
