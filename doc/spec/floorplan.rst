Floorplan
=========

``flow/floorplan.py`` floorplans the product and the one-lane build for nextpnr-ecp5. The place
and route targets (``make pnr``, ``make diag-pnr``) run it twice: with ``--pre-place`` after
packing, where it sizes and applies the unit regions and binds the SDRAM pin-side registers
beside their pads, and with ``--pre-route`` after placement, where it checks that they are still
there. Every figure comes from the
device and the packed design: the slice tiles, block RAM (DP16KD) and multiplier (MULT18X18D)
sites from the device, the pads from the packed pin cells. No coordinate is written in the
script. It prints its tables, writes the regions to ``floorplan.json`` beside the routed
design, and stops the run with an error when a region cannot hold its cells or a pin-side
register finds no place.

Cells and units
---------------

A cell belongs to the unit named by its hierarchical name. Cells without such a name (the carry
feed cells that packing adds) take the unit of the carry chain, LUT RAM or LUT-to-register pair
they belong to, by a vote of its named cells.

================  ===================================================  ===========
Unit              Cells                                                Region
================  ===================================================  ===========
lane *l*          ``g_lane[l].g_built.u_lane`` (built lanes only)      lane *l*
cameras           ``u_memory_system.g_camera[c].u_capture``            cameras
host link         ``u_host_link``                                      host
memory system     the rest of ``u_memory_system``                      memory
others            ring manager, clock and reset, top-level counters    none
================  ===================================================  ===========

Regions
-------

================  ========================================================================
Region            Derivation
================  ========================================================================
cameras           Columns of slice tiles from the edge nearest the camera pads, over the
                  rows the pads span; the strip grows a column at a time until its LUT,
                  flip-flop and LUT RAM fill is at most 80 %.
memory            The same, from the edge nearest the SDRAM pads. It takes the block RAM
                  sites inside the strip nearest that edge.
host              A block below the bridge pads, centred on their median column, over every
                  slice row above the first block RAM row; it widens a column each side until
                  its fill is at most 80 %. It takes the block RAM sites of that row nearest
                  its centre.
lane *l*          The remaining columns, split between the built lanes at the column that
                  gives the lowest worst fill of the two; each lane takes the block RAM and
                  multiplier sites in its columns not given to another region. With one lane
                  built, the lane takes them all.
================  ========================================================================

A hard-block user gets ``need / fill`` sites, where *fill* is 80 %, or the device's own fill of
that block type when it is higher (204 of 208 block RAM, 98.1 %). Regions share no tile and no
site. A region over 100 % in any resource stops the run (FloorplanError). The 80 % aim is for
the regions sized here; the lanes take what is left and are printed with their fill.

What the placer holds
---------------------

The placer holds each unit's block RAM and multipliers on the sites of its region; the unit's
logic follows them and its pads by wire length and timing, and is not held. With
nextpnr-ecp5 0.11.1 and ``--placer static`` the tighter forms did not finish:

==============================================  ==================================================
Held in the regions                             Result on the one-lane build of 9fda806, seed 1
==============================================  ==================================================
everything (LUTs, flip-flops, LUT RAM, blocks)  strict legalization still running after 25 min
                                                (about 1 min without a floorplan)
flip-flops of the pin-side registers only, in   same, after 10 min
the tiles beside their pads
LUTs, LUT RAM and blocks                        legalized; refinement made no progress report for
                                                33 min after its tenth iteration
blocks only                                     placed in 11 min
==============================================  ==================================================

A slice tile takes flip-flops of one clock and one set/reset net only. When a region's tiles
already hold other sets, the legalizer, which frees one bel at a time, finds no legal bel for a
flip-flop and searches without end. The product of 9fda806 with LUTs held (lanes at 97.0 and
98.5 % of their LUTs) failed legalization ("Unable to find legal placement for all cells").
Flip-flops bound to bels before placement are another matter: the static placer takes every
cell that is already on a bel as fixed, as it takes the I/O cells, and legalizes the rest around
it. An earlier form of the binding, on 9fda806, stopped the placer at the start of its
refinement (assertion ``slot == nullptr``); the binding below, which checks each tile's
legality as it binds, placed the product of 65c2202 on four seeds and the one-lane build of
65c2202 and 60bdd63 (section Figures).

SDRAM pin-side registers
------------------------

Every SDRAM output and output-enable I/O register is fed by a clk_sdr flip-flop of the PHY
(section Cameras, frame ring storage and SDRAM). The DQ I/O registers run on clk_sdr_rd, so this
route is the same-phase transfer that the routed design must bound (section Clocks, resets and
crossings, Same-phase transfers). The script finds these flip-flops by connection: each input
of an SDRAM I/O cell's output or enable register must come straight from a flip-flop under
``u_memory_system.u_phy``, otherwise the run stops.

Before placement, after the regions, each such flip-flop is bound at user strength to a free
flip-flop bel of the nearest slice tile within 5 tiles (x plus y) of its I/O cell where the tile
stays legal (one clock and one set/reset net a slice), with the LUT that feeds its DI input on
the paired LUT bel when that LUT is movable (no carry chain, no LUT RAM) and not bound yet.
Nothing but the I/O cells is placed at that point, so only the other pin-side registers can
refuse a tile. A register that finds no bel stops the run. The placer does not move bound cells,
so the routes to the DQ I/O registers span at most 5 tiles by construction. The bound registers
carry their tile as region ``sdram_pins_x<X>y<Y>`` in ``floorplan.json``.

Before routing the script checks each pin-side register again and moves any that lies more than
5 tiles from its I/O cell to the nearest legal bel within 5 tiles, clearing flip-flops of other
sets off a tile (within 8 tiles) when none is free; a register that still finds no place stops
the run. With the binding no register needs to move; the step stays as the check.

Stripe rows (option, off)
-------------------------

With ``FLOORPLAN_STRIPES=rows`` in the environment of nextpnr the script also binds, before
placement, the 29 block RAMs of each lane's D stripe and of its O stripe in bank order: banks 0
to 15 on consecutive sites of one block RAM row and banks 16 to 28 on another, the runs of a row
side by side and centred on the middle column of the lane's sites, the two rows of a stripe as
near as the sites allow. Each eight-bank group of the D read crossbar then lies on eight
neighbouring sites. Without the option the placer chooses the sites inside the lane's region,
and a group's banks lie up to 45 columns apart on two rows (84ec143, seed 2).

Measured on the product of 66d84c9, seed 1, placed with and without the option and routed for
a few iterations with router2 and its heat maps (record Place and route of the product, section
Stripe rows and select copies): the binding raised the placed wire length from 756,061 to
798,228 and the least overuse from 49,237 to 57,937 wires. The crossbars gathered beside their
banks are denser than the placer's spread, so the option stays off; the self-test checks it.

Figures
-------

The one-lane build of commit 97db6a7 with this floorplan, ``make diag-pack SEED=1`` and
``make diag-timing SEED=1`` (26 minutes), and the product of the same commit, placed only
(``make pnr`` command on seed 2 with ``--no-route``, 42 minutes), give the regions below.

=========  ==================  ================  ==========  ===========  ==============
Region     Bounds (product)    LUTs (product)    Block RAM   Multipliers  Logic on its
                                                                          tiles (product)
=========  ==================  ================  ==========  ===========  ==============
cameras    x 2-3, y 11-93      843 of 1,232      --          --           0.0 %
memory     x 108-124, y 11-93  8,213 of 10,472   13 of 14    --           51.1 %
host       x 47-83, y 2-21     4,261 of 5,624    21 of 22    --           53.2 %
lane 0     x 2-53, y 2-93      26,111 of 33,064  85 of 85    47 of 69     92.8 %
lane 1     x 54-124, y 2-93    26,187 of 33,248  85 of 87    47 of 87     79.1 %
=========  ==================  ================  ==========  ===========  ==============

Every held block (298 on the product, 163 on the one-lane build) lies on a site of its region
(``flow/placement_png.py``). The last column is information only: the share of the unit's
logic cells that the placer put on the region's tiles. The capture logic sits beside its
FIFOs, not in the camera strip.

The one-lane build with the pin-side registers bound before placement, ``make diag-pack SEED=1``,
``make diag-timing SEED=1`` and ``make diag-crossings SEED=1``, on 65c2202 (before the PHY's input
stage) and on 60bdd63 (with it), against the build of 97db6a7 whose registers were moved after
placement:

==========================================  ===========  ===========  ===========  ==========
Figure                                      97db6a7      65c2202      60bdd63      Target
==========================================  ===========  ===========  ===========  ==========
clk_core                                    113.37 MHz   113.03 MHz   112.83 MHz   110 MHz
clk_sdr                                     140.67 MHz   118.16 MHz   145.60 MHz   133.33 MHz
clk_ft                                      126.17 MHz   121.73 MHz   116.90 MHz   100 MHz
pin-side registers from their I/O cell      at most 5    at most 3    at most 3    5 tiles
                                            (54 as       (bound)      (bound)
                                            placed)
pin-side stage to DQ registers, worst       1.63 ns      1.44 ns      1.44 ns      7.20 ns
pin-side stage to DQ registers, shortest    1.24 ns      1.24 ns      1.24 ns      0.50 ns
DQ input registers to read capture, worst   1.45 ns      1.43 ns      1.40 ns      7.20 ns
crossings (``make diag-crossings``)         --           163 passed   163 passed   0 failed
==========================================  ===========  ===========  ===========  ==========

On 65c2202 the binding moved the clk_sdr limit to the other side of the pin-side stage: its worst
path ran from a camera writer's take register through the controller's write-mask select into a
bound pin-side register (8.46 ns, 7.35 ns routing); the PHY's input stage of 60bdd63 removes it.
The 60bdd63 run was made by the fifth design review round (DR-26 to DR-28), on a shared machine.

The product with the binding (65c2202, four seeds side by side, seeds 3 and 4 with router2) placed
on every seed (binding: 85 registers on 31 slice tiles, at most 3 tiles from their I/O cell; SA
refinement 808 to 1,234 s) and was not routed: router1 stopped with 177,473 and 142,043 of about
329,500 arcs left after 61 and 90 minutes (seed 2's rate had fallen to a few hundred arcs in ten
minutes), and router2's overused wires fell to about 53,000 by its fifth iteration and then rose
again to about 70,000 by the eleventh, where both were stopped. The placer's estimates were
clk_core 63.78 to 73.65, clk_sdr 63.03 to 79.81 and clk_ft 78.72 to 102.22 MHz. The HeAP placer
(``--placer heap``, seed 1, 84ec143) failed: "Unable to find legal placement" for a D stripe
flip-flop after 10,001 attempts. The product runs of the release commit are in the record Place
and route of the product.

The first product routed with the floorplan is that of 3bfc1a5, seed 2 (``make pack SEED=2``,
router1 2 h 39 min; record Place and route of the product, section Sixth attempt): 84.3 % of the
logic cells, logic cells on their region's tiles lane 0 94.7 %, lane 1 83.8 %, memory system
56.8 %, host link 58.5 % (``make placement``, 36 checks passed); the pin-side registers bound, DQ
write transfer 1.24 to 1.41 ns; clk_core 112.75 and clk_ft 125.08 MHz met, clk_sdr 124.56 MHz
missed (the SDRAM controller's burst decision into its address register). The product of
2c9c8c5, seed 2 (section Seventh attempt of that record, router1 4 h 18 min) meets every clock
with the same floorplan: clk_core 112.10, clk_sdr 136.67, clk_ft 108.41 MHz, hold met, lane 0
92.9 %, lane 1 80.7 %, memory system 45.0 %, host link 60.6 % of their logic cells on their
region's tiles; its other three seeds had no result at the close. The product of be72735 (the
host event unit's fix on top; section Eighth attempt of that record) meets every clock on seed
2 (clk_core 117.43, clk_sdr 140.98, clk_ft 114.25 MHz, router1 1 h 20 min; lane 0 91.3 %, lane 1
82.3 %, memory system 54.4 %, host link 57.5 % on their region's tiles) and misses clk_sdr by
0.01 ns on seed 4, where camera 2's frame writer lies in two places 32 rows apart: the static
placer holds no logic cell of the memory system in its region, only its block RAM and the
pin-side registers. With 329 set/reset
nets (442c7b0 on) the HeAP placer legalises the product, at a wire length of 1,110,250 against
593,799 to 619,885 for the static placer on the same netlist; the flow keeps the static placer.

Checks
------

================================================  ==========================================
Command                                           Checks
================================================  ==========================================
``python3 flow/floorplan.py --self-test``         sizing on a model of the device, with four
                                                  over-full or pin-less designs that must
                                                  raise; the pin-side register check with a
                                                  LUT-fed enable that must raise; the move
                                                  with free and crowded tiles, and with every
                                                  tile full, which must raise; the binding
                                                  before placement on an empty fabric (one
                                                  set a tile, DI LUTs paired) and on a fabric
                                                  whose every tile holds another set, which
                                                  must raise; the stripe rows on two lanes'
                                                  row sizes, and on rows too short, which
                                                  must raise
``python3 flow/placement_png.py JSON PNG``        every cell with a FLOORPLAN_REGION
                                                  attribute lies in its region
                                                  (``floorplan.json`` beside JSON); draws the
                                                  region outlines
``python3 flow/check_crossings.py REPORT``        routed clk_sdr and clk_sdr_rd transfers
================================================  ==========================================
