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
| `python3 -m model.quality` | quality run, bit-exact against float |
| `python3 -m model.test_latency` | latency of every review layout, schedule model |
| `python3 flow/check_pins.py constraints/surf_top.lpf` | pin plan against the package data |
| `bash tb/d_datapath/run.sh`, `bash tb/o_datapath/run.sh`, `bash tb/normalizer/run.sh` | unit testbenches against bit-exact vectors |
| `bash tb/lane/run.sh` | lane testbench: scheduler, builders, partial store and normalizer with both datapaths |
| `make -C tb/memory_system sim`, `bash tb/host_link/run.sh`, `make -C tb/ring_manager sim` | unit testbenches of the memory system, host link and ring manager |
| `python3 tb/top/run_top.py --scenario S` | top-level testbench of the real top with drifting pixel and bridge clocks; S is `short`, `resets`, `faults`, `replay_reset`, `replay_burst` (640 x 64), `full`, a review layout (`spread`, `band`, `cluster`, `right_edge`, `corner`, `sparse_dense`, `sparse_tiling`, `lines`), `lines45`, `one_line45`, or `rate` (ten frames at 60 fps, about 45 minutes) |
| `make synth`, `make fit` | synthesis of the product and its fit after packing |
| `make pack SEED=n`, `make timing SEED=n`, `make crossings SEED=n`, `make placement SEED=n` | place, route and pack the product with the floorplan (`flow/floorplan.py`), check its clocks and hold, the routed delay of every crossing, draw its placement and regions (outside CI; `PRODUCT_ROUTER` picks the router) |
| `make diag-pack SEED=n`, `make diag-timing SEED=n`, `make diag-crossings SEED=n` | place, route and pack the one-lane diagnostic build with the floorplan, check its clocks and hold, and the routed delay of every crossing (outside CI, about 30 minutes) |
| `make full` | every full-size run: quality, every top-level scenario and the rate run, the datapaths out of context, the one-lane build, the product on four seeds |
| `python3 flow/plant_faults.py run` | faults of `tests/faults/table.json` planted in copies of the tree; fails unless the project's checks catch each |
| `python3 flow/unit_resources.py TOP...` | LUT4, carry, LUT RAM, flip-flops, EBR and multipliers of every unit, hierarchical synthesis |
| `make model` | Murphi models of the frame ring (outside CI, rumur) |

`build/` may be a link to a folder under `/var/cache`; each flow stage reruns only when the
content of its inputs changes (`flow/stage.py`).

## Status

Release 1 is not closed: the two-lane product has not yet been routed at its present size, so
the release criteria on timing are open (below). Each figure names the commit and the command or
run record that produced it. Records of the runs are in `runs/`.

| Item | Figure | Target | Met | Commit, run |
|---|---|---|---|---|
| Orientation, bit-exact against float | 99.22 % of 12,357 keypoints within 3 degrees | 98 % | yes | 94e7c05, `runs/quality` |
| Nearest-neighbour agreement | 98.24 % of 19,914 matches | 95 % | yes | 94e7c05, `runs/quality` |
| Window heights, bank mapping | orientation 42 rows, cell 39 rows at code 180; 9 distinct banks for every half size and position | fit the 44-row stripe | yes | 94e7c05, `runs/quality/enumerate_windows.txt` |
| Latency at full size, real top, drifting clocks | worst 12.70 ms (corner); sparse plus dense 12.04, full-width tiling 12.02, four lines 12.39, four lines at 45 degrees 12.55, one line at 45 degrees 11.67, point cluster 10.65, band 10.09, spread 9.94, full 9.92, right edge 9.80 ms; every record matches the bit-exact model | 14 ms | yes | 549cab2, `python3 tb/top/run_top.py --scenario S` (`runs/top_full` holds the 380e4ad set) |
| Latency before the exact-row listing | one line at 45 degrees 13.73 ms, four lines at 45 degrees 13.20 ms, point cluster 12.72 ms | 14 ms | yes, 0.27 ms margin | c47dc31 and 380e4ad |
| Rate run: four cameras at 60 fps, 800 keypoints a camera and frame, ten frames | 192,015 descriptors/s; 18.434 Mpixel/s a camera; SDRAM writes 73.74, reads 147.5 (frames reading every row), largest period 222.9 MB/s; host link out 90.77 MB/s; worst 12.706 ms; 96,391 checks, every record exact | 192,000/s, 14 ms, SDRAM budget 372 MB/s | yes | RTL of cb5baa7 (6215092) and 9fda806, `runs/rate` |
| Schedule model of the lane as built, against the real top | within -0.13 to +0.48 ms on every measured layout | 0.5 ms | yes | 549cab2, `python3 -m model.test_latency --part main` |
| Schedule model of the lane as built, every keypoint at 45 degrees, budget read rate | four lines 16.77 ms, one line 14.97 ms in release 1 (four lines 14.09 at the testbench's SDRAM rate) | 14 ms | **no** (model) | 549cab2, `python3 -m model.latency --built --terms`, known miss `latency_built` |
| Camera faults | stopped clock, short line and a frame that never ends each flagged within one frame; one FRAME_ABORTED per lost frame; other cameras at full rate | one frame | yes | e644ab7, `python3 tb/top/run_top.py --scenario faults` (5,448 checks) |
| Resets of each domain alone, in traffic | 7,419 checks, every record exact; FRAME_NA for frames stored before an SDRAM reset | | yes | e644ab7, `--scenario resets` |
| Replays across an SDRAM reset, in a burst | replay_reset 3,032 checks (FRAME_NA for a replay held across the reset); replay_burst 1,856 checks (four cameras' REPLAYs in one burst, each replayed whole) | | yes | bfa8a57 and 6215092 |
| Frame ring protocol | 4 Murphi configurations, no error (2,177,764 states in the pipeline model, 291 s); 43 model variants as expected | | yes | model files of 62aea57 (unchanged since), `make model` |
| Pin plan | 156 pins, 2,364 checks; 17 bad cases each caught | 156 of 205 | yes | ec000db, `python3 flow/check_pins.py` |
| SDRAM I/O budget at 133.33 MHz | read setup 0.73 ns, hold 0.88 ns; write and command slack 1.05 ns or more | closes by calculation | yes (assumed figures marked) | `doc/io_budget.rst` |
| Fit of the two-lane product | 67,575 of 83,640 logic cells (80.8 %), 60,256 flip-flops, 204 of 208 EBR, 94 of 156 multipliers (80,129 and 95.8 % on 63969b2) | at most 85 % of the logic cells | yes | cb5baa7, `make fit`, `runs/fit` |
| D datapath out of context | 153.0 and 163.5 MHz, seeds 1 and 2 | 146 MHz | yes | 3682cd6, `python3 flow/ooc.py d_datapath` |
| O datapath out of context | 153.1 and 168.2 MHz, seeds 1 and 2 | 146 MHz | yes | cb5baa7, `python3 flow/ooc.py o_datapath` |
| Cell scheduler out of context | 147.4 and 157.8 MHz, seeds 1 and 2 | 146 MHz | yes (1.4 MHz to spare) | 549cab2, `python3 flow/ooc.py cell_scheduler` |
| Stripe builder, normalizer, partial store out of context | 181.0, 158.4, 181.2 MHz, seed 1 | 146 MHz | yes | 09b9f61, `python3 flow/ooc.py UNIT` |
| Ring manager out of context | 187.8 and 181.5 MHz | 146 MHz | yes | 0b59157, `make -C tb/ring_manager ooc` |
| Host link out of context | clk_core 149.6 and 155.4 MHz, clk_ft 178.3 and 166.5 MHz | 146 and 133 MHz | yes | 43e7941 (on 9fda806), `bash tb/host_link/ooc.sh` |
| Memory system out of context | clk_sdr 154.4 and 156.8 MHz | 133.33 MHz, aim 177 | 133.33 yes, aim no | c7b72f7, `make -C tb/memory_system ooc` |
| Product placed, routed and packed | cb5baa7: placed on four seeds, none routed (three stopped in the placer's legalisation; router1 on seed 3 left 220,688 of 328,868 arcs after 98 minutes); placer estimates clk_core 69.09, clk_sdr 86.21, clk_ft 76.69 MHz. fd4230a seed 2 (91.5 %): clk_core 96.99, clk_sdr 112.79, clk_ft 126.81 MHz, routed and packed | every clock, hold included | **no** | cb5baa7 and fd4230a, `runs/product_pnr` |
| One-lane diagnostic build, placed and routed | seed 1: clk_core 115.13, clk_sdr 135.45, clk_ft 117.14 MHz, no hold violation; crossings 163 passed, 0 failed | every clock | yes (one seed) | 9fda806 (figures as on 380e4ad), `make diag-pack diag-timing` |
| Crossings in routed delay, one-lane build | 115 synchronizers: worst Gray delay 1.79 of 7.50 ns, Gray spread 0.83 of 7.27 ns, handshake word spread 1.08 ns; clk_sdr to clk_sdr_rd 1.49 ns (read) and 6.60 ns (write) | section Clocks, Crossing limits; 0.50 to 7.20 ns | yes | 9fda806, `flow/check_crossings.py` |
| Faults planted by CI in copies of the design and flow | 6 of 6 caught (4 RTL rows, 2 pin-plan rows) | every row | yes | b2c4404, `python3 flow/plant_faults.py run` |
| CI time | 26.2 minutes (33 checks, 6 jobs; 32 passed and the known miss `latency_built`), `.ci/run` with an empty HOME in a clean copy | about 20 minutes | **no** (26.2) | f3fcf03, `.ci/run` |
| Line coverage of `rtl/` by the testbenches | 92.46 % (2,022 of 2,187 lines; 90.0 % from the top-level scenarios alone); 165 uncovered lines reviewed by kind | 90 % | yes | 97db6a7, `make coverage`, `runs/coverage` |
| Four-state run of the real top (Icarus, yosys-written Verilog of the RTL) | 1,037 passed, 0 failed: no output pin, pad enable or valid, ready or state flip-flop unknown after its domain's reset; one payload bit waived with its reason; a planted X is reported | no X | yes | e2f00ba, `make xprop`, `runs/xprop` |
| Smoke test of the synthesized netlist | not run: the script was not finished | short scenario passes | **not run** | |

## Known misses and open items

`tests/known_misses.txt` lists one check: `latency_built`, the schedule model of the lane as
built with every keypoint at 45 degrees at the budget's read rate (four lines 16.77 ms, one line
14.97 ms; the same layouts measure 12.55 and 11.67 ms at the real top at the testbench's SDRAM
rate). Every other check of `make test` passes.

Open items, not built or not done:

- Timing closure of the product (release criteria): not reached. The product fits at 80.8 % of
  the logic cells since cb5baa7, but no run of it has been routed: on cb5baa7 three seeds stopped
  in the placer's final legalisation and router1 on the fourth had 220,688 of 328,868 arcs left
  after 98 minutes (`runs/product_pnr`, Run of commit cb5baa7); router2 with four threads on the
  same placement started with 126,931 overused wires. The placer's estimates (clk_core 69.09,
  clk_sdr 86.21, clk_ft 76.69 MHz) did not improve on fd4230a's, so the area cut alone does not
  close timing. The cause of the slower routing is not found (candidates: the 44 extra
  multipliers, the slice-mux crossbars). No seed, committed or other, has met every clock.
- Floorplan: nextpnr 0.11.1's static placer keeps only block RAM and multipliers in the unit
  regions; holding LUTs or flip-flops hung or failed it (section Floorplan). The lanes are split
  by columns, so each 29-bank stripe spans two EBR rows (DR-22, not measured).
- The one-lane build with the floorplan meets every clock on seed 1 only (clk_core 113.37 MHz,
  0.27 ns slack; 97db6a7).
- CI took 26.2 minutes on f3fcf03 (33 checks), above the twenty aimed at; the top-level
  scenarios (9 to 15 minutes each with the load) and the product's synthesis (11.6 minutes) set
  it. The four-state run (24 to 71 minutes) and the coverage run (1 hour 40 minutes) are make
  targets outside CI.
- The product with the committed floorplan (4e67e1f, seeds 1 and 2, synthesis of 166e5ff with the
  same RTL) placed, then stopped in the floorplan's pre-route step: a pin-side SDRAM register
  found no legal flip-flop bel within 5 tiles of its pad (X126/Y50 and X126/Y92; the tiles hold
  lane 1 and memory-system flip-flops of other clocks or resets). So the product flow as committed
  does not route the product; the one-lane build passes the same step. Its placer estimates on
  166e5ff were clk_core 69.83, clk_sdr 90.16, clk_ft 106.75 MHz.
- No smoke test of the synthesized netlist: `tb/netlist` was not finished and is not committed.
- Coverage was measured on 97db6a7; ten RTL files changed after it (replays, exact-row listing,
  frame-end store flag), and replay_reset and replay_burst are not in the figure.
- Latency: the schedule model of the built lane misses 14 ms at the budget's read rate with every
  keypoint at 45 degrees (above); a fix that passes it (later sweeps rebuilding only the deferred
  keypoints' windows) is not built. Release 2 (second descriptors) is not built; the model gives
  misses on five layouts for it with the built lane (section Budgets, Release 2 on the built
  lane), which needs more than 256 slots and lane-aware arbitration.
- 256 partial slots and lane-aware arbitration are not built (decision in section Budgets: 8
  more DP16KD do not fit beside 204).
- A list sent behind a fifth outstanding REPLAY waits up to one replay time (about 1 to 2 ms at
  full size, calculated), which the 14 ms budget does not cover.
- No I2C master is built; the sensor bus is left released.
- Host link: ABORTED records after an SDRAM reset are sent when the initialization finishes, not
  when the reset starts; LATENCY_MAX and LATENCY_LAST count from the list parser, not from the
  pins; a replay of a frame still being written is answered with EVENT FRAME_NA; a replay whose
  end and an SDRAM reset meet within a few cycles can get FRAME_NA after all of its lines.
- Rules of the interface specification without a test are listed in its section Open items.
- The enumeration skips two checks, written as WAIVED in its report: distinct clamped words in
  one bank occur along the whole bottom edge, not only at the bottom-right corner, and cost the
  pipes a second cycle there (counted in the latency runs). The orientation testbench's
  enumeration covers u -8 to 647 where keypoints reach -14 to 654 (DR-25).
- The FT601 and sensor timing figures of the I/O budget are assumed, and the bridge needs the
  DELAYG zero-hold delay and short traces for its budget to close. The clock tolerance of the
  drifting clocks (+-200 ppm) is assumed; neither the requirements nor the specification give one.
- Weaknesses found: the host-link testbench pulses lost lines on cameras 0, 1, 2, 3, 0, so a swap
  of two cameras' inputs keeps its counts; the cell scheduler's single loaded-context register set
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
