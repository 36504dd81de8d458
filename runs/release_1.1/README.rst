Release runs of release 1.1
===========================

Release 1.1 is release 1 with the fixes made after 1.0 (d37da35): the host link's event
queue and REPLAY_BUSY, the sensor I2C master, the arbiter's registered read-data FIFO levels,
the comparisons moved into lookup tables, and the five mends of commit 380d644 (a dead pixel
clock flagged through its reset, live lines kept through an sdr reset, whole pixel packets kept
through a camera reset, the outbound header kept after a bridge-side reset, the PLL lock
synchronized). This record holds two release runs: that of 3973459, which gives the verdict,
and the earlier one of e99cdea (same RTL, constraints and floorplan), whose seed 4 was still
routing when its session ended and whose verdict was never reached.

Release run of 3973459
----------------------

``make full`` in a clean clone of commit 3973459 with an empty build folder (a link to a new,
empty folder under ``/var/cache``), started 2026-12-25 at 14:18 on the developers' machine (16
cores), which two CI runs, the netlist smoke test and the helpers' simulations shared (load 3
to 30). Commit 3973459 adds to e99cdea the place-and-route time limit (``PNR_TIME_LIMIT``,
18,000 s; section Hand-off, Release criterion), each seed's steps run as soon as its pack ends,
the result files written without the steps' make output, the crossing check of c315dc7 and the
regenerated four-state probe list; ``git diff e99cdea 3973459 -- rtl constraints
flow/floorplan.py flow/device_prims.sv`` is empty.

.. code-block:: sh

   git clone REPO release && cd release && git checkout 3973459
   ln -s /var/cache/.../release2_build build          # empty
   make full

Synthesis (8 minutes) gave a netlist identical byte for byte to that of the release run of
e99cdea (``build/synth/surf_top.json``, SHA-256 8d10df40...3154), so each seed's placement and
routing repeat that run's.

=====================  ==================================================================
Part                   Result
=====================  ==================================================================
Quality                orientation within 3 degrees 99.22 % (12,260 of 12,357),
                       nearest-neighbour agreement 98.24 % (19,563 of 19,914); met
Quality, release 2     second agreement 94.81 % of 95 % (known miss ``quality_r2``)
Scenarios              every one of the 18 passed (table below)
D datapath OOC         146.0, 157.0, 143.0 MHz on seeds 1 to 3 (aim 146; seed 3 below)
O datapath OOC         151.2, 166.1, 165.4 MHz
Four-state run         1,047 passed, 0 failed on 510 probes; planted X in the SDRAM
                       controller's state reported (922 passed, 94 failed)
Coverage               93.02 % of lines (2,187 of 2,351), points 94.9 % (3,229 of 3,402)
One-lane build         router1 394 s; clk_core 120.09, clk_sdr 145.26, clk_ft 132.75 MHz;
                       no hold violation; packed; crossings 215 passed, 0 failed
Product, seeds 1 to 4  seeds 1 to 3 met every clock, hold included, 229 crossing checks,
                       36 placement checks, packed; seed 4 stopped at the time limit,
                       ``route fail`` (section Place and route below)
Verdict                release criterion met; ``make full`` ended without an error (its
                       only failed parts: ``quality_r2``, listed, and seed 4's pack)
=====================  ==================================================================

=================  ==================  ================  ===========
Scenario           Checks              Worst latency     Wall time
=================  ==================  ================  ===========
full               12,539 passed, 0    9.906 ms          645 s
spread             12,547 passed, 0    9.949 ms          636 s
band               12,587 passed, 0    10.092 ms         633 s
cluster            12,723 passed, 0    10.663 ms         627 s
right_edge         12,515 passed, 0    9.797 ms          600 s
corner             13,211 passed, 0    12.701 ms         654 s
sparse_dense       13,059 passed, 0    12.064 ms         591 s
sparse_tiling      13,067 passed, 0    12.123 ms         604 s
lines              13,139 passed, 0    12.394 ms         608 s
lines45            13,163 passed, 0    12.483 ms         504 s
one_line45         12,971 passed, 0    11.685 ms         475 s
replay_flood       20,266 passed, 0    9.967 ms          752 s
faults             5,582 passed, 0     --                471 s
resets             7,784 passed, 0     --                459 s
short              3,524 passed, 0     --                155 s
replay_reset       3,032 passed, 0     --                240 s
replay_burst       1,856 passed, 0     --                127 s
rate               96,401 passed, 0    9.977 ms          3,275 s
=================  ==================  ================  ===========

The rate run gave the figures of the run of e99cdea: 192,015 descriptors a second, 18.434
Mpixel/s a camera, writes 73.74 and reads 147.46 MB/s at the SDRAM arbiter (221.20 MB/s against
the budget's 372), 248.30 MB/s over the worst latency window, 90.78 MB/s out of the host link,
worst list 9.977 ms; every record exact.

Outside the target, on the same checkout and build folder: ``make fit`` 71,005 of 83,640 logic
cells (84.9 %), 53,229 flip-flops, 204 of 208 DP16KD, 96 of 156 MULT18X18D, 28 passed, 0
failed; ``make netlist`` 3,543 passed, 0 failed in 3,041 s, its ``trace.txt`` and
``summary.txt`` identical byte for byte to the RTL run of ``short`` in the target; ``make
netlist-plant`` 3,456 passed, 90 failed, as it must.

Place and route, release run of 3973459
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis and the one-lane build repeat e99cdea's byte for byte, and the routed designs and
bitstreams of seeds 1 to 3 are identical (SHA-256) to those of the run of e99cdea below, so
their clocks, worst paths, crossing delays and placement pictures are those figures (record Place
and route of the product, sections Release 1.1: e99cdea and Release 1.1: 3973459). Router1 ran
faster here, with less load beside it.

- Seed 1 (committed): router1 10,108 s; clk_core 114.56, clk_sdr 149.97, clk_ft 123.15 MHz; no
  hold violation; 36 placement checks; 229 crossing checks; packed.
- Seed 2: router1 7,235 s; clk_core 120.69, clk_sdr 143.99, clk_ft 128.35 MHz; the same checks
  passed; packed.
- Seed 3: router1 14,190 s; clk_core 112.07, clk_sdr 135.06 (0.10 ns of slack), clk_ft 118.50
  MHz; the same checks passed; packed.
- Seed 4: stopped at the time limit of 18,000 s (router1, 15,030 arcs left after 17,014 s); result
  file ``route fail``.

``flow/release_verdict.py`` at the end of ``make full``:

.. code-block:: text

   seed 1 (committed): met
   seed 2: met
   seed 3: met
   seed 4: missed: route
   seeds met: 1 2 3
   release criterion met
   4 passed, 0 failed
   KNOWN MISS: quality_r2 (listed in FULL_KNOWN_MISSES; log in build/full)

Release run of e99cdea
----------------------

``make full`` in a clean clone of commit e99cdea with an empty build folder (a link to a new,
empty folder under ``/var/cache``), started 2026-12-25 at 08:39 on the developers' machine (15
cores), which the helpers' simulations, the netlist smoke test and a CI run shared (load 14 to
22). The RTL, constraints and floorplan of e99cdea are those of 3973459 (``git diff e99cdea
3973459 -- rtl constraints flow/floorplan.py flow/device_prims.sv`` is empty). Parts that
later commits changed were run again on the same build folder, as each section says.

.. code-block:: sh

   git clone REPO release && cd release && git checkout e99cdea
   ln -s /var/cache/.../release_build build          # empty
   make full
   # then, at the final commit in the same checkout and build folder:
   git checkout FINAL && make xprop
   for s in 1 2 3 4; do make crossings SEED=$s; done; make diag-crossings SEED=1

Synthesis and fit
~~~~~~~~~~~~~~~~~

``make synth`` (8 minutes): 43,435 LUT4, 7,327 CCU2C, 1,369 TRELLIS_DPR16X4, 53,508 TRELLIS_FF,
3,042 PFUMX, 1,248 L6MUX21, 204 DP16KD, 96 MULT18X18D. ``make fit`` on the same RTL (main,
380d644): 71,005 of 83,640 logic cells (84.9 %), 53,229 flip-flops, 1,369 LUT RAM cells, 204 of
208 DP16KD, 96 of 156 MULT18X18D; 28 passed, 0 failed.

Against the requirements' figures (about 48,600 LUTs, 152 RAMs (73 %), 88 multipliers (56 %)):
58,089 LUT4 in logic and carry chains (43,435 + 2 x 7,327), 71,005 logic cells after packing,
204 DP16KD (98 %), 96 multipliers (62 %): each above the customer's figure.

Top-level scenarios
~~~~~~~~~~~~~~~~~~~

Every scenario checks every record against the bit-exact model, every pixel line, LIST_DONE,
the registers and events, with the four pixel clocks and the bridge clock drifting over +-200
ppm (three at a time, at ``nice -n 15``, beside the place-and-route runs).

=================  ==================  ================  ===========
Scenario           Checks              Worst latency     Wall time
=================  ==================  ================  ===========
full               12,539 passed, 0    9.906 ms          585 s
spread             12,547 passed, 0    9.949 ms          585 s
band               12,587 passed, 0    10.092 ms         595 s
cluster            12,723 passed, 0    10.663 ms         536 s
right_edge         12,515 passed, 0    9.797 ms          508 s
corner             13,211 passed, 0    12.701 ms         572 s
sparse_dense       13,059 passed, 0    12.064 ms         528 s
sparse_tiling      13,067 passed, 0    12.123 ms         506 s
lines              13,139 passed, 0    12.394 ms         506 s
lines45            13,163 passed, 0    12.483 ms         521 s
one_line45         12,971 passed, 0    11.685 ms         499 s
replay_flood       20,266 passed, 0    9.967 ms          735 s
faults             5,448 passed, 0     --                495 s
resets             7,753 passed, 0     --                447 s
short              3,524 passed, 0     --                148 s
replay_reset       3,032 passed, 0     --                247 s
replay_burst       1,856 passed, 0     --                129 s
rate               96,401 passed, 0    9.977 ms          3,693 s
=================  ==================  ================  ===========

The scenarios written for the mends run on short frames in CI, not in ``make full``; on main
(664688c) ``reset_lines`` gives 8,418 passed, 0 failed and ``dead_clock`` 2,936 passed, 0
failed. With the RTL of b06280a (before the mends) and the same testbenches, ``reset_lines``
gives 7,024 passed, 18 failed (line 15 zero-filled from pixel 204 or 0 on six camera resets,
and 52 to 62 live lines missing on each camera in each of the three SDRAM resets) and
``dead_clock`` 2,923 passed, 12 failed (no CAMERA_DROPPED, STATUS 0x90F, ``led_o[2]`` low).

The rate run (ten frames at 60 fps, four cameras, 800 keypoints a camera and frame, every row
of every frame read by both passes) gave 192,015 descriptors a second, 18.434 Mpixel/s a
camera, 73.74 MB/s of writes and 147.46 MB/s of reads at the SDRAM arbiter (221.20 MB/s against
the budget's 372), 248.30 MB/s over the worst latency window, 90.78 MB/s out of the host link,
and a worst list latency of 9.977 ms; every record exact.

Quality, units out of context, coverage, four-state run, netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Quality (``python3 -m model.quality --no-secondary``): orientation within 3 degrees 99.22 %
  (12,260 of 12,357), nearest-neighbour agreement 98.24 % (19,563 of 19,914); targets met. The
  release 2 run (``--secondary``) misses its second agreement, 94.81 % of 95 % (the known miss
  ``quality_r2``).
- D datapath out of context: 146.0, 157.0 and 143.0 MHz on seeds 1 to 3 (aim 146 MHz; seed 3
  below it). O datapath: 151.2, 166.1 and 165.4 MHz.
- Line coverage (``make coverage``): 92.94 % (2,185 of 2,351 lines), points 94.9 % (3,227 of
  3,402); minimum 90 %.
- Four-state run: the target's run failed on the committed probe list, which the new registers
  had made stale (0 passed, 1 failed: "probes.svh differs from the netlist's probe list"). With
  the list regenerated (4d0a95e) ``make xprop`` on the same RTL gives
  1,047 passed, 0 failed on 510 probes.
- Netlist smoke test (``make netlist`` on e99cdea, outside the target): 3,543 passed, 0 failed in
  2,942 s; its ``trace.txt`` and ``summary.txt`` are identical byte for byte to the RTL run of
  ``short`` on the same RTL. The planted LUT fault (``make netlist-plant``) on the same netlist: 3,456 passed, 90
  failed, as it must.

Place and route
~~~~~~~~~~~~~~~

The product on seeds 1 to 4 and the one-lane build on seed 1 (record Place and route of the
product, section Release 1.1; record Diagnostic place and route, section Release 1.1):

- Seed 1 (committed): router1 12,109 s; clk_core 114.56, clk_sdr 149.97, clk_ft 123.15 MHz,
  pixel clocks 65.21 to 90.96 MHz; no hold violation; 36 placement checks; packed.
- Seed 2: router1 9,358 s; clk_core 120.69, clk_sdr 143.99, clk_ft 128.35 MHz; no hold
  violation; 36 placement checks; packed.
- Seed 3: router1 16,510 s; clk_core 112.07, clk_sdr 135.06 (0.10 ns of slack), clk_ft 118.50
  MHz; no hold violation; 36 placement checks; packed; crossings 229 passed, 0 failed.
- Seed 4: still routing when the session ended (router1, 30,253 arcs left after 17,308 s at
  13:52); the run was stopped with it and never reported seed 4.
- One-lane build, seed 1: router1 398 s; clk_core 120.09, clk_sdr 145.26, clk_ft 132.75 MHz;
  no hold violation; packed.

The target's crossing steps run the check of e99cdea, whose packet FIFO rule looked for a
register name that synthesis does not keep; the check of the final commit (c315dc7) was run on
the same routed designs: seeds 1 and 2 229 passed, 0 failed each, the one-lane build 215 passed,
0 failed, seed 3 229 passed, 0 failed. ``make full`` never returned: it waited for seed 4,
having no time limit, so its verdict (``flow/release_verdict.py``) was not reached. Its result
loop would also have written each step's make output into the seeds' result files, which the
verdict reads as unparsed lines (mended in 3973459).
