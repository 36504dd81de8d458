Trial fit of the release 2 lane
===============================

The release 2 lane of section Budgets, Latency, Release 2 lane (192 slots, the release 1
normalizer, five levers) and the second-descriptor function of section Second descriptors were
costed before their production RTL, on prototype RTL that is never merged: branch ``trialfit``,
commits ``dd90539`` to ``2085c31`` on ``98e4d8a`` (whose RTL is that of release 1.0, d37da35).
Each commit up to ``179a3bc`` adds one lever, or the function, with its real structure
(registers, memories, arithmetic, state and ports) but not functionally complete: it was not
simulated. ``72b60b0`` adds the tools named below and ``2085c31`` names two unused signals for
lint, with no logic changed. The trial product netlist is ``build/synth/surf_top.json`` of
``179a3bc``.

Commands
--------

Every command ran under ``nice -n 19`` on the developers' machine (15 cores), beside other runs.

======================================================================  ============================
Command                                                                 Where
======================================================================  ============================
``python3 flow/unit_resources.py surf_lane memory_system host_link``    ``98e4d8a`` and each
                                                                        prototype commit, one
                                                                        checkout each
``make synth`` and ``make fit``                                         ``98e4d8a`` and ``179a3bc``
``python3 flow/control_sets.py build/synth/surf_top.json``              both netlists
``nextpnr-ecp5 ... --pack-only --write packed.json``                    ``179a3bc``, for the feed
                                                                        cells
``python3 flow/ooc.py cell_scheduler --seeds 1 2``                      ``179a3bc``; seed 1 on
                                                                        ``98e4d8a``
``python3 flow/ooc.py sdram_arbiter --seeds 1``                         ``98e4d8a`` and ``179a3bc``
``python3 flow/ooc.py normalizer --seeds 1``                            ``98e4d8a`` and ``179a3bc``
``synth_ecp5 -nowidelut -cmp2softlogic``, ``-dff``, both                ``179a3bc``, the product's
                                                                        ``read_slang`` command,
                                                                        then pack only
``synth_ecp5 -widelut -cmp2softlogic``                                  the same
======================================================================  ============================

Prototype
---------

===========  =====================================================================================
Commit       Lever or function
===========  =====================================================================================
``dd90539``  (4) O buckets keyed by the window bottom row before the bottom clamp (0 to 499); the
             clamped row kept for the O builder's window and run; issue waits on the clamped row
``eacced6``  (1) the D stage waits for a slot while cells of its top row are open, and leaves the
             list only when the top row must advance
``50ce8ab``  (3) lane-aware arbitration in ``sdram_arbiter``: O builders of a lane whose D stage
             waits on an orientation first, then starving D builders, then D, then O, each group
             in turn; two status bits a lane (registered in the D stage) through
             ``cdc_sync_bits`` into clk_sdr
``3171fc8``  Function: store word widened by the second angle and flag; SECONDARY_ENABLE taken
             at the job's start; cap counter (7 bits) and capped count (10 bits) in the O stage,
             per context into the D stage; free-slot count, two slots for a pair, the second job's
             first row (second cosine and sine on the cosine table's free port, one multiplier)
             and the pair's row the smaller; the second job's geometry and slot after its
             first's cells; second flag in the slot word and the record info; flags bit 0 in the
             header; first records only mark entries; records and second records counted to
             LIST_DONE; LIST_DONE of three words in the normalizer, the dispatcher (second records
             and capped count kept per list buffer) and the list parser; SECONDS_OUT and
             SECONDS_CAPPED (saturating, 16-bit steps) from word 2 of every LIST_DONE sent;
             VERSION 0x00020000
``3a7f780``  (5) deferral on reserved slots: a reserved-slot count (relinks add the pair's slots,
             admissions of relinked keypoints take them), a relinked bit in the store word, and an
             unoriented head left for the next sweep once relinked keypoints hold every free slot;
             ``d27cf39`` keeps the count at zero for a keypoint relinked in an earlier sweep
``179a3bc``  (2) later sweeps over the deferred keypoints only: a second ``sched_components`` in
             each D stage, fed by a walk of every list left for the next sweep (list entry and
             store link of each keypoint, its any-angle rectangle in three stages as in the O
             stage), whose set becomes the next sweep's components
===========  =====================================================================================

Result
------

With every lever and the function the product needs 74,283 of 83,640 logic cells after packing
(88.8 %), 3,683 more than ``98e4d8a`` and 3,189 over the 85 % limit of ``make fit``, and all 208
DP16KD. The later sweeps over the deferred keypoints (+1,678 cells) and the function (+1,250) are
most of it; the other four levers take 217 cells together. The synthesis options measured pay for
at most 1,332 cells of the 3,189 (section Where the growth can be paid); comparisons mapped to
carry chains, which cost four feed cells each in packing, are the largest lead found in release 1
and would have to give the rest.

Cost of each lever
------------------

Logic cells are LUT4 + 2 CCU2C + 6 TRELLIS_DPR16X4 before packing, from ``unit_resources.py``
(hierarchy kept), as the change of the units each commit touches; the product column counts
both lanes. Units that a commit does not touch moved by up to +63 cells between runs (the D
stripe writer, +26 each camera watchdog), so changes of that size are noise of the synthesis.

===========================  =====================================  =======  ======  ===  ====
Lever                        Units changed, cells (flip-flops)      Product  FF      EBR  MULT
===========================  =====================================  =======  ======  ===  ====
(4) unclamped O buckets      O stage +43 (+18)                      +86      +36     0    0
(1) wait for a slot          D stage +12                            +24      0       0    0
(3) lane-aware arbitration   D stage +20 (+2), arbiter +8 (+4),     +49      +16     0    0
                             status synchronizer +1 (+8)
Function                     O stage +64 (+36), D stage +239        +1,250   +666    +4   +2
                             (+138, +1 MULT), scheduler's own +17
                             (+44), store 3 to 5 DP16KD,
                             normalizer +29 (+2), dispatcher +342
                             (+125), register file +211 (+101)
(5) deferral on reserved     D stage +29 (+10)                      +58      +20     0    0
(2) later sweeps, deferred   D stage +839 (+527, +1 MULT), of       +1,678   +1,054  0    +2
                             which the second component former
                             504 (+375)
Sum                                                                 +3,145   +1,792  +4   +4
===========================  =====================================  =======  ======  ===  ====

The design review's 875 cells for the component former are those of ``sched_components`` on
0f8c5f2 (section Lane scheduling, Resources and timing); on this revision the unit is 504, and the
walk, the rectangle and the control add 335 a lane. The arbitration costs 49 cells against the
100 estimated. The store word (27 bits, 2,048 deep, three DP16KD of 2,048 x 9) takes 45 bits with
the second angle, its flag and the relinked bit, and 44 without the relinked bit, so five DP16KD a
lane either way.

Synthesized alone and flattened (``ooc.py``), the cell scheduler takes 3,614 cells and 2,675
flip-flops on ``98e4d8a`` (1,980 LUT4, 520 CCU2C, 99 DPR16X4, 8 DP16KD, 11 MULT18X18D) and 4,754
cells and 3,344 flip-flops on ``179a3bc`` (2,642, 759, 99, 10, 13): +1,140 cells, where the
hierarchical runs give +1,248, since flattening removes, among others, the unused set of the
second component former.

Fit
---

==================  =================  =================  =========
Resource            98e4d8a            179a3bc (trial)    Available
==================  =================  =================  =========
TRELLIS_COMB        70,600 (84.4 %)    74,283 (88.8 %)    83,640
TRELLIS_FF          52,927 (63.3 %)    54,623 (65.3 %)    83,640
TRELLIS_RAMW        1,335              1,343              10,455
DP16KD              204 (98.1 %)       208 (100.0 %)      208
MULT18X18D          96 (61.5 %)        100 (64.1 %)       156
==================  =================  =================  =========

``make fit`` passes on ``98e4d8a`` (28 passed) and fails on the trial: TRELLIS_COMB is over the
limit of 85 % (71,094 cells) by 3,189 cells (27 passed, 1 failed). The trial takes every DP16KD of
the device. Synthesis gives 42,876 LUT4, 7,430 CCU2C, 1,335 DPR16X4 and 53,200 flip-flops on
``98e4d8a`` and 44,901, 8,041, 1,343 and 54,896 on the trial: +3,295 logic cells before packing
against +3,145 summed over the levers, and +3,683 after it, of which 388 are cells the packer adds,
carry feed cells (below). ``flow/control_sets.py`` gives 341 set/reset nets and 376 groups on the
trial (329 and 364 on ``98e4d8a``), 14,703 flip-flops with an asynchronous reset (13,739) and 3,688
with a synchronous one (3,538).

Timing out of context
---------------------

``ooc.py`` at 146 MHz (clk_core) places and routes the unit alone.

==================  ========================  ========================  ==========================
Unit                98e4d8a                   179a3bc                   Worst path of the trial
==================  ========================  ========================  ==========================
``cell_scheduler``  147.4 MHz (seed 1)        145.2 MHz (seed 1),       seed 1: the D stage's
                                              155.8 MHz (seed 2);       scale into its reach
                                              passes                    product and register
                                                                        (release 1 path); seed 2:
                                                                        the context select into
                                                                        the starving status bit
                                                                        of lever (3), 6.42 ns
``sdram_arbiter``   228.9 MHz (seed 1)        219.1 MHz (seed 1)        clk_sdr is 133.3 MHz
``normalizer``      158.4 MHz (seed 1)        156.0 MHz (seed 1)        flattened 802 cells, 771
                                                                        on ``98e4d8a``
==================  ========================  ========================  ==========================

Where the growth can be paid
----------------------------

The savings measured on the trial product are below (TRELLIS_COMB after ``nextpnr-ecp5
--pack-only``; the limit of 85 % is 71,094 cells). None drops or changes a function of release 1;
each changes the netlist, so the netlist run, the crossings and the timing of the seeds would be
taken again.

=================================================  ============  =======  ==================
Change                                             TRELLIS_COMB  Saving   Over the limit
=================================================  ============  =======  ==================
trial as built (``make fit``)                      74,283        --       3,189
``-cmp2softlogic``                                 73,352        931      2,258
``-dff``                                           74,049        234      2,955
``-cmp2softlogic -dff``                            73,206        1,077    2,112
``-widelut -cmp2softlogic``                        72,951        1,332    1,857
comparisons of up to 10 bits in lookup tables      (bench only)  about 2  at most about 2,600
                                                                 each     fewer, not measured
=================================================  ============  =======  ==================

Carry feed cells. The packer adds 2,620 CCU2C (5,240 logic cells, 6.3 % of the device) to the trial
netlist, which are all but 2 of the 5,242 cells it adds (4,854 on ``98e4d8a``, not split by kind):
1,300 feed the constant carry-in of a chain and 1,320 take a chain's carry-out to the fabric, nearly
always in pairs. In the bench below every comparison ``a < b`` that synthesis maps to a carry chain
gets such a pair, four logic cells beyond its chain. Their nets by unit, on the trial (both lanes
and all instances together), are below (``flow/feed_cells.py`` of branch ``trialfit`` on the packed
netlist).

=============================================================  ====  =====
Unit of the net fed                                            Out   In
=============================================================  ====  =====
sample pipes (``d_datapath.g_pipe[*].u_pipe``, own logic)      288   284
cell scheduler's own logic                                     190   191
orientation engine (``o_datapath.u_engine``)                   130   116
D bank address (``u_schedule.g_bank[*].u_address``)            116   116
lane's own logic                                               124   107
camera captures and frame writers                              77    77
host link                                                      47    47
O stage                                                        45    38
D stripe                                                       32    38
D stage                                                        33    26
=============================================================  ====  =====

A bench of 16 comparators ``a < b`` (``tests/cases/carry_compare/run.sh`` of branch ``trialfit``:
``synth_ecp5 -nowidelut``, ``nextpnr-ecp5 --pack-only --out-of-context``) gives per comparator 11.1
logic cells at 6 bits, 15.1 at 10 and 21.1 at 16 in the carry form; a bit-serial form from the least
significant end (as ``above_limit`` of ``sched_pkg``), which maps into lookup tables, gives 9.0,
13.1 and 21.0; the sign of an (N + 1)-bit difference gives 12.1, 16.1 and 22.1. So a comparison of
up to 10 bits written for lookup tables saves about two cells and the feed pair. If every one of the
1,300 pairs were such a comparison the saving would be about 2,600 cells; this is an upper bound,
not measured on the product.

Constant comparisons in lookup tables. ``synth_ecp5 -nowidelut -cmp2softlogic`` (the option maps
comparisons with a constant into soft logic) on the trial RTL gives 45,006 LUT4, 7,727 CCU2C,
1,343 DPR16X4 and 54,890 flip-flops, and after packing 73,352 TRELLIS_COMB (87.7 %): 931 cells
fewer than the trial (314 CCU2C fewer, 105 LUT4 more, 204 feed CCU2C fewer), in 727 s of
synthesis.

Flip-flops through ABC. ``-dff`` on the trial RTL gives 44,721 LUT4, 8,025 CCU2C, 1,343
DPR16X4 and 54,798 flip-flops, and 74,049 TRELLIS_COMB (88.5 %): 234 cells fewer, in 1,371 s of
synthesis (record Fit of the two-lane product: 1.0 % on 9fda806). Both options together
give 73,206 TRELLIS_COMB (87.5 %), 1,077 cells fewer, in 1,235 s. Wide-LUT muxes with
``-cmp2softlogic`` (``synth_ecp5 -widelut -cmp2softlogic``: 44,621 LUT4, 7,723 CCU2C, 6,019
PFUMX, 1,330 L6MUX21) give 72,951 (87.2 %), 1,332 fewer than the trial and 401 fewer than
``-cmp2softlogic`` alone, in 751 s; the three options together were not run.

Block RAM. The function takes the last four DP16KD. No release 1 memory was found that frees
one without cost: the second angle held apart for the 80 second jobs of a list would shrink the
store to four DP16KD but needs a table of its own (one DP16KD, or 64 DPR16X4 of LUT RAM, about
384 cells); the builders' row buffers in distributed RAM cost about 600 cells a builder (section
Budgets, Resources).

Savings inside the new logic, not measured: the dispatcher keeps the second records and capped
count of each of the five list buffers (85 flip-flops, +342 cells in all) for the LIST_DONE of an
aborted job, where two sets a lane (its D stage's and its O stage's job) would do; the SECONDS_OUT
and SECONDS_CAPPED counters take a 16-bit step and a 32-bit adder each where the steps are at most
80 and 720.

Limits of this trial
--------------------

* The prototype was not simulated. ``make lint`` passes on ``2085c31`` and
  ``flow/check_rtl_idioms.py`` gives 82 passed, 0 failed; ``tb/normalizer/run.sh`` fails to build
  (0 passed, 1 failed: the testbench lacks the new ``record_sent_second_o`` pin), and the other
  testbenches of the touched units were not run: they expect the release 1 ports and the
  two-word LIST_DONE.
* SECONDARY_ENABLE is taken when the lane takes the job, not when the list parser accepts the
  header (one flip-flop a lane instead of one bit in ``lane_job_t`` through the dispatcher).
* The defer walk reads the store's port B without the check against the O stage's writes that the
  flag poll has; the production design needs that rule or a proof.
* The wait of lever (1) and the deferral of lever (5) leave the rest of a list at its head, as the
  release 1 D stage does; the schedule model defers single keypoints.
* The per-lever figures are from hierarchical synthesis of each commit; only the sum is checked
  against the flattened product.
