Top-level runs at full size
===========================

The top-level testbench ran the real ``surf_top`` at 640 x 480 with four sensor models, the SDRAM
model and the bridge and host models, on the RTL of commit 380e4ad, one run per scenario:

.. code-block:: sh

   python3 tb/top/run_top.py --scenario S

Each layout scenario sends 800 keypoints on each of the four cameras, all four lists ending
together, and compares every record with the bit-exact model. Latency is measured at the bridge
pins from the end of each list to its LIST_DONE, in clk_core cycles of 110 MHz. The two lanes
take two lists each, so the last two lists of every run carry the worst figure. The worst
latency of each run is given below with the figures of commit 63969b2 (the first with the hull
components), fd4230a (the D stage's own-flag rule, one column hull a builder run), 875b577
(before that rule) and 560b564 (before the area changes). The files beside this one hold the run
summaries of commit 380e4ad, with the short and resets scenarios at 64 lines. The runs were made
in a worktree whose RTL and testbench equal that commit, twelve side by side.

===============  ==============  ========  ========  ========  ========  ========
Scenario         Checks passed,  Worst,    Worst,    Worst,    Worst,    Worst,
                 failed          380e4ad   63969b2   fd4230a   875b577   560b564
===============  ==============  ========  ========  ========  ========  ========
full             12,519, 0       9.91      9.91      9.87      9.91      9.82
spread           12,527, 0       9.95      9.94      9.92      9.92      9.83
band             12,559, 0       10.08     10.07     10.05     10.09     9.98
cluster          13,199, 0       12.72     12.67     12.64     12.90     11.35
right_edge       12,495, 0       9.81      9.80      9.77      9.75      9.59
corner           13,191, 0       12.70     12.70     12.66     12.54     11.06
sparse_dense     13,039, 0       12.07     12.04     13.07     13.90     12.41
sparse_tiling    13,047, 0       12.12     12.01     14.88     15.28     13.80
lines            13,183, 0       12.66     12.64     12.60     12.41     12.00
faults           3,551, 0        (lists of 12 to 40 entries)
===============  ==============  ========  ========  ========  ========  ========

Every record of every run matches the bit-exact model and every layout ends within 14 ms, the
worst with 1.28 ms to spare (point cluster). The builders fetch up to three hull components a
run since 63969b2 (section Lane scheduling, Stripe builders): full-width tiling, whose windows
cover every row at both edges, went from 14.88 to 12.01 ms and sparse plus dense from 13.07 to
12.04 ms; the other layouts moved by 0.05 ms or less, the list load now waiting for the
components. Commit 380e4ad, which registers the scheduler's keypoint-store read and makes its D
states one-hot for timing, adds 0.01 to 0.11 ms. On fd4230a the two failed checks were the
latencies of lists 2 and 3 of full-width tiling, 14.78 and 14.88 ms.

The resets scenario (``resets.txt``, 7,392 passed, 0 failed on 380e4ad) first failed on 63969b2
with 7,391 passed and 1 failed: its first lane reset, 30 us after the lists, found lane 1 with
no fetch under way, so the case it exists for (a reset with row fetches in flight) did not
happen. The list load ends later with the components; with the reset at 60 us both lanes had
fetches outstanding (1 and 2) and every check passed.

The D stage lists each keypoint at its any-angle top row and waits on the keypoint's own
orientation only while a partial slot is free (section Lane scheduling, D stage; design review
DR-16). On fd4230a it took 0.83 ms off sparse plus dense, 0.26 ms off the point cluster and
0.40 ms off full-width tiling against 875b577, and the corner and the four lines lost 0.12 and
0.19 ms.

Before the rule, on commit 875b577, the layouts with a dense patch or a point cluster had lost
1.5 ms against 560b564: the orientation engine takes 327 cycles a keypoint instead of 109, and in
its first sweep the D stage waited at row ``t`` until the O frontier ``F`` reached ``t + 70``,
so each lane's first list waited for the whole patch.

The faults run stops camera 1's clock, sends a short line on camera 2 and a frame that never
ends on camera 3, and checks that each is flagged within one frame, that camera 0 keeps its rate
and that each camera rejoins on its next clean frame. Each run took 2 to 6 minutes of wall time
on one core.

Runs of 1ddb85f (registered Gray decode, delayed watchdog decisions, handshake alive flag)
------------------------------------------------------------------------------------------

Commit 3bfc1a5 adds a cycle of pointer latency to every ``cdc_fifo`` crossing, so a fetch
round trip gains a clk_sdr and a clk_core cycle. Two of the worst layouts were run again with
``python3 tb/top/run_top.py --scenario S --timeout 14400`` in a copy whose ``rtl/`` and ``tb/``
equal 1ddb85f, side by side at low priority beside place-and-route runs:

===============  ==============  ===========  =====================================
Scenario         Checks passed,  Worst, ms    Worst before (84ec143, release run;
                 failed                       380e4ad)
===============  ==============  ===========  =====================================
cluster          12,723, 0       10.66        10.65; 12.72
corner           13,211, 0       12.70        12.70; 12.70
===============  ==============  ===========  =====================================

Each run took about 19 minutes of simulation (1,100 and 1,138 s). The other layouts were not
run on this commit.
