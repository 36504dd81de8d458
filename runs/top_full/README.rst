Top-level runs at full size
===========================

The top-level testbench ran the real ``surf_top`` at 640 x 480 with four sensor models, the SDRAM
model and the bridge and host models, on the RTL of commit fd4230a, one run per scenario:

.. code-block:: sh

   python3 tb/top/run_top.py --scenario S

Each layout scenario sends 800 keypoints on each of the four cameras, all four lists ending
together, and compares every record with the bit-exact model. Latency is measured at the bridge
pins from the end of each list to its LIST_DONE, in clk_core cycles of 110 MHz. The two lanes
take two lists each, so the last two lists of every run carry the worst figure. The worst
latency of each run is given below with the figures of commit 875b577 (before the D stage's
own-flag rule and the register stages of the host link and memory system) and of commit
560b564 (before the area changes). The files beside this one hold the run summaries of commit
fd4230a. The runs were made in a worktree whose files equal that commit, ten side by side.

===============  ==============  ==============  ==============  ==============
Scenario         Checks passed,  Worst, ms       Worst, ms       Worst, ms
                 failed          fd4230a         875b577         560b564
===============  ==============  ==============  ==============  ==============
full             12,511, 0       9.87            9.91            9.82
spread           12,519, 0       9.92            9.92            9.83
band             12,557, 0       10.05           10.09           9.98
cluster          13,175, 0       12.64           12.90           11.35
right_edge       12,487, 0       9.77            9.75            9.59
corner           13,175, 0       12.66           12.54           11.06
sparse_dense     13,279, 0       13.07           13.90           12.41
sparse_tiling    13,713, **2**   **14.88**       **15.28**       13.80
lines            13,167, 0       12.60           12.41           12.00
faults           3,539, 0        (lists of 12    (lists of 12    (lists of 12
                                 to 40 entries)  to 40 entries)  to 40 entries)
===============  ==============  ==============  ==============  ==============

Every record of every run matches the bit-exact model. The two failed checks are the latencies
of lists 2 and 3 of the full-width tiling layout, 14.78 and 14.88 ms against the limit of
14 ms.

The D stage now lists each keypoint at its any-angle top row and waits on the keypoint's own
orientation only while a partial slot is free (section Lane scheduling, D stage; design review
DR-16). It took 0.83 ms off sparse plus dense and 0.26 ms off the point cluster, and 0.40 ms off
full-width tiling, which still misses. The corner and the four lines lost 0.12 and 0.19 ms:
most of their keypoints are loaded twice, once to find the first row and once to admit them.
The schedule model puts the rest of the tiling miss on the column hulls: each builder run
fetches the union of all windows of its job, here the full width on every row, and the O
builder and first-sweep D runs with up to three hull segments give 12.70 ms in the model
(section Budgets); they are not built.

Before the rule, on commit 875b577, the layouts with a dense patch or a point cluster had lost
1.5 ms against 560b564: the orientation engine takes 327 cycles a keypoint instead of 109, and in
its first sweep the D stage waited at row ``t`` until the O frontier ``F`` reached ``t + 70``,
so each lane's first list waited for the whole patch.

The faults run stops camera 1's clock, sends a short line on camera 2 and a frame that never
ends on camera 3, and checks that each is flagged within one frame, that camera 0 keeps its rate
and that each camera rejoins on its next clean frame. Each run took 3 to 6 minutes of wall time
on one core.
