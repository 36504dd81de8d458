Diagnostic place and route, one lane
====================================

The two-lane product does not fit the device (record Fit of the two-lane product), so the flow
was proven on the one-lane diagnostic build: the real top with every pin of the pin plan, both
PLLs, the memory system, the ring manager, the host link and lane 0. It was made on commit
560b564 with the commands below, on seeds 1 and 2, and each was packed into a bitstream.

.. code-block:: sh

   make diag-pack SEED=1
   make diag-timing SEED=1
   python3 flow/check_crossings.py build/diag/seed1/report.json

Placement took about 10 minutes and routing 17 minutes a seed. The utilization of seed 1 is
listed below.

==============  =======  ==========  =======
Resource        Used     Available   Share
==============  =======  ==========  =======
TRELLIS_COMB    60,010   83,640      71.7 %
TRELLIS_FF      35,436   83,640      42.4 %
TRELLIS_RAMW    707      10,455      6.8 %
DP16KD          114      208         54.8 %
MULT18X18D      25       156         16.0 %
IOLOGIC         97       224         43.3 %
SIOLOGIC        41       141         29.1 %
TRELLIS_IO      156      365         42.7 %
==============  =======  ==========  =======

Every registered pin was packed into its I/O cell. The clock results are listed below.

==============  ===============  ===============  ==========  ====
Clock           Seed 1, MHz      Seed 2, MHz      Target MHz  Met
==============  ===============  ===============  ==========  ====
clk_core        97.69            97.51            110.00      no
clk_sdr         103.11           109.11           133.33      no
clk_ft          103.30           104.30           100.00      yes
clk_pix0..3     62.94 to 72.33   63.71 to 68.33   24.00       yes
==============  ===============  ===============  ==========  ====

Two paths limit the clocks, the same on both seeds. On clk_core the worst path of seed 1 (10.24 ns, 5.07 ns of it routing) starts
at a read-data FIFO's block RAM, whose output is used unregistered (4.1 ns clock to output), and
ends in the D builder's prefix adder; the fix is to use the block RAM's output register or add a
stage. On clk_sdr the worst path (9.70 ns, 6.71 ns routing) is the write-side ready of the
replay FIFO, which still depends on the same cycle's write; the fix is to compute the ready from
the registered pointer with one word of slack. Neither fix has been run.

The transfers between clk_sdr and clk_sdr_rd meet the limits of the I/O budget, as the
following table shows.

=========================  ==================  ==================  ==============
Direction                  Worst, seeds 1, 2   Shortest bound      Limits
=========================  ==================  ==================  ==============
clk_sdr_rd to clk_sdr      1.41, 1.51 ns       1.41, 1.41 ns       0.73 to 7.20
clk_sdr to clk_sdr_rd      6.14, 6.06 ns       3.13, 2.30 ns       0.50 to 7.20
=========================  ==================  ==================  ==============

``placement_seed1.png`` shows the placement: slices in blue by fill, block RAM in orange,
multipliers in green, I/O in red, with dots marking the D datapath (magenta), the O datapath
(yellow) and the memory system (cyan). An earlier run of the same build from the working tree
before this commit gave clk_core 97.8 and 85.6 MHz and clk_sdr 107.1 and 113.4 MHz on seeds 1
and 2.

Run of commit 4573d2a
---------------------

The CI run of commit 4573d2a (``.ci/run`` from a clean checkout) placed, routed and packed the
one-lane build of the reduced design on seed 1; ``summary_4573d2a_seed1.txt`` beside this file
is ``flow/pnr_summary.py`` on its report. The figures are listed below.

==============  ======================  ======================  ==========
Figure          560b564, seed 1         4573d2a, seed 1         Target
==============  ======================  ======================  ==========
TRELLIS_COMB    60,010 (71.7 %)         44,909 (53.7 %)
clk_core        97.69 MHz               103.56 MHz              110.00 MHz
clk_sdr         103.11 MHz              128.25 MHz              133.33 MHz
clk_ft          103.30 MHz              110.51 MHz              100.00 MHz
==============  ======================  ======================  ==========

Both earlier worst paths are gone. On clk_core the worst path now runs from a camera
watchdog's register to the register file's read data (9.66 ns, 7.46 ns of it routing), and on
clk_sdr from the arbiter's choice to a builder's request FIFO pointer (7.80 ns). Place and
route, with the one-lane synthesis and the bitstream, took 22 minutes (check diag:pack).

Run of commit 70c55ad
---------------------

The CI run of commit 70c55ad, which adds the dispatcher's offer-cycle slot check (design review
DR-19), placed and routed the one-lane build on seed 1 with clk_core at 90.20 MHz, clk_sdr at
111.83 MHz and clk_ft at 120.24 MHz (``summary_70c55ad_seed1.txt``). The offer-cycle check put
the ring manager's slot state on an unregistered path through the dispatcher into the lane's O
stage, which is now the worst clk_core path (11.09 ns, 9.07 ns of it routing); it must be
registered with the offer held a cycle, and the DR-19 test then run again. On the same run the
transfer from clk_sdr to clk_sdr_rd failed its limit: the controller's burst register reaches a
DQ output register in 7.41 ns against 7.20 ns (``crossings_70c55ad_seed1.txt``), so
``diag:crossings`` is a known miss. The write data and its controls leave fabric registers on
clk_sdr that the placer may put far from the right-hand I/O; a clk_sdr register placed beside
the pins, with the command path delayed to match, would bound that route, and it has not been
built.

Run of commit fd4230a
---------------------

The one-lane build of commit fd4230a (registered DR-19 check and offer, list reads through a
register at each end, registered unit outputs of the host link and the memory system, a
pin-side clk_sdr register for every SDRAM output) was placed, routed and packed on seed 1 with
``make diag-pack SEED=1`` in a worktree whose files equal that commit, the machine shared with four
product runs; placement and routing took 19 minutes. ``summary_fd4230a_seed1.txt`` is
``make diag-timing SEED=1`` and ``crossings_fd4230a_seed1.txt`` is ``flow/check_crossings.py``
on its report, and ``placement_fd4230a_seed1.png`` its placement.

==============  ======================  ======================  ==========
Figure          70c55ad, seed 1         fd4230a, seed 1         Target
==============  ======================  ======================  ==========
TRELLIS_COMB    (not recorded)          45,341 (54.2 %)
clk_core        90.20 MHz               104.55 MHz              110.00 MHz
clk_sdr         111.83 MHz              117.88 MHz              133.33 MHz
clk_ft          120.24 MHz              124.49 MHz              100.00 MHz
clk_sdr to DQ   7.41 ns (over 7.20)     6.80 ns                 7.20 ns
==============  ======================  ======================  ==========

The clk_sdr to clk_sdr_rd transfers now meet the I/O budget (worst 6.80 ns, shortest 1.45 ns
write side; 1.40 and 1.41 ns read side), so ``diag:crossings`` passes; the margin is 0.40 ns
and nothing pulls the pin-side flip-flops to their pads, so it rests on the placer. Two paths
limit the clocks. On clk_sdr the SDRAM-domain reset register reaches the PHY's pin-side
registers in 8.48 ns, 7.62 ns of it routing: the reset fans out over the whole memory system
from one flip-flop, and a local copy of the synchronized reset for the PHY (or no reset on the
pin-side stage) would end that route. On clk_core a list buffer's write register reaches the
dispatcher's abort-scan pick in 9.57 ns, 7.55 ns routing. Neither fix has been run.

Run of commit 62aea57
---------------------

The one-lane build of commit 62aea57 (besides fd4230a: local clk_sdr reset copies, controller
flags registered a cycle ahead, hull components in the builders, the dispatcher's two-cycle slot
lookup and the ring manager's compare cycle) was placed, routed and packed on seed 1 with
``make diag-pack SEED=1`` in a worktree whose files equal that commit, on a machine shared with
two product runs and several simulations; placement and routing took 17 minutes.
``summary_62aea57_seed1.txt``, ``crossings_62aea57_seed1.txt`` and
``placement_62aea57_seed1.png`` are its clock report, crossing check and placement.

==============  ======================  ======================  ==========
Figure          fd4230a, seed 1         62aea57, seed 1         Target
==============  ======================  ======================  ==========
TRELLIS_COMB    45,341 (54.2 %)         47,314 (56.6 %)
clk_core        104.55 MHz              107.67 MHz              110.00 MHz
clk_sdr         117.88 MHz              141.52 MHz              133.33 MHz
clk_ft          124.49 MHz              130.34 MHz              100.00 MHz
clk_sdr to DQ   6.80 ns                 7.50 ns (over 7.20)     7.20 ns
==============  ======================  ======================  ==========

clk_sdr, clk_ft and the pixel clocks meet their targets; clk_core misses by 2.1 %. Its worst path
runs from a camera's assignment crossing (reset side) to the camera watchdog's drop register,
9.29 ns with 6.73 ns of routing; the watchdog also held the worst clk_core path of a build made
while this work was in progress. The clk_sdr to clk_sdr_rd transfer from a pin-side register to
a DQ output register took 7.50 ns against the I/O budget's 7.20 ns: nothing places the
pin-side flip-flops beside their pads, and nextpnr's placement met the 7.50 ns period exactly,
so the transfer passes on one placement (6.80 ns on fd4230a) and fails on another. A placement
constraint for those flip-flops, or a tighter constraint that nextpnr applies to the transfer,
is not built; ``diag:crossings`` is a known miss again.

Run of commit 380e4ad
---------------------

The CI run of commit 380e4ad (``.ci/run`` with an empty HOME in a clean worktree of that commit,
25 passed, 0 failed, 25 minutes) placed, routed and packed the one-lane build on seed 1 in 20
minutes (check diag:pack). Besides 62aea57 the commit registers the scheduler's keypoint-store
read and makes its D-stage states one-hot. ``summary_380e4ad_seed1.txt``,
``crossings_380e4ad_seed1.txt`` and ``placement_380e4ad_seed1.png`` are the check logs of
diag:timing and diag:crossings and its placement.

==============  ======================  ======================  ==========
Figure          62aea57, seed 1         380e4ad, seed 1 (CI)    Target
==============  ======================  ======================  ==========
TRELLIS_COMB    47,314 (56.6 %)         47,319 (56.6 %)
clk_core        107.67 MHz              115.13 MHz              110.00 MHz
clk_sdr         141.52 MHz              135.45 MHz              133.33 MHz
clk_ft          130.34 MHz              117.14 MHz              100.00 MHz
clk_pix0..3     93.91 to 108.51 MHz     97.26 to 110.13 MHz     24.00 MHz
clk_sdr to DQ   7.50 ns (over 7.20)     6.60 ns                 7.20 ns
==============  ======================  ======================  ==========

Every clock of the one-lane build meets its target on this run, and the clk_sdr to clk_sdr_rd
transfers meet the I/O budget (worst 6.60 ns write side, 1.49 ns read side; shortest 1.26 and
1.41 ns). The margins are small: 0.12 ns of slack on clk_sdr (a camera writer's stage register
to a DQM pin-side register) and 0.40 ns on clk_core (a camera assignment crossing to its
watchdog's deadline compare). The clocks moved by up to 13 MHz between 62aea57 and this commit
on one seed each, so one seed does not bound the spread; the DQ write transfer in particular
depends on where the placer puts the pin-side flip-flops, which nothing ties to their pads
(7.50 ns on 62aea57). Only seed 1 was run.

Runs of commits 65c2202 and 84ec143 (pin-side registers bound before placement)
-------------------------------------------------------------------------------

Commit 65c2202 binds the SDRAM pin-side registers beside their pads before placement (section
Floorplan); 60bdd63 adds the PHY's input stage in front of them. The one-lane build of 65c2202
was run with ``make diag-pack SEED=1`` in a copy of that commit; that of 84ec143 (the RTL of
60bdd63) is part of the release run, ``make full`` in a clean clone of 84ec143 with an empty
build folder (routing took 29 minutes, router1, beside the product's four seeds, the simulations
and the coverage run, load 25 to 37 on 15 cores). ``summary_84ec143_seed1.txt`` and
``crossings_84ec143_seed1.txt`` are ``make diag-timing SEED=1`` and ``make diag-crossings
SEED=1`` of that run, ``placement_84ec143_seed1.png`` its placement (regions outlined).

==============  ======================  ======================  ==========
Figure          65c2202, seed 1         84ec143, seed 1         Target
==============  ======================  ======================  ==========
TRELLIS_COMB    --                      40,733 (48.7 %)
clk_core        113.03 MHz              112.83 MHz              110.00 MHz
clk_sdr         118.16 MHz              145.60 MHz              133.33 MHz
clk_ft          121.73 MHz              116.90 MHz              100.00 MHz
clk_pix0..3     76.28 to 87.32 MHz      77.60 to 86.72 MHz      24.00 MHz
clk_sdr to DQ   1.44 ns                 1.44 ns                 0.50 to 7.20 ns
hold            no violation            no violation            none
crossings       163 passed, 0 failed    163 passed, 0 failed
==============  ======================  ======================  ==========

With the registers bound (85 on 31 slice tiles, at most 3 tiles from their I/O cell) the DQ write
transfer is 1.24 to 1.44 ns on both runs, against 6.60 and 7.50 ns when the placer chose the
registers' place. On 65c2202 the binding moved the clk_sdr limit in front of the pin-side stage:
a camera writer's take register through the controller's mask select to a bound DQM register
(8.46 ns, 7.35 ns routing, 0.96 ns short). The input stage of 60bdd63 makes that route register
to register, and clk_sdr then meets with 0.63 ns of slack (worst path a line FIFO's Gray
synchronizer into the writer's level compare). clk_core keeps 0.23 ns of slack; its worst path
is again a camera watchdog's deadline compare into its drop register. The fifth review ran the
same build of 60bdd63 on seed 1 and read the same clocks.

Runs of 442c7b0 and 3bfc1a5 (flip-flop cut, then the memory system's deep cones)
--------------------------------------------------------------------------------

``make diag-pack SEED=1``, ``make diag-timing SEED=1`` and ``make diag-crossings SEED=1``, each
in a checkout of its commit with an empty build folder, on a machine shared with four, then six
product place-and-route runs and simulations (load 5 to 13 on 15 cores). The middle column is a
copy of 3bfc1a5 before its last change (the watchdog's drop decision a cycle after its cause),
with the other three of its changes. ``summary_442c7b0_seed1.txt``,
``summary_gray_fix_seed1.txt`` and ``summary_3bfc1a5_seed1.txt`` are the timing checks, the
``crossings_*`` files the crossing checks; ``placement_442c7b0_seed1.png`` and
``placement_3bfc1a5_seed1.png`` the placements.

==============  ======================  ======================  ======================  ==========
Figure          442c7b0, seed 1         3bfc1a5 without the     3bfc1a5, seed 1         Target
                                        drop change, seed 1
==============  ======================  ======================  ======================  ==========
TRELLIS_COMB    42,137 (50.4 %)         42,197 (50.5 %)         42,168 (50.4 %)
clk_core        **88.78 MHz**           121.34 MHz              121.73 MHz              110.00 MHz
clk_sdr         **108.58 MHz**          151.95 MHz              141.40 MHz              133.33 MHz
clk_ft          125.09 MHz              123.24 MHz              133.96 MHz              100.00 MHz
clk_pix0..3     75.30 to 92.34 MHz      75.08 to 91.74 MHz      71.73 to 83.68 MHz      24.00 MHz
clk_sdr to DQ   1.24 to 1.42 ns         1.24 to 1.41 ns         1.24 to 1.44 ns         0.50 to 7.20
hold            no violation            no violation            no violation            none
crossings       163 passed, 0 failed    163 passed, 0 failed    163 passed, 0 failed
place, route    494 s, 771 s            383 s, 686 s            426 s, 852 s
==============  ======================  ======================  ======================  ==========

442c7b0 missed clk_core and clk_sdr, where 84ec143 had met them with 0.23 and 0.63 ns of slack,
on the same two paths that had limited 84ec143, now with longer routes:

- clk_core, 11.26 ns (9.25 routing): a read-data FIFO's synchronized Gray write pointer through
  its decode into the decoded-pointer register. The decode ``value[i] = value[i+1] ^ gray[i]``
  was mapped as a chain of nine LUT4 in the product netlist (five when ``cdc_fifo`` is
  synthesized alone): the mapper's area recovery lets a cone grow to the depth of the design's
  worst one. The same decode was the worst clk_sdr path (9.21 ns, a line FIFO into the
  writer's level).
- clk_core, 8.3 to 9.2 ns, 143 endpoints of ``u_monitor``: the watchdogs' age order, their
  deadline LUT RAM read and the 32-bit compare in one cycle, and the drop, rejoin and fault
  decisions from the emitted entry's fields (11 LUT levels into ``dropped_q``); the slot
  assignment crossings' hold registers, whose enable came through the watchdog's send pick
  (9 levels).

3bfc1a5 decodes the pointer in two registered steps, reads the deadline at the registered
oldest place, decides drop and rejoin a cycle after their causes, and enables each handshake's
hold register by its busy flag alone (specification, sections Clocks and Cameras, frame ring
storage and SDRAM). Its worst paths are the ring manager's event camera into its take register
(clk_core, 8.22 ns, 0.87 ns of slack) and a read-data FIFO's write pointer into its ready
register (clk_sdr, 7.07 ns, 0.43 ns of slack). Only seed 1 was run of each.

Commit 1ddb85f (the handshake's destination alive flag, DR-32) on seed 1, same commands in a
checkout of the commit: clk_core 123.21, clk_ft 125.19, pixel clocks 75.68 to 84.82 MHz, no hold
violation, and 172 crossing checks passed (124 synchronizers, the nine new alive flags among
them, 1.00 to 1.45 ns against limits of 7.50 and 9.09 ns), but clk_sdr **129.84 MHz**, 0.20 ns
short: the port arbiter's writer pick (the six compares of the writers' registered levels and
the pick in one cycle, 7.70 ns, 5.69 ns routing) into ``writer_pick_valid_q``. Placement 326 s,
routing 711 s. ``summary_1ddb85f_seed1.txt`` and ``crossings_1ddb85f_seed1.txt`` are its checks.
The next commit registers the writers' order.

Commit 12172c6 (the arbiter's registered writer order) on seed 1, same commands: clk_core
126.12, clk_sdr 151.54, clk_ft 119.29, pixel clocks 68.47 to 84.61 MHz, every clock met, no hold
violation, 172 crossing checks passed, DQ transfers 1.24 to 1.51 ns; placement 693 s, routing
966 s (``summary_12172c6_seed1.txt``, ``crossings_12172c6_seed1.txt``). The worst clk_sdr path
is now the SDRAM controller's read phase into its address register (6.60 ns, 0.90 ns of slack),
the path that limits clk_sdr in the routed product of 3bfc1a5 (record Place and route of the
product); the worst clk_core path a slot assignment crossing's hold register (7.93 ns, 1.16 ns
of slack).

Commit 2c9c8c5 (the SDRAM controller's address and bank registers following the state and its
counters' zero flags; the stripe builder's registered last-row compare and next row), seed 1, as
part of the release run (``make full`` in a clean clone of the commit, record Release 1.0):
clk_core 122.91, clk_sdr 148.43, clk_ft 127.34, pixel clocks 69.80 to 92.12 MHz, every clock met,
no hold violation, 172 crossing checks passed, DQ transfers 1.24 to 1.41 ns; routing 661 s, on a
machine shared with the product's four seeds and the release run's simulations
(``summary_2c9c8c5_seed1.txt``, ``crossings_2c9c8c5_seed1.txt``). No controller path is among
the worst: the worst clk_sdr path is a read-data FIFO's write pointer increment (6.74 ns, 0.76 ns
of slack), the worst clk_core path the ring manager's event camera into its take register
(8.14 ns, 0.95 ns of slack).

Commit be72735 (2c9c8c5's RTL with the host event unit's fix of 4b8cacc), seed 1, as part of
its release run: clk_core 124.15, clk_sdr 147.49, clk_ft 121.94, pixel clocks 77.68 to 85.53 MHz,
every clock met, no hold violation (``make diag-timing SEED=1`` 8 passed, 0 failed), 172 crossing
checks passed, DQ transfers 1.24 to 1.51 ns; 42,357 logic cells (50.6 %), router1 424 s
(``summary_be72735_seed1.txt``, ``crossings_be72735_seed1.txt``). Worst clk_sdr path: builder
2's read-data FIFO write pointer increment (6.78 ns, 0.72 ns of slack); worst clk_core path: the
ring manager's held flags into its state (8.06 ns, 1.03 ns of slack); worst clk_ft path: the
bridge PHY's acknowledge into a data pin (8.20 ns, 1.80 ns of slack).

Release 1.1: e99cdea
--------------------

The release run of e99cdea built the one-lane design with ``make diag-pack SEED=1`` (router1
398 s): clk_core 120.09, clk_sdr 145.26, clk_ft 132.75 MHz, pixel clocks 80.84 to 90.60 MHz,
no hold violation, packed (``summary_e99cdea_seed1.txt``). The crossing check of the final
commit (``make diag-crossings`` commands on the routed design, the packet FIFO rule of c315dc7
and the PLL lock search of 78d993e) gives 215 passed, 0 failed (``crossings_e99cdea_seed1.txt``).

Release 1.1: 3973459
--------------------

The release run of 3973459 built the one-lane design with ``make diag-pack SEED=1`` (router1
394 s), followed by ``make diag-timing`` (8 passed, 0 failed, no hold violation) and ``make
diag-crossings`` (215 passed, 0 failed). Its routed design is identical byte for byte to that of
the run of e99cdea (SHA-256 of ``routed.json``), so its clocks are those above: clk_core 120.09,
clk_sdr 145.26, clk_ft 132.75 MHz.
