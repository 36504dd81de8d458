Rate run at full size
=====================

The top-level testbench ran the real ``surf_top`` at 640 x 480 with four cameras at 60 frames a
second for ten frames and 800 keypoints on every camera for frames 0 to 8, one and a half turns
of the six-frame ring. Each list was sent as soon as its frame had reached the host, while the
next frame was captured. Frame f carries layout f of the rate scenario on all four cameras. The
first is the detector's keypoints of each frame, and the others are the latency layouts of the
design review, with the point cluster on the 45-degree edge frame. Every record was compared
with the bit-exact model. The four pixel clocks and the bridge clock wandered over +-200 ppm
during the run, each on its own sweep (below).

.. code-block:: sh

   python3 tb/top/run_top.py --scenario rate --timeout 21600
   python3 tb/top/run_top.py --scenario rate --check-only
   python3 tb/top/run_top.py --scenario rate --self-test

The model was built on commit 9fda806 (9fda8069c2c178dbcaf57d4853c0f7fba856eceb), with the
RTL files unmodified against it (``git diff HEAD -- rtl`` empty at build time), and the
testbench committed with this record. The simulation took 2,626 s of wall time on one core.
``rate.txt`` beside this file is the output of the check, and ``summary.txt`` is the
testbench's summary of the run.

Method
------

The testbench counts the words moved at the SDRAM arbiter through hierarchical references. A
written word is one popped by the controller for a writer's burst with the writer's data valid,
and a read word is one returned to a builder (orientation or descriptor) or to the replay. It
also counts the pixels and the bridge words at the device pins, and it samples every count at
each trigger and every 50 us (``meters.txt``). A frame period runs from one trigger to the next.
Periods 1 to 8 are the steady periods. Each holds the capture of one frame a camera, the end of
the previous frame's lists and the start of its own. MB are 10^6 bytes.

Figures
-------

The table compares the figures of the steady periods with the specification (section Budgets).

=============================  ======================  ==================  ==========  ======
Figure                         Measured                Specification       Bar         Met
=============================  ======================  ==================  ==========  ======
Descriptors                    192,015 a second        192,000 a second    192,000     yes
Pixels, each camera            18.434 Mpixel/s         18.43 Mpixel/s
SDRAM writes                   73.74 MB/s              73.73 MB/s
SDRAM reads, steady periods    71.61 MB/s              147.46 MB/s
SDRAM reads, full-frame lists  147.47 MB/s             147.46 MB/s
SDRAM total, steady periods    145.34 MB/s             221.2 MB/s          372 MB/s    yes
SDRAM total, largest period    222.8 MB/s (period 2)   221.2 MB/s          372 MB/s    yes
Host link out                  90.77 MB/s              90.78 MB/s
Host link in                   1.54 MB/s               1.54 MB/s
Latency, worst list            12.706 ms (cluster)                         14 ms       yes
Records against the model      28,800 of 28,800 exact
=============================  ======================  ==================  ==========  ======

The descriptor figure counts the 25,600 records that arrived between the first lists of frames
0 and 8, which took 133.323 ms. Each frame's lists ended before the next frame's first list,
and the busiest frame took 12.789 ms from its first list to its last LIST_DONE, so no list was
in the engine for at least 3.8 ms of every period. The records of one frame leave at 250,217 a
second while it is busy.

The frame period is 16.6650 ms, not 16.6667 ms. The simulated PLL rounds the clk_core half
period to 4.545 ns, so clk_core runs at 110.011 MHz and the 1,833,333 cycles of TRIGGER_PERIOD
give 60.006 frames a second. The pixel, write and descriptor figures are above the
specification's by about 100 ppm for that reason. The requirements give 18.4 Mpixel/s a camera
and 89 MB/s out. The latter matches the payload alone (73.73 MB/s of pixels and 80 bytes a
record at 192,000 a second, 89.1 MB/s), while the specification's 90.78 MB/s adds the 8-byte
pixel line header and the 4-byte record header. The measured 90.77 MB/s are 74.66 MB/s of
pixel lines, 16.11 MB/s of records and 1.92 KB/s of LIST_DONE.

The reads disagree with the specification's average because it takes every frame read once by
each builder, which only the detector and spread lists did. A builder fetches the rows and
words its windows can reach, so the reads follow the layout, as the table below shows. The
full-frame figure is the detector or spread frame's 2.458 MB of reads per frame period. Period
1, which holds the lists of those two frames, measured 73.74 MB/s of writes and 146.72 MB/s of
reads, 220.5 MB/s in all. The D stage leaves the keypoints of a line that find no free slot
among the 192 partial slots for a second sweep, which builds the rows of the lines again
(section Lane scheduling, builders and normalizer). The descriptor builders of the four lines
therefore read 1.49 frames. The SDRAM model's beats equal the arbiter's counts (3,072,000
written and 3,036,378 read words).

Each frame
----------

The table gives each frame's reads as a share of one frame a camera for each builder type,
the time from its first list to its last LIST_DONE, and the latency of each camera's list from
its end to its LIST_DONE at the bridge pins, in ms.

=====  ==============  =========  ==========  ========  ========  ========  ========  ========
Frame  Layout          O reads    D reads     Busy      Camera 0  Camera 1  Camera 2  Camera 3
=====  ==============  =========  ==========  ========  ========  ========  ========  ========
0      detector        1.00       1.00        9.979     5.169     5.160     9.907     9.895
1      spread          1.00       1.00        10.021    5.211     5.206     9.948     9.940
2      band            0.83       0.93        10.143    5.197     5.199     10.058    10.061
3      cluster         0.01       0.23        12.789    7.529     7.529     12.706    12.706
4      right edge      0.04       0.08        9.882     5.101     5.103     9.803     9.798
5      corner          0.00       0.03        12.766    7.568     7.593     12.667    12.684
6      sparse, dense   0.38       0.54        12.168    6.967     7.020     12.032    12.087
7      full tiling     0.14       0.67        12.090    6.817     6.850     11.984    12.009
8      four lines      0.51       1.49        12.780    6.787     6.833     12.640    12.698
=====  ==============  =========  ==========  ========  ========  ========  ========  ========

Every list ended within 14 ms, the worst with 1.29 ms to spare. The worst latency of each
layout is within 0.12 ms of the runs with all four lists ending together (record Top-level runs
at full size, commit 380e4ad).

Clocks
------

The testbench measured each clock at the device pins. A single period is rounded to the
simulator's 1 ps, so the figures over windows of 1,024 periods give the wander.

=====  ==========  ===========  ======================  =====================  ===================
Clock  Nominal ns  Sweep ms     Single period, ns       Window average, ns     Window average, ppm
=====  ==========  ===========  ======================  =====================  ===================
pix0   41.6667     4.3          41.6580 to 41.6760      41.65842 to 41.67492   -198.0 to +198.0
pix1   41.6667     5.9          41.6580 to 41.6750      41.65840 to 41.67494   -198.5 to +198.5
pix2   41.6667     7.1          41.6580 to 41.6750      41.65839 to 41.67495   -198.8 to +198.8
pix3   41.6667     3.7          41.6580 to 41.6750      41.65843 to 41.67491   -197.7 to +197.7
ft     10.0000     2.9          9.9980 to 10.0020       9.99801 to 10.00199    -199.4 to +199.3
=====  ==========  ===========  ======================  =====================  ===================

Checks and limits
-----------------

The check of the run's outputs passed 96,390 checks with none failed. Its first check, at the
end of the run, had failed five. Four were CAMERA_STATUS reads that expected frame 9 to be
counted as stored 3 us after its last line reached the host, while the sensor had not yet
ended the frame (its own count was 9 as well). The rate report also asked for a trigger after
the end of the run. Both expectations were corrected in the checker and the outputs were
checked again. The simulation was not repeated, and its stimulus files are identical. The
self-test then planted eleven wrong expectations into the check of this run (a pixel, a record,
a missing entry, a count, a register, an event, a lost line, a clock band, a clock sweep, the
descriptor bar and the SDRAM budget), and each added failed checks (11 passed, 0 failed).

The run covers one seed and one order of layouts. Release 2, replays and bridge stalls were not
part of it. The clocks' tolerance of +-200 ppm is the testbench's assumption, because neither
the specification nor the requirements state one.

Run on the RTL of cb5baa7
-------------------------

The same scenario ran again on commit 6215092, whose RTL is that of cb5baa7 (the area
reductions, the host-link register stages and the replay cancel), with the same testbench:
96,391 passed, 0 failed in 4,840 s of wall time on a loaded machine (``rate_6215092.txt``
beside this file). Every figure of the table above came out the same to the digits shown:
192,015 descriptors a second, 18.434 Mpixel/s a camera, SDRAM writes 73.74 MB/s, reads 71.59
MB/s on average and 147.5 MB/s on the frames that read every row, largest period 222.9 MB/s,
host link out 90.77 MB/s, worst latency 12.706 ms (point cluster).


Release run of the 1.0 candidate 84ec143
----------------------------------------

The same scenario in the release run (``make full`` in a clean clone of 84ec143; run again in that
checkout with ``--timeout 14400`` since the target's 1,500 s default guard would have stopped it):
96,391 passed, 0 failed in 3,879 s of wall time on the loaded machine. Descriptors 192,015 a
second (bar 192,000); pixels 18.434 Mpixel/s on each camera; SDRAM at the arbiter writes 73.74,
reads 71.98 (O 30.67, D 41.31), total 145.71 MB/s (budget 372); host link out 90.77 MB/s; worst
latency 12.677 ms (corner frame), every frame within 14 ms. The mean read rate is below the
specification's 147.46 MB/s because the review layouts of frames 2 to 8 read only part of a
frame; frames 0 and 1 read every row (1.229 MB for O and 1.229 MB for D, 147.5 MB/s at 60 frames
a second), as the specification's figure assumes.


Rate run with every row read, commit 52cae70
--------------------------------------------

The scenario ``rate`` now gives every list keypoints over every row band and across the width,
so that the O run and the D run of each list read the whole frame, as section Budgets, SDRAM
takes it. The review layouts of the earlier rate run read part of each frame (0.00 to 1.00 of a
frame for O, 0.03 to 1.49 for D, table Each frame above), so its mean reads were 72 MB/s. The
review layouts are run each alone in their own scenarios. The earlier sequence of layouts is no
longer made by the scenario, and nothing depends on it.

``tb/top/rate_layout.py`` cuts the frame into 20 row bands of 24 rows and each band into 40
cells of 16 columns. One keypoint is placed a cell at a random point of it with a random scale
of 1.2 to 2.8, and the list is put in a random order. The outer cells keep their keypoint in the
third of the cell next to the frame edge. Each camera and frame has its own list (seed
``1000 seed + 10 frame + camera``), on the textured frames of the plan (no edge frame).

The placement follows the lane's rules (section Lane scheduling, builders and normalizer). The O
run builds from the smallest top row to the largest bottom row over up to three components, and
windows that share a row and a word merge. Neighbouring windows overlap everywhere, so the
components become one rectangle of rows 0 to 479 and words 0 to 159 once a window reaches each
frame edge. The keypoints of the outer cells lie within 8 rows of the top or bottom edge and
5.3 columns of a side, and there an orientation window reaches the edge row or column even at
scale 1.2 (the schedule model's windows). A D sweep starts its run at the first
row of its first admission, row 0 for a keypoint of the top band (its cells reach row 0 at angle
0, the smallest reach of any angle). A sweep skips rows only where no cell is open, and every
row band holds keypoints. The generator
predicts the fetches with the schedule model's windows and components (``fetch_cover``), and the
scenario refuses a list that would leave a row or a word unfetched. The prediction agrees with
the O reads that the earlier run measured on the review layouts (band 0.827 predicted against
0.83 measured, four lines 0.506 against 0.51). It flags band, four lines, full tiling and the
point cluster, and the row bands without the keypoints of rows 0 to 30 (465 O rows), as not
covering the frame.

The layout takes a share of keypoints with a qualifying second window (section Algorithm in fixed
point, Orientation) as a parameter, ``RATE_SECOND_SHARE`` of ``tb/top/scenarios.py``. It picks
among six candidate points a cell. The run leaves it at None, one point a cell whatever its
second window, and 3,354 of the 28,800 keypoints (11.6 %) then have a qualifying second window.
Release 1 sends no second descriptor.

.. code-block:: sh

   python3 tb/top/run_top.py --scenario rate --timeout 21600     # on 52cae70
   python3 tb/top/run_top.py --scenario rate --check-only        # on 45b821d
   python3 tb/top/run_top.py --scenario rate --self-test         # on 45b821d

The model was built on commit 52cae70, whose RTL, constraints, sensor, SDRAM and bridge models
and testbench top are those of the release commit d37da35 (``git diff d37da35 52cae70`` on them
is empty). The build took 345 s and the simulation 3,904 s of wall time at ``nice -n 19`` beside
other runs (load 5 to 8 on 15 cores when sampled). Its check passed 96,391 checks, 0 failed
(``rate_52cae70.txt``). Commit 45b821d adds two checks to the rate report: each frame's O reads
and D reads of at least one frame a camera, and the traffic over the worst latency window
within the budget. Its check of the same outputs passed 96,400, 0 failed
(``rate_45b821d.txt``, with the rate report and the self-test below). That count leaves out
the run's own check of the simulation and adds the nine frame checks and the window check.
``summary_52cae70.txt`` is the testbench's summary of the run.

The table compares the steady periods 1 to 8 (133.320 ms) with section Budgets and the
requirements. The worst latency window is the 14 ms after the end of list 31 (camera 3, frame 7,
latency 9.977 ms), taken between the meter samples around it (132.750 to 146.800 ms, 14.05 ms).

===============================  ========================  ===============  ============  ====
Figure                           Measured                  Specification    Requirements  Met
===============================  ========================  ===============  ============  ====
Descriptors                      192,015 a second          192,000          192,000       yes
Pixels, each camera              18.434 Mpixel/s           18.43            18.4
SDRAM writes                     73.74 MB/s                73.73            74
SDRAM reads                      147.46 MB/s (O 73.73,     147.46           147
                                 D 73.74)
SDRAM total                      221.20 MB/s               221.2            221           yes
SDRAM, worst latency window      writes 73.38, reads       budget 372       budget 372    yes
                                 174.92 (O 87.46, D
                                 87.46), total 248.30
Host link out                    90.78 MB/s (pixel lines   90.78            89
                                 74.66, records 16.13,
                                 LIST_DONE 1.92 KB/s)
Host link in                     1.54 MB/s                 1.54
Latency, worst list              9.977 ms                                   14 ms         yes
Records against the model        28,800 of 28,800 exact
===============================  ========================  ===============  ============  ====

The SDRAM total is within the budget of 372 MB/s (59 %), and 67 % over the worst latency
window, which holds all of frame 7's reads (2.458 MB). The lists of a frame take 9.98 to
10.06 ms, and their reads run at 244.3 to 246.3 MB/s meanwhile. Section Budgets, SDRAM
calculates the peak of the spread layout from 2.46 MB in 10.0 ms with the writers at the pixel
clock's rate, 96 MB/s (*assumed*). The writers of the run moved 73.38 MB/s in the window, their
average rate, so the window does not show that assumed peak.

The arbiter's counts show the full reads. Each of the four builders (O and D of each lane)
fetched 1,382,400 words (5,529,600 bytes, 18 frames), and the SDRAM model's read beats
(5,529,600) equal their sum. Every frame's four lists read 1,228,800 bytes by the O builders and
1,228,800 by the D builders, 2 x 307,200 bytes a camera and frame. An O run
fetches at most 160 words a row, one frame, so each camera's O run fetched exactly one frame. The
arbiter counts by builder and not by camera, so the D reads of one camera are shown by the
frame's total only, in which skipped rows and a second sweep could offset each other. The frame
writers wrote 3,072,000 words, equal to the model's write beats.

The table gives each frame's lists: the time from the first list to the last LIST_DONE, the
reads as a share of one frame a camera, and the latency of each camera's list from its end to
its LIST_DONE at the bridge pins, in ms.

=====  ========  =======  =======  ========  ========  ========  ========
Frame  Busy      O reads  D reads  Camera 0  Camera 1  Camera 2  Camera 3
=====  ========  =======  =======  ========  ========  ========  ========
0      10.020    1.00     1.00     5.200     5.193     9.942     9.936
1      10.010    1.00     1.00     5.206     5.196     9.946     9.929
2      9.996     1.00     1.00     5.194     5.178     9.936     9.914
3      9.991     1.00     1.00     5.183     5.170     9.921     9.908
4      10.019    1.00     1.00     5.172     5.193     9.909     9.936
5      9.977     1.00     1.00     5.178     5.137     9.917     9.875
6      10.027    1.00     1.00     5.214     5.204     9.968     9.928
7      10.058    1.00     1.00     5.136     5.237     9.876     9.977
8      10.025    1.00     1.00     5.204     5.204     9.966     9.920
=====  ========  =======  =======  ========  ========  ========  ========

Every list ended within 14 ms, the worst with 4.02 ms to spare. Cameras 2 and 3 end about
4.7 ms after cameras 0 and 1 because each lane runs two lists of a frame one after the other.
The clocks wandered as in the first run (pix0 -198.0 to +198.0 ppm, ft -199.4 to +199.3 ppm
over windows of 1,024 periods, no stop).

The self-test of 45b821d planted thirteen wrong expectations into the check of this run (a
pixel, a record, a missing entry, a count, a register, an event, a lost line, a clock band, a
clock sweep, the descriptor bar, the SDRAM budget, the budget over the worst latency window and
three frames a camera of reads), and each added failed checks (13 passed, 0 failed; the frame
reads added 9, one a frame). The run covers one seed. Second descriptors, replays and bridge
stalls were not part of it.
