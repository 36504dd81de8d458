Top-level runs at full size
===========================

The top-level testbench ran the real ``surf_top`` at 640 x 480 with four sensor models, the SDRAM
model and the bridge and host models, on the RTL of commit 875b577, one run per scenario:

.. code-block:: sh

   python3 tb/top/run_top.py --scenario S

Each layout scenario sends 800 keypoints on each of the four cameras, all four lists ending
together, and compares every record with the bit-exact model. Latency is measured at the bridge
pins from the end of each list to its LIST_DONE, in clk_core cycles of 110 MHz. The two lanes
take two lists each, so the last two lists of every run carry the worst figure. The worst
latency of each run is given below with the figure of commit 560b564, before the area changes
that made the product fit the device, and the files beside this one hold the run summaries of
commit 875b577.

===============  ==============  ==============  ==============  ==============
Scenario         Checks passed   Checks failed   Worst, ms       Worst, ms
                                                 875b577         560b564
===============  ==============  ==============  ==============  ==============
full             12,519          0               9.91            9.82
spread           12,527          0               9.92            9.83
band             12,561          0               10.09           9.98
cluster          13,239          0               12.90           11.35
right_edge       12,487          0               9.75            9.59
corner           13,151          0               12.54           11.06
sparse_dense     13,479          0               13.90           12.41
sparse_tiling    13,805          **2**           **15.28**       13.80
lines            13,119          0               12.41           12.00
faults           3,547           0               (lists of 12    (lists of 12
                                                 to 40 entries)  to 40 entries)
===============  ==============  ==============  ==============  ==============

Every record of every run matches the bit-exact model. The two failed checks are the latencies
of lists 2 and 3 of the full-width tiling layout, 15.23 and 15.28 ms against the limit of 14 ms.

The layouts with a dense patch or a point cluster lost 1.5 ms. The orientation engine now takes
327 cycles a keypoint instead of 109 (section O stripe and orientation engine), and in its first
sweep the D stage waits at row ``t`` until the O frontier ``F`` reaches ``t + 70`` (section Lane
scheduling, D stage). ``F`` stays at the bottom rows of a dense patch until every keypoint of
the patch has been oriented, so each lane's first list waits for the whole patch, about 800 x
218 cycles more than before (1.59 ms). The layouts without such a patch moved by 0.1 to 0.2 ms.
A lock on the first-row lists that let the first sweep pop row ``t`` while the O stage runs was
built and run (cluster 12.899 ms before and after, sparse tiling 15.266 ms) and taken out again,
because the sweep stops one row above the patch's first rows and so admits nothing earlier. The
fix that the review of the area changes names (design review DR-16) lists each keypoint at list
load by the top row its cells can reach at any angle and waits there on its own orientation; it
is not built.

The faults run stops camera 1's clock, sends a short line on camera 2 and a frame that never
ends on camera 3, and checks that each is flagged within one frame, that camera 0 keeps its rate
and that each camera rejoins on its next clean frame. Each run took 3 to 6 minutes of wall time
on one core.
