Place and route of the product
==============================

The two-lane product of commit 875b577 (every pin of the pin plan, both PLLs, four captures,
the memory system, the ring manager, the host link and both lanes) was synthesized with
``make synth``, placed and routed with nextpnr-ecp5 on LFE5U-85F-8BG381 with
``constraints/surf_top.lpf``, and packed into a bitstream. Seeds 1 and 2 ran side by side with
the command of ``make pnr`` and ``make pack``. At that commit the target lacked
``--timing-allow-fail``, so nextpnr wrote the routed design, the report and the configuration
and then exited with status 1 on the failing clocks; ``ecppack --compress`` was run on the seed 2
configuration by hand, with the command of ``make pack``, and the bitstream packed. Seed 1 had
95,800 arcs left to route after two hours and was stopped; it has no result.

On seed 2 placement took 14 minutes and routing 2 hours 10 minutes (router1, 333,848 arcs).
``summary_seed2.txt`` is ``flow/pnr_summary.py`` on the report, ``crossings_seed2.txt`` is
``flow/check_crossings.py`` on it, ``nextpnr_excerpt_seed2.txt`` holds the clock lines of the
log after placement and after routing, and ``placement_seed2.png`` is ``make placement``'s
picture.

Utilization
-----------

The routed design uses the resources below.

==============  =======  ==========  =======
Resource        Used     Available   Share
==============  =======  ==========  =======
TRELLIS_COMB    76,599   83,640      91.6 %
TRELLIS_FF      55,970   83,640      66.9 %
TRELLIS_RAMW    803      10,455      7.7 %
DP16KD          202      208         97.1 %
MULT18X18D      54       156         34.6 %
IOLOGIC         97       224         43.3 %
SIOLOGIC        41       141         29.1 %
TRELLIS_IO      156      365         42.7 %
EHXPLLL         2        4           50.0 %
==============  =======  ==========  =======

Every registered pin was packed into its I/O cell (97 IOLOGIC, 41 SIOLOGIC).

The resources of each unit come from ``python3 flow/unit_resources.py surf_lane memory_system
host_link ring_manager`` on the same commit (hierarchical synthesis of each top alone, so the
sums differ from the flat product by a few percent). Logic cells are LUT4 plus two for each
CCU2C and six for each 16 x 4 LUT RAM, before packing. The ``units_*.txt`` files beside this
one list every instance of 100 cells or more.

=========================================  ===========  =====  =====
Unit                                       Logic cells  EBR    MULT
=========================================  ===========  =====  =====
D stripe and two sample pipes, each lane   14,638       29     14
O stripe and orientation engine, each      8,079        31     8
lane
Cell scheduler, each lane                  4,098        7      4
Stripe builders, two a lane                1,198        4      0
Partial store, each lane                   1,074        12     0
Normalizer, each lane                      935          1      1
Lane in all (each of two)                  30,026       84     27
Memory system                              8,198        13     0
Host link                                  4,232        21     0
Ring manager                               2,143        0      0
=========================================  ===========  =====  =====

Clocks
------

No clock domain at 110 MHz or above meets its target. The figures after routing are below,
with the placer's estimate, which was 23 to 34 % below the routed figure.

==============  ==============  ==============  ==========  ====
Clock           Placed, MHz     Routed, MHz     Target MHz  Met
==============  ==============  ==============  ==========  ====
clk_core        71.70           93.47           110.00      no
clk_sdr         80.68           104.36          133.33      no
clk_ft          69.55           99.65           100.00      no
clk_pix0..3     35.40 to 65.13  53.69 to 89.65  24.00       yes
==============  ==============  ==============  ==========  ====

The worst path of each failing clock is listed below. In all three, routing is 77 to 82 % of
the delay.

==========  ========  ========  ================================================================
Clock       Delay     Routing   From, to
==========  ========  ========  ================================================================
clk_sdr     9.58 ns   7.67 ns   camera 3's report handshake to its line FIFO's block RAM
clk_core    10.70 ns  8.78 ns   lane 1's list-read register to list buffer 4's block RAM
clk_ft      10.03 ns  7.65 ns   the bridge PHY's fill register to camera 3's pixel FIFO write
                                side
==========  ========  ========  ================================================================

The one-lane build of the same design reached 103.56 and 128.25 MHz (record Diagnostic place
and route, one lane). All three worst paths are nets between units, from a register to a block
RAM of another unit, and their routing delay dominates, so the loss at 91.6 % of the logic cells
is mostly distance. The fixes are a register stage on such nets (each lane's list-buffer read
request, the capture-side FIFO write controls and the bridge PHY's FIFO controls), less logic
in the fabric to give the placer room, and a floorplan that keeps each lane's stripes, pipes and
scheduler together; none of them has been run.

The transfers between clk_sdr and clk_sdr_rd meet the limits of the I/O budget: worst 1.66 ns
and shortest 1.51 ns from clk_sdr_rd to clk_sdr (limits 0.73 to 7.20 ns), worst 6.82 ns and
shortest 3.39 ns from clk_sdr to clk_sdr_rd (0.50 to 7.20 ns). Hold times were not analysed,
since nextpnr-ecp5 reports none.

``placement_seed2.png`` shows the placement: slices in blue by fill, block RAM in orange,
multipliers in green and I/O in red, with dots marking the D datapaths (magenta), the O
datapaths (yellow) and the memory system (cyan).

Run of commit fd4230a
---------------------

The product of commit fd4230a (the D stage's own-flag rule, the registered DR-19 check, list
reads through a register at each end, registered unit outputs of the host link and the memory
system and a pin-side register for every SDRAM output) was synthesized with ``make synth`` and
placed, routed and packed with ``make pack SEED=n`` on seeds 1 to 4 side by side, in a worktree
whose files equal that commit, on a machine shared with simulations and helper runs. Placement
took about 31 minutes. Seed 2 finished routing after 2 hours 37 minutes (router1, 334,462 arcs)
and was packed into a bitstream. Seeds 3 and 4 were stopped after 1 hour 30 minutes of routing
with 101,000 and 115,000 arcs left, and seed 1 was stopped with 33,410 arcs left after 2 hours
44 minutes; they have no result. ``summary_fd4230a_seed2.txt`` is ``make timing
SEED=2``, ``crossings_fd4230a_seed2.txt`` is ``flow/check_crossings.py`` on its report,
``nextpnr_excerpt_fd4230a_seed2.txt`` holds the clock lines of the log and
``placement_fd4230a_seed2.png`` is its placement, drawn as above.

The routed design uses 76,511 logic cells (91.5 %), 57,429 flip-flops, 204 DP16KD and 50
multipliers. Its clocks, with the 875b577 run:

==============  ==============  ==============  ==============  ==========  ====
Clock           Placed, MHz     Routed, MHz     875b577, MHz    Target MHz  Met
==============  ==============  ==============  ==============  ==========  ====
clk_core        71.09           96.99           93.47           110.00      no
clk_sdr         73.68           112.79          104.36          133.33      no
clk_ft          104.40          126.81          99.65           100.00      yes
clk_pix0..3     77.51 to 112.4  91.32 to 115.1  53.69 to 89.65  24.00       yes
==============  ==============  ==============  ==============  ==========  ====

clk_ft and the pixel clocks now meet their targets; clk_core and clk_sdr still miss by 12 and
15 %. On clk_sdr the worst path is the SDRAM-domain reset register fanning out to the PHY's
pin-side registers (8.87 ns, 8.00 ns of it routing), which the local reset copies of commit
c7b72f7 remove. On clk_core it runs from the dispatcher's registered offer to lane 0's O-stage
start logic (10.31 ns, 8.30 ns routing): a long net between units into logic, where the lane
takes the job. The clk_sdr to clk_sdr_rd transfer from a pin-side register to a DQ output
register took 7.33 ns against the I/O budget's 7.20 ns (read side 1.56 ns); the pin-side
registers are not tied to their pads. Later commits (hull components, 63969b2) take the product
to 95.8 % of the logic cells; the product has not been routed at that size.

Run of commit cb5baa7
---------------------

After the area changes of commits 0b59157 to cb5baa7 the product packs into 67,575 logic cells
(80.8 %; record Fit of the two-lane product). Its synthesis (``make synth`` in a worktree equal
to cb5baa7) was placed and routed on seeds 1 to 4 side by side with the command of ``make pnr``
of that commit (no floorplan, router1) plus ``--post-route flow/crossing_delays.py``, on a
machine shared with simulations and other place-and-route runs (load average 14 to 22 on 15
cores).

==========  ========================================================================
Seed        Outcome
==========  ========================================================================
1, 2        stopped after 90 minutes in the static placer's final strict legalisation
            of 78,478 cells, which printed nothing in that time
4           stopped likewise after 90 minutes
3           legalised in about 24 minutes, refined (SA, 953 s); routing with router1
            stopped after 98 minutes with 220,688 of 328,868 arcs left (the rate had
            fallen to about 500 arcs a minute)
==========  ========================================================================

None of the four has a routed result. The placer's estimates on seed 3 were clk_core 69.09 MHz,
clk_sdr 86.21 MHz and clk_ft 76.69 MHz (fd4230a: 71.09, 73.68 and 104.40 MHz, which routed at
96.99, 112.79 and 126.81 MHz), and 10.29 ns for the clk_sdr to clk_sdr_rd transfer
(``nextpnr_excerpt_cb5baa7_seed3.txt``). So the area cut alone did not move the placed clock
estimates, and the routing is slower than on fd4230a at 91.5 %, not faster: router1 routed
about 108,000 arcs in 98 minutes, where on fd4230a it routed 334,462 in 157. The cause was not
found in the time; candidates are the 44 extra multipliers of the orientation engines and the
scheduler, whose sites sit in a few rows, and the slice-mux read crossbars of the D pipes
(each eight-way PFUMX and L6MUX21 tree uses every input of its slices), both new in cb5baa7.
The floorplan (commit 166e5ff, section Floorplan) moves the SDRAM pin-side registers beside
their pads before routing, which the placed 10.29 ns transfer shows to be needed.

Runs with the floorplan
-----------------------

The product of 166e5ff (same RTL as cb5baa7 plus the later host-link, ring and lane changes) was
synthesized with ``make synth`` and run with ``make pack SEED=1`` (router1) and ``make pack
SEED=2 PRODUCT_ROUTER="--router router2 --threads 4"``. The floorplan held 300 block RAM and
multiplier cells in five regions (lanes 80.0 % and 78.0 % logic fill, 85 of 85 and 85 of 87 EBR
sites). Placement legalised in a few minutes, with less wire than without the floorplan
(SA wirelength 760,905 against 907,722 on cb5baa7 seed 3), and the placer estimated clk_core
69.83, clk_sdr 90.16 and clk_ft 106.75 MHz on seed 1. Both runs then stopped in the
floorplan's pre-route step: the SDRAM pin-side register beside the pad at X126/Y11 found no
legal bel, the slice tiles there holding carry chains. Commit 4e67e1f lets such a register move
without its LUT; rerun on the same synthesis, seeds 1 and 2 stopped again at that step, at the
pads X126/Y50 and X126/Y92, whose nearby tiles hold flip-flops of lane 1 and the memory system
on other clock or reset nets. The product flow as committed therefore does not yet route the
product. The fix left open is to keep a column of slice tiles beside the SDRAM pads for the
pin-side registers before placement (a region of their own), rather than clearing tiles after
placement.

Runs of commits 65c2202 and 84ec143 (release run)
-------------------------------------------------

Commit 65c2202 binds the SDRAM pin-side registers beside their pads before placement, and
84ec143 (the release commit) adds the PHY's input stage (section Floorplan; section Cameras,
frame ring storage and SDRAM, Read capture). Both were synthesized with ``make synth`` and run
with the command of ``make pack`` on seeds 1 to 4 side by side: 65c2202 in a copy of that commit
(seeds 3 and 4 with ``PRODUCT_ROUTER="--router router2 --threads 3"``), 84ec143 as part of the
release run, ``make full`` in a clean clone with an empty build folder (router1 on every seed,
no ``--timing-allow-fail``). The machine was shared with the simulations, the coverage run,
other place-and-route runs and helper runs (load 15 to 37 on 15 cores), which slowed every
nextpnr step. Every seed bound the 85 pin-side registers on 31 slice tiles, at most 3 tiles from
their I/O cell, and placed; none routed.

==========  ==============  ==========================  ======================================
Commit,     SA refinement   Placer's estimate, MHz      Routing outcome
seed                        (clk_core / clk_sdr /
                            clk_ft)
==========  ==============  ==========================  ======================================
65c2202, 1  1,234 s         63.78 / 72.96 / 100.31      router1 stopped (load) with 177,473 of
                                                        329,522 arcs left after 61 min
65c2202, 2  809 s           67.26 / 77.14 / 102.22      router1 stopped with 142,043 of 329,429
                                                        left after 90 min; the last 1,000
                                                        arcs took 28 s a batch
65c2202, 3  --              72.33 / 79.81 / 99.93       router2: overused wires 119,078, down
                                                        to 53,294 (6th iteration), up to
                                                        69,848 (11th); stopped
65c2202, 4  --              73.65 / 63.03 / 78.72       router2: likewise, 54,469 at the 5th,
                                                        69,477 at the 10th; stopped
84ec143, 1  2,889 s         74.36 / 84.67 / 96.35       router1 stopped with 174,919 of
                                                        329,789 arcs left after 131 min
84ec143, 2  2,856 s         72.75 / 72.96 / 100.74      router1 stopped with 113,547 of
                                                        329,774 left after 135 min
84ec143, 3  3,439 s         81.55 / 111.25 / 101.18     router1 stopped with 131,010 of
                                                        329,755 left after 126 min
84ec143, 4  2,536 s         79.26 / 82.60 / 93.07       router1 stopped with 148,434 of
                                                        329,754 left after 140 min
==========  ==============  ==========================  ======================================

The placer's estimates of 84ec143 are higher than those of 65c2202 (clk_core 72.75 to 81.55
against 63.78 to 73.65 MHz, clk_sdr up to 111.25 against 79.81): the PHY's input stage frees the
pin-side registers' fan-in. The placer estimated fd4230a, which routed, at 71.09 and 73.68 MHz
and routed it at 96.99 and 112.79 MHz. The HeAP placer (``--placer heap``, seed 1, synthesis of
84ec143) failed: "Unable to find legal placement for cell
'g_lane[0].g_built.u_lane.u_d_datapath.u_stripe.u_writer.value_q[0]_TRELLIS_FF_Q_128' of type
'TRELLIS_FF' after 10001 attempts". A router2 run with congestion heat maps
(``--router2-heatmap``, seed 2) was stopped in placement for lack of time and gave no map.

``placement_84ec143_seed2.png`` is the placement of seed 2 (a second run of the same seed and
synthesis with ``--no-route --write``, which refined to the same wirelength at every reported
iteration, since nextpnr is deterministic for a seed), drawn by ``flow/placement_png.py`` with
the floorplan regions outlined. ``nextpnr_excerpt_84ec143.txt`` holds the placement and routing
lines of the four logs.

What limits the product is routing congestion, not the placer's estimate: router1 routes about
190,000 of 330,000 arcs in the first hour and then about 1,000 arcs a minute or less, and
router2's overuse turns upward after its fifth iteration, on every seed of both commits and on
cb5baa7 without the floorplan, while fd4230a (91.5 % of the logic cells, before the slice-mux
crossbars of 3682cd6 and the orientation datapath of cb5baa7) routed in 2.5 hours. Where the
congestion sits was not measured. The candidates are the D crossbars, whose 29-bank stripes
span two block RAM rows in each lane's half of the device (DR-22), and the dense lane regions
(80.5 and 77.1 % of their LUTs). Three attempts have now missed closure on the product (routed
at 91.5 %: clk_core 96.99 and clk_sdr 112.79 MHz on fd4230a seed 2; area cut to 80.8 % and the
floorplan: not routed), so the release states timing closure as not met with that best figure.

Where the congestion sits (84ec143, seed 2)
-------------------------------------------

The placed design of 84ec143 seed 2 (written with ``--no-route --write``; see above) was routed
with router2 and its heat maps, without placing again (``--no-pack --no-place``, the router
setting of the design file changed from router1 to router2)::

   nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json placed.json \
     --lpf constraints/surf_top.lpf --no-pack --no-place --router router2 --threads 4 \
     --router2-heatmap heat/h --timing-allow-fail

on a machine at load 3 to 9. Overused wires fell from 122,078 (iteration 1) to 50,707
(iteration 6, one to two minutes an iteration) and rose again to 63,301 by iteration 10, when
the run was stopped, as on 65c2202. ``flow/congestion_report.py`` (added with this record)
attributes iteration 6's heat maps to the units and net groups of the placed design;
``congestion_84ec143_seed2.txt`` beside this file is its output (three tables):

- The overuse lies over the middle of each lane's region (lane 0 rows 35 to 81, lane 1 rows
  59 to 88), not on the block RAM or multiplier rows; 5,585 of the 10,290 logic tiles hold
  eight LUTs.
- The D read crossbars are the hot spot: their cells sit in tiles with twice the overuse of
  any other unit's (1.88 a cell, against 0.65 to 1.44 for the sample pipes' other stages and
  the O engine), and their nets carry 21.5 % of the overused wires (bank outputs 11.7 %,
  registered bank selects 8.5 %, group results 1.3 %). Each registered select drives 63
  inputs (256 nets, 16,224 arcs), each bank output bit 8 (1,508 nets).
- Next come the D bank schedule (9.1 % of the heat), the D accumulators (5.7 %) and the O
  engine's bins (3.2 %, 1.44 a cell); the O stripe's read data carries 3.3 % of the overused
  wires.

The one-lane build, which routes, has the same crossbars at 54 % of the device's cells. The fix
follows from this: less wire demand in the crossbar tiles (select copies near their
multiplexers, each stripe's banks in one block RAM row, DR-22) and room around them.

``flow/congestion_report.py`` fails when a heat-map file is missing, when its lines differ in
length or do not parse, and when a cell of the design has no placement; each was seen once
(a missing iteration, a file cut after 300 characters, a file holding ``a,b``).

Placement reused for routing
----------------------------

The same placed design was routed with router1 (the flow's router), alone with ``--no-pack
--no-place`` from the placed design, on a machine at load 3 to 16 (the release run's seed 2 ran
at load 15 to 37): 81,000 router iterations took 164 s against 357 s, with the same arcs left
at each point (275,298 and 275,152). Machine load more than halved the release run's routing
speed, but it does not explain the stall: alone, router1 reached 134,162 arcs left after 70
minutes and 73,655 after 3 hours 8 minutes, and then routed 680 arcs in the next 20 minutes
(72,975 left of 329,774 after 3 hours 28 minutes, when it was stopped), each batch of 1,000
iterations taking 17 to 45 s.

Runs of 66d84c9 (fourth attempt)
--------------------------------

The product of 66d84c9 (RTL of 389469b: the release commit's RTL plus the PHY's byte-lane
registers of DR-26 and the O stripe's rotation fix) was synthesized with ``make synth`` (684 s;
43,173 LUT4, 7,410 CCU2C, 60,726 flip-flops) and run with ``make pack SEED=n`` on seeds 1 to 4
side by side in a copy of that commit, router1, no ``--timing-allow-fail``, on a machine at load
8 to 18 (the simulation chains of ``make full`` did not run beside them). The make process of
seed 1 was stopped by mistake after 68 minutes; its nextpnr ran on with the same output.

==========  ===========  ==================  =======================  ==========================
Seed        SA           Placed wire length  Placer's estimate, MHz   router1, arcs left of
            refinement                       (clk_core / clk_sdr /    about 329,900 when
                                             clk_ft)                  stopped (2 h 55 to 59)
==========  ===========  ==================  =======================  ==========================
1           1,155 s      756,061             87.23 / 70.77 / 96.13    73,758
2           1,119 s      752,621             76.45 / 85.84 / 87.70    120,828
3           1,105 s      763,767             75.02 / 85.76 / 96.13    95,988
4           946 s        747,615             79.85 / 104.80 / 90.66   140,051
==========  ===========  ==================  =======================  ==========================

The placement took about 30 minutes a seed, against 40 to 57 in the release run. Routing
stalled as before: seed 1 left 116,370 arcs after 88 minutes and 74,848 after 172 minutes,
routing about 1,100 arcs in its last 3 minutes, with batches of 1,000 iterations taking 13 to
98 s on every seed. The four runs were stopped after 2 hours 55 to 2 hours 59 minutes of
routing, none routed, so there is no routed figure,
no hold or crossing check and no bitstream of 66d84c9. ``placement_66d84c9_seed1.png`` is the
placement of seed 1 (the same placement written with ``--no-route --write``, identical wire
length at every reported iteration).

This is the fourth attempt, and it misses timing closure for the same cause as the third:
routing congestion. It differs from the third in being run at lower load and with the cause
located (above); it does not change the design.

Stripe rows and select copies
-----------------------------

Two changes aimed at the crossbar hot spot were measured against the product of 66d84c9 (the
same RTL as 389469b) on seed 1: each design was placed with the command of ``make pnr`` plus
``--no-route --write placed.json`` (the floorplan of section Floorplan, static placer, seed 1),
and the placement routed with router2 and its heat maps as above (``--threads 2``) for six to
eight iterations, on a machine at load 11 to 16. A placement that routes shows an overuse that
keeps falling; the figure compared is the least overuse.

====================================  ===========  ==================  ======================
Design, seed 1                        Placed wire  Least overuse       Then
                                      length       (iteration)
====================================  ===========  ==================  ======================
66d84c9 as committed                  756,061      49,237 wires (6)    52,510 at iteration 8
66d84c9, ``FLOORPLAN_STRIPES=rows``   798,228      57,937 wires (5)    58,356 at iteration 6
66d84c9, crossbar selects copied per  802,658      60,796 wires (5)    64,713 at iteration 7
group and half
66d84c9, AND-OR crossbar              788,762      57,647 wires (5)    59,743 at iteration 7
====================================  ===========  ==================  ======================

- Stripe rows (section Floorplan, Stripe rows): each stripe's banks in bank order on two block
  RAM rows, so that each eight-bank group of the D crossbar has its banks side by side.
- Select copies: the D crossbar's comment said that its bank-number selects were copied per
  group; the synthesis merges the copies (``(* keep *)`` on the variable does not reach the
  flip-flops: 256 select flip-flops in the product for 544 declared bits). A variant with a kept
  copy for each group and half of the corner bits (``(* keep *)`` on each ``always_ff`` block,
  which yosys honours; 61,494 flip-flops instead of 60,726, no select flip-flop driving more than
  28 inputs) passed the D datapath testbench (main64 8,643, edges480 53,561 checks, 0 failed)
  and was measured as above.
- AND-OR crossbar: the bank number decoded into a registered one-hot select (29 flip-flops a
  corner, each driving 13 inputs) and each corner bit the AND-OR of the bank outputs in plain
  LUT4s, without the slice-multiplexer clusters that bind each bit's four LUT4s into two slices
  (the form before 3682cd6, on the current interface): 2,281 LUT4 and 836 flip-flops a crossbar
  alone against 1,713 and 668, 45,568 LUT4 in the product against 43,173. It passed the D
  datapath testbench (same checks, 0 failed).

All three made the congestion worse, by 17 to 23 %: the crossbars gathered beside their banks,
fed by more flip-flops, or built of more LUTs are denser than the committed design as the
placer spreads it. None is kept; the crossbar's comment now states that the copies merge. The
floorplan option stays in the script, off, with its self-test. What these runs show is that
the product is at the limit of the device's routing, where any added cell or constraint costs
more than a local gain returns: the lever left is less logic and fewer flip-flops (60,726, 72.6
% of the device), not a different shape of the crossbar.

Legalisation and control sets (fifth attempt)
----------------------------------------------

Placement settings measured first on the placed or packed design of 66d84c9 (same RTL as
57ece34), on a machine at load 5 to 20:

==========================================================  ==================================
Setting                                                     Result
==========================================================  ==================================
HeAP placer, ``--placer-heap-no-ctrl-set``, floorplan       legalisation fails (stripe writer
                                                            flip-flop, 10,001 attempts)
HeAP, same, ``--placer-heap-beta 0.7``                      fails on the same flip-flop
HeAP, beta 0.7, no unit regions (pin-side binding kept)     fails (D stage flip-flop)
Static placer, no unit regions                              still legalising after 40 minutes;
                                                            stopped
router2 ``--router2-alt-weights`` on the seed-1 placement   least overuse 39,854 wires at
(three threads)                                             iteration 20, then rising
==========================================================  ==================================

The static placer's own log shows what the HeAP failures pointed to. Its analytical placement of
66d84c9 has a lower half-perimeter wire length than that of fd4230a (which routed), but strict
legalisation then displaces it by two thirds, against a quarter for fd4230a:

=======================  ============  =================  ==============  ====================
Design, seed             Analytical    First refinement   Final           router2, least
                         HPWL          wire length        wire length     overuse (iteration)
=======================  ============  =================  ==============  ====================
fd4230a, seed 2          600,854       743,708 (+24 %)    603,982         31,526 (8)
66d84c9, seed 1          578,849       964,478 (+67 %)    756,061         49,237 (6)
66d84c9, seeds 2 to 4    572,515 to    942,021 to         747,615 to      not run
                         576,570       965,251            763,767
=======================  ============  =================  ==============  ====================

fd4230a's router2 run here (seed 2, the seed that routed in 2.5 hours with router1) gives the
scale of a routable product for this check: 115,204 overused wires at iteration 1, 31,526 at
iteration 8, then rising slowly (34,303 at iteration 11).

nextpnr-ecp5 puts every flip-flop of a slice tile on one clock, one set/reset net and one
set/reset mode. The netlist of 66d84c9 has 503 set/reset nets against 234 on fd4230a, and 6,264
synchronous set/reset flip-flops against 1,330 (``flow/control_sets.py`` on the synthesized
netlists, added with this record). Most of the increase is the orientation engine's
read crossbar, which made each lane's selection of a bank word with flip-flops cleared through
their synchronous reset: 2,726 flip-flops on 174 set/reset nets of 16 each in the product, and
the CORDIC ring's operand copies (1,092 flip-flops on 56 nets). Each such net needs whole tiles
of its own, so the legaliser pulls the surrounding logic apart.

The fifth attempt (442c7b0) removes flip-flops where they do not set the rate, every output of
each changed module identical in every cycle to the committed one (lockstep simulation of old
against new, 400,000 to 4,200,000 compared outputs a seed on three seeds each, each failing on a
planted error; the unit testbenches and ``make test``: 34 passed and the known miss):

==================================================  ==================  ===================
Change (each lane)                                  Flip-flops          Logic cells
==================================================  ==================  ===================
O read crossbar: one register a bank word, a        2,322 -> 1,165      +497 LUT4
one-hot select a read lane, AND-OR in LUTs          (``orient_haar``)
CORDIC tag delay in a 16-entry LUT RAM              1,828 -> 1,208      +10 DPR16X4
O stripe write values, stages 2 to 7, in LUT RAM    969 -> 589          +16 DPR16X4
D accumulators' queues and name delay line in LUT   1,427 -> 1,045      +37 DPR16X4 a pipe
RAM, weight index carried instead of the weight     a pipe
D stripe writer's chunk buffers and group queue in  1,869 -> 839        +151 DPR16X4
LUT RAM
==================================================  ==================  ===================

The product (``make synth`` of 442c7b0): 52,688 flip-flops (was 60,726), 42,588 LUT4, 7,410
CCU2C, 1,335 TRELLIS_DPR16X4 (was 833), 329 set/reset nets, 3,538 synchronous set/reset
flip-flops; ``make fit``: 70,258 of 83,640 logic cells (84.0 %, was 81.0 %).

Sixth attempt: 442c7b0 and 3bfc1a5 routed with router1
------------------------------------------------------

``make pack SEED=n`` (static placer, floorplan, router1, no allow-fail) of the product of 442c7b0
(in the checkout of 8f3173a, whose ``rtl/`` and ``flow/`` are those of 442c7b0) on seeds 1 to 4,
started side by side at 03:52 on 2026-12-23, and of 3bfc1a5 (the memory system's registered Gray
decode and watchdog stages) on seeds 1 to 4 in a checkout of that commit, started at 05:27, on
a machine shared with simulations and the one-lane builds (load 5 to 13 on 15 cores).

Placement (identical for 442c7b0 to the placements of the fifth attempt, section Legalisation
and control sets; seeds are deterministic):

==========  =================  ==============  ===========  ======================================
Commit,     HPWL after the     Final wire      SA time      Placer estimate, MHz
seed        second legalise    length                       (clk_core / clk_sdr / clk_ft)
==========  =================  ==============  ===========  ======================================
442c7b0, 1  678,906            589,662         968 s        90.62 / 97.70 / 96.35
442c7b0, 2  700,656            603,181         1,014 s      73.25 / 116.81 / 103.85
442c7b0, 3  699,844            596,419         1,136 s      85.84 / 88.14 / 90.92
442c7b0, 4  707,111            608,426         1,058 s      94.28 / 61.44 / 106.80
3bfc1a5, 1  708,974            607,675         1,124 s      84.41 / 100.82 / 101.82
3bfc1a5, 2  693,378            593,799         914 s        83.54 / 109.73 / 96.35
3bfc1a5, 3  722,142            619,885         1,174 s      86.21 / 85.35 / 89.90
3bfc1a5, 4  692,189            595,768         1,004 s      83.15 / 100.19 / 95.90
==========  =================  ==============  ===========  ======================================

Routing of 442c7b0 (about 336,900 arcs a seed). Router1 went much further than on 66d84c9,
which stalled with 73,758 to 140,051 arcs left after nearly three hours, but it stalled too:

==========  ===================================  ======================================
Seed        Arcs left, routing time              Then
==========  ===================================  ======================================
1           33,989 after 10,300 s (2 h 52 min)   33,968 to 34,094 over its last 13,000
                                                 iterations (about 25 minutes); stopped
2           102,801 after 3,481 s                stopped to free its core for 3bfc1a5
3           43,318 after 10,146 s (2 h 49 min)   1,000 iterations in 75 to 93 s; stopped
4           108,061 after 3,443 s                stopped to free its core for 3bfc1a5
==========  ===================================  ======================================

No seed of 442c7b0 routed, so there is no routed timing, hold or crossing figure of that
commit and no placement picture (``make pnr`` writes the design after routing).

Seed 2 of 3bfc1a5 routed: router1 took 9,543 s (2 h 39 min, 338,289 arcs), the first routed
product since fd4230a. nextpnr exited with status 1 on clk_sdr after writing the routed design
and the report, so ``make pack`` wrote no bitstream. ``summary_3bfc1a5_seed2.txt`` is ``make
timing SEED=2``, ``crossings_3bfc1a5_seed2.txt`` an excerpt of ``make crossings SEED=2``,
``nextpnr_excerpt_3bfc1a5_seed2.txt`` the log's clock lines and ``placement_3bfc1a5_seed2.png``
``make placement SEED=2`` (36 placement checks passed; logic cells on their region's tiles:
lane 0 94.7 %, lane 1 83.8 %, memory system 56.8 %, host link 58.5 %).

================  ================  ================  ===========
Figure            fd4230a, seed 2   3bfc1a5, seed 2   Target
================  ================  ================  ===========
TRELLIS_COMB      76,511 (91.5 %)   70,513 (84.3 %)
TRELLIS_FF        57,429            52,807
MULT18X18D        50                96
clk_core          96.99 MHz         **112.75 MHz**    110.00 MHz
clk_sdr           112.79 MHz        **124.56 MHz**    133.33 MHz
clk_ft            126.81 MHz        125.08 MHz        100.00 MHz
clk_pix0..3       91.32 to 115.06   71.62 to 86.75    24.00 MHz
clk_sdr to DQ     1.48 to 7.33 ns   1.24 to 1.41 ns   0.50 to 7.20 ns
hold              not checked       no violation      none
crossings         DQ only: 3        167 passed, 0     every one
                  passed, 1 failed  failed
router1           2 h 37 min        2 h 39 min
================  ================  ================  ===========

clk_core, clk_ft, the pixel clocks, hold, every crossing and the DQ transfers meet; clk_sdr
misses by 0.53 ns. Worst paths (``flow/long_nets.py``: 11 clk_sdr endpoints at 6.8 ns or more,
all in the SDRAM controller but 3 in the arbiter; 36 clk_core endpoints at 8.3 ns or more):

- clk_sdr, 8.03 ns (6.37 routing): the SDRAM controller's bank-idle flag through its read
  phase and the bank register's enable logic into ``address_q``; the last two hops, 1.47 and
  1.34 ns, go out to a LUT 15 rows away and back. The arbiter's writer pick, the limit of the
  one-lane build of 1ddb85f, is registered in 12172c6, which was not placed as a product.
- clk_core, 8.87 ns (0.22 ns of slack, 6.67 routing): lane 0's D stripe builder, its request row
  through the row compares and the request decision back into the request row, inside the
  lane's region (hops of 0.4 to 0.9 ns).

Seed 4 of 3bfc1a5 routed too (router1 12,422 s, 3 h 27 min): clk_core 114.19 MHz and clk_ft
119.76 MHz met, hold met, 167 crossing checks passed (DQ transfers 1.40 and 1.41 ns worst),
clk_sdr **125.13 MHz** (0.49 ns short) on the same controller path into ``address_q`` (7.99 ns,
6.16 routing); clk_core's worst is again lane 0's D stripe builder (0.33 ns of slack). Its files
are ``summary_3bfc1a5_seed4.txt``, ``crossings_3bfc1a5_seed4.txt`` and
``placement_3bfc1a5_seed4.png`` (36 placement checks passed). Seeds 1 and 3 were still routing
when the session closed, with 43,944 and 45,374 arcs left after 3 h 10 min; they have no
result.

With 329 set/reset nets instead of 503 (442c7b0), the HeAP placer now legalises the product:
``nextpnr-ecp5 --placer heap --seed 1`` with the floorplan (``--pre-place flow/floorplan.py``),
on the synthesized product of 3bfc1a5, otherwise the options of ``make pnr``, legalised in 728 s,
but at a wire length of 1,288,668 (analytical 700,970) and 1,110,250 after 25 refinement
iterations, against 593,799 to 619,885 for the static placer's placements of the same netlist.
The run was stopped before routing: at nearly twice the wire length it is no lever against the
congestion.

Seventh attempt: 2c9c8c5
------------------------

The two limits of the routed products of 3bfc1a5 were taken out at their causes in 2c9c8c5: the
SDRAM controller's address and bank registers follow the state alone (the burst decision no
longer reaches them) and its counters carry registered zero flags; the stripe builder registers
its last-row compare and keeps its next row in a register (specification, sections SDRAM
controller and Stripe builders). Commands, their cycles and the sampled addresses are unchanged;
the builder is cycle-identical. The four seeds ran inside the release run (``make full`` in a
clean clone of 2c9c8c5, record Release 1.0, section Release run of 2c9c8c5), started at 10:01;
placement ended and router1 started at about 10:40.

Seed 2 routed (router1 15,466 s, 4 h 18 min) and **meets every clock**, hold included, and was
packed into a bitstream (1,959,795 bytes, not committed): ``make timing SEED=2`` 8 passed, 0
failed; ``make crossings SEED=2`` 176 passed, 0 failed; ``make placement SEED=2`` 36 passed, 0
failed (logic cells on their region's tiles: lane 0 92.9 %, lane 1 80.7 %, memory system
45.0 %, host link 60.6 %). Files: ``summary_2c9c8c5_seed2.txt``, ``crossings_2c9c8c5_seed2.txt``,
``nextpnr_excerpt_2c9c8c5_seed2.txt``, ``placement_2c9c8c5_seed2.png``.

================  ================  ================  ================  ===========
Figure            fd4230a, seed 2   3bfc1a5, seed 2   2c9c8c5, seed 2   Target
================  ================  ================  ================  ===========
TRELLIS_COMB      76,511 (91.5 %)   70,513 (84.3 %)   70,602 (84.4 %)
TRELLIS_FF        57,429            52,807            52,895
clk_core          96.99 MHz         112.75 MHz        **112.10 MHz**    110.00 MHz
clk_sdr           112.79 MHz        124.56 MHz        **136.67 MHz**    133.33 MHz
clk_ft            126.81 MHz        125.08 MHz        108.41 MHz        100.00 MHz
clk_pix0..3       91.32 to 115.06   71.62 to 86.75    66.16 to 81.09    24.00 MHz
clk_sdr to DQ     1.48 to 7.33 ns   1.24 to 1.41 ns   1.24 to 1.44 ns   0.50 to 7.20 ns
hold              not checked       no violation      no violation      none
crossings         DQ only           167 passed        176 passed        every one
router1           2 h 37 min        2 h 39 min        4 h 18 min
bitstream         no                no                yes
================  ================  ================  ================  ===========

Worst paths of seed 2 (slack 0.17 to 0.78 ns):

- clk_core, 8.92 ns (7.09 routing), 0.17 ns of slack: the host link dispatcher's buffer
  allocation into lane 0's scheduler start enable, a net between units.
- clk_sdr, 7.32 ns (4.87 routing), 0.18 ns of slack: a read-data FIFO's write-side level
  through the room compare into its ready register. No SDRAM controller path is the worst.
- clk_ft, 9.22 ns, 0.78 ns of slack: the bridge PHY's fill flag into a data pin's output enable.

**The release criterion is not met yet**: it asks for every clock on the committed seed (1) and
on one of the other three. Seeds 1, 3 and 4 were still in router1 when the session closed at
about 15:30 (at 15:24, after 16,800 to 17,000 s: 19,395, 48,652 and 43,653 arcs left), and
closing the session stops them; they have no result. Router1 took longer per arc than on 3bfc1a5 (seed 2: 58,919
arcs left at 6,000 s against 43,616), on a machine shared with the release run's simulations,
two CI runs and a netlist simulation.

Eighth attempt: be72735
-----------------------

The RTL of be72735 is that of 2c9c8c5 with the host event unit's fix of 4b8cacc (a pending
event keeps its frame word) and a comment in the SDRAM controller. The four seeds ran inside
the release run (``make full`` in a clean clone of be72735, record Release 1.0, section Release
run of be72735), started 2026-12-23 at 17:57 on a machine with no other place-and-route run:
synthesis ended at 18:04, placement at about 18:15 (simulated-annealing refinement 407 s on
seed 2), and router1 started on 338,403 arcs. Utilization is the same on every seed:
TRELLIS_COMB 70,549 of 83,640 (84.3 %), TRELLIS_FF 52,895, 1,335 LUT RAM, 204 of 208 DP16KD,
96 of 156 MULT18X18D, 156 pins.

**Seed 2 meets every clock**, hold included, and packed (1,960,306 bytes, not committed):
router1 4,823 s (1 h 20 min); ``make timing SEED=2`` 8 passed, 0 failed; ``make crossings
SEED=2`` 176 passed, 0 failed (DQ write transfer 1.24 to 1.41 ns, read 1.41 to 1.51 ns);
``make placement SEED=2`` 36 passed, 0 failed (logic cells on their region's tiles: lane 0
91.3 %, lane 1 82.3 %, memory system 54.4 %, host link 57.5 %). Files
``summary_be72735_seed2.txt``, ``crossings_be72735_seed2.txt``,
``nextpnr_excerpt_be72735_seed2.txt``, ``placement_be72735_seed2.png``.

**Seed 4 misses clk_sdr by 0.01 ns** (133.23 against 133.33 MHz) and meets the rest: router1
4,227 s; clk_core 114.71, clk_ft 121.18 MHz, no hold violation, 176 crossing checks passed (DQ
write 1.24 to 1.44 ns); nextpnr stopped at the missed clock, so it has no bitstream
(``make timing SEED=4`` 7 passed, 1 failed). Files as for seed 2 with ``seed4``.

================  ================  ================  ================  ===========
Figure            2c9c8c5, seed 2   be72735, seed 2   be72735, seed 4   Target
================  ================  ================  ================  ===========
TRELLIS_COMB      70,602 (84.4 %)   70,549 (84.3 %)   70,549 (84.3 %)
clk_core          112.10 MHz        **117.43 MHz**    114.71 MHz        110.00 MHz
clk_sdr           136.67 MHz        **140.98 MHz**    133.23 MHz        133.33 MHz
clk_ft            108.41 MHz        114.25 MHz        121.18 MHz        100.00 MHz
clk_pix0..3       66.16 to 81.09    73.74 to 88.48    67.39 to 82.93    24.00 MHz
clk_sdr to DQ     1.24 to 1.44 ns   1.24 to 1.41 ns   1.24 to 1.44 ns   0.50 to 7.20 ns
hold              no violation      no violation      no violation      none
crossings         176 passed        176 passed        176 passed        every one
router1           4 h 18 min        1 h 20 min        1 h 10 min
bitstream         yes               yes               no
================  ================  ================  ================  ===========

Worst paths of seed 2 (slack 0.41 to 1.25 ns): clk_sdr 7.09 ns (4.36 routing), the arbiter's
``down_q`` from a read-data FIFO's level; clk_core 8.52 ns (4.24 routing), lane 0's D-stage
slot memory into its bucket head LUT RAM; clk_ft 8.75 ns (7.18 routing), the bridge PHY's
state into a data pin's output enable.

Seed 4's limit is a placement split, not logic depth: camera 2's frame writer has its staging
register and head-free logic at about row 65 and its take decision and ``marker_take_q`` at
about row 33, and the path crosses between them three times (stage_q to the decision 2.04 ns,
the decision to ``head_free`` 2.06 ns, back to the register 2.10 ns; logic 1.12 ns of 7.51 ns).
The memory system keeps 53 % of its logic cells on its region's tiles on this seed, since the
static placer holds only block RAM, multipliers and the pin-side registers in regions (section
Floorplan). Fixes not made in this commit: register ``head_free`` with the stage or decide the
marker take from registered kind flags, so no path runs back and forth between the halves.

Arcs left in router1 (from each log's progress lines):

======  ========  ========  ========  ========  ========  ========  ========  ========
Seed    1,000 s   3,000 s   5,000 s   7,000 s   9,000 s   11,000 s  13,000 s  15,000 s
======  ========  ========  ========  ========  ========  ========  ========  ========
1       153,934   87,712    63,726    51,921    47,600    43,992    35,363    33,663
2       129,963   49,671    routed at 4,823 s
3       156,872   103,113   82,521    66,845    55,370    45,779    44,294    38,627
4       117,849   34,782    routed at 4,227 s (clk_sdr missed)
======  ========  ========  ========  ========  ========  ========  ========  ========

Seeds 1 and 3 were still in router1 when this record was written (23:10, after about 17,400 s:
28,700 and 29,948 arcs left); the session's close stops them, so they have no result. Their placements have the wire length of the others (611,983 and 612,803 against 610,729
and 594,924 at the end of placement), so the wire length does not predict which seed routes.

Clock figures rose against 2c9c8c5 on seed 2 with nearly the same netlist; router1 took 1 h 20
min against 4 h 18 min, on a machine that only the release run's simulations and unit
testbench runs at low priority shared while it routed (2c9c8c5's also ran beside two CI runs
and a netlist simulation).
