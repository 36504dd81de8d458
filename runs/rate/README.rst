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
