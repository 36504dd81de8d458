# eichstatt-surf: four-camera SURF orientation and descriptor engine

Production image of a SURF orientation and descriptor engine for an AR headset's tracking
module, on an LFE5U-85F, speed grade 8, CABGA381. Four 640 x 480 cameras at 60 frames a second
are stored in a six-frame SDRAM ring per camera and streamed to the host over a 32-bit USB FIFO
bridge. For up to 800 host keypoints a camera and frame the engine returns the dominant
orientation and a 64-byte descriptor, 192,000 a second on a 110 MHz core, the last record of a
list within 14 ms of its end.

The specification is `doc/specification.rst` (its section Floorplan describes the place-and-route
regions), with the interface specification in `doc/interface.rst`, the design review table in
`doc/design_review.rst`, the pin plan in `doc/pin_plan.rst` and `constraints/surf_top.lpf`, and
the I/O timing budget in `doc/io_budget.rst`.

## Build and test

The test command, which `.ci/run` calls, runs every check of `flow/checks.txt` side by side and
compares the failures with `tests/known_misses.txt`:

```sh
make test
```

It needs yosys (with read_slang), nextpnr-ecp5, ecppack, Verilator 5.046, Icarus 13, GNU make,
g++ and Python 3.11 with NumPy. It passes only if every failing check is a listed known miss.
Each check's log is in `build/checks/`. Single checks:

| Command | What it does |
|---|---|
| `make lint` | Verilator `-Wall` and yosys read_slang on the whole top |
| `python3 -m model.run_tests` | model self-tests, window enumeration, short quality run |
| `python3 -m model.quality [--no-secondary]` | quality run, bit-exact against float, first and second descriptors counted apart (`--no-secondary`: release 1) |
| `python3 -m model.test_latency --part P` | latency of every review layout in the schedule model: `main`, `built` (the lane of release 1), `release2` (the release 2 lane at the controller's read rate) and `release2_budget` (at the budget's) |
| `python3 flow/check_pins.py constraints/surf_top.lpf` | pin plan against the package data |
| `bash tb/d_datapath/run.sh`, `bash tb/o_datapath/run.sh`, `bash tb/normalizer/run.sh` | unit testbenches against bit-exact vectors |
| `bash tb/lane/run.sh` | lane testbench: scheduler, builders, partial store and normalizer with both datapaths |
| `make -C tb/memory_system sim`, `bash tb/host_link/run.sh`, `make -C tb/ring_manager sim`, `bash tb/i2c/run.sh`, `bash tb/cdc_packet_fifo/run.sh` | unit testbenches of the memory system (read capture checked word by word at the built phase, at the I/O budget's tOH and tAC corners), host link (a bridge-side reset swept over 36 clk_core phases), ring manager, sensor I2C master and the pixel FIFOs' packet FIFO; `python3 tb/host_link/mutants.py`, `python3 tb/i2c/mutants.py`, `make -C tb/ring_manager mutants`, `make -C tb/memory_system mutants`, `python3 tb/cdc_packet_fifo/mutants.py` plant faults in copies of each |
| `python3 tb/top/run_top.py --scenario S` | top-level testbench of the real top with drifting pixel and bridge clocks; S is `short` (`--sdram-corner toh` or `tac` for the SDRAM data-out corners), `resets`, `reset_lines` (SDRAM resets in mid-frame, camera resets while a line waits in its pixel FIFO), `dead_clock` (a camera's clock dead from power-up), `faults`, `replay_reset`, `replay_cut` (an SDRAM reset between two replayed lines), `replay_burst`, `replay_flood64`, `host_rules` (640 x 64), `full`, `replay_flood` (lists behind more REPLAYs than the queue holds), a review layout (`spread`, `band`, `cluster`, `right_edge`, `corner`, `sparse_dense`, `sparse_tiling`, `lines`), `lines45`, `one_line45`, or `rate` (ten frames at 60 fps with every row of every frame read by both passes, about 65 minutes); `bash tb/i2c/run_top.sh` runs an I2C transfer at the pins of the real top |
| `make synth`, `make fit`, `make control-sets` | synthesis of the product, its fit after packing, and its flip-flops by clock, set/reset net and mode (`flow/control_sets.py`) |
| `make pack SEED=n`, `make timing SEED=n`, `make crossings SEED=n`, `make placement SEED=n` | place, route and pack the product with the floorplan (`flow/floorplan.py`), check its clocks and hold, the routed delay of every crossing, draw its placement and regions (outside CI; `PRODUCT_ROUTER` picks the router) |
| `make diag-pack SEED=n`, `make diag-timing SEED=n`, `make diag-crossings SEED=n` | place, route and pack the one-lane diagnostic build with the floorplan, check its clocks and hold, and the routed delay of every crossing (outside CI, about 30 minutes) |
| `make full` | every full-size run (the release run): the product placed, routed and packed on four seeds and the one-lane build, started first; beside them the quality run, every top-level scenario at 640 x 480 and the rate run, the datapaths out of context, the four-state run and the coverage run; each seed's clock, hold and crossing checks and placement picture follow its own pack (`make seed-result SEED=n`); a place and route still running after `PNR_TIME_LIMIT` (18,000 s) is stopped and its seed reported as `route fail`; the simulation chains run at low priority (`SIM_NICE`); logs in `build/full`. Its exit status is the release criterion over the seeds (`flow/release_verdict.py`: the committed seed and one other met, every seed reported) and every other part passing, apart from the parts listed in `FULL_KNOWN_MISSES`; `make seed-results` gives the seeds' steps and verdict of a product routed outside `full` |
| `make netlist`, `make netlist-plant` | the short scenario on the synthesized product netlist with the ECP5 cell models of yosys (outside CI, about two hours); the planted LUT fault must fail |
| `make coverage`, `make xprop` | line coverage of `rtl/` by the testbenches; four-state run of the real top in Icarus (both outside CI, in `make full`) |
| `python3 flow/long_nets.py REPORT` | the late register inputs of a routed run, grouped by the units their last net joins |
| `python3 flow/congestion_report.py PLACED PREFIX N` | router2's heat maps of iteration N (`--router2-heatmap PREFIX`) and the placed design's wire length attributed to units and net groups |
| `python3 flow/plant_faults.py run` | faults of `tests/faults/table.json` planted in copies of the tree; fails unless the project's checks catch each |
| `python3 flow/unit_resources.py TOP...` | LUT4, carry, LUT RAM, flip-flops, EBR and multipliers of every unit, hierarchical synthesis |
| `make model` | Murphi models of the frame ring (outside CI, rumur) |
| `bash tests/cases/equiv/run.sh` | sequential equivalence (yosys) of the frame writer with its line FIFO entry encoding and of the ring manager against the decode forms they replace; a mutant of each must fail |

`build/` may be a link to a folder under `/var/cache`; each flow stage reruns only when the
content of its inputs changes (`flow/stage.py`).

## Release 1.1

Release 1.1 is release 1 with the fixes made after release 1.0 (d37da35). **Release 1.1 is declared
on commit 3973459.** Its release run is `make full` in a clean clone of 3973459 with an empty build
folder (record `runs/release_1.1`, section Release run of 3973459), started 2026-12-25 at 14:18. The
RTL, constraints and floorplan are those of e99cdea, whose release run (same record) met every clock
on seeds 1 to 3 but ended with its session while seed 4 was still routing; 3973459 adds the
place-and-route time limit that lets the release run end (`PNR_TIME_LIMIT`, 18,000 s, section
Hand-off, Release criterion), runs each seed's steps as soon as its pack ends, and writes the seeds'
result files without the steps' make output, which would have left every routed seed unreported.
Synthesis gave a netlist identical byte for byte to e99cdea's, so the routed designs repeat that
run's. The commits after 3973459 add top-level tests (a replay cut by an SDRAM reset between two
lines, `replay_cut`; the live line wait measured in the 640 x 64 scenarios), change documents and
records, and list the new check in `flow/checks.txt` (`git diff 3973459 -- rtl constraints Makefile
flow/*.py flow/device_prims.sv` is empty).

Its release run ended with the release criterion met (`flow/release_verdict.py`): the product meets
every clock, hold included, with every crossing bounded, its placement checks passed and its
bitstream packed, on the committed seed (1) and on seeds 2 and 3, with no allow-fail option; seed 4
stopped at the time limit (router1, 15,030 arcs left after 17,014 s), reported as route fail. Every
other part of the run passed, apart from the known miss `quality_r2`.

| Sign-off check | Result | Met | Commit, run |
|---|---|---|---|
| CI: lint, self-checking top-level testbench of the real top on short frames with stalls, errors, resets, dead and held pixel clocks and drifting clocks, unit testbenches with planted faults, synthesis and pack of the whole design | 51 passed and the known misses `latency_built` and `latency_r2_budget` (53 checks, 8 jobs) in 23.7 minutes, `.ci/run` with an empty HOME in a clean clone at `nice -n 10` beside the release run; critical path top_short_toh, ring, lane, packet. The CI of 3973459 beside the release run's first hour (load up to 30) failed top_rules on its 1,500 s simulation time-out (1,684 s); the same scenario alone then passed, 10,928 checks in 861 s | yes (above the 20-minute aim) | 7ba288e |
| Faults planted by CI (at least three, one in constraints or flow) | 6 of 6 caught (4 RTL rows, 2 pin-plan rows) | yes | CI of 7ba288e (`faults`) |
| Full-length rates in Verilator | ten frames, four cameras at 60 fps, 800 keypoints a camera and frame, every row read by both passes: 96,401 checks, 0 failed, every record exact; 192,015 descriptors/s; 18.434 Mpixel/s a camera; SDRAM at the arbiter writes 73.74, reads 147.46, total 221.20 MB/s (budget 372); worst latency window 248.30 MB/s; host link out 90.78 MB/s; worst latency 9.977 ms | yes | 3973459, release run, `runs/release_1.1` |
| Latency at full size, every review layout, real top, drifting clocks | worst 12.70 ms (corner); full 9.91, spread 9.95, band 10.09, point cluster 10.66, right edge 9.80, sparse plus dense 12.06, full-width tiling 12.12, four lines 12.39, four lines at 45 degrees 12.48, one line at 45 degrees 11.69 ms; replay_flood 9.97 ms; every record exact (12,515 to 20,266 checks a scenario, 0 failed) | yes (14 ms) | 3973459, release run |
| Faults, resets, replays and interface rules at the real top (640 x 64) | faults 5,582, resets 7,784, replay_reset 3,032, replay_burst 1,856, short 3,524 checks, 0 failed (release run); in CI of 7ba288e, with the live line wait checked: host_rules, reset_lines, dead_clock, replay_reset (now with SDRAM resets inside a replayed line and with the bus running), replay_cut, replay_flood64, short at the tOH and tAC corners, 0 failed | yes | 3973459, release run; CI of 7ba288e |
| nextpnr meets every clock, hold too, on the committed seed and one of three others, no allow-fail; every seed reported | seed 1 (committed), router1 10,108 s: clk_core 114.56, clk_sdr 149.97, clk_ft 123.15 MHz; seed 2, router1 7,235 s: clk_core 120.69, clk_sdr 143.99, clk_ft 128.35 MHz; seed 3, router1 14,190 s: clk_core 112.07, clk_sdr 135.06 (0.10 ns of slack), clk_ft 118.50 MHz; each: pixel clocks met, no hold violation, 36 placement checks, packed; routed designs and bitstreams identical byte for byte to those of the run of e99cdea. Seed 4: stopped at the place-and-route time limit (18,000 s; router1 had 15,030 arcs left after 17,014 s), reported as `route fail` | **yes**: committed seed and seeds 2 and 3 met; seed 4 reported (missed: not routed within the limit) | 3973459, release run, `runs/product_pnr` (section Release 1.1: 3973459) |
| Every port has its pin and I/O standard | 156 pins, 2,364 checks; 17 bad cases each caught; pin plan unchanged (`git diff ec000db -- constraints/surf_top.lpf` is empty) | yes | CI of 7ba288e, `flow/check_pins.py` |
| Every clock crossing listed, synchronized and bounded in routed delays | crossings table in section Clocks (the PLL lock crossing added); product of 3973459, seeds 1 to 3: 229 passed, 0 failed each (the PLL locks reach only `u_sync_pll_lock`'s first stages; the pixel FIFOs' Gray counts 0.57 ns of spread or less); seed 4 not routed; one-lane build 215 passed, 0 failed | yes | 3973459, release run (`make crossings`, `make diag-crossings`) |
| Each external interface has a timing budget, assumed figures marked | SDRAM closes by calculation; FT601 bridge and sensor figures assumed and marked | yes | document I/O timing budget |
| Line coverage of the RTL by the testbenches | 93.02 % (2,187 of 2,351 lines), points 94.9 % | yes (90 %) | 3973459, release run |
| Smoke test on the synthesized netlist | 3,543 passed, 0 failed (short scenario, 3,041 s), trace and summary identical byte for byte to the release run's RTL run of `short`; planted LUT fault 3,456 passed, 90 failed, as it must | yes | 3973459, `make netlist`, `make netlist-plant` in the release run's checkout |
| Short four-state run (Icarus): no unknown control output after reset | 1,047 passed, 0 failed on 510 probes; a planted X in the SDRAM controller's state is reported | yes | 3973459, release run |
| The bitstream packs | product of 3973459, seeds 1 (committed), 2 and 3: packed after meeting every clock (not committed); seed 4 not routed; one-lane build packed | yes | 3973459, release run |
| One-lane diagnostic build | seed 1: clk_core 120.09, clk_sdr 145.26, clk_ft 132.75 MHz, router1 394 s, packed; crossings 215 passed, 0 failed | yes | 3973459, release run, `runs/diag_pnr` |
| Quality, bit-exact against float | orientation 99.22 % within 3 degrees, nearest-neighbour agreement 98.24 % | yes (98 %, 95 %) | 3973459, release run |
| Fit against the requirements' figures | 58,089 LUT4 (71,005 logic cells), 204 DP16KD, 96 multipliers against about 48,600 LUTs, 152 RAMs and 88 multipliers | **no** (known miss) | 3973459, `make fit` |
| Hand-off: pin and bank plan, clock and reset plan, floorplan | section Hand-off of the specification, document Pin plan, section Clocks, section Floorplan; no ECO or netlist patch is used | yes | 3973459 |

The changes since d37da35, each with its unit or scenario figure:

| Change after d37da35 | Figure | Commit, run |
|---|---|---|
| EVENTs leave in time order (events of one cycle in source order) through an order memory and a 64-entry event queue | host-link testbench 2,781 passed, 0 failed, with a stall spanning a camera's drop and rejoin while other cameras raise events; 40 of 40 mutants caught (the one restoring the old order fails 21 checks) | c341b0a to 5844bca, `bash tb/host_link/run.sh`, `python3 tb/host_link/mutants.py` |
| A REPLAY that finds the replay queue full is answered at once by EVENT REPLAY_BUSY (0x07) and holds nothing | full size, `replay_flood`: four cameras' lists (800 keypoints each) behind a burst of more REPLAYs than the queue holds, 20,266 passed, 0 failed, worst list 9.967 ms, every REPLAY answered by data or REPLAY_BUSY; `replay_flood64` (CI) 2,424 passed; with the old hold restored it fails 9 checks | 17e0b47 (full size), 5844bca; `python3 tb/top/run_top.py --scenario replay_flood` |
| Sensor I2C master, 100 and 400 kHz, registers 0x080 to 0x090 (section Sensor I2C master) | unit 304 passed, 0 failed (every I2C interval measured by the target model); 17 of 17 mutants caught; at the pins of the real top 309 passed; out of context 179.5, 181.4, 177.1 MHz; 336 logic cells | 8e9556f, `bash tb/i2c/run.sh`, `python3 tb/i2c/mutants.py`, `bash tb/i2c/run_top.sh` |
| Read capture simulated at the built phase of clk_sdr_rd with the SDRAM data out at tOH and at tAC, every word's capture edge and cycle checked | memory-system testbench 48,965 passed, 0 failed at each corner (least hold slack 0.883 ns, least setup 0.727 ns, the budget's 0.88 and 0.73); top `short` 3,524 passed at both corners; a model delay past either corner, the old 1.875 ns phase and a read latency of 7 each fail | 55abdfc, `make -C tb/memory_system sim`, `mutants` |
| Arbiter: each read-data FIFO's level and ready registered as a pair before the room sum (the down-count path that missed clk_sdr on seed 3 of d37da35) | memory system out of context clk_sdr 169.18 and 167.48 MHz against 148.41 and 156.27 before (aim 177) | 1585928, `make -C tb/memory_system ooc` |
| Rate run reads every row of every frame in both passes | writes 73.74, reads 147.46, total 221.20 MB/s at the arbiter (budget 372); worst latency window 248.30 MB/s; host link out 90.78 MB/s; 192,015 descriptors/s; worst latency 9.977 ms; 96,391 checks, every record exact | 52cae70 (RTL of d37da35), `--scenario rate`, `runs/rate` |
| Crossing check bounds every FIFO's data path through its memory and searches every synchronous input (block RAM, LUT RAM write ports, multipliers, I/O registers) | product of 2094d1d (RTL of d37da35), seed 1: 229 passed, 0 failed (176 under the earlier check), 120,183 inputs searched; one-lane build 215 passed, 0 failed; every new kind of fault fails in `crossing_cases` (38 cases) | 686ad53, `make crossings SEED=1`, `runs/product_pnr`, `runs/diag_pnr` |
| `make full` exits with the release criterion (committed seed and one other met, every seed reported) | seven cases, failing where the committed seed misses or a seed is not reported (`verdict_cases`, CI) | 7c01ee9 |
| `make full` ends: a place and route past `PNR_TIME_LIMIT` (18,000 s) is stopped, leaves no report and its seed is reported as `route fail`; each seed's steps run when its pack ends; the result files no longer take the steps' make output (which would have left every routed seed unreported) | verdict cases 15 passed (the two running `make seed-result` fail on the former loop); stage cases 10 passed (5 fail on the former `stage.py`) | 61e551e, 3973459 |
| An SDRAM reset during a replay, at the pins: inside a replayed line, with the bus running, and between two lines; the interface specification's row names the line under way (begun by the memory system, even with none of its words across the pins) as the one completed with zero words | replay_reset 3,499 passed (seed 1 of the test's commit; 5,073 with the line wait), replay_cut 1,863 passed; a gate filling with stale words fails 2 checks, doctored traces fail each new check | 684945a to 1a1d3a9, 74e38f3, `--scenario replay_reset`, `--scenario replay_cut` (CI) |
| The live line wait at the outbound arbiter measured for every live line (one pixel clock period and seven clk_ft cycles, 12 cycles at 24 MHz, for a line whose camera has no earlier line waiting) | short 4,207 passed; worst 101.67 ns (10.17 clk_ft cycles) over 673 lines; one extra register stage in the packet gate fails 673 checks | 7fb1871 to 21ca186, 7ba288e (CI) |
| Comparisons with constants in lookup tables instead of carry chains (packet gate, frame writer, D corner map's wrap, orientation sequencer), each proved sequentially equivalent with a mutant that fails | main packs into 71,026 of 83,640 logic cells (84.9 %) against 71,456 (85.4 %, over the limit) on e81e764 after the I2C master and the event queue; unit testbenches pass | 3964c9a to 5a82d95, `make fit`, `tests/cases/equiv/run.sh`, `runs/fit/savings.rst` |
| A camera whose pixel clock is dead when its reset releases is dropped with CLOCK_STOPPED: the clock check runs through the camera's reset, and a stopped clock closes assignments before a camera reset does | `dead_clock` (clock held low from power-up, then started; held again with a soft reset of the camera): 2,936 passed, 0 failed; on the RTL before, 2,923 passed, 12 failed (no CAMERA_DROPPED, STATUS 0x90F, `led_o[2]` low) | 380d644, `--scenario dead_clock` (CI) |
| An SDRAM-domain reset (or PLL B's lock lost) gives up only the storage of the frames being written; their live lines go on | `reset_lines`, resets 50, 200 and 400 us into a frame: every camera's 64 lines exact, LOST_LINES 0; before, 52 to 62 lines of each camera missing, uncounted | 380d644, `--scenario reset_lines` (CI) |
| Pixel FIFOs are packet FIFOs (`cdc_packet_fifo`): the reader sees a line only when all 162 words are in, and a camera reset drops only the packet being written | `reset_lines`, six camera resets 2 to 40 pixel clocks into line 16 with line 15 held in the pixel FIFO: lines 0 to 15 exact; before, line 15 zero-filled (from pixel 0 or 204). Unit testbench 2,851,740 passed, 0 failed (three sizes, two clock pairs, resets inside packets); 12 of 12 planted faults caught | 380d644, 4d6e78a, `bash tb/cdc_packet_fifo/run.sh` |
| The outbound FIFO's writer waits for the FIFO's own ready after a bridge-side reset | host-link testbench 3,070 passed, 0 failed with a bridge-side reset at 36 clk_core phases; before, 3,043 passed, 27 failed (a header lost at 14 phases, 5.625 to 8.875 ns); mutant restoring the old write caught (41 of 41) | 380d644, 8f03105, `bash tb/host_link/run.sh` |
| Both PLL LOCK outputs enter clk_core through `u_sync_pll_lock`; the crossing check treats LOCK as an asynchronous source | routed lock cases: a LOCK into a flip-flop, through a LUT, at a synchronous reset, at a LUT RAM write enable and through an inverter each fail; the synchronized case passes; `crossing_cases` 98 passed, 0 failed (110 with `--routed`, in CI) | 380d644, 78d993e, c315dc7 |

## Release 2 (second descriptors): not built

Release 2 gives a keypoint whose second-best orientation window reaches 80 % of the peak a
second descriptor, at most 80 a camera and frame. Its specification (section Second descriptors,
Algorithm step 12, LIST_DONE's third word, SECONDARY_ENABLE, SECONDS_OUT and SECONDS_CAPPED), the
float and bit-exact models, the quality run and the lane design from the schedule model are on
main; the design review carries R2-1 to R2-7 and the fresh review of the lane design, RV2-1 to
RV2-11. The RTL of release 2 is not written: the trial fit of the chosen lane does not fit.

| Item | Figure | Target | Met | Commit, run |
|---|---|---|---|---|
| First descriptors, bit-exact against float | 99.22 % within 3 degrees, 98.36 % nearest-neighbour agreement | 98 %, 95 % | yes | 98e4d8a, `python3 -m model.quality`, `runs/quality` |
| Second descriptors, bit-exact against float | 98.67 % of 1,430 within 3 degrees; nearest-neighbour agreement **94.81 %** of 2,234 (95.38 % without the cap: a turned frame's cap leaves a query's own second record out); 1,832 keypoints qualify in both models, 14 in one | 98 %, 95 % | orientation yes, agreement **no** | 98e4d8a, `runs/quality` |
| 54-bit cell word (four 12-bit mantissas, shared shift, truncated) | the same quality figures as 18-bit values | | yes | 8f2f8ab, `runs/quality` |
| Release 2 lane in the schedule model (second round, after the fresh review: 192 slots, later sweeps over the deferred windows' column boxes, lane-aware arbitration, unclamped O buckets, reserved slots), controller's read rate | every review layout and second-job set, the bottom-line and exactly-80 sets included, within the 13.37 ms bar (0.5 ms to spare and the model's error), worst 13.30 ms | 13.37 ms | yes (model, 0.07 ms to spare) | 9490ad6, `--part release2` (407 passed), `runs/latency` |
| The same at the budget's read rate | four lines: 14.51, 14.46, 14.45, 14.39 and 14.21 ms on five sets (the build term, 2.40 to 2.48 ms); 256 slots would remove every miss (worst 13.92 ms, about 600 more cells, estimate) | 14 ms | **no** (model; known miss `latency_r2_budget`) | 9490ad6, `--part release2_budget` |
| Trial fit of the first-round lane (prototype RTL of the five levers and the function, never merged, not simulated) | 74,283 of 83,640 logic cells (88.8 %), 3,189 over the limit; 208 of 208 DP16KD; a second component former for later sweeps +1,678 cells, the function +1,250 (store word 27 to 45 bits, 4 more DP16KD) | 85 % | **no** | 179a3bc (branch of the trial), `runs/fit/trial_release2.rst` |
| Cost of the second-round lane | about 670 cells for the levers (estimate, not synthesized) plus the function's 1,250 measured in the trial: above the 68 cells left below 85 % on main at 5a82d95. A netlist step that cuts carry ports no logic reads (`flow/carry_trim.py`, proved equivalent on its cases, not yet in the flow) gives 68,707 cells on e99cdea, which would leave about 430 cells with release 2 (estimate); placed and routed by hand on seed 1 it meets every clock (clk_core 116.41, clk_sdr 145.39, clk_ft 114.82 MHz, hold met, router1 7,516 s); its crossings and simulation were not run | 85 % | **no** (estimate) | 9490ad6, section Budgets, Release 2 lane; `runs/fit/savings.rst` |

## Release 1.0 candidate

Release 1.0 is **declared on commit d37da35**. Its release run (below) passed every full-size
scenario, the rate run, coverage, the four-state run and the one-lane build, and its product
meets every clock, hold included, on the committed seed (1) and on seed 2, each with a
bitstream, with no allow-fail option: the release criterion. All four seeds were reported:
seed 4 meets every clock too (packed), and seed 3 misses clk_sdr by 0.10 ns (131.58 MHz, the
arbiter's down count into a builder data FIFO's ready), the rest met. The
candidates before it missed: f6d693a met every clock on seed 4 and missed on the committed seed
(clk_core on the ring manager's query accept, clk_sdr on the line FIFO into the frame writer's
new kind decode); 213dac0 took out the first (its seed 1 met clk_core) and d37da35 the second.

The release run is `make full` in a clean clone of d37da35 with an empty build folder, started
2026-12-24 at 05:57 on the developers' machine (15 cores), beside the run of 213dac0 until 07:58.
Its record is `runs/release_1.0` (section Release run of d37da35), with the records named below.
The RTL of d37da35 is that of be72735 with three changes, each proved sequentially equivalent to
the form it replaces (`tests/cases/equiv/run.sh`, in CI) and each giving a top-level `short`
trace identical to the one before: the frame writer's registered kind flags (f6d693a), the ring
manager's registered camera match (213dac0) and the line FIFO's kind flags (d37da35). The commits
after d37da35 change records, this file and one mutant of the ring manager's testbench only
(`git diff d37da35 -- rtl constraints flow Makefile` is empty). Figures of earlier candidates
(84ec143, 2c9c8c5, be72735, f6d693a) are in their sections of `runs/release_1.0`.

| Sign-off check | Result | Met | Commit, run |
|---|---|---|---|
| CI: lint, self-checking top-level testbench of the real top on short frames with stalls, errors, resets and drifting clocks, unit testbenches, synthesis and pack of the whole design | 36 passed and the known miss `latency_built` (37 checks, 8 jobs) in 14.4 minutes, `.ci/run` with an empty HOME in a clean clone, beside the last two seeds of the release run; critical path host_rules. 72031b6 failed ring:mutants (a mutant edit left stale by 213dac0, rewritten in 9357728) | yes (about 20 minutes) | 9357728 |
| Faults planted by CI (at least three, one in constraints or flow) | 6 of 6 caught (4 RTL rows, 2 pin-plan rows) | yes | CI of 117c031 (`faults`), table of b2c4404 |
| Full-length rates in Verilator | ten frames, four cameras at 60 fps, 800 keypoints a camera and frame, 96,391 checks, 0 failed, every record exact: 192,015 descriptors/s; 18.434 Mpixel/s a camera; SDRAM at the arbiter writes 73.74, reads 72.00, total 145.74 MB/s (budget 372); host link out 90.77 MB/s; worst latency 12.68 ms | yes | d37da35, release run, `runs/release_1.0` |
| Latency at full size, every review layout, real top, drifting clocks | worst 12.70 ms (corner); full 9.91, spread 9.95, band 10.09, point cluster 10.66, right edge 9.80, sparse plus dense 12.06, full-width tiling 12.12, four lines 12.39, four lines at 45 degrees 12.48, one line at 45 degrees 11.69 ms; every record exact (12,515 to 13,211 checks a scenario, 0 failed) | yes (14 ms) | d37da35, release run, `runs/release_1.0` |
| Faults, resets, replays and interface rules at the real top (640 x 64) | faults 5,448, resets 7,417, replay_reset 3,032, replay_burst 1,856, short 3,524 checks, 0 failed (release run); host_rules 10,672 checks, 0 failed (CI) | yes | d37da35, release run; CI of 72031b6 |
| nextpnr meets every clock, hold too, on the committed seed and one of three others, no allow-fail | d37da35: seed 1 (committed) router1 1 h 26 min, clk_core 119.15, clk_sdr 138.08, clk_ft 111.40 MHz; seed 2 router1 2 h 4 min, clk_core 118.06, clk_sdr 141.08, clk_ft 107.17 MHz; both: pixel clocks met, no hold violation, 176 crossing checks passed, 36 placement checks, packed; seed 4 (router1 2 h 23 min) clk_core 113.78, clk_sdr 147.60, clk_ft 114.59 MHz, met, packed; seed 3 (2 h 25 min) clk_sdr 131.58 MHz, 0.10 ns short (arbiter down count into a builder data FIFO's ready), the rest met, hold met, 176 crossings. Before: f6d693a seed 4 met, seed 1 missed clk_core 102.40 and clk_sdr 129.00; 213dac0 seed 1 missed clk_sdr 127.75 | **yes** | d37da35, release run, `runs/product_pnr` (section Eleventh attempt) |
| Every port has its pin and I/O standard | 156 pins, 2,364 checks; 17 bad cases each caught | yes | CI of 117c031, `flow/check_pins.py` |
| Every clock crossing listed, synchronized and bounded in routed delays | crossings table in section Clocks; product of d37da35, seed 1: 176 passed, 0 failed (DQ write 1.24 to 1.42 ns, read 1.41 to 1.57 ns); one-lane build of d37da35: 172 passed, 0 failed | yes on the routed product | d37da35 (`make crossings`, `make diag-crossings`), `runs/product_pnr`, `runs/diag_pnr` |
| Each external interface has a timing budget, assumed figures marked | SDRAM closes by calculation; FT601 bridge and sensor figures assumed and marked | yes | document I/O timing budget |
| Line coverage of the RTL by the testbenches | 92.88 % (2,061 of 2,219 lines), points 94.8 % | yes (90 %) | d37da35, release run; `runs/coverage` (uncovered points read on earlier commits) |
| Smoke test on the synthesized netlist | d37da35: 3,543 passed, 0 failed (short scenario; build 2,915 s beside two release runs, 'act' check 0 of 54,820 variables), `trace.txt` and `summary.txt` identical byte for byte to the release run's RTL `short`; planted LUT fault: 3,456 passed, 90 failed, as it must | yes | d37da35, `make netlist`, `runs/netlist` |
| Short four-state run (Icarus): no unknown control output after reset | 1,037 passed, 0 failed; a planted X in the SDRAM controller's state is reported (92 checks fail) | yes | d37da35, release run |
| The bitstream packs | product of d37da35, seed 1 (committed): packed after meeting every clock (1,953,639 bytes, not committed); one-lane build packed | yes | d37da35, release run |
| Hand-off: pin and bank plan, clock and reset plan, floorplan | section Hand-off of the specification, document Pin plan, section Clocks, section Floorplan | yes | 06f1c05 |
| Interface specification, fully enough to verify from | `doc/interface.rst`, each rule with its test; rules without a test listed in its section 6.1 | yes, with listed gaps | 117c031 |

## Status

Each figure names the commit and the command or run record that produced it. Records of the
runs are in `runs/`. Figures of earlier commits stand where no later run replaced them.

| Item | Figure | Target | Met | Commit, run |
|---|---|---|---|---|
| Orientation, bit-exact against float | 99.22 % of 12,357 keypoints within 3 degrees | 98 % | yes | 94e7c05, `runs/quality` |
| Nearest-neighbour agreement | 98.24 % of 19,914 matches | 95 % | yes | 94e7c05, `runs/quality` |
| Window heights, bank mapping | orientation 42 rows, cell 39 rows at code 180; 9 distinct banks for every half size and position | fit the 44-row stripe | yes | 94e7c05, `runs/quality/enumerate_windows.txt` |
| Latency at full size, real top, drifting clocks | worst 12.70 ms (corner); sparse plus dense 12.06, full-width tiling 12.12, four lines 12.39, four lines at 45 degrees 12.48, one line at 45 degrees 11.69, point cluster 10.66, band 10.09, spread 9.95, full 9.91, right edge 9.80 ms; replay_flood 9.97 ms; every record matches the bit-exact model | 14 ms | yes | e99cdea, release run, `runs/release_1.1` |
| Latency before the exact-row listing | one line at 45 degrees 13.73 ms, four lines at 45 degrees 13.20 ms, point cluster 12.72 ms | 14 ms | yes, 0.27 ms margin | c47dc31 and 380e4ad |
| Rate run: four cameras at 60 fps, 800 keypoints a camera and frame, ten frames | 192,015 descriptors/s; 18.434 Mpixel/s a camera; SDRAM at the arbiter writes 73.74, reads 72.00, total 145.74 MB/s (review layouts read part of each frame; 147.5 MB/s of reads with frames reading every row, cb5baa7); host link out 90.77 MB/s; worst 12.68 ms; 96,391 checks, every record exact | 192,000/s, 14 ms, SDRAM budget 372 MB/s | yes | d37da35, release run, `runs/release_1.0`; `runs/rate` (cb5baa7, 9fda806) |
| Schedule model of the lane as built, against the real top | within -0.13 to +0.48 ms on every measured layout | 0.5 ms | yes | 549cab2, `python3 -m model.test_latency --part main` |
| Schedule model of the lane as built, every keypoint at 45 degrees, budget read rate | four lines 16.77 ms, one line 14.97 ms in release 1 (four lines 14.09 at the testbench's SDRAM rate) | 14 ms | **no** (model) | 549cab2, `python3 -m model.latency --built --terms`, known miss `latency_built` |
| Camera faults | stopped clock, short line and a frame that never ends each flagged within one frame; one FRAME_ABORTED per lost frame; other cameras at full rate (faults, 5,448 checks); a camera whose clock is dead from power-up or at its soft reset dropped with CLOCK_STOPPED 18.6 us after the reset and rejoined on its first clean frame (dead_clock, 2,936 checks) | one frame | yes | e99cdea, release run (`faults`); 664688c, CI (`dead_clock`) |
| Resets of each domain alone, in traffic | resets 7,753 checks, every record exact; FRAME_NA for frames stored before an SDRAM reset; reset_lines 8,418 checks: SDRAM resets in mid-frame keep every live line, camera resets keep the line waiting in the pixel FIFO | | yes | e99cdea, release run (`resets`); 664688c, CI (`reset_lines`) |
| Replays across an SDRAM reset, in a burst | replay_reset 3,032 checks (FRAME_NA for a replay held across the reset); replay_burst 1,856 checks (four cameras' REPLAYs in one burst, each replayed whole) | | yes | bfa8a57 and 6215092 |
| Interface rules at the real top | host_rules, 10,672 checks, 0 failed, 692 s: a trigger with no free slot (FRAME_DROPPED alone), a trigger in an SDRAM reset, a replay of a frame being written (FRAME_NA), PIXEL_ENABLE, TRIGGER_PERIOD and FRAME_TIMEOUT under way, pins in each reset and idle; a copy with four planted faults fails 13 checks | | yes, with the gaps of the interface specification's section 6.1 | 117c031, `python3 tb/top/run_top.py --scenario host_rules` |
| Frame ring protocol | 4 Murphi configurations, no error (2,177,764 states in the pipeline model, 291 s); 43 model variants as expected | | yes | model files of 62aea57 (unchanged since), `make model` |
| Pin plan | 156 pins, 2,364 checks; 17 bad cases each caught | 156 of 205 | yes | ec000db, `python3 flow/check_pins.py` |
| SDRAM I/O budget at 133.33 MHz | read setup 0.73 ns, hold 0.88 ns; write and command slack 1.05 ns or more | closes by calculation | yes (assumed figures marked) | `doc/io_budget.rst` |
| Fit of the two-lane product against the requirements' figures | 58,089 LUT4 in logic and carry chains (43,435 LUT4 and 7,327 CCU2C of two each), 1,369 LUT RAM cells, 71,005 of 83,640 logic cells after packing (84.9 %); 204 of 208 DP16KD (98.1 %); 96 of 156 multipliers (61.5 %); 53,229 flip-flops. The team's own limit for release 2's room, at most 85 % of the logic cells, is met | about 48,600 LUTs; 152 RAMs (73 %); 88 multipliers (56 %) | **no** (each above; known miss, below) | e99cdea, release run (synthesis and nextpnr utilization), `runs/release_1.1`; per unit `runs/fit/units_e81e764.txt` |
| D datapath out of context | 146.0, 157.0 and 143.0 MHz, seeds 1 to 3 | 146 MHz | seeds 1 and 2 yes; seed 3 **no** (3.0 MHz short) | e99cdea, release run, `python3 flow/ooc.py d_datapath` |
| O datapath out of context | 151.2, 166.1 and 165.4 MHz, seeds 1 to 3 | 146 MHz | yes | e99cdea, release run, `python3 flow/ooc.py o_datapath` |
| Cell scheduler out of context | 147.4 and 157.8 MHz, seeds 1 and 2 | 146 MHz | yes (1.4 MHz to spare) | 549cab2, `python3 flow/ooc.py cell_scheduler` |
| Stripe builder, normalizer, partial store out of context | 181.0, 158.4, 181.2 MHz, seed 1 | 146 MHz | yes | 09b9f61, `python3 flow/ooc.py UNIT` |
| Ring manager out of context | 182.98 MHz, seed 1, with the registered camera match (0b59157: 187.8 and 181.5) | 146 MHz | yes | 213dac0, `make -C tb/ring_manager ooc` |
| Host link out of context | clk_core 149.6 and 155.4 MHz, clk_ft 178.3 and 166.5 MHz | 146 and 133 MHz | yes | 43e7941 (on 9fda806), `bash tb/host_link/ooc.sh` |
| Memory system out of context | clk_sdr 152.79 and 150.49 MHz (f6d693a, frame writer kind flags); c7b72f7: 154.4 and 156.8; d37da35 not run alone | 133.33 MHz, aim 177 | 133.33 yes, aim no | f6d693a, `make -C tb/memory_system ooc` |
| Product placed, routed and packed | 3973459: seed 1 (committed), router1 10,108 s: clk_core 114.56, clk_sdr 149.97, clk_ft 123.15 MHz; seed 2, router1 7,235 s: clk_core 120.69, clk_sdr 143.99, clk_ft 128.35 MHz; seed 3, router1 14,190 s: clk_core 112.07, clk_sdr 135.06 (0.10 ns of slack), clk_ft 118.50 MHz; each: pixel clocks met, no hold violation, 36 placement checks, packed; routed designs and bitstreams identical byte for byte to those of the run of e99cdea; seed 4 stopped at the time limit (router1, 15,030 arcs left after 17,014 s), reported as route fail. d37da35 (release 1.0): seeds 1, 2 and 4 met, seed 3 missed clk_sdr by 0.10 ns | every clock, hold included, on the committed seed and one other, every seed reported | yes (seeds 1 to 3; seed 4 not routed within the time limit) | 3973459, release run, `runs/product_pnr` (section Release 1.1: 3973459) |
| Where the product's routing congestion sits | middle of each lane's region; D read crossbars' cells 1.88 overuse a cell (others 0.39 to 1.44), their nets 21.5 % of the overused wires; stripe rows, kept select copies and an AND-OR crossbar each raised the least overuse from 49,237 to 57,647 to 60,796 wires | | located | 84ec143 seed 2 and 66d84c9 seed 1, `flow/congestion_report.py`, `runs/product_pnr` |
| One-lane diagnostic build, placed and routed | 3973459 seed 1 (routed design identical to e99cdea's): clk_core 120.09, clk_sdr 145.26, clk_ft 132.75 MHz, no hold violation, packed; d37da35: 125.45 / 146.18 / 132.03 MHz | every clock | yes (one seed) | 3973459, release run, `runs/diag_pnr` |
| Crossings in routed delay, one-lane build | 215 passed, 0 failed | section Clocks, Crossing limits | yes | 3973459, release run (`make diag-crossings`) |
| Faults planted by CI in copies of the design and flow | 6 of 6 caught (4 RTL rows, 2 pin-plan rows) | every row | yes | CI of 117c031, table of b2c4404, `python3 flow/plant_faults.py run` |
| CI time | 23.7 minutes (53 checks, 8 jobs; 51 passed and the known misses `latency_built` and `latency_r2_budget`), `.ci/run` with an empty HOME in a clean clone of 7ba288e at `nice -n 10` beside the release run's routing; critical path top_short_toh, ring, lane, packet | about 20 minutes | **no** (23.7) | 7ba288e, `.ci/run` |
| Line coverage of `rtl/` by the testbenches | 93.02 % (2,187 of 2,351 lines, points 94.9 %); uncovered points read by kind on earlier commits (95eaa9d, 97db6a7) | 90 % | yes | 3973459, release run, `make coverage` |
| Four-state run of the real top (Icarus, yosys-written Verilog of the RTL) | 1,047 passed, 0 failed on 510 probes: no output pin, pad enable or valid, ready or state flip-flop unknown after its domain's reset; one payload bit waived with its reason; a planted X in the SDRAM controller's state is reported | no X | yes | 3973459, release run, `make xprop` |
| Smoke test of the synthesized netlist | 3973459: 3,543 passed, 0 failed (short scenario, 3,041 s), trace and summary at the bridge pins identical byte for byte to the release run's RTL run of `short`; the planted LUT fault on the same netlist gives 3,456 passed, 90 failed, as it must | short scenario passes | yes | 3973459, `make netlist`, `runs/release_1.1` |

## Known misses and open items

`tests/known_misses.txt` lists two checks: `latency_built`, the schedule model of the lane as
built with every keypoint at 45 degrees at the budget's read rate (four lines 16.77 ms, one line
14.97 ms; the same layouts measure 12.55 and 11.67 ms at the real top at the testbench's SDRAM
rate), and `latency_r2_budget`, the release 2 lane's model at the budget's read rate (four lines
14.21 to 14.51 ms, section Release 2 above). Every other check of `make test` passes. `make full`
lists one part, `quality_r2` (`FULL_KNOWN_MISSES`): the second descriptors' nearest-neighbour
agreement of 94.81 % against 95 %.

The product's size misses the requirements' figures (release run of e99cdea, `runs/release_1.1`):
58,089 LUT4 (71,005 logic cells after packing) against about 48,600 LUTs, 204 DP16KD (98 %)
against 152 RAMs (73 %), 96 multipliers (62 %) against 88 (56 %). The cause is the units as
built against the requirements' unit estimates (synthesis of each unit alone on e81e764, 430
cells above today, logic cells as LUT4 plus two a CCU2C and six a LUT RAM cell,
`runs/fit/units_e81e764.txt`):

| Unit (count) | Built: cells, EBR, multipliers | Requirements: LUTs, RAMs, multipliers |
|---|---|---|
| Descriptor sample pipes with their banked D stripes and read crossbars (2 lanes) | 24,560, 58, 28 | pipes 18,000, 4, 56 |
| Orientation engines with their O stripes (2) | 13,194, 62, 44 | 10,000, 6, 16 |
| Stripe builders (4) | 3,826, 8, 0 | builders and stripes 4,800, 116, 0 |
| Cell schedulers (2) | 7,254, 16, 22 | 3,000, 8, 4 |
| Normalizers (2) and partial stores of 192 slots (2) | 1,552 + 1,682, 2 + 24, 2 | normalizers 3,000, 4, 12 |
| Memory system: captures, frame writers, SDRAM controller and arbiter, FIFOs | 9,001, 13, 0 | 5,800, 10, 0 |
| Host link, registers, list buffers, dispatcher | 5,392, 21, 0 | 4,000, 4, 0 |
| Total | 66,469, 204, 96 | 48,600, 152, 88 |

The largest parts of the excess are the schedulers (components, buckets and the D stage's
sweeps, about 4,250 cells over), the D sample pipes with the crossbars that feed nine corners
a sample from 29 banks (about 6,560 over), the orientation engines (3,200 over, and 28 more
multipliers in the Haar and window sums), the memory system (3,200 over: registered skids,
watchdogs with four open assignments a camera, the replay path and the packet gates) and the
host link (1,390 over: the dispatcher 1,770, the event queue 820 and the registers 710). The
D and O datapaths hold 120 DP16KD (their stripes) and the builders 8 row buffers, against the
116 estimated for builders and stripes, and the partial stores (24) and list buffers (16) have
no RAM in the requirements' table. Carry chains count two LUTs
each; packing adds the LUT RAM's and carries' slices (71,005 cells). No saving of this size is
known short of a different architecture; the trims found (`flow/carry_trim.py`, about 2,300
cells; synthesis options, up to about 1,300) are kept for release 2's room.

Open items, not built or not done:

- Seed 4 of release 1.1: seed 4 stopped at the time limit (router1, 15,030 arcs left after 17,014
  s), reported as route fail (in the run of e99cdea, 30,253 arcs left after 17,308 s). Router1 took
  2.0, 2.8 and 3.9 hours on seeds 2, 1 and 3 in the release run of 3973459 and slows to a few
  hundred arcs a minute between about 28,000 and 38,000 arcs left (record Place and route of the
  product, section Release 1.1: 3973459). The host link out of context on 17e0b47 reached clk_core
  147.3 and 144.5 MHz, seed 2 below the 146 MHz aim; the memory system out of context on 1585928
  169.18 and 167.48 MHz, below its 177 MHz aim.
- Release 2 is not built: its first-round trial fit needs 88.8 % of the logic cells and every
  DP16KD, and the second-round lane is costed by estimate only (section Release 2 above). The
  O stage's issue test must keep the clamped row when its buckets take the unclamped one (RV2-3).
- Timing margins of the product are small: e99cdea seed 1 clk_core 0.36 ns of slack (the ring
  manager's state into lane 0's scheduler job ready, 7.07 ns of routing), clk_sdr 0.83 ns;
  seed 2 clk_sdr 0.56 ns (a line FIFO's block RAM into the frame writer's end decode), clk_core
  0.80 ns; seed 3 clk_sdr 0.10 ns (camera 2's writer level into its line FIFO's block RAM),
  clk_core 0.17 ns (lane 0's D stage slot memory into its bucket head). The clk_sdr path of least margin on seed 1 of d37da35 (a line FIFO's read side into
  its block RAM, 0.26 ns) was not changed: its cause sits in ``cdc_fifo``'s fetch decision
  (out of context its clock enable takes 4.44 to 4.62 ns).
- Smoke test of the synthesized netlist: met on 3973459; it covers the 640 x 64 netlist in
  zero-delay simulation, not the 480-line product netlist, and its check of the generated C++ is
  written for Verilator 5.046's names (another version makes it fail, not pass).
- Floorplan: nextpnr 0.11.1's static placer keeps only block RAM and multipliers in the unit
  regions and the bound pin-side registers; holding LUTs or flip-flops in regions hung or failed
  it (section Floorplan).
- The one-lane build meets every clock on seed 1 (d37da35: clk_core 125.45, clk_sdr 146.18,
  clk_ft 132.03 MHz); other seeds were not run.
- CI time: 23.7 minutes on 7ba288e beside the release run's routing (load 3 to 17), above the
  aim of about 20; critical path top_short_toh (415 s), the ring manager's checks, the lane and
  the packet tests. The run of 3973459 beside the release run's first hour (load up to 30) took
  33.8 minutes and failed top_rules on its simulation time-out of 1,500 s (1,684 s; the scenario
  alone passed in 861 s). The CI time is not met under the release run's load.
- The ring manager's mutant release_by_slot_only stopped applying with 213dac0 and CI of 72031b6
  failed on it; the unit's mutants were not rerun before that RTL change was placed.
- Latency: the schedule model of the built lane misses 14 ms at the budget's read rate with every
  keypoint at 45 degrees (above); the release 2 lane's model misses it on the four lines at that
  rate too (`latency_r2_budget`).
- 256 partial slots and lane-aware arbitration are not built.
- Fixed after d37da35: a list behind a fifth outstanding REPLAY (REPLAY_BUSY, 17e0b47); the
  unbuilt I2C master (8e9556f); EVENTs leaving in source order through a stall (c341b0a); a rate
  run that read part of each frame (52cae70); read capture simulated at a phase the hardware
  does not use (55abdfc); the crossing check's unbounded FIFO read registers and flip-flop-only
  search (686ad53); `make full` failing on a seed whose miss the release criterion allows
  (7c01ee9); `make full` waiting without end on a seed whose router does not converge, and its
  result files taking the steps' make output (61e551e, 3973459).
- I2C master: rise and fall times are calculated, not simulated (ideal edges); a second master on
  the bus and clock stretching inside a byte are not tested; a register write during a transfer is
  tested in the unit testbench only. A REPLAY still waits while 32 EVENTs are queued behind a
  stalled outbound path (section Host link).
- The SDRAM model now ignores commands while CKE is low before its first rise (the two-state
  start shows a MODE command there), and the top-level testbench's SDRAM clock had been half a
  period late in every run before 55abdfc under Verilator 5.046 (a delay longer than half a period
  is not carried over the next edge); each clock edge now has its own process.
- Host link: ABORTED records after an SDRAM reset are sent when the initialization finishes, not
  when the reset starts; LATENCY_MAX and LATENCY_LAST count from the list parser, not from the
  pins; a replay of a frame still being written is answered with EVENT FRAME_NA; a replay whose
  end and an SDRAM reset meet within a few cycles can get FRAME_NA after all of its lines.
- Rules of the interface specification without a test are listed in its section Open items.
- The enumeration skips two checks, written as WAIVED in its report: distinct clamped words in
  one bank occur along the whole bottom edge, not only at the bottom-right corner, and cost the
  pipes a second cycle there (counted in the latency runs).
- The FT601 and sensor timing figures of the I/O budget are assumed, and the bridge needs the
  DELAYG zero-hold delay and short traces for its budget to close. The clock tolerance of the
  drifting clocks (+-200 ppm) is assumed; neither the requirements nor the specification give one.
- The writers' order check of the memory-system testbench (DR-35) now fails on an inverted
  order (117 acceptances over the 17-word limit, largest 21 words, against 10 words for the
  design), with little margin: an order only slightly wrong can pass. The O datapath out of
  context reached 142.9 MHz on seed 2 of 2c9c8c5, below the 146 MHz aim (best seed 158.9).
- Weaknesses found: which camera lost a line is not observable at the host link (LOST_LINES
  counts all cameras), so a swap of two cameras' lost-line inputs passes the host-link testbench;
  the cell
  scheduler's single loaded-context register set
  rests on an argument checked by a simulation check, not a proof; the D datapath's hand-placed
  carry and slice-mux cells are simulated with the project's own models (`tb/prims`), which match
  the yosys models line by line but have not run on hardware.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `surf_pkg.sv` holds the shared formats |
| `tb/` | testbenches, device primitive models (`tb/prims`), sensor, SDRAM and bridge models |
| `model/` | float and bit-exact models, frame generator, detector stand-in, quality run, latency model, Murphi models of the ring |
| `doc/` | specification, design review, pin plan, I/O budget |
| `constraints/` | pin plan |
| `flow/` | check runner, lint and synthesis helpers, pin checker, report scripts |
| `runs/` | figures of the runs that decided something, with their commands |
| `tests/cases/` | inputs the project writes itself |
