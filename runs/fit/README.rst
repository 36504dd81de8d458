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
cells a lane), which take the product to 95.8 % of the logic cells.

The figures after packing are listed below.

==============  =================  ===============  ===============  ===============  =========
Resource        560b564            875b577          fd4230a          63969b2          Available
==============  =================  ===============  ===============  ===============  =========
TRELLIS_COMB    104,738 (125.2 %)  76,599 (91.6 %)  76,511 (91.5 %)  80,129 (95.8 %)  83,640
TRELLIS_FF      61,650 (73.7 %)    55,970 (66.9 %)  57,429 (68.7 %)  59,469 (71.1 %)  83,640
TRELLIS_RAMW    1,406 (13.4 %)     803 (7.7 %)      793 (7.6 %)      821 (7.9 %)      10,455
DP16KD          200 (96.2 %)       202 (97.1 %)     204 (98.1 %)     204 (98.1 %)     208
MULT18X18D      50 (32.1 %)        54 (34.6 %)      50 (32.1 %)      50 (32.1 %)      156
==============  =================  ===============  ===============  ===============  =========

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
