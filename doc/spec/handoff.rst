Hand-off
========

What the board and integration teams take from this repository, and where each part is
specified. Every figure names its commit and run.

==========================  =====================================================================
Part                        Where
==========================  =====================================================================
Pin and bank plan           document Pin plan (generated from ``constraints/surf_top.lpf`` and the
                            package database by ``flow/gen_pin_plan.py``); 156 pins, checked by
                            ``flow/check_pins.py``
I/O timing                  document I/O timing budget (SDRAM closes by calculation; bridge and
                            sensor figures assumed and marked there)
Clock and reset plan        section Clocks, resets and crossings (two PLLs, eight clocks, a
                            synchronized reset per domain, the crossings table and its limits)
Register map and packets    section Registers; the interface specification
Floorplan                   section Floorplan (regions derived from the device's block RAM and
                            multiplier rows, SDRAM pin-side registers bound beside their pads);
                            the placement picture of each product run is in its run record
Build                       ``make synth``, ``make pack SEED=n`` (place, route, bitstream),
                            ``make timing SEED=n``, ``make crossings SEED=n``
==========================  =====================================================================

Release criterion
-----------------

A release image is the product placed, routed and packed on the committed seed (``COMMITTED_SEED``,
1) with every clock met, hold included, every crossing bounded in routed delay (section Clocks),
its placement checks passed and its bitstream written, and the same on at least one of three
other seeds, with every seed reported. The release run ``make full`` writes each seed's steps
(route, placement, timing, crossings, bitstream) to ``build/full/seedN.result`` as soon as that
seed's pack ends, and ``flow/release_verdict.py`` decides the criterion from them, so its exit
status is the release verdict: a seed that misses a clock fails its own steps and not the run.

A place and route still running after ``PNR_TIME_LIMIT`` (18,000 s, five hours) is stopped and
leaves no report; its seed is reported as ``route fail`` and counts as missed. The limit lets the
release run end: in the release run of e99cdea, seeds 1 to 3 were placed and routed in 2.8 to
4.9 hours side by side, and router1 of seed 4 still had 30,253 arcs to route after 4.8 hours. A
seed whose result file is missing, incomplete or unreadable is not reported and fails the
release. Every other part of the run (scenarios, quality, coverage, four-state run, one-lane
build, units out of context) must still pass. ``tests/cases/verdict/run_cases.py`` shows the verdict passing on the
seeds of the release run of d37da35 and with seeds stopped at the limit, and failing where the
committed seed misses or is stopped, where only the committed seed meets, and where a seed is not
reported; it runs the make target ``seed-result`` on a seed without a report and on one with a
broken report. ``tests/cases/stage/run_cases.py`` shows a stage stopped at its limit failing and
leaving neither its outputs nor the earlier run's report and bitstream.

Per-unit resources
------------------

Logic cells are LUT4 plus two for each CCU2C and six for each 16 x 4 LUT RAM, before packing, from
``flow/unit_resources.py surf_lane memory_system host_link ring_manager`` on commit 84ec143
(hierarchical synthesis of each top alone, each unit summed over its subtree; the list of every
instance is ``runs/fit/units_84ec143.txt``). The product as one netlist packs into 67,764 of
83,640 logic cells (81.0 %), 60,447 flip-flops, 204 of 208 DP16KD and 96 of 156 MULT18X18D
(``make fit`` on 84ec143); packing adds about 3,000 carry feed cells to the unit sums.

===================================  ======  ======  ===  ====
Unit                                 Cells   FF      EBR  MULT
===================================  ======  ======  ===  ====
Sample pipe (4, two a lane)          5,155   4,168   0    7
D stripe and writer (2)              1,458   2,623   29   0
D datapath, each lane                11,762  10,959  29   14
O engine (2)                         5,605   7,044   2    17
O stripe (2)                         304     1,491   29   5
O datapath, each lane                5,913   8,536   31   22
Cell scheduler (2)                   3,626   2,676   8    11
Stripe builder (4)                   924     882     2    0
Partial store (2)                    844     503     12   0
Normalizer (2)                       779     478     1    1
Lane, each (2)                       24,775  24,916  85   48
Memory system (1)                    8,616   6,246   13   0
Host link (1)                        4,817   4,340   21   0
Ring manager (1)                     1,674   1,192   0    0
===================================  ======  ======  ===  ====

The sample pipe row is the larger of the two pipes of a lane (5,149 and 5,155 cells); the stripe
builder row is the D builder (the O builder has 923).
