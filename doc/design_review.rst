Design review
=============

The plan was reviewed against the requirements by working concrete cases through it step by
step, in two rounds, and each finding is shown with the case that breaks the plan. Nothing was
run at review time.

The figures of the failing cases are hand calculations and row-step estimates of the review.
The latency figures in the fixes come later, from the schedule model of the specification's
section Budgets. DR-1 to DR-9 come from the first round and DR-10 to DR-15 from the second.
DR-16 to DR-20 come from a third round on the area changes that made the two-lane product fit
the device (orientation engine in three row beats, 13-bit D stripe, scheduler slot tables in
block RAM, registered row limits, the fetch output register, the host link's dispatcher). Its
reviewers worked from the sections and from the schedule model, including a copy of it with the
lane's O frontier rule added that is not part of the repository. DR-21 to DR-25 come from a fourth
round on the changes of commits 9fda806 to cb5baa7 (host-link offer stages and replay cancel,
partial store, cell scheduler, orientation and D datapaths) and on the floorplan as it stood in
the working tree before it was committed; its reviewer had no part in those changes, worked
from the requirements, the specification and the change, and ran the unit testbenches, a
top-level probe scenario and an enumeration of its own. DR-26 to DR-28 come from a fifth round
on the changes of commits bdddc96 to 60bdd63 (the SDRAM pin-side registers bound beside their
pads before placement, and an input stage in front of the PHY's pin-side stage with the read
latency raised from 7 to 8); its reviewer had no part in those changes, worked from the
requirements, the specification and the change, and ran the memory-system testbench, its
mutants and its pin-stage netlist check, the top-level resets scenario, the floorplan self-test
with two probe cases on its model, and the one-lane build of 60bdd63 placed and routed on seed 1
with a probe of the binding before placement. DR-29 to DR-34 come from a sixth round on commit
3bfc1a5 (the memory system's registered Gray pointer decode, the watchdog's deadline read and
delayed drop decision, and the handshake's hold enable); its reviewer had no part in that change,
worked from the requirements, the specification and the change, and ran the memory-system
testbench, the top-level faults and resets scenarios, the four-state run and probes of its own
(a FIFO against a reference queue at depths 4, 8 and 512, the handshake, and the watchdog beside
the one before the change), each seen to fail on bugs planted in it. DR-35 to DR-39 come from a
seventh round on commits 12172c6 (the arbiter's writers' order from registered levels) and
2c9c8c5 (the SDRAM controller's address and bank registers following the state, its counters'
zero flags, the stripe builder's registered last-row compare and next row); its reviewer had no
part in those changes, worked from the requirements, the specification, the change and SDR
SDRAM data sheets' command truth tables, and ran the memory-system testbench, the stripe
builder and lane testbenches and three probes of its own (the controller in lockstep with the one
before the change, a closed loop of four frame writers, the arbiter and the controller with
queue models of the line FIFOs, and the builder in lockstep with the one before), each seen to
fail on bugs planted in it; the probes are not in the repository. The fix column of each row gives the fix proposed
and, once made, what was done.

.. list-table::
   :header-rows: 1
   :widths: 6 7 34 33 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - 800 keypoints with centres spread over rows 60 to 420 on all four cameras. Admitting each
       keypoint 50 rows above its centre holds its slot so long that 143 to 150 of 128 slots are
       wanted, and the deferred keypoints cost a second sweep at one pixel a cycle (14.7 to
       15.5 ms).
     - Admission at the keypoint's own first cell top, builders of four pixels a cycle over up to
       three hull components a run, 192 slots a lane as built (the 256 chosen first are not
       built: their 8 DP16KD do not fit). Band layout 10.08 ms measured at the real top
       (commit 380e4ad); 10.10 ms in the model of the built design on the runs' angles, 10.45 ms
       at the budget's read rate, 102 slots at most.
     - ``python3 -m model.test_latency`` (band: the built design at the budget's read rate and
       against the top-level runs); top-level test ``run_top.py --scenario band``, record
       Top-level runs at full size.
   * - DR-2
     - medium
     - The spread-layout estimate left out the bucket barrier, the rows where the builder is
       slower than the pipes and the refill of the second frame, so 11.1 ms was quoted as
       10.2 ms.
     - Pipes take cells from any of six ready buckets, builders run at four pixels a cycle, and
       the budget carries every term. Spread layout 10.04 ms with each term listed.
     - ``python3 -m model.test_latency`` (spread); top-level test ``run_top.py --scenario
       spread``, record Top-level runs at full size.
   * - DR-3
     - high
     - 800 keypoints at one point at scale 2.8 and 45 degrees. A fixed 30-row orientation lead
       holds every admission until all 800 angles are known, and seven sweeps with 39-row
       refills follow (15.3 to 16.6 ms).
     - Admission waits on each keypoint's own orientation flag and refills cover the job's
       components only, with 192 slots as built (256 slots, four sweeps, are not built). The lane
       lists the cluster one row above its first row, so it admits only once all 800 are
       oriented, and it runs seven sweeps (section Lane scheduling, What is built). Point cluster
       12.72 ms measured at the real top (commit 380e4ad), 12.78 ms in the model of the built
       design; release 2, not built, 14.48 ms in that model at the budget's read rate.
     - ``python3 -m model.test_latency`` (cluster: the built design at the budget's read rate and
       against the top-level runs); top-level test ``run_top.py --scenario cluster``, record
       Top-level runs at full size.
   * - DR-4
     - high
     - A lane reset with part of a row fetch in flight lets the stale words open the next job's
       first row, shifting every row with status OK. An SDRAM-domain reset drops queued requests
       and the lane waits for ever.
     - Crossing FIFOs reset both sides and stay not ready until both are out of reset. Fetches
       carry a lane epoch, stale returns are dropped and a reset lane's queued requests purged.
       An SDRAM reset aborts running jobs with a status.
     - tb_memory_system: SDRAM, camera, host-link and core resets in mid-traffic, with an access
       in the first cycle after the SDRAM and core resets; ``run_top.py --scenario resets``: a
       lane reset with two fetch requests outstanding, then a job in the first cycle after it,
       every record exact; the lane testbench's ``+reset_at`` runs.
   * - DR-5
     - medium
     - Scales 1.2 and 2.8 are codes 76.8 and 179.2. A host that truncates or rounds up sends 76
       or 180 and gets a scale status for a valid keypoint.
     - Codes 76 to 180 are accepted, the windows are shown to fit at 180, and the interface asks
       for rounding to the nearest code.
     - ``python3 -m model.vectors --status-cases`` writes codes 75, 76, 180 and 181; the host-link
       testbench sends codes 75, 76, 180 and 181 (77 and 179 are not sent).
   * - DR-6
     - medium
     - A 1 ms host stall needs 73.7 KB of pixel buffering against about 23 KB on chip, so about
       80 lines are lost over four cameras without any mark.
     - Each lost line is flagged in the next line sent and counted, and the host can ask for the
       stored frame again (replay, lowest SDRAM priority).
     - tb_memory_system: a 400 us host stall and a replay; the host-link testbench: a 2 ms bridge
       stall with pixel traffic; ``run_top.py --scenario short``: a 1 ms stall.
   * - DR-7
     - medium
     - A second list for the same camera and frame is taken as a fifth job, and camera 3's list
       then finishes 14.8 ms after its end.
     - One list per camera and frame. A duplicate gets status DUPLICATE on every entry and is
       never dispatched.
     - Host-link testbench and ``run_top.py --scenario short`` (a duplicate list among the
       lists).
   * - DR-8
     - high
     - Five sparse keypoints at x = 600 on rows 50 to 430 and 795 in a 60 x 20 patch, scale 2.8.
       The builder walks 430 rows with idle pipes and six sweeps follow (17.6 ms a lane). With
       sparse windows tiling every row at full width, the residual was 14.1 ms.
     - Multi-segment hulls fetch only the components of each row, built as up to three
       components a run; the 256 slots and lane-aware arbitration chosen with them are not
       built. Sparse plus dense 12.07 ms and full tiling 12.12 ms measured at the real top
       (commit 380e4ad); in the model of the built design at 45 degrees 13.52 and 13.48 ms at
       the budget's read rate (the chosen design's model gave 10.45 and 10.90 ms, the plan's
       single hull 17.65 ms).
     - ``python3 -m model.test_latency`` (sparse_dense, sparse_tiling: the built design at the
       budget's read rate and against the top-level runs); ``run_top.py --scenario
       sparse_dense`` and ``sparse_tiling``, record Top-level runs at full size.
   * - DR-9
     - high
     - 800 keypoints at x = 639. Half the samples clamp two corners to one word, and a second
       cycle for each such sample gives 1.49 cycles a sample (14.9 ms, 17.4 ms at the
       bottom-right corner).
     - Identical clamped words are read once and fanned out, and only distinct words in one bank
       take a second cycle. Right edge 1.002 and corner 1.046 cycles a sample, 9.48 and
       10.21 ms.
     - ``python3 -m model.enumerate_windows`` (clamp cases), ``python3 -m model.test_latency``
       (right_edge, corner); D datapath testbench (1.0022 cycles a sample on the right-edge set,
       1.0437 on the corner set); ``run_top.py --scenario right_edge`` and ``corner``.
   * - DR-10
     - high
     - Four full-width lines of 200 keypoints, 120 rows apart, at scale 2.8 and 45 degrees. Each
       line has 200 jobs for 192 slots, so 8 a line (28 in release 2) need another sweep over
       four full-width bands.
     - Open. 256 slots a lane and lane-aware arbitration were chosen (model: plan 12.76 ms,
       16.18 ms in release 2; fix 11.23 and 12.18 ms) and are not built: the 8 DP16KD do not
       fit. Release 1 is built with 192 slots and round robin. The four lines measure 12.66 ms
       at the real top on the frames' angles (commit 380e4ad); at 45 degrees the model of the
       built design gives 14.13 ms at the testbench's read rate and 16.80 ms at the budget's,
       which the real top has not run. Release 2 needs more than the two fixes (section Budgets,
       Release 2 lane).
     - ``python3 -m model.test_latency --part built`` (lines and one line miss 14 ms in release
       1, a listed miss); ``run_top.py --scenario lines`` on the built lane, frames' angles
       only. Release 2 is not built.
   * - DR-11
     - high
     - Read data captured on the phase-shifted clk_sdr_rd pass to clk_sdr logic with only part
       of a period, through no synchronizer, and an ECP5 I/O block cannot capture on one clock
       and launch on another.
     - Every DQ register block runs on clk_sdr_rd at phase step 0, so each transfer has one
       period less 0.30 ns. The routed delay must lie between 0.73 ns (0.44 ns fast corner) and
       7.20 ns.
     - I/O timing budget, section Transfers between clk_sdr_rd and clk_sdr (calculation).
       ``flow/check_crossings.py`` on the routed one-lane diagnostic build (record Diagnostic
       place and route).
   * - DR-12
     - high
     - After an SDRAM-domain reset the ring still lists the frames written before it, although
       refresh stopped during the reset and writes in flight were cut, and a list for one of
       them is served with status OK.
     - An SDRAM reset invalidates every stored frame, the host gets an SDRAM_RESET event and a
       list for such a frame gets FRAME_NA.
     - tb_memory_system covers frames in flight at an SDRAM reset; ring manager testbench
       ``sdram_reset_invalidates``; ``run_top.py --scenario resets``: lists for frames stored
       before an SDRAM reset get FRAME_NA.
   * - DR-13
     - high
     - A camera whose frame valid stays high never ends its frame, so its ring slot stays
       reserved and the camera is never flagged.
     - A frame must end within FRAME_TIMEOUT of its trigger. Past it the frame is aborted, the
       camera dropped with code FRAME_TIMEOUT, and it rejoins on its next clean frame.
     - tb_memory_system: frame valid stuck high past the next trigger; ``run_top.py --scenario
       faults``: a frame that never ends, flagged within one frame while the other cameras keep
       their rate.
   * - DR-14
     - high
     - A camera that misses a frame, or is reset, counts its own frames and from then on tags
       them one behind the others or from zero again, so a list names the wrong stored frame.
     - Frame numbers are the trigger count, shared by all cameras and never cleared by a camera
       or SDRAM reset.
     - ``run_top.py --scenario resets``: camera 3 is reset in frame 4, its list for frame 4 gets
       FRAME_NA and its list for frame 5 is served with every record exact; ``--scenario faults``:
       lists sent after cameras 1, 2 and 3 rejoin are served with every record exact.
   * - DR-15
     - high
     - A lane soft reset in mid-job leaves its partial slots marked busy and its list buffer
       held, so a few resets leave the lane without slots or buffers and it stops.
     - A lane reset clears every partial slot, returns the list buffer and the ring readers, and
       sends ABORTED records for the entries not yet sent.
     - Host-link testbench: lane resets inside a record and after LIST_DONE, every list buffer
       free after three resets; ``run_top.py --scenario resets``.
   * - DR-16
     - high
     - Full-width tiling at 640 x 480 measures 15.27 ms against 14 ms (13.80 ms before the area
       changes). In the first sweep the D stage waits at row ``t`` until ``t + 70 <= F``, and
       ``F`` stays at the dense patch's bottom rows until every keypoint of the patch is
       oriented, so the first job of each lane waits for the whole patch: N x 327 cycles
       instead of N x 109. The extra N x 218 cycles match every clustered layout measured
       (1.54 ms for 776 patch keypoints against +1.47 ms measured; sparse plus dense +1.55 ms
       to 13.90 ms; point cluster +1.55 ms).
     - Fixed. Each keypoint is listed for the D stage at list load by its any-angle top row;
       at that row the stage waits on the keypoint's own orientation flag only while a partial
       slot is free, then admits or relinks it; with no slot free the rest of the row's list is
       left for the next sweep (section Lane scheduling, D stage). That rule alone left
       full-width tiling at 14.88 ms; the builders now fetch up to three hull components a run
       (section Lane scheduling, Stripe builders), and the real top measures full-width tiling
       12.01 ms, sparse plus dense 12.04, point cluster 12.67 ms (record Top-level runs at full
       size).
     - ``tb/lane/run_layouts.sh`` (dense layout: first record before half of the patch is
       oriented; fails on the frontier-wait RTL), ``run_top.py --scenario sparse_tiling``,
       ``sparse_dense``, ``cluster`` and ``corner``; record Top-level runs at full size.
   * - DR-17
     - high
     - With the frontier wait kept, release 2 misses 14 ms even with the chosen design of
       section Budgets (256 slots, multi-segment hulls, lane-aware arbitration): one line
       14.51 ms, corner 13.37 ms, point cluster 13.05 ms in the model copy with the rule.
     - The own-flag rule is built. The chosen design's 12.80 ms (one line, release 2) is of the
       model without the lane's own rules; with them that design misses on the one line
       (15.07 ms) and the point cluster (14.07 ms). On the built lane the own rule gains nothing
       on the cluster and corner, listed one row above their first rows, and is 0.60 ms slower
       than the frontier rule on the one line (model, budget's read rate). Release 2 is not
       built (section Budgets, Release 2 lane).
     - ``python3 -m model.latency --first-sweep frontier --terms --release 2`` (one line
       14.51 ms) against the default ``own``; the checks of ``python3 -m model.test_latency``
       that ``own`` is never slower and that the frontier rule misses on one line in release 2;
       on the built lane the never-slower check fails (``--part built``, a listed miss).
   * - DR-18
     - medium
     - The latency tables of section Budgets came from the model of the one-beat engine. With
       327 cycles a keypoint the chosen design's worst bound is 12.80 ms, not 12.29 ms, and
       its largest bound at 0.8 of the read rate 13.18 ms, not 12.65 ms.
     - Fixed. Section Budgets carries the three-beat model's tables and method.
     - ``python3 -m model.latency --terms`` and ``--read-share``; ``python3 -m
       model.test_latency``.
   * - DR-19
     - low
     - The dispatcher sees slot flags 2 to 6 cycles late. A list of a committed frame waiting
       for a lane when an SDRAM reset makes its slot invalid can be offered up to 6 cycles
       later, and its entries then get ABORTED where the ring rules give FRAME_NA.
     - Fixed. The ring manager's slot flags are registered and show a slot ready only when it
       stays committed in the next cycle (age-out, reuse and SDRAM loss are each known a
       cycle ahead); the dispatcher's offer is registered and valid only after a ready flag in
       the cycle before, so a slot is committed in every take cycle. A withdrawn job takes the
       FRAME_NA path (section Host link, Dispatcher; section Frame ring, Slot flags). The first
       fix read the flag in the offer cycle on an unregistered path that limited clk_core.
     - Host-link testbench: an SDRAM reset with a list waiting, the lane ready 0 to 6 cycles
       after the slot fails at each lookup phase (35 runs), every entry FRAME_NA; 6 of the 35
       fail without the guard (mutant in ``tb/host_link/mutants.py``). The ring-manager
       testbench checks the flag rule in every cycle.
   * - DR-20
     - low
     - Nothing tests a lane reset in the cycle that takes LIST_DONE's last word, which needs the
       one-cycle-late match and an abort guard of at least 2. Without them the host gets two
       LIST_DONE packets for one list; the host-link testbench still passes with the late
       marking removed.
     - Fixed (test only). No design change.
     - Host-link testbench: a lane reset in that cycle and an SDRAM reset in the next, exactly
       one LIST_DONE and no ABORTED record; the mutant without the late marking is caught.
   * - DR-21
     - high
     - The floorplan sizes the camera, memory and host regions to 80 % logic fill and gives the
       lanes what is left. On the two-lane product (89 % of the LUT4s before packing) its own
       table shows lane 0 at 32,211 of 33,216 slice LUTs (97.0 %) and 85 of 85 block RAM sites,
       and lane 1 at 32,299 of 32,784 (98.5 %), both flagged above aim but not refused. The
       unconstrained product placed at 91.5 % of the device (fd4230a). Placing the product with
       these regions on seed 2 stops at legalization: "Unable to find legal placement for all
       cells". The regions do not depend on the seed, so no other seed is expected to differ.
     - Size every region at the device's own logic fill plus a common margin, so that the edge
       regions do not take the lanes' slack, or hold only the hard blocks and the pin tiles and
       leave the lanes' LUTs free. Stop the run (FloorplanError) when any region exceeds a fixed
       logic fill (for example 92 %), not only 100 %. Done in part: the committed floorplan
       holds only the block RAM and multipliers of each unit in its region and leaves every LUT
       and flip-flop free (holding logic made nextpnr 0.11.1's static placer hang or fail,
       section Floorplan); the lanes' logic fill in their regions is 79.0 and 78.8 % on the
       product of 9fda806 and 80.8 % of the device since cb5baa7.
     - The product of 9fda806 placed with the committed floorplan on seed 2 (no routing): all
       298 held blocks inside their regions (``flow/placement_png.py`` check). No routed
       product with the floorplan yet; no self-test case at the product's fill.
   * - DR-22
     - medium
     - The lanes are split by a column cut, so a lane's region holds at most 23 (lane 0) or 26
       (lane 1) block RAM sites of one EBR row (region sites of the product's floorplan: lane 0
       16, 23, 23, 23 and lane 1 10, 25, 26, 26 over the four rows). None of a lane's 29-bank
       stripes can lie on one row: each D stripe and O stripe spans two rows 12 or 24 tiles
       apart, and the D read crossbar's eight-way PFUMX and L6MUX21 trees and the O engine's
       29-way OR gather bank words from both. Section D stripe and sample pipes, Resources and
       timing, states that the full chip places each D stripe on its own EBR row; nothing in
       the constraints does so at HEAD, and the floorplan rules it out. The timing effect is not
       measured, since no routed run with the floorplan exists (DR-21).
     - Give each stripe the 29 sites of one EBR row (a region per stripe on one row, the lanes'
       logic split around them), or measure the crossbars with stripes split over two rows
       before choosing the column split. Correct section D stripe and sample pipes to say how
       the stripes are placed.
     - No test. A routed product with the floorplan and the crossbar paths in its timing report.
       Open: the floorplan still splits the lanes by columns. Measured on 66d84c9, seed 1: each
       stripe's banks bound in bank order on two block RAM rows of its lane's region
       (``FLOORPLAN_STRIPES=rows``, section Floorplan, Stripe rows) raised the least router2
       overuse from 49,237 to 57,937 wires, so the option is off; a split of the lanes by rows,
       which would put each stripe on one row, is not measured.
   * - DR-23
     - medium
     - Three REPLAY packets of stored frames in one burst, no reset. The host link passes the
       first to the memory system and the second into the register slice behind it, and the
       ring manager then holds two replay readers, its limit. The third is refused by the ring
       manager and answered by EVENT FRAME_NA although its frame is stored, and the host cannot
       tell this from a frame that is gone. Top-level probe (three REPLAYs of frame 1 of cameras
       0, 1, 2 sent 0.5 ms after the frames were stored, 64-line frames): cameras 0 and 1 replay
       whole, camera 2 gets FRAME_NA at 7.443 ms; with the order 2, 0, 1 camera 1 gets it. The
       interface specification (Requests that meet, Replays in a row) says that a further
       REPLAY waits unchecked and that the ring's limit is never reached. A host stall that
       loses lines of all four cameras (DR-6) needs four replays, and two of them are refused.
     - Hold a REPLAY unchecked while the replay table of ``host_replay`` is full, as the
       interface specification states (it then holds lists behind it for up to one replay,
       about 1 ms at full size, which section Budgets must carry), or keep up to four replays,
       one a camera, in both the ring manager and ``host_replay``. Correct the interface
       specification either way. Fixed: ``host_replay`` takes a REPLAY only while it keeps
       fewer than two, and a two-entry slice in front of it (``u_replay_wait``) holds two more,
       so four REPLAYs in a row hold nothing behind them and a fifth holds the inbound stream
       until the oldest replay ends (section Host link, Replay and events; Budgets carries the
       wait). The ring manager keeps its two readers. Later changed: a REPLAY that finds the
       four places taken is answered at once by EVENT REPLAY_BUSY and holds nothing, so no
       REPLAY can hold a list (scenario ``replay_flood``).
     - Top-level scenario ``replay_burst`` (REPLAYs of four cameras in one burst, then a
       list; every frame replayed whole, no FRAME_NA): 8 failed before the fix, 1,856 passed
       after. Host-link testbench: ring stand-in with the two-reader limit, five REPLAYs in a
       burst with register reads behind the fourth and the fifth; mutant
       ``replay_taken_with_table_full`` caught.
   * - DR-24
     - low
     - The interface specification was not updated with the replay table of ``host_replay``.
       It still says that a replay accepted before an SDRAM reset is not built and starts after
       the initialization (Resets that meet, Differences between the RTL and the
       specification), that a reset during a replay sends no EVENT, that FRAME_NA is sent only
       for a refused REPLAY (Events), and lists the replay_reset scenario as not in the
       repository (Rules without a test). The RTL now answers every kept replay cancelled by
       the reset with FRAME_NA. The README's open items repeat the old replay behaviour. The
       line on the bus when the reset cuts a replay is completed with zero words and carries no
       mark, while section Host link, Replay and events, calls the lines that left before the
       reset valid.
     - Update the interface specification (events, the two reset rows, the open items and the
       differences) and the README. State that the line completed with zeros after a cut
       replay is not valid, since the FRAME_NA follows it.
     - No test (documents).
   * - DR-25
     - low
     - The O datapath testbench's beat enumeration (``enumerate_beats``) takes grid points
       ``u`` from -8 to 647 and states that every keypoint's sample is among them. Valid
       keypoints (x16 0 to 10239, codes 76 to 180, i -5 to 5) reach ``u`` from -14 to 654.
       The property the read and write muxes rely on still holds there, since every corner is
       then left of the frame or clamped onto column 639: an enumeration over every x16, code
       and ``i`` gives the largest offset from the reference column 12 and next-block banks 0
       to 11 only.
     - Derive the enumerated range from the position and scale limits (``u`` from -14 to 654,
       ``v`` likewise from y16) or enumerate x16 and the codes directly. Fixed:
       ``enumerate_beats`` takes its range from ``grid_range`` of the position limits, the
       scale codes and the sample offsets (``u`` -14 to 654; ``v`` -14 to 78 at 64 lines, -14
       to 494 at 480).
     - ``tb/o_datapath/run.sh`` (beat enumeration line of the summary), after the fix: at 64
       lines 311,085 samples, 72,600 with a beat across two blocks, 0 with a corner outside
       0..12 columns; main64 5,416 passed and sweep480 4,993 passed, 0 failed. With the span
       set to 11 columns the enumeration counts 52,752 outside, which stops the vectors.
   * - DR-26
     - low
     - The input stage does not give the DQ output enables the register-to-register net that
       section Read capture states. Synthesis maps the input stage's write register and
       ``release_pin_q <= !write_in_q`` to one flip-flop and one LUT4 inverter that drives all
       32 enable registers; nextpnr packs the LUT on the DI input of one of them and feeds the
       other 31 through M. The binding puts
       that LUT with its register at X123/Y35 at user strength, so the placer cannot move it,
       while the enable registers lie from Y11 to Y92, up to 57 tiles away. In the one-lane
       build of 60bdd63 on seed 1 the net routes in up to 4.15 ns (to the register at
       X123/Y92). clk_sdr still meets at 145.60 MHz with its worst path (6.87 ns) elsewhere,
       so the cost is margin, not a failure on this run. The DQM copies take one input-stage
       flip-flop to four registers from Y17 to Y89 (3.95 ns).
     - Hold the release level in the input stage, one register per byte lane reset to released
       (``release_in_q[n] <= !write_i``), so every enable register takes a flip-flop through M
       with eight loads in its own lane, and give the DQM copies one input register per byte
       lane. Otherwise bind a DI LUT with its register only where that register is its only
       load, as ``read_design`` pairs a LUT with a register. Correct section Read capture
       either way. Done after 84ec143: one release and one mask register a byte lane in the
       input stage (``g_lane_in`` of ``sdram_phy``), section Read capture reworded.
     - ``make -C tb/memory_system sim`` (13,318 passed, 0 failed) and the top-level short
       scenario (3,524 passed, 0 failed) on the fix. No check fails on a LUT between the two
       stages; the routed figure after the fix is not measured (the release run is of
       84ec143, before it).
   * - DR-27
     - low
     - The self-test's model cannot bind a pin-side register without its DI LUT, which nextpnr
       does for 31 of the 85 registers of the one-lane build (DR-26). ``ModelFabric.relocate``
       refuses a flip-flop whose DI LUT does not move with it, so ``bind_pin_registers`` raises
       FloorplanError in the model for a DI LUT shared by two registers and for one in a carry
       chain (probe on the self-test's model: "release1 finds no free legal bel" and "release0
       finds no free legal bel"), while the nextpnr run binds all 85 within 3 tiles. The two
       binding cases of the self-test give each register a LUT of its own, so the branch that
       drops the LUT is never run by a check.
     - Let the model take a flip-flop's data through M when its LUT stays behind, as nextpnr
       does, and add self-test cases for a DI LUT shared by several registers and for one in a
       carry chain, each with the outcome of the nextpnr flow.
     - ``python3 flow/floorplan.py --self-test`` (14 passed, 0 failed): the model now takes a
       flip-flop's data through M when its LUT cannot follow (shared or in a carry chain), and
       the binding cases include a DI LUT shared by two registers and one in a carry chain.
   * - DR-28
     - low
     - The documents do not match the change or name no run for it. Section Floorplan says the
       binding placed the product and the one-lane build of 65c2202 and points to section
       Figures, which still gives the 97db6a7 runs with the move after placement ("at most
       5 tiles (54 as placed)"); no record under ``runs/`` names 65c2202. Section Clocks,
       Resets lists the PHY's reset copies as the command pins and the DQ byte lanes, not the
       input stage's. Section Read capture says that the input stage's command, CKE and write
       registers are reset and two sentences later that only the command, CKE and enable
       copies are. The open items of section Cameras, frame ring storage and SDRAM still say
       that nothing pulls the pin-side flip-flops to their pads (7.11 ns into the DQ output
       registers), and its resource table (85 pin-side flip-flops, 16 reset copies) predates
       the input stage.
     - Give section Floorplan figures from a named run of the binding, or drop the 65c2202
       sentence. The one-lane build of 60bdd63 on seed 1 (``make diag-pnr``, ``diag-timing``,
       ``diag-crossings``, 30 minutes on a shared machine) bound 85 registers on 31 slice
       tiles, at most 3 tiles from their I/O cell, and gave clk_core 112.83, clk_sdr 145.60
       and clk_ft 116.90 MHz, pin-side stage to DQ registers 1.24 to 1.44 ns, DQ input
       registers to the transfer register 1.40 ns worst (163 crossing checks passed). List
       the sixth copy in section Clocks, Resets, reword the reset sentences of section Read
       capture, and update the open items and the resource table (6,200 TRELLIS_FF in the
       synthesis step of ``make -C tb/memory_system ooc`` on 60bdd63).
       Done: sections Clocks, Read capture and the memory open items and resource table
       corrected; section Floorplan names the runs of the binding.
     - No test (documents).
   * - DR-29
     - low
     - The memory section said that a frame timeout is flagged at most one cycle after its
       deadline. The compare now needs the same place to be the oldest in two cycles running:
       two entries of one camera accepted one cycle apart (deadlines D and D + 1, a sensor that
       does not answer), the first closes at D + 1 and leaves at D + 3, and the second is first
       compared at D + 4 and closes at D + 5, four cycles after its deadline (three before the
       change). An older weakness: the watchdog compares only the oldest entry's deadline, so
       after FRAME_TIMEOUT is lowered a younger entry's earlier deadline waits behind the
       older entry's, where the interface specification said the new value acts on later
       assignments.
     - State the rule as built: one cycle after the deadline for an entry already the oldest,
       otherwise two cycles after it becomes the oldest, timeouts in acceptance order; state
       that a lower FRAME_TIMEOUT acts once the older assignments have closed. Done: section
       Cameras, frame ring storage and SDRAM, Camera faults, and the interface specification's
       FRAME_TIMEOUT paragraph.
     - Probe of the review (the watchdog of 3bfc1a5 beside the one before it, timeouts on, five
       seeds of 1,000,000 cycles): no timeout before its entry's deadline; timeout closes 1 to
       7 or more cycles after the deadline 8,764 / 153 / 148 / 144 / 9 / 10 / 80 times against
       8,934 / 151 / 139 / 8 / 5 / 0 / 78 before. The probe is not in the repository.
   * - DR-30
     - low
     - Section Clocks, Not bounded by the check, said that a FIFO's read side addresses a word
       no sooner than three read cycles after the pointer moves; with the two-step decode it is
       four, and the added cycle of pointer latency was stated nowhere in that section.
     - Correct the sentence and state the decode in the crossings text. Done.
     - No test (documents); the review's FIFO probe (below, DR-32).
   * - DR-31
     - low
     - No latency layout was run after 3bfc1a5. Each fetch round trip gains a clk_sdr cycle (the
       request FIFO) and a clk_core cycle (the data FIFO), about 16.6 ns; with at most two rows
       outstanding a builder can wait on that for short rows: at most 480 rows, 7 sweeps and
       16.6 ns, about 56 us a frame (calculated), against 1.28 ms of margin at the worst
       layout (point cluster, 12.72 ms on 380e4ad).
     - Run the point cluster, corner, full-width tiling and four-line layouts at full size on
       the commit and record them. Done for the point cluster and the corner on 1ddb85f (record
       Top-level runs at full size); every layout, full-width tiling and the four lines included,
       in the release run of 2c9c8c5 (record Release 1.0).
     - ``run_top.py --scenario cluster``: 12,723 passed, 0 failed, worst 10.66 ms (10.65 on
       84ec143); ``--scenario corner``: 13,211 passed, 0 failed, worst 12.70 ms (12.70). On
       2c9c8c5: sparse_tiling 13,067 passed, worst 12.12 ms; lines 13,139 passed, worst
       12.39 ms; every other layout exact, worst 12.70 ms (corner).
   * - DR-32
     - medium
     - ``cdc_handshake`` gave ``src_ready_o`` from its own reset release and busy flag only, so
       its source took words while the destination side was still in reset, against the rule
       of section Clocks, Crossings (no port accepts a transfer while the logic behind it is in
       reset). After a core reset the slot assignment crossing releases its core side after 3
       clk_core edges and its pixel side after 3 pixel clock edges, and the watchdog's first
       assignment can be taken in that gap; with the pixel clock stopped it waits in the hold
       register and reaches the capture when the clock returns, for an older frame (the
       capture's handling of that word is reasoning, not a run). Older than 3bfc1a5.
     - Give the handshake its destination's alive flag, synchronized into the source, and gate
       ``src_ready_o`` and the request with it, as ``cdc_fifo`` does. Done:
       ``u_sync_dst_alive``; the crossing check takes it as an alive flag (limit T_dst).
     - Probe of the review on 3bfc1a5 (random clocks, 4,000 resets over 20 seeds): 1,803
       transfers accepted while the destination side was in reset, all delivered; the fix is
       checked by the memory system testbench and the top-level scenarios (commit message of
       the fix), not by that probe.
   * - DR-33
     - low
     - No record named the run that motivated 3bfc1a5 (the one-lane build of 442c7b0 at 88.78
       and 108.58 MHz) or the nine-LUT decode cited in ``cdc_fifo``'s header, and no routed
       build after the change was recorded.
     - Add the run record and route the one-lane build after the change. Done: record
       Diagnostic place and route, one lane, section Runs of 442c7b0 and 3bfc1a5 (3bfc1a5, seed
       1: clk_core 121.73, clk_sdr 141.40 MHz, hold and 163 crossing checks met).
     - ``make diag-pack``, ``diag-timing``, ``diag-crossings`` on 3bfc1a5, seed 1.
   * - DR-34
     - low
     - The new timing of the watchdog has no test: the memory system testbench checks that a
       rejoin falls within one trigger period, and nothing checks that drop and rejoin come one
       cycle after the end event that causes them, or the timeout rule of DR-29.
     - Add a directed check that ``camera_drop_o`` and ``camera_rejoin_o`` come exactly one
       cycle after the causing ``end_valid_o``, or an old-against-new comparison of the
       watchdog as the review's probe did. Done: the memory system testbench checks every
       rejoin, and every drop for a fault other than a stopped clock, against the end event of
       the cycle before and its fault.
     - ``make -C tb/memory_system sim``: 13,347 passed, 0 failed (13 of them the new check);
       with the watchdog of 442c7b0 (drop and rejoin in the cycle of the end event) 13 failed.
       The timeout rule of DR-29 has no directed check. The review's probe (five seeds of
       1,000,000 cycles, timeouts off: send, end and stored outputs identical; dropped, drop,
       rejoin and fault the old ones one cycle later; a planted ``camera_enable_i`` in place of
       ``enable_q`` gave 759 failures) is not in the repository.
   * - DR-35
     - low
     - No check covered the writers' order (section Cameras, frame ring storage and SDRAM, Port
       arbiter; section Budgets, Arbitration: the fullest line FIFO first). With the order
       inverted in a copy (emptiest first) the memory-system testbench gave exactly the
       figures of the unmodified design (13,347 passed, 442.5 MB/s, 7,515 fetch requests). The
       change itself is sound: the order is formed from one set of registered urgencies, so it
       is strict; the pick sees levels two cycles old, less than one word at 6 Mwords/s; the
       urgency is the level in steps of 16 words, so the order can differ from the exact levels
       only between FIFOs less than 17 words apart.
     - Check every writer acceptance: the granted writer's level at least that of every other
       requesting writer less 17 words. Done in the memory-system testbench. Its earlier
       traffic had writers request with a whole line present and 160 clocks of blanking, so
       contested writers showed equal levels; a closing phase now runs eight frames with lines
       back to back, pixel clocks at -176/+112/+160/-80 ppm and staggered frame starts while
       the builders saturate the reads, and requires at least 60 contested pairs 16 or more
       words apart. Closed. The margin is small: an inverted order shows 18 to 22 words
       against the 17-word limit, and the correct design reached 15 words in trial patterns.
     - Review probe (closed loop, 2 x 480-line frames, lines back to back, cameras at
       -180/+120/+200/-60 ppm, 3,840 writer acceptances): largest shortfall 13 words on
       12172c6 and on 1ddb85f; inverted order 21 words, failing the 17-word limit. Memory-system
       testbench with the check (2c9c8c5): 13,348 passed, 0 failed, largest shortfall 0;
       inverted copy the same. With the closing phase (``make -C tb/memory_system sim``,
       RTL of be72735): 28,476 passed, 0 failed; phase 2,048 writer acceptances, 983 contested
       pairs, 126 of them 16 words apart or more, largest shortfall 10 words; with the order
       inverted in a copy of the arbiter (``RTL_OVERRIDE``): 28,475 passed, 5 failed, 117
       acceptances more than 17 words short, largest 21 words.
   * - DR-36
     - low
     - The specification did not derive the camera line FIFO depth against the writer's worst
       wait, so 12172c6 had no written bound. Worst case (four cameras triggered together,
       lines back to back, the writer last in the order): one accepted 160-word write (167
       cycles), two refreshes (26), three writer bursts (501) and the offer stages (3), about
       697 clk_sdr cycles; 31 words arrive meanwhile, the FIFO peaks near 192 of 512 words, and
       a line start is refused only above 352, about two line times away. The levels two cycles
       old do not enter the bound.
     - Write the derivation as a calculation. Done: section Budgets, Arbitration.
     - Review probe (as DR-35), 12172c6 and 1ddb85f alike: worst wait 657 cycles, highest
       level 188 words, no overflow, every frame committed, at camera skews of 3, 7.5, 40 and
       1,000 ns; emptiest first 676 cycles, 188 words; with the FIFO cut to 300 words the probe's
       overflow check fails (480 overflows a camera). Full frames at real blanking were not run
       in the project's testbenches.
   * - DR-37
     - low
     - Section SDRAM controller and the controller's comment said the SDRAM samples the bank
       with ACTIVE, READ, WRITE and PRECHARGE only. With LOAD MODE the bank bits are reserved
       and must be 0 (on parts with an extended mode register they select it), and PRECHARGE
       samples the bank only with A10 low. The design drives bank 0 and A11 to A7 low with LOAD
       MODE, but the SDRAM model checked only the CAS latency and the burst type there. The
       comment also said that the model checks every sampled address and bank against the
       burst; it checks them through the data and the bank timing.
     - Reword the section and the comment; make the model fail a LOAD MODE with a bank bit or a
       reserved bit set. Done (comment only in the RTL, no logic change).
     - Data-sheet command truth tables. Review lockstep probe (new controller against that of
       12172c6; INIT_CYCLES / REFRESH_CYCLES from 1/1 to 13,400/1,000, 200,000 to 1,000,000
       cycles, 132 resets in a data phase): 0 mismatches in commands, sampled addresses and
       banks and zero flags; four planted bugs caught. Memory-system testbench with the bank
       register loaded with 1 in the initialization: 13,348 passed, 2 failed (the two LOAD
       MODE commands).
   * - DR-38
     - low
     - The figures of section Cameras, frame ring storage and SDRAM predated 12172c6 and
       2c9c8c5: the one-lane build's worst clk_sdr path was still the writer pick, no routed
       run of 2c9c8c5 was recorded, and the new zero-flag check had no recorded failing run.
     - Record the runs of 2c9c8c5. Done: section Resources and timing (one-lane build of
       2c9c8c5: 148.43 MHz, no controller path among the worst) and section Verification
       (zero-flag check failing on a planted bug). The out-of-context figures of the memory
       system and the bandwidth table are of earlier revisions and were not run again.
     - ``make -C tb/memory_system sim`` on 2c9c8c5: 13,347 passed, 0 failed, 442.5 MB/s, bus
       busy 95.86 %, 7,515 fetch requests; with the tRAS zero flag set one count early, to 3 ms:
       58 passed, 386,256 failed.
   * - DR-39
     - low
     - Stripe builder (2c9c8c5): no fault found. The registered last-row compare is read only
       through the row decision, which needs the live components valid; the request row and
       the run change only where that flag is cleared, so the compare is that of the present
       row whenever it is read. The row limit is still compared live. Section Lane scheduling,
       builders and normalizer, Stripe builders describes it as built.
     - None.
     - Stripe builder testbench 10,663 passed, lane testbench 230 passed; review lockstep
       against the builder of 12172c6, 3 x 400 runs with stops and rising row limits: 0
       mismatches in about 330,000 cycles; with ``<`` planted for ``<=`` in the compare,
       99,973 mismatches.

Release 2 change
----------------

The release 2 change (second descriptors, the specification's section Second descriptors, and
the lane changes of section Budgets, Latency) was reviewed before its design work by a reviewer
who had no part in it and who worked from the requirements, the plan of the change and the
specification of the release 1 image. The figures of the failing cases are the review's own,
worked from the specification's formulas and the RTL's register widths; none is a measurement.
The fix column says what the change does and, where it is done, the commit; the last column
names the test or run that is to show it, and says where it does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 6 7 34 33 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R2-1
     - high
     - A keypoint at ``y16 = 3840``, scale code 179, first angle 0 degrees (first cell row 204)
       and second angle 60 degrees (first cell row 192). Admitting the pair at the first job's
       row 204 lets the stripe move past rows 192 to 203 before the second job's top cells are
       sampled: those cells read rows already overwritten, and the record carries wrong bytes
       with status OK. Seconds a quarter turn away have equal first rows, so layouts built that
       way never show it.
     - The pair is listed and admitted together at the smaller of the two first rows (section
       Second descriptors, Function). Modelled in the schedule model; RTL not built.
     - Lane vectors with a second job 60 degrees from a first at 0 degrees (``model.vectors``
       option, to be run on the release 2 lane); a top-level layout with such pairs (not yet
       written).
   * - R2-2
     - high
     - 256 slots, 800 keypoints on row 240 at 45 degrees, a D stage that waits for a slot:
       1,024 open cells with top row 220 overflow the D stage's 10-bit top-row count, which
       reads 0, so the stripe passes row 220 with cells still queued and overwrites rows 220 to
       229.
     - Every counter and pointer sized for 192 slots is derived from the slot count (11 bits at
       256); the list of widths and their derivation is in section Budgets, Latency. RTL not
       built.
     - 480-line lane runs of the one line and the point cluster at the release 2 slot count
       (not yet written).
   * - R2-3
     - high
     - First job at 45 degrees and second at 105 degrees on row 240: the second record leaves
       first and marks the list entry answered; a lane soft reset or SDRAM reset before the first
       record then skips the entry in the abort scan, so the entry never gets a record, and
       LIST_DONE loses the new counts.
     - Only a first record marks its entry; the dispatcher counts second records itself and takes
       the capped count from the lane at the end of the O stage (section Second descriptors).
       RTL not built.
     - Top-level resets scenario with second jobs in flight and a reset between a second record
       and its first (not yet written).
   * - R2-4
     - high
     - The lane changes chosen at the controller's measured read rate (share 1.61 to 1.68): the
       best set modelled, with a 90-cycle normalizer, gives the one line at 45 degrees 13.92 ms
       there, 0.08 ms to spare rather than 0.5, and 15.19 ms at the budget's read rate.
     - The bar is the real top with the real controller, the sensors' line timing and the SDRAM
       model's data-sheet timing, with 0.5 ms to spare; the schedule model at the budget's rate
       (share 1.0, writers at the pixel clock) is reported for every layout beside it, and each
       layout where it misses is listed with its figure and cause.
     - Top-level runs of every review layout with release 2 jobs (not yet built);
       ``python3 -m model.test_latency`` with the release 2 layouts, misses at share 1.0 in the
       known misses.
   * - R2-5
     - high
     - 70,600 cells leave 494 below 85 %. The builders' row buffers in distributed RAM cost 720
       to 1,080 cells each (not the 600 once estimated), later sweeps over deferred jobs need a
       second component former (about 875 cells a lane) and lane-aware arbitration about 100. A
       trial at 91.5 % missed clk_core by 12 % and three seeds did not route.
     - The row buffers stay in block RAM. 256 slots come from a 54-bit cell word (four 12-bit
       mantissas and a shared shift) in the same 12 DP16KD a lane, checked by the quality run;
       each lane change is costed out of context and in a trial fit of the product before its
       RTL is written.
     - Trial fit record and the fit of the release 2 image against 85 % (not yet run).
   * - R2-6
     - low
     - All 800 entries qualify: 80 sent (7 bits) and 720 capped (10 bits) do not fit LIST_DONE's
       free bits.
     - LIST_DONE gains a third word with both counts in 16-bit fields (section Second
       descriptors, Records and counts).
     - Host-link testbench and a top-level check of LIST_DONE with more than 80 qualifying (not
       yet written).
   * - R2-7
     - low
     - The plan gave the host link's outbound rate as about 91 MB/s (it is 92.4 MB/s) and the
       SDRAM as far under budget, while the spread layout's latency window already runs near
       372 MB/s.
     - Figures corrected in section Budgets; the rate run reports the traffic of the worst
       latency window beside the averages.
     - Rate run (whole-frame layout; release 2 rate run not yet run).

The lane design chosen from the schedule model (section Budgets, Release 2 lane, and the models'
second descriptors) then had one fresh review by a reviewer who had no part in it, working from
the requirements, the specification and the change, who ran the schedule model and the bit-exact
model on cases of its own (probes not in the repository). Its findings are below. Where the fix
column names a model or specification change, that change is made; the RTL of the release 2
lane is not written, so every RTL test named is still to be written.

.. list-table::
   :header-rows: 1
   :widths: 6 7 34 33 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RV2-1
     - high
     - Fit: 70,600 cells and the chosen levers' estimated 2,070 give 72,670, 86.9 % of the
       device, against 71,094 at 85 %. Figures charged to units below their budget line are not
       free device space, since 70,600 is the product as built.
     - The levers were costed in a trial fit before their RTL: 74,283 cells (88.8 %) and 208 of
       208 DP16KD, the second component former 1,678 cells and the function 1,250. The lever set
       was chosen again with each set's cost beside its bound: later sweeps over the deferred
       windows' column boxes replace the second component former (about 670 cells for the
       levers, estimated). The function's cost remains, so the fit is still open.
     - Trial fit record (``runs/fit/trial_release2.rst``); fit of the release 2 image against
       85 % (not yet run)
   * - RV2-2
     - high
     - The function itself was not costed. The keypoint store word (27 bits) fills its three
       2K x 9 DP16KD; the second angle and flag make 44 bits and five DP16KD a lane (208 of
       208), or a bit and an 80-entry angle table four (206 of 208). The slot word has no
       second-job bit, so a second job's slot expanded again would recompute its cells at the
       first angle. Cap counter, counts, LIST_DONE's third word and two registers are missing
       from the costs.
     - Added to the cost rows of the trial fit; the slot word gains the second-job bit.
     - Synthesis of the cell scheduler with the second angle; a lane run with second jobs
       expanded more than once (not yet written)
   * - RV2-3
     - high
     - Unclamped O buckets used everywhere hang the O stage: the bucket row is also the issue
       test (against a rows-done count of at most 480) and the window's last row, so a keypoint
       at ``y16 = 7,679``, scale code 180 (bucket 499) is never issued and the D stage waits
       on its flag forever, on every keypoint of the corner layout.
     - The unclamped row is the bucket index only; the issue test and the window keep the
       clamped row (model and section Budgets, Release 2 lane).
     - 480-line lane run of the corner layout with a keypoint at ``y16 = 7,679``, scale code
       180 (not yet written)
   * - RV2-4
     - medium
     - The chosen lane misses its own 13.37 ms bar with the 80 seconds on the bottom line:
       four lines at uniform angles, seconds a quarter turn from the line at row 420, 13.374 ms
       at share 1.61 (13.395 ms on two other angle seeds) and 14.94 ms at share 1.0; with
       exactly 80 qualifying, 14.65 ms (uniform) and 14.36 ms (45 degrees) at share 1.0. The
       three second-job sets all put the 80 seconds at the top of the frame.
     - The bottom-line and exactly-80 sets join the release 2 model runs and the lever choice.
     - ``python3 -m model.test_latency --part release2`` and ``--part release2_budget``
   * - RV2-5
     - medium
     - The listed miss at the budget's read rate can be removed by a lever: the chosen lane with
       256 slots passes every quarter and mixed case at share 1.0 (worst 13.34 ms), four lines
       12.51 ms and the bottom-line case 12.73 ms.
     - Weighed in the second round: 256 slots remove every miss at share 1.0 (worst 13.92 ms)
       for about 600 more cells (estimate); not taken while the fit is open, so the misses at
       the budget's rate stay listed (``latency_r2_budget``).
     - ``--part release2_budget`` with the chosen slot count
   * - RV2-6
     - medium
     - The quality run now includes second descriptors and exits 1 on their nearest-neighbour
       agreement (94.81 % against 95 %), so ``make full`` fails on a miss that neither the known
       misses nor the README listed.
     - ``make full`` runs the release 1 quality run (must pass) and the release 2 run, whose
       miss is listed (``FULL_KNOWN_MISSES`` in the Makefile, README known misses).
     - ``make full``
   * - RV2-7
     - low
     - A LIST_DONE of three words with SECONDARY_ENABLE clear is not what a release 1 host
       reads: the header has no length, so word 2 reads as a header of type 0. The budget kept
       8 B for LIST_DONE in release 2, and word 0's maximum was given as 1,600 (it is 880).
     - The third word is sent only for a list taken with the bit set; figures corrected
       (section Second descriptors, section Budgets, Host link).
     - Host-link testbench, LIST_DONE with the bit clear and set (not yet written)
   * - RV2-8
     - low
     - One SECONDARY_ENABLE wire into the lane cannot serve a lane holding list A (taken with
       the bit set) in its D stage and list B (taken with it clear) in its O stage.
     - The bit is stored with the list in the list buffer and carried in the lane job (section
       Second descriptors, Enable).
     - Top-level short scenario with a write between two list headers (not yet written)
   * - RV2-9
     - low
     - The capped count after a reset during the O stage had no holder: the lane's count is
       cleared by its reset, and the dispatcher took it only at the O stage's end.
     - The dispatcher keeps a copy of the lane's running count and counts second records from
       the flags byte (section Second descriptors, Records and counts).
     - Top-level resets scenario, a reset during the O stage with second jobs (not yet written)
   * - RV2-10
     - low
     - The reserved-slot count was costed at 9 bits, but the model's count reaches 880 (one line
       and point cluster, sixty, share 1.61) and 720 (corner); its decrement when a list is left
       whole was not specified.
     - 10 bits and a stated decrement, in the model and section Budgets, Release 2 lane.
     - Model assertion on the largest count; lane run of the one line with first angles at 0
       degrees (not yet written)
   * - RV2-11
     - low
     - The model charged nothing to defer a job, though building only the deferred jobs'
       windows means each left keypoint's rectangle must reach a component former (at least 7
       cycles and a keypoint load), about 0.2 ms on sparse plus dense against 0.34 ms of
       margin; a pair's admission was charged once.
     - The deferral walk and the pair's second admission are charged in the model.
     - ``--part release2``; lane testbench cycle count (not yet written)
