Release run of release 1.0
==========================

``make full`` in a clean clone of commit 84ec143 with an empty build folder (a link to a new,
empty folder under ``/var/cache``), started 2026-12-22 at 15:40 on the developers' machine
(15 cores), which other runs shared (load 15 to 37). The target's parts and their results are
below; the detailed records are those named in the last column. A part that stopped at a
wall-time guard was run again in the same checkout and build folder, as said in its row.

.. code-block:: sh

   git clone REPO release && cd release && git checkout 84ec143
   ln -s /var/cache/.../release_build build          # empty
   make full
   # after the guard stops (below), in the same checkout:
   python3 tb/top/run_top.py --scenario S --timeout 14400

Synthesis and fit
-----------------

``make synth`` (11 minutes): 43,094 LUT4, 7,412 CCU2C, 60,720 TRELLIS_FF, 833 TRELLIS_DPR16X4,
3,042 PFUMX, 1,248 L6MUX21, 204 DP16KD, 96 MULT18X18D. ``make fit``'s command on that synthesis
(outside the target): 67,764 of 83,640 logic cells (81.0 %), 60,447 flip-flops,
204 of 208 DP16KD, 96 of 156 MULT18X18D; 28 passed, 0 failed.

Top-level scenarios
-------------------

Every scenario checks every record against the bit-exact model, every pixel line, LIST_DONE,
the registers and events, with the four pixel clocks and the bridge clock drifting over +-200
ppm. Five scenarios of the first waves stopped at the 1,500 s default wall-time guard of
``tb/top/run_top.py`` (the target did not pass ``--timeout`` at 84ec143; b036f85 does) and were
run again with ``--timeout 14400``; the rest of the queue (resets, short, replay_reset,
replay_burst, rate) was run the same way after the target's queue was stopped.

=================  ==================  ====================  ===========  ============
Scenario           Checks              Worst latency         Wall time    Run
=================  ==================  ====================  ===========  ============
full               12,539 passed, 0    9.91 ms               2,133 s      again
spread             12,551 passed, 0    9.95 ms               2,406 s      again
band               12,587 passed, 0    10.09 ms              2,697 s      again
cluster            12,723 passed, 0    10.65 ms              997 s        target
right_edge         12,515 passed, 0    9.80 ms               1,012 s      target
corner             13,211 passed, 0    12.70 ms              1,037 s      target
sparse_dense       13,051 passed, 0    12.04 ms              1,378 s      target
sparse_tiling      13,067 passed, 0    12.13 ms              1,855 s      again
lines              13,139 passed, 0    12.39 ms              1,959 s      again
lines45            13,163 passed, 0    12.48 ms              1,116 s      target
one_line45         12,963 passed, 0    11.66 ms              1,097 s      target
faults             5,448 passed, 0     --                    1,186 s      target
resets             7,419 passed, 0     --                    929 s        again
short              3,524 passed, 0     --                    239 s        again
replay_reset       3,032 passed, 0     --                    663 s        again
replay_burst       1,856 passed, 0     --                    373 s        again
rate               96,391 passed, 0    12.68 ms              3,879 s      again
=================  ==================  ====================  ===========  ============

The rate run (started again at 18:14, model build 826 s) gave 192,015 descriptors a second,
18.434 Mpixel/s a camera, 145.71 MB/s at the SDRAM arbiter and 90.77 MB/s out of the host link
(``runs/rate``). The runs stopped by the guard (full, spread, band, lines,
sparse_tiling) failed only for that
reason; band had checked 9,272 items without a failure before the guard cut its trace (its 17
failures are the cut: missing summary, end line and the last packets).

Other parts
-----------

============================================  ================================================  =====================
Part                                          Result                                            Record
============================================  ================================================  =====================
Quality run (``python3 -m model.quality``)    orientation and nearest-neighbour targets met;    ``runs/quality``
                                              98.24 % nearest-neighbour agreement
D datapath out of context                     153.0, 163.5, 153.7 MHz (aim 146)                 --
O datapath out of context                     153.1, 168.2, 153.3 MHz (aim 146)                 --
Line coverage (``make coverage``)             92.60 % of 2,190 lines                            ``runs/coverage``
Four-state run (``make xprop``)               1,037 passed, 0 failed; planted X reported        ``runs/xprop``
One-lane build (``make diag-pack``)           every clock met, no hold violation, 163           ``runs/diag_pnr``
                                              crossing checks passed, packed
Product, four seeds (``make pack``)           placed on every seed, none routed: router1        ``runs/product_pnr``
                                              stopped with 113,547 to 174,919 of about
                                              329,800 arcs left after 126 to 140 minutes
============================================  ================================================  =====================

The target as a whole fails: the product's seeds did not route, so its timing, crossing and
placement steps and its bitstream are missing, and the guarded scenarios left ``.fail`` files.

Release run of 2c9c8c5
======================

``make full`` in a clean clone of commit 2c9c8c5 (the SDRAM controller's address and bank
registers following the state; the stripe builder's registered compare) with an empty build
folder, started 2026-12-23 at 10:01 on the developers' machine (15 cores), which CI runs, a
netlist smoke test and unit testbenches shared (load 6 to 23). No part was run again outside the
target. The product's four seeds were still routing when this record was written; their
result is in record Place and route of the product, section Seventh attempt.

Synthesis: 42,866 LUT4, 7,431 CCU2C, 53,168 TRELLIS_FF, 1,335 TRELLIS_DPR16X4, 3,042 PFUMX, 1,248
L6MUX21, 204 DP16KD, 96 MULT18X18D. ``make fit`` of the same RTL in the CI run of 2c9c8c5:
70,602 of 83,640 logic cells (84.4 %), 28 passed, 0 failed.

=================  ==================  ====================  ===========
Scenario           Checks              Worst latency         Wall time
=================  ==================  ====================  ===========
full               12,539 passed, 0    9.91 ms               558 s
spread             12,547 passed, 0    9.95 ms               570 s
band               12,587 passed, 0    10.09 ms              573 s
cluster            12,723 passed, 0    10.66 ms              549 s
right_edge         12,515 passed, 0    9.80 ms               531 s
corner             13,211 passed, 0    12.70 ms              596 s
sparse_dense       13,059 passed, 0    12.06 ms              744 s
sparse_tiling      13,067 passed, 0    12.12 ms              732 s
lines              13,139 passed, 0    12.39 ms              762 s
lines45            13,163 passed, 0    12.48 ms              580 s
one_line45         12,971 passed, 0    11.69 ms              568 s
faults             5,448 passed, 0     --                    574 s
resets             7,417 passed, 0     --                    520 s
short              3,524 passed, 0     --                    186 s
replay_reset       3,032 passed, 0     --                    286 s
replay_burst       1,856 passed, 0     --                    150 s
rate               96,391 passed, 0    12.68 ms              3,884 s
=================  ==================  ====================  ===========

Wall times are of the simulation alone (``run_top.py``'s figure), without the model build. The
rate run (ten frames, four cameras at 60 fps, 800 keypoints a camera and frame): 192,015
descriptors a second (bar 192,000), 18.434 Mpixel/s a camera, SDRAM at the arbiter writes 73.74,
reads 72.00 (O 30.68, D 41.33), total 145.74 MB/s (budget 372), host link out 90.77 MB/s.

Other parts:

=======================  ==========================================================================
Part                     Result
=======================  ==========================================================================
quality                  orientation 99.22 % within 3 degrees (98 %), nearest-neighbour agreement
                         98.24 % (95 %); targets met
line coverage            92.73 % (2,054 of 2,215 lines), points 94.7 %; minimum 90 %
four-state run           1,037 passed, 0 failed; planted X in the SDRAM controller's state reported
                         (915 passed, 92 failed)
D datapath, OOC          161.9, 158.2 and 148.6 MHz, seeds 1 to 3, at 146 MHz asked; met
O datapath, OOC          158.9, 142.9 and 156.1 MHz, seeds 1 to 3; seed 2 below the 146 MHz aim (a
                         third above 110 MHz); ``flow/ooc.py`` passes on the best seed
one-lane build, seed 1   clk_core 122.91, clk_sdr 148.43, clk_ft 127.34 MHz, no hold violation, 172
                         crossing checks passed (record Diagnostic place and route, one lane)
=======================  ==========================================================================

Outside the target, on the same commit: the smoke test of the synthesized netlist (``make
netlist`` in another clean clone of 2c9c8c5, ``NETLIST_JOBS=2``): build 1,575 s, 'act' check 0 of
54,788 variables from processes on different triggers, simulation 4,169 s, **3,543 passed, 0
failed**, and its ``trace.txt`` (1,838 lines) and ``summary.txt`` identical byte for byte to those
of the release run's RTL ``short`` scenario. ``make test`` in the developers' checkout of the same
RTL: 34 passed and the known miss ``latency_built`` in 15.9 minutes.

Release run of be72735
======================

``make full`` in a clean clone of commit be72735 (the RTL of 2c9c8c5 with the host event unit's
fix of 4b8cacc; testbenches and documents of the days after) with an empty build folder, started
2026-12-23 at 17:57 on the developers' machine (15 cores). No other place-and-route run shared
the machine; unit testbench and top-level runs of later test commits ran beside it at low
priority, and one CI run after 20:05. No part was run again outside the target.

Synthesis (7 minutes): 42,811 LUT4, 7,432 CCU2C, 53,168 TRELLIS_FF, 1,335 TRELLIS_DPR16X4,
3,042 PFUMX, 1,248 L6MUX21, 204 DP16KD, 96 MULT18X18D; packed and routed: 70,549 of 83,640 logic
cells (84.3 %).

=================  ==================  ====================  ===========
Scenario           Checks              Worst latency         Wall time
=================  ==================  ====================  ===========
full               12,539 passed, 0    9.91 ms               439 s
spread             12,547 passed, 0    9.95 ms               448 s
band               12,587 passed, 0    10.09 ms              461 s
cluster            12,723 passed, 0    10.66 ms              442 s
right_edge         12,515 passed, 0    9.80 ms               421 s
corner             13,211 passed, 0    12.70 ms              422 s
sparse_dense       13,059 passed, 0    12.06 ms              388 s
sparse_tiling      13,067 passed, 0    12.12 ms              391 s
lines              13,139 passed, 0    12.39 ms              380 s
lines45            13,163 passed, 0    12.48 ms              510 s
one_line45         12,971 passed, 0    11.69 ms              457 s
faults             5,448 passed, 0     --                    556 s
resets             7,417 passed, 0     --                    472 s
short              3,524 passed, 0     --                    119 s
replay_reset       3,032 passed, 0     --                    264 s
replay_burst       1,856 passed, 0     --                    120 s
rate               96,391 passed, 0    12.68 ms              1,902 s
=================  ==================  ====================  ===========

Every count equals that of 2c9c8c5's release run. Wall times are of the simulation alone. The
rate run (ten frames, four cameras at 60 fps, 800 keypoints a camera and frame, every record
exact): 192,015 descriptors a second (bar 192,000; busiest frame 12.760 ms), 18.434 Mpixel/s a
camera, SDRAM at the arbiter writes 73.74, reads 72.00 (O 30.68, D 41.33), total 145.74 MB/s
(specification 73.73, 147.46, 221.2; budget 372; the reads are below the specification's
figure because the review layouts read part of each frame, section Budgets), host link out
90.77 MB/s (specification 90.78), worst latency 12.679 ms (frame 5, corner, camera 3).

=======================  ==========================================================================
Part                     Result
=======================  ==========================================================================
quality                  orientation 99.22 % within 3 degrees (98 %), nearest-neighbour agreement
                         98.24 % (95 %); targets met
line coverage            92.82 % (2,057 of 2,216 lines), points 94.7 %; minimum 90 % (record Line
                         coverage)
four-state run           1,037 passed, 0 failed; planted X in the SDRAM controller's state reported
                         (915 passed, 92 failed)
D datapath, OOC          160.4, 158.2 and 148.6 MHz, seeds 1 to 3, at 146 MHz asked; met
O datapath, OOC          158.9, 142.9 and 156.1 MHz, seeds 1 to 3; seed 2 below the 146 MHz aim, as
                         on 2c9c8c5; ``flow/ooc.py`` passes on the best seed
one-lane build, seed 1   clk_core 124.15, clk_sdr 147.49, clk_ft 121.94 MHz, no hold violation, 172
                         crossing checks passed, packed (record Diagnostic place and route)
product, seed 2          every clock met (clk_core 117.43, clk_sdr 140.98, clk_ft 114.25 MHz), no
                         hold violation, 176 crossing checks passed, packed
product, seed 4          clk_sdr 133.23 MHz, 0.01 ns short of 133.33; the rest met; no bitstream
product, seeds 1 and 3   still in router1 when this record was written (23:10: 28,700 and
                         29,948 arcs left after about 17,400 s); no result
=======================  ==========================================================================

The product's records are in record Place and route of the product, section Eighth attempt.

Release run of f6d693a
======================

``make full`` in a clean clone of commit f6d693a (the RTL of be72735 with the frame writer's
registered kind flags; record Place and route of the product, section Ninth attempt) with an
empty build folder, started 2026-12-24 at 03:03 on the developers' machine (15 cores). No other
product place-and-route run shared the machine until 05:16, when the run of 213dac0 started
beside it; out-of-context runs of the memory system and ring manager, the netlist simulation
and unit testbenches ran beside it at low priority. The target's last step (the routed-run
checks of every seed) waits for all four seeds; the checks of each seed were run with the same
targets (``make placement``, ``make timing``, ``make crossings SEED=n``, and ``make
diag-timing``, ``make diag-crossings SEED=1``) in the run's clone as soon as that seed ended.

Synthesis (7 minutes): 42,878 LUT4, 7,428 CCU2C, 53,176 TRELLIS_FF, 1,335 TRELLIS_DPR16X4,
3,042 PFUMX, 1,248 L6MUX21, 204 DP16KD, 96 MULT18X18D; packed and routed: 70,600 of 83,640 logic
cells (84.4 %).

=================  ==================  ====================  ===========
Scenario           Checks              Worst latency         Wall time
=================  ==================  ====================  ===========
full               12,539 passed, 0    9.91 ms               435 s
spread             12,547 passed, 0    9.95 ms               435 s
band               12,587 passed, 0    10.09 ms              448 s
cluster            12,723 passed, 0    10.66 ms              452 s
right_edge         12,515 passed, 0    9.80 ms               422 s
corner             13,211 passed, 0    12.70 ms              467 s
sparse_dense       13,059 passed, 0    12.06 ms              449 s
sparse_tiling      13,067 passed, 0    12.12 ms              464 s
lines              13,139 passed, 0    12.39 ms              484 s
lines45            13,163 passed, 0    12.48 ms              518 s
one_line45         12,971 passed, 0    11.69 ms              488 s
faults             5,448 passed, 0     --                    467 s
resets             7,417 passed, 0     --                    411 s
short              3,524 passed, 0     --                    141 s
replay_reset       3,032 passed, 0     --                    233 s
replay_burst       1,856 passed, 0     --                    121 s
rate               96,391 passed, 0    12.68 ms              2,823 s
=================  ==================  ====================  ===========

Every count and every worst latency equals that of the release runs of be72735 and 2c9c8c5, as
the writer's change keeps every cycle. The rate run: 192,015 descriptors a second (bar
192,000; busiest frame 12.760 ms), 18.434 Mpixel/s a camera, SDRAM at the arbiter writes
73.74, reads 72.00 (O 30.68, D 41.33), total 145.74 MB/s (budget 372), host link out 90.77
MB/s, worst latency 12.679 ms.

=======================  ==========================================================================
Part                     Result
=======================  ==========================================================================
quality                  orientation 99.22 % within 3 degrees (98 %), nearest-neighbour agreement
                         98.24 % (95 %); targets met
line coverage            92.88 % (2,061 of 2,219 lines), points 94.8 % (3,045 of 3,212); minimum
                         90 %
four-state run           1,037 passed, 0 failed; planted X in the SDRAM controller's state reported
                         (915 passed, 92 failed)
D datapath, OOC          161.9, 158.2 and 148.6 MHz, seeds 1 to 3, at 146 MHz asked; met
O datapath, OOC          158.9, 142.9 and 156.1 MHz, seeds 1 to 3; seed 2 below the 146 MHz aim, as
                         on be72735; ``flow/ooc.py`` passes on the best seed
one-lane build, seed 1   clk_core 120.29, clk_sdr 144.53, clk_ft 132.21 MHz, no hold violation, 172
                         crossing checks passed, packed
product, seed 4          every clock met (clk_core 114.36, clk_sdr 142.92, clk_ft 114.04 MHz), no
                         hold violation, 176 crossing checks passed, 36 placement checks, packed
product, seed 2          clk_core 100.26 MHz (ring manager, 11 LUT levels); the rest met, no hold
                         violation, 176 crossing checks passed; no bitstream
product, seed 1          clk_core 102.40 MHz (ring manager), clk_sdr 129.00 MHz (line FIFO block RAM
                         into the writer's kind flags); clk_ft met, no hold violation, 176
                         crossing checks passed; router1 2 h 20 min; no bitstream
product, seed 3          stopped after 8,550 s of router1, 55,733 arcs left; no result
=======================  ==========================================================================

The committed seed misses two clocks, so the release criterion is not met by f6d693a. The
product's records are in record Place and route of the product, section Ninth attempt.

Release run of d37da35
======================

``make full`` in a clean clone of commit d37da35 (the RTL of f6d693a with the ring manager's
registered camera match of 213dac0 and the line FIFO's kind flags; record Place and route of the
product, sections Tenth and Eleventh attempt) with an empty build folder, started 2026-12-24 at
05:57 on the developers' machine (15 cores), beside the run of 213dac0 until 07:58 (load 19 to
26), a netlist simulation and a CI run at low priority. The routed-run checks of each seed and of
the one-lane build were run with the target's own steps (``make placement``, ``make timing``,
``make crossings SEED=n``; ``make diag-timing``, ``make diag-crossings SEED=1``) in the run's
clone as soon as that seed ended. Wall times of the simulations are longer than in the runs
before because two release runs shared the machine.

Synthesis: 42,876 LUT4, 7,430 CCU2C, 53,200 TRELLIS_FF, 1,335 TRELLIS_DPR16X4, 3,042 PFUMX, 1,248
L6MUX21, 204 DP16KD, 96 MULT18X18D; packed and routed: 70,600 of 83,640 logic cells (84.4 %).

=================  ==================  ====================  ===========
Scenario           Checks              Worst latency         Wall time
=================  ==================  ====================  ===========
full               12,539 passed, 0    9.91 ms               1,057 s
spread             12,547 passed, 0    9.95 ms               1,060 s
band               12,587 passed, 0    10.09 ms              1,034 s
cluster            12,723 passed, 0    10.66 ms              826 s
right_edge         12,515 passed, 0    9.80 ms               813 s
corner             13,211 passed, 0    12.70 ms              878 s
sparse_dense       13,059 passed, 0    12.06 ms              600 s
sparse_tiling      13,067 passed, 0    12.12 ms              614 s
lines              13,139 passed, 0    12.39 ms              595 s
lines45            13,163 passed, 0    12.48 ms              608 s
one_line45         12,971 passed, 0    11.69 ms              606 s
faults             5,448 passed, 0     --                    600 s
resets             7,417 passed, 0     --                    483 s
short              3,524 passed, 0     --                    169 s
replay_reset       3,032 passed, 0     --                    263 s
replay_burst       1,856 passed, 0     --                    131 s
rate               96,391 passed, 0    12.68 ms              2,663 s
=================  ==================  ====================  ===========

Every count and worst latency equals those of the release runs of f6d693a and be72735; both
changes keep every cycle. The rate run: 192,015 descriptors a second (bar 192,000; busiest frame
12.760 ms), 18.434 Mpixel/s a camera, SDRAM at the arbiter writes 73.74, reads 72.00 (O 30.68,
D 41.33), total 145.74 MB/s (budget 372), host link out 90.77 MB/s, worst latency 12.679 ms.

=======================  ==========================================================================
Part                     Result
=======================  ==========================================================================
quality                  orientation 99.22 % within 3 degrees (98 %), nearest-neighbour agreement
                         98.24 % (95 %); targets met
line coverage            92.88 % (2,061 of 2,219 lines), points 94.8 % (3,045 of 3,212); minimum
                         90 %
four-state run           1,037 passed, 0 failed; planted X in the SDRAM controller's state reported
                         (915 passed, 92 failed)
D datapath, OOC          161.9, 158.2 and 148.6 MHz, seeds 1 to 3, at 146 MHz asked; met
O datapath, OOC          158.9, 142.9 and 156.1 MHz, seeds 1 to 3; seed 2 below the 146 MHz aim;
                         ``flow/ooc.py`` passes on the best seed
one-lane build, seed 1   clk_core 125.45, clk_sdr 146.18, clk_ft 132.03 MHz, no hold violation, 172
                         crossing checks passed, packed
product, seed 1          every clock met (clk_core 119.15, clk_sdr 138.08, clk_ft 111.40 MHz), no
(committed)              hold violation, 176 crossing checks passed, 36 placement checks, packed
product, seed 2          every clock met (clk_core 118.06, clk_sdr 141.08, clk_ft 107.17 MHz), no
                         hold violation, 176 crossing checks passed, 36 placement checks, packed
product, seed 4          every clock met (clk_core 113.78, clk_sdr 147.60, clk_ft 114.59 MHz), no
                         hold violation, 176 crossing checks passed, packed
product, seed 3          clk_sdr 131.58 MHz, 0.10 ns short (arbiter down count); the rest met, no
                         hold violation, 176 crossing checks passed; no bitstream
=======================  ==========================================================================

The committed seed, seed 2 and seed 4 meet every clock, hold included, with bitstreams: the release
criterion is met by d37da35. The product's records are in record Place and route of the
product, section Eleventh attempt.
