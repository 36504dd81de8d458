# eichstatt-surf: four-camera SURF orientation and descriptor engine

Production image of a SURF orientation and descriptor engine for an AR headset's tracking
module, on an LFE5U-85F, speed grade 8, CABGA381. Four 640 x 480 cameras at 60 frames a second
are stored in a six-frame SDRAM ring per camera and streamed to the host over a 32-bit USB FIFO
bridge. For up to 800 host keypoints a camera and frame the engine returns the dominant
orientation and a 64-byte descriptor, 192,000 a second on a 110 MHz core, the last record of a
list within 14 ms of its end.

The specification is `doc/specification.rst`, with the design review table in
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
| `python3 tb/top/run_top.py --scenario S` | top-level testbench of the real top; S is `short`, `resets`, `faults`, `full`, or a review layout (`spread`, `band`, `cluster`, `right_edge`, `corner`, `sparse_dense`, `sparse_tiling`, `lines`) |
| `make synth`, `make fit` | synthesis of the product and its fit after packing |
| `make pack SEED=n`, `make timing SEED=n`, `make placement SEED=n` | place, route and pack the product, report its clocks, draw its placement (outside CI, about two hours a seed) |
| `make diag-pack SEED=n`, `make diag-timing SEED=n` | place, route and pack the one-lane diagnostic build, and report its clocks (CI) |
| `make full` | every full-size run: quality, all top-level scenarios at 640 x 480, the datapaths out of context, the product on four seeds |
| `python3 flow/unit_resources.py TOP...` | LUT4, carry, LUT RAM, flip-flops, EBR and multipliers of every unit, hierarchical synthesis |
| `make model` | Murphi models of the frame ring (outside CI, rumur) |

`build/` may be a link to a folder under `/var/cache`; each flow stage reruns only when the
content of its inputs changes (`flow/stage.py`).

## Status

Each figure names the commit and the command or run record that produced it. Records of the
runs are in `runs/`.

| Item | Figure | Target | Met | Commit, run |
|---|---|---|---|---|
| Orientation, bit-exact against float | 99.22 % of 12,357 keypoints within 3 degrees | 98 % | yes | 94e7c05, `runs/quality` |
| Nearest-neighbour agreement | 98.24 % of 19,914 matches | 95 % | yes | 94e7c05, `runs/quality` |
| Window heights, bank mapping | orientation 42 rows, cell 39 rows at code 180; 9 distinct banks for every half size and position | fit the 44-row stripe | yes | 94e7c05, `runs/quality/enumerate_windows.txt` |
| Latency at full size, real top | worst 12.72 ms (point cluster); corner 12.70, four lines 12.66, full-width tiling 12.12, sparse plus dense 12.07, band 10.08, spread 9.95, full 9.91, right edge 9.81 ms; every record matches the bit-exact model | 14 ms | yes | 380e4ad, `runs/top_full` |
| Latency, schedule model of the chosen design (256 slots and lane-aware arbitration not built) | release 1 worst 11.69 ms, release 2 worst 12.80 ms with the own-flag rule | 14 ms | yes (calculation) | e80c069, `python3 -m model.latency --terms` |
| Camera faults | stopped clock, short line and a frame that never ends each flagged within one frame; other cameras at full rate; rejoin on the next clean frame | one frame | yes | 380e4ad, `runs/top_full` (faults, 3,551 checks) |
| Resets of each domain alone, in traffic, with an access right after | 7,392 checks, every record exact, FRAME_NA for frames stored before an SDRAM reset; both lanes reset with row fetches under way | | yes | 380e4ad, `python3 tb/top/run_top.py --scenario resets` |
| Frame ring protocol | 4 Murphi configurations, no error (pipeline model with the ring manager's compare cycle: 2,177,764 states, 291 s); 43 model variants as expected | | yes | model files of 62aea57, `make model`, `make -C model/ring variants` |
| Pin plan | 156 pins, 2,364 checks; 17 bad cases each caught | 156 of 205 | yes | ec000db, `python3 flow/check_pins.py` |
| SDRAM I/O budget at 133.33 MHz | read setup 0.73 ns, hold 0.88 ns; write and command slack 1.05 ns or more | closes by calculation | yes (assumed figures marked) | `doc/io_budget.rst` |
| D stripe and pipes out of context | 150.7 and 150.7 MHz on seeds 1 and 2; 15,005 logic cells placed, 29 EBR, 14 multipliers | 146 MHz | yes | 875b577, section D stripe and sample pipes |
| Orientation engine and O stripe out of context | 146.7 and 160.0 MHz on seeds 1 and 2; 8,477 logic cells placed, 31 EBR, 8 multipliers | 146 MHz | yes | b1a00e6, section O stripe and orientation engine |
| Fit of the two-lane product | 80,129 of 83,640 logic cells (95.8 %), 204 of 208 EBR, 50 of 156 multipliers | fits the device | yes | 63969b2, `runs/fit` |
| Product, placed, routed and packed | seed 2: clk_core 96.99 MHz, clk_sdr 112.79 MHz, clk_ft 126.81 MHz, pixel clocks 91.3 MHz or more; 91.5 % of the logic cells, 204 EBR, 50 multipliers; bitstream packed; seeds 1, 3 and 4 stopped unrouted (93.47, 104.36 and 99.65 MHz on seed 2 of 875b577) | every clock | **no** (clk_core, clk_sdr) | fd4230a, `runs/product_pnr` |
| One-lane diagnostic build, placed and routed (CI) | seed 1: clk_core 115.13 MHz, clk_sdr 135.45 MHz, clk_ft 117.14 MHz, pixel clocks 97.3 MHz or more (107.67, 141.52 and 130.34 MHz on 62aea57; 90.20, 111.83 and 120.24 MHz on 70c55ad); packed | every clock | yes (one seed) | 380e4ad, `runs/diag_pnr` |
| clk_sdr and clk_sdr_rd transfers, one-lane build | worst 1.49 ns (read) and 6.60 ns (write) on 380e4ad; 7.50 ns (write) on 62aea57 | 0.73 (read) or 0.50 (write) to 7.20 ns | yes on 380e4ad (placement-dependent) | 380e4ad, `runs/diag_pnr` |
| Host link out of context | clk_core 155.2 and 161.5 MHz, clk_ft 168.8 and 159.3 MHz, seeds 1 and 2 | 146 MHz | yes | 62aea57, `bash tb/host_link/ooc.sh`, section Host link |
| Cell scheduler out of context | 153.5 and 149.5 MHz, seeds 1 and 2 | 146 MHz | yes | 380e4ad, `python3 flow/ooc.py cell_scheduler --seeds 1 2`, section Lane scheduling |
| Memory system out of context, SDRAM pads on their sites | clk_sdr 154.4 and 156.8 MHz, seeds 1 and 2 | 133.33 MHz, aim 177 MHz | 133.33 yes, aim no | c7b72f7, `make -C tb/memory_system ooc`, section Memory |
| clk_sdr and clk_sdr_rd transfers, routed product | worst 1.56 ns (read) and 7.33 ns (write) on fd4230a; 6.82 ns (write) on 875b577 | 0.73 (read) or 0.50 (write) to 7.20 ns | **no** (write) | fd4230a, `runs/product_pnr` |

## Known misses and open items

`tests/known_misses.txt` lists no check: every check of `make test` passes on commit 380e4ad
(CI run of that commit, 25 passed, 0 failed). The one-lane build's timing checks passed there
with small margins and on one seed (below).

Open items, not built or not done:

- Latency: every review layout meets 14 ms at the real top, worst 12.72 ms (`runs/top_full`,
  380e4ad), in release 1 and at the testbench's SDRAM rate. The lane's own 480-line runs at a 30 %
  fetch rate still miss 14 ms on three layouts with one column hull a run (section Lane
  scheduling, Verification; not repeated with the hull components). The other latency fixes
  chosen in section Budgets are not built: 256 partial slots a lane (192 are built) and
  lane-aware arbitration, including the O-builder-first rule; the built components keep three a
  run in all, not four live a row, so four lines gain nothing from them.
- Area: the hull components take the product to 95.8 % of the logic cells (80,129 of 83,640),
  which makes placement and routing harder; the product has not been routed at that size.
- Timing of the one-lane build: every clock met on seed 1 of 380e4ad, with 0.12 ns of slack on
  clk_sdr and 0.40 ns on clk_core; no other seed was run, and 62aea57 missed clk_core
  (107.67 MHz). The DQ write transfer from each pin-side register to its I/O register depends on
  where the placer puts the register, which nothing ties to its pad (6.60 ns on 380e4ad,
  7.50 ns on 62aea57, limit 7.20 ns); no constraint holds it to that limit.
- Timing: the routed product misses clk_core and clk_sdr (96.99 and 112.79 MHz on seed 2 of
  fd4230a, `runs/product_pnr`), and its DQ write transfer takes 7.33 ns against 7.20 ns; its
  worst paths are a long net from the dispatcher into lane 0's job logic and the SDRAM-domain
  reset fan-out, which commit c7b72f7 cuts. The product has not been routed since the hull
  components (95.8 % of the logic cells). The release criteria (every clock, hold included, on
  the committed seed and one of three others) are open.
- The product's routing takes over two hours a seed with router1 (91.5 % of the logic cells on
  fd4230a; 95.8 % since 63969b2), so CI keeps placing and routing the one-lane diagnostic build,
  and the product is placed and routed by `make full` outside CI. router2 (four threads) on the
  product of 4b252c8 did not converge: after ten iterations it still had 34,500 to 47,500
  overused wires, and it was stopped.
- Release 2 (second descriptors) is not built; the orientation engine computes the second
  window, but the lane does not use it.
- No I2C master is built; the sensor bus is left released.
- Host link: a replay accepted just before an SDRAM reset can start after the re-initialization
  and read an invalidated slot; ABORTED records after an SDRAM reset are sent when the
  initialization finishes, not when the reset starts; LATENCY_MAX and LATENCY_LAST count from the
  list parser, not from the pins; a replay of a frame still being written is answered with
  EVENT FRAME_NA.
- The enumeration skips two checks, written as WAIVED in its report: distinct clamped words in
  one bank occur along the whole bottom edge, not only at the bottom-right corner, and cost the
  pipes a second cycle there (counted in the latency runs).
- The FT601 and sensor timing figures of the I/O budget are assumed, and the bridge needs the
  DELAYG zero-hold delay and short traces for its budget to close.
- The sensor model has no image input and no clock wander, so the top-level testbench replaces
  its pixels and gives each camera a fixed offset of up to 200 ppm.
- `flow/ooc.py` reads `rtl/*.sv` without `flow/device_prims.sv`, so it serves the datapaths
  but cannot elaborate the memory system or the host link; `make -C tb/memory_system ooc` and
  `tb/host_link/ooc.sh` time those units.
- Release sign-off items not yet done: 90 % line coverage, a smoke test on the synthesized
  netlist, a four-state Icarus run, faults planted by CI in copies of the whole design and flow
  (planted faults exist per unit testbench only), and full-length rate runs.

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
