Fit of the two-lane product
===========================

The product was synthesized with ``make synth`` and packed with ``make fit``. On commit 560b564
the logic cells needed exceeded the device by a quarter, so the product could not be placed.
Five area reductions followed, one a unit, each keeping the unit's results bit for bit. On
commit 875b577 the product packs into 91.6 % of the logic cells and was placed, routed and
packed (record Place and route of the product). ``fit_check.txt`` beside this file is the
check's output for commit 63969b2. Commit fd4230a added the own-flag D stage (fewer scheduler
cells) and the register stages of the host link and memory system (more flip-flops); commit
63969b2 adds the memory system's reset copies and the builders' hull components (1,676 logic
cells a lane), which take the product to 95.8 % of the logic cells. Commits 0b59157 to cb5baa7
cut the product to 80.8 % (67,575 cells, against an aim of at most 85 %), unit by unit, each
keeping its results bit for bit (table below); they trade logic cells for 44 multipliers and
about 800 flip-flops.

The figures after packing are listed below.

==============  =================  ===============  ===============  ===============  ===============  =========
Resource        560b564            875b577          fd4230a          63969b2          cb5baa7          Available
==============  =================  ===============  ===============  ===============  ===============  =========
TRELLIS_COMB    104,738 (125.2 %)  76,599 (91.6 %)  76,511 (91.5 %)  80,129 (95.8 %)  67,575 (80.8 %)  83,640
TRELLIS_FF      61,650 (73.7 %)    55,970 (66.9 %)  57,429 (68.7 %)  59,469 (71.1 %)  60,256 (72.0 %)  83,640
TRELLIS_RAMW    1,406 (13.4 %)     803 (7.7 %)      793 (7.6 %)      821 (7.9 %)      833 (8.0 %)      10,455
DP16KD          200 (96.2 %)       202 (97.1 %)     204 (98.1 %)     204 (98.1 %)     204 (98.1 %)     208
MULT18X18D      50 (32.1 %)        54 (34.6 %)      50 (32.1 %)      50 (32.1 %)      94 (60.3 %)      156
==============  =================  ===============  ===============  ===============  ===============  =========

Synthesis of commit 875b577 gives 51,063 LUT4, 7,950 CCU2C, 803 TRELLIS_DPR16X4 and 56,243
flip-flops (70,318, 10,013, 1,406 and 61,927 on commit 560b564; 51,607, 7,718, 793 and 57,702
on commit fd4230a; 53,935, 8,109, 821 and 59,742 on commit 63969b2). Packing adds about 4,800 logic
cells to the 71,781 LUTs counted before it, mostly carry-chain feed cells.

The reductions are listed below in LUT equivalents (LUT4 plus two for each CCU2C and six for
each TRELLIS_DPR16X4), from synthesis of each unit alone before and after its change.

==========================================  ========  ========  ===========================
Change                                      Before    After     Commit
==========================================  ========  ========  ===========================
Orientation engine in three row beats,      15,096    7,973     b1a00e6
each lane (o_datapath)
Scheduler slot tables in one block RAM,     5,857     4,070     a29ae76
each lane (cell_scheduler)
Host link                                   5,288     4,081     76bff9c
Memory system                               9,014     7,666     1b58b45
D datapath, each lane                       17,573    14,099    875b577
==========================================  ========  ========  ===========================

The orientation engine's change costs latency. It takes 327 cycles a keypoint instead of 109,
and where many keypoints share rows the D stage waits for the O stage to pass them, so the O time
of the dense rows is exposed (record Top-level runs at full size). The scheduler uses one more
DP16KD a lane.

Reductions to 85 %
------------------

The aim was at most 85 % of the logic cells (71,000). Units were taken furthest over the
specification's budget first. The figures are from ``python3 flow/unit_resources.py`` of each
unit before and after its change (logic cells as above, each instance alone summed over its
subtree); every change passed its unit testbench, the lane testbench and, on cb5baa7, the
top-level scenarios cluster (12.72 ms), sparse_tiling (12.10 ms), lines (12.66 ms), faults,
short, resets and replay_reset with every record exact.

==========================================  ========  ========  ===============  ===========
Change                                      Before    After     Product change   Commit
==========================================  ========  ========  ===============  ===========
Ring manager frame-end compare in LUT RAM,  2,135     1,674     -461             0b59157
two-bit state code
Camera watchdog picks from LUT RAM, each    622       589       -132             0b59157
Cell scheduler, each lane (+8 MULT)         4,589     3,569     -2,040           56a1474
D datapath, each lane: bank-number          14,653    11,762    -5,782           3682cd6
crossbar on slice muxes, carry-chain
folding
Stripe builder (4), partial store (2),      3,792,    3,680,    -912             09b9f61
normalizer (2)                              2,150,    1,678,
                                            1,876     1,548
Host link register stages (added)           --        --        about +400       43e7941
O datapath, each lane (+14 MULT)            8,086     5,923     -4,326           cb5baa7
==========================================  ========  ========  ===============  ===========

Synthesis options, measured on the whole product of 9fda806 (yosys 0.69, packed with nextpnr
--pack-only): ``-abc9`` gives the same netlist as the default, because this yosys maps with
ABC9 in any case (so does ``-noabc9``); wide-LUT muxes (without ``-nowidelut``) 79,875 instead of
80,145 logic cells (-0.3 %); ``-dff`` 79,329 (-1.0 %) at twice the synthesis time (25 instead of
12 minutes). Measured per unit, wide-LUT muxes cost cells in the ring manager, watchdog,
scheduler, builders, normalizer, partial store and O datapath, and gained 1,706 against 1,956
cells only in the D bank schedule of 9fda806. The flow keeps ``synth_ecp5 -nowidelut``; the D
crossbar now places its slice muxes (PFUMX, L6MUX21) itself.

Per unit on cb5baa7 (``units_cb5baa7.txt`` beside this file; logic cells before packing, of
which packing adds about 3,000 carry feed cells to the product):

==================================  ======  ======  ===  ====  ==================
Unit                                Cells   FF      EBR  MULT  Specification budget
==================================  ======  ======  ===  ====  ==================
Sample pipe (4)                     5,152   4,168   0    7     4,500 e
D stripe and writer (2)             1,458   2,623   29   0     (banked stripes)
O engine (2)                        5,605   7,044   2    17    5,000 e
O stripe (2)                        304     1,491   29   5     (banked stripes)
Cell scheduler (2)                  3,568   2,638   8    10    1,500 e
Stripe builder (4)                  924     882     2    0     524
Partial store (2)                   844     503     12   0     697
Normalizer (2)                      779     478     1    1     913
Memory system (1)                   8,629   6,167   13   0     9,632
Host link (1)                       4,785   4,301   21   0     5,779
Ring manager (1)                    1,674   1,192   0    0     (memory system)
==================================  ======  ======  ===  ====  ==================

The units over their budget are the sample pipes (+652 each), the cell schedulers (+2,068 each,
against an estimate) and the stripe builders (+400 each, mostly the hull components added after
the budget was set). The orientation engines are under theirs.

Fit of 442c7b0 and 3bfc1a5
--------------------------

``make fit`` (``nextpnr-ecp5 --pack-only``) of the product after the flip-flop cut (442c7b0,
queues and delay lines in LUT RAM) and after the memory system's registered Gray decode and
watchdog stages (3bfc1a5), each in a checkout of its commit:

==================  =================  =================  =================
Resource            84ec143            442c7b0            3bfc1a5
==================  =================  =================  =================
TRELLIS_COMB        67,764 (81.0 %)    70,258 (84.0 %)    70,513 (84.3 %)
TRELLIS_FF          60,447             52,415             52,807 (63.1 %)
TRELLIS_RAMW        (not recorded)     1,335              1,335 (12.8 %)
DP16KD              204 of 208         204                204
MULT18X18D          96 of 156          96                 96
==================  =================  =================  =================

Synthesis of 3bfc1a5 (``make synth``): 42,855 LUT4, 7,406 CCU2C, 1,335 TRELLIS_DPR16X4, 53,080
flip-flops; ``make control-sets``: 329 set/reset nets, 3,538 synchronous set/reset flip-flops
(as 442c7b0). LUT RAM cells count as logic cells, so moving flip-flops into LUT RAM raised the
share of logic cells while it cut the flip-flops and set/reset nets (record Product place and
route, section Legalisation and control sets).
