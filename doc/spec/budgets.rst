Budgets
=======

This section derives the rates, the SDRAM and host-link traffic, the resources and the latency
of the engine from the figures of the other sections. Figures that rest on an assumption rather
than a data sheet or the requirements are marked *assumed*. The latency figures are measured at
the real top (record Top-level runs at full size) or come from the schedule model, run as
``python3 -m model.latency``, whose checks run as ``python3 -m model.test_latency``; each names
its source.

Rates
-----

The work rates follow from four 640 x 480 cameras at 60 frames a second and 800 keypoints a
camera and frame. Release 2 adds up to 80 second descriptors a camera and frame.

==================================  ===================  ===================  =================
Figure                              Release 1            Release 2            Capacity, load
==================================  ===================  ===================  =================
Pixels, one camera                  18.43 Mpixel/s       18.43 Mpixel/s
Pixels, four cameras                73.73 MB/s           73.73 MB/s
Descriptors                         192,000/s            211,200/s
Descriptor samples (16 x 81 each)   248.8 M/s            273.7 M/s            440 M/s, 57 % (62 %)
Orientation samples (109 each)      20.9 M/s             20.9 M/s             73.3 M/s, 29 %
Pipe-pair cycles a frame            518,400 (4.71 ms)    570,240 (5.18 ms)    one lane
Orientation cycles a frame          261,600 (2.38 ms)    261,600 (2.38 ms)    one lane
==================================  ===================  ===================  =================

The sample capacity is four pipes at one sample a clk_core cycle. An orientation engine reads one
corner row of a sample a cycle, so it takes a sample every three cycles. A lane serves two of the
four frames of a trigger period, so its two D stages need 9.43 ms (10.37 ms in release 2) of the
16.67 ms period when no sample is lost.

SDRAM
-----

Burst costs
~~~~~~~~~~~

The controller serves one burst at a time and closes the row after it. A line is 160 words of
one SDRAM row, two lines share a row and line pairs rotate the four banks, so a burst never
finds its row open. The costs below, in clk_sdr cycles from one activate to the next, are taken
from the command sequencer and the timing constants of the memory package.

=========================  ======================  ========================================
Burst                      Cycles                  Terms
=========================  ======================  ========================================
Read of w words            w + 4, w + 6 same bank  activate, tRCD 3, data, tRP 3 partly hidden
Write of w words           w + 5, w + 7 same bank  as a read, plus the closing cycle
Any burst, same bank       at least 10             tRC
Refresh                    13 every 1,000 cycles   issue, tRFC 10, banks closing
=========================  ======================  ========================================

The budgets take the same-bank figure for every burst (w + 6 for reads, w + 7 for writes),
because the two lines of a pair share a bank and the builders fetch rows in order. A 160-word
line then loses 3.6 % to bank and row overhead on a read and 4.2 % on a write. Refresh takes
1.3 % of the cycles (8,192 refreshes in 61.4 ms).

Traffic
~~~~~~~

The traffic is compared with the requirements' budget of 372 MB/s, which is 93.0 M clk_sdr
cycles a second. Seventy percent of 133.33 MHz x 4 bytes is 373.3 MB/s. The requirements'
figure is kept. Reads are given for full frames, which is the largest read volume of any
layout without sweeps.

==========================================  =========  ==========  ==============  ==========
Traffic                                     MB/s       Bursts/s    M cycles/s      Share
==========================================  =========  ==========  ==============  ==========
Frame writes, average                       73.73      115,200     19.24           14.4 %
Frame writes at the pixel clock, *assumed*  96.00      150,000     25.05           18.8 %
O builder reads, every frame once           73.73      115,200     19.12           14.3 %
D builder reads, every frame once           73.73      115,200     19.12           14.3 %
Refresh                                                133,333     1.73            1.3 %
Average total                               221.2                  59.22           44.4 %
Budget                                      372                    93.00           69.8 %
==========================================  =========  ==========  ==============  ==========

During the latency window every camera may be writing its next frame at its pixel clock, since
the split of the 24 MHz pixel clock's blanking between lines and frames is not known. The
latency model therefore charges the writers 25.05 M cycles a second and refresh 1.73 M, and
leaves the builders 66.22 M cycles a second of the budget. That is 0.602 clk_sdr cycles a
clk_core cycle, or 255 MB/s on full lines. The controller's own ceiling after the same writes
and refresh is 106.55 M cycles a second (411 MB/s), so the builders' budget rate is 62 % of
what the controller can deliver.

The peak load falls in the latency window of the spread layout. There the four builders read
2.46 MB in 10.0 ms, and with the writers and refresh the SDRAM runs at 97 % of the budget
(68 % of its cycles). Every other layout of the latency table loads it less. The memory-system
testbench checks that the builders get at least 250 MB/s with all cameras writing, close to
the 255 MB/s this budget assumes. Its result is not part of this section.

The top-level rate run measures the traffic at the arbiter (record Rate run at full size, section
Rate run with every row read, on commit 52cae70 with the RTL of release 1.0). Four cameras write
at 60 frames a second, and every camera and frame has a list of 800 keypoints over every row
band and across the width, so the O and the D builders each read every row of every frame. The
table gives the steady periods (133.3 ms) and the worst latency window, the 14 ms after the end
of the list with the worst latency (9.977 ms), taken between meter samples 14.05 ms apart.

======================  ===========  ===========  ===========  ===========
Traffic, MB/s           Writes       Reads        Total        Budget
======================  ===========  ===========  ===========  ===========
Steady periods          73.74        147.46       221.20       372
Worst latency window    73.38        174.92       248.30       372
======================  ===========  ===========  ===========  ===========

The reads are 1,228,800 bytes for O and 1,228,800 for D in every frame, one frame a camera for
each builder. The window holds all the reads of one frame's lists, which take 10.0 ms, while
the writers move lines at their average rate, not at the pixel clock's *assumed* rate of the
peak above.

Arbitration
~~~~~~~~~~~

The arbiter grants whole bursts in the order of priority below (``sdram_arbiter``, section
Memory). It knows nothing of the lanes' state.

========  ==========================================================================
Priority  Requester
========  ==========================================================================
1         refresh, inside the controller
2         frame writers, the fullest line FIFO first
3         D builders, round robin
4         O builders, round robin
5         host replay reads
========  ==========================================================================

The writers' order is formed from the line FIFOs' levels in steps of 16 words, registered two
cycles before the pick; the order can differ from the exact levels only between FIFOs less than
17 words apart. The camera line FIFO (512 words) then holds a writer's worst wait with room to
spare (calculated; all four cameras triggered together, lines back to back, the writer last in
the order):

===========================================  ===========  =====================================
Term                                         clk_sdr      Note
===========================================  ===========  =====================================
burst already accepted                       167          a 160-word write, the longest
two refreshes                                26           13 cycles each
three writers ahead                          501          167 each
offer stages                                 3
worst wait                                   697          5.2 us
words arriving in it                         31           6 Mwords/s a camera (640 pixels in
                                                          3,556 clk_sdr cycles)
peak level                                   about 192    a whole line (160) and the wait's 31
refusal of a line start                      above 352    512 less a line
wait before a line is lost                   about 6,980  two line times
===========================================  ===========  =====================================

Release 1 is built with this arbiter. The lane-aware rules chosen before it was built are not
built: an O builder whose D stage waits on an orientation ahead of the D builders, and a D
builder whose two pipes have no ready cell served alone, each from a lane status bit passed
through ``cdc_sync_bits``. Section Latency, Release 2 lane, gives their effect in
the schedule model (``--arbitration need``).

Host link
---------

The bridge moves 32 bits at 100 MHz, 400 MB/s raw in either direction, over one shared bus.
Its sustained rate in long bursts is *assumed* to be 85 % of the raw rate, 340 MB/s, because
the bridge's data sheet timing was not read. A pixel line is a 162-word packet, a record 84
bytes with its header and LIST_DONE 8 bytes.

=======================================  ===========  ===========  ===========================
Traffic                                  Release 1    Release 2    Calculation
=======================================  ===========  ===========  ===========================
Pixel lines out                          74.65 MB/s   74.65 MB/s   115,200 lines x 648 B
Records out, average                     16.13 MB/s   17.74 MB/s   192,000 (211,200) x 84 B
Records out, latency window              28.5 MB/s    28.5 MB/s    two lanes, 648 cycles each
LIST_DONE out                            1.9 KB/s     2.9 KB/s     240 x 8 B (12 B)
Keypoint lists in                        1.54 MB/s    1.54 MB/s    240 x 6,408 B
Total, average                           92.3 MB/s    93.9 MB/s    27 % of 340 MB/s
Total, latency window                    104.7 MB/s   104.7 MB/s   31 % of 340 MB/s
=======================================  ===========  ===========  ===========================

A replay adds one stored frame, 311 KB, at the lowest SDRAM priority. Replays run one at a time.
In the top-level scenario replay_burst of this revision (64-line frames, live lines of four
cameras throughout) a replay took 2.04 us a line, and 4.46 us a line while a lane job read the
SDRAM, so a 480-line replay takes about 1.0 to 2.1 ms (calculation). The host link keeps two
replays and lets two more REPLAYs wait without holding the inbound stream, so the four replays
of a host stall that lost lines of every camera delay no list. A REPLAY that finds those four
places taken is answered at once by EVENT REPLAY_BUSY and holds nothing, so no replay traffic
adds to the 14 ms budget (section Host link, Replay and events). The top-level scenario
replay_flood shows it at full size.

The same rate run measured 90.78 MB/s out at the bridge pins over its steady periods: 74.66
MB/s of pixel lines, 16.13 MB/s of records and 1.92 KB/s of LIST_DONE, with 1.54 MB/s of lists
in.

The turnaround of the shared bus between lists in and packets out is not budgeted. The drain
from the last cell to the end of LIST_DONE is 968 clk_core cycles (8.8 us). It is made of 100
cycles in the normalizer and, at the assumed bridge rate, one pixel line of each camera ahead
of the record, the record itself and LIST_DONE.

Resources
---------

The table gives each unit's resources. The customer's figures are the requirements'
estimates, and the plan's EBR count is the architecture's 181. Synthesis figures are from
``read_slang`` and ``synth_ecp5 -nowidelut`` of one unit alone (``stripe_builder``,
``partial_store``, ``normalizer`` and ``memory_system``) on the RTL present on 2026-12-21,
counted as LUT4 plus two per CCU2C and per TRELLIS_DPR16X4. The host link's figure is the
TRELLIS_COMB count of its out-of-context place and route on the same day. The budget column
carries the synthesis figure where the unit was synthesized whole, and the estimate otherwise
(marked e).

=========================  =====  ===========  =====  ==================  ===============
Unit                       Count  Customer     Plan   Synthesis           Budget
                                  LUT, RAM     EBR    LUT, EBR, mult      LUT, EBR
=========================  =====  ===========  =====  ==================  ===============
Memory system              1      5,800, 10    10     9,632, 13, 0        9,632, 13
Host link                  1      4,000, 4     21     5,779, 21, 0        5,779, 21
Stripe builders            4      4,800, 116          524, 2, 0 each      2,096, 8
Banked stripes             4                   116                        2,704 e, 116
Orientation engines        2      10,000, 6    4                          10,000 e, 4
Cell schedulers            2      3,000, 8     4                          3,000 e, 4
Partial stores, 192 slots  2                   24     697, 12, 0 each     1,394, 24
Hulls and arbitration                                                     2,900 e, 0
Sample pipes               4      18,000, 4    0                          18,000 e, 0
Normalizers                2      3,000, 4     2      913, 1, 1 each      1,826, 2
Total                             48,600, 152  181                        57,331, 192
=========================  =====  ===========  =====  ==================  ===============

The memory system holds the camera captures, frame writers, SDRAM controller and arbiter and the
fetch, pixel and replay FIFOs, which the customer's table counts as two rows. The host link holds
the registers, list parser, list buffers and dispatcher. The partial stores are built and
synthesized at 192 slots (12 DP16KD a lane). The banked stripes carry the part of the customer's
4,800 LUTs for builders and stripes that the synthesized builders leave.

The budget uses 57,331 of 83,640 LUTs (69 %) and 192 of 208 DP16KD (92 %). Multipliers are 16
in the orientation engines, 4 in the schedulers and 56 in the pipes by the customer's estimate,
and 2 in the normalizers by synthesis, 78 of 156 (50 %). The EBR count rises from the plan's 181
by the 8 row buffers of the stripe builders (160 x 72 bits, two DP16KD a builder) and 3 in the
memory system. The fitted product uses 204 of the 208 (record Fit of the two-lane product), so
256 slots a lane, 8 DP16KD more, do not fit. The builders' row buffers could move to
distributed RAM, at about 600 LUTs a builder (estimate), if the EBR rows do not close. The
customer's 152 is an estimate and is neither matched nor used as a limit.

Latency
-------

Method
~~~~~~

The latency is the time from the end of a keypoint list to the end of its LIST_DONE packet. It
is bounded with all four lists ending at the same instant, each with 800 keypoints (880
descriptor jobs in release 2), every list of the same layout, and each lane taking two frames.
The dispatcher gives lanes 0 and 1 the first two lists and the other two to the lanes as their O
stages free. A lane's second D stage starts when its first has finished every cell.

The schedule model steps time in blocks of 32 clk_core cycles (a run with ``--step 8`` moves
every bound by 0.02 ms or less). It takes the rows and columns of every orientation window and
cell, and the pipe cycles of every sample, from the sample grids of section Algorithm in fixed
point, and counts a second read cycle wherever clamped corners put distinct words into one
bank. Its rules are those of the architecture's banked stripe and scheduling, with the choices
stated below.

* The O engine orients keypoints in the order of their window top row, 327 cycles each (three
  beats of one corner row for each of 109 samples), once the O builder has written the window's
  last row.
* A D builder fetches the rows of every window of its pass, over the rows and columns a window
  can reach at any angle, so it can run before the angles are known.
* A job becomes a candidate when the D stripe top reaches the top row its cells can reach at any
  angle. It waits there for its orientation if a slot is free. When no slot is free and no cell
  of the stripe's top row is outstanding, it is deferred to another sweep without its angle.
* An oriented job is admitted when the stripe top reaches its own first cell top, or deferred
  when no slot is free and the stripe must advance.
* The pipes take the lowest ready cell with a top row in ``t .. t+5`` whose rows are all written,
  each pipe as it frees. The stripe top passes row ``t`` when every cell of that top row is done.
* A written row of ``w`` pixels stalls pipe 0 for ``ceil(w / 29)`` cycles if pipe 0 is busy.
* A sweep restarts at the first deferred job's top row with a fresh integral over the windows of
  the deferred jobs.
* Builders integrate one word a cycle and share the builders' read rate of section SDRAM, by
  the priorities of section Arbitration (``--arbitration built``) or with the lane-aware rules
  (``--arbitration need``, the default).

The release 2 layouts give every tenth keypoint a second descriptor a quarter turn from the
first. The spread and band layouts take angles uniform over the turn. Every other layout is at
45 degrees and scale code 179, which give the tallest windows. The one-line layout (800
keypoints on row 240, evenly over the columns) is added as the largest group of jobs that share
one first row at full width. ``--angles top`` takes instead, camera by camera, the angles the
bit-exact model gives the layout on the frames of the top-level runs, so that the model can be
set against their records.

The model of release 1 as built (``--built``) follows the lane of section Lane scheduling in the
rules below, which the model of the designs before it leaves out.

* 192 slots, D builders then O builders round robin, deferral of the rest of a list as soon as
  its head finds no free slot, the own-flag rule.
* The O stage loads the whole list, 14 cycles a keypoint for its two rectangles, before its
  builder's run starts, and issues keypoints by bottom row, the last loaded of a bucket first.
* A keypoint is listed for the D stage at the any-angle top row of section Row bounds (the
  first row at 45 degrees, up to 14 above the first row at other angles), and the D components
  span the exact any-angle rows and the column bound (``--any-angle rows``; ``bound`` is the
  former listing row, up to one row above the exact one). A keypoint listed above its first row
  is relinked there once its flag is set, and a row's list is taken from its head, the last
  listed first; the row is passed only when its list is empty or left.
* An admission keeps the D stage 44 cycles and a relink 25 (lane testbench, 480-line cluster
  run, and the state sequence of section Lane scheduling, D stage).
* A slot is freed 150 cycles after the normalizer takes it, and the normalizer takes one
  complete slot every 177 cycles (lane testbench at its packet rate; 171 with the port always
  ready). The next job starts when every record of the last has been sent.
* Builder runs carry up to three components formed in list order, a new rectangle merging with
  the nearest when a fourth would open (``--hull run``); a later sweep builds the whole job's
  components from its first row.

Terms
~~~~~

The bound is the sum of the terms below, taken for the lane that finishes last. Each term is a
time of the two pipes together, so a pipe cycle lost counts half a cycle.

============  ===============================================================================
Term          Meaning
============  ===============================================================================
lead          list end to the first cell of the first frame (O lead, first rows built)
sampling      81 cycles a cell for both frames
second        second read cycles at the clamped edges
stall         row-write stalls of pipe 0
bucket        pipes idle while the builder waits for the stripe to advance
build         pipes idle while the builder is behind (unhidden build at its SDRAM share)
waits         refills of sweeps and of the second frame, orientation waits after the lead
drain         last cell to the end of LIST_DONE
============  ===============================================================================

Release 1 as built
~~~~~~~~~~~~~~~~~~

Release 1 is built with 192 partial slots a lane (``PARTIAL_SLOTS``, 12 DP16KD a lane) and the
round-robin arbiter of section Arbitration. The 256 slots chosen before it would take 8 more DP16KD,
and the fitted product uses 204 of the device's 208 (record Fit of the two-lane product). Neither
change is needed for release 1's measured latency: at the real top every review layout ends within
14 ms, the worst 12.72 ms (point cluster) on commit 380e4ad and 12.70 ms (corner) with the exact
any-angle rows (below). The table is of the lane that listed each keypoint by the former row bound
of section Row bounds, up to one row above the exact any-angle row. The measured column is the worst
list of each run on commit 380e4ad (record Top-level runs at full size). The model columns are
``python3 -m model.latency --built --angles top --read-share 1.68 --release 1``, on the angles of
those runs' frames at the testbench's read rate (1.68 times the budget's, about what the controller
leaves with the frame writes at their average rate), with the lane's rules of section Method, and
``python3 -m model.test_latency --omit-lane-terms`` for the model without them.

==============  ========  ======  ==========  ==============  ==========
Layout          Measured  Model   Difference  Model without   Difference
                ms        ms                  the lane rules
==============  ========  ======  ==========  ==============  ==========
spread          9.95      9.96    +0.01       9.92            -0.03
band            10.08     10.10   +0.02       10.07           -0.01
point cluster   12.72     12.78   +0.06       10.34           -2.38
right edge      9.81      9.85    +0.04       9.53            -0.28
corner          12.70     12.79   +0.09       12.31           -0.39
sparse, dense   12.07     12.07   0.00        11.56           -0.51
full tiling     12.12     11.99   -0.13       12.69           +0.57
four lines      12.66     13.06   +0.40       12.87           +0.21
==============  ========  ======  ==========  ==============  ==========

The model without the lane's rules was 2.38 ms short on the point cluster. The lane lists the
cluster's keypoints at row 190, one above their first row 191, so it relinks all 800 and passes
row 190 only when the last of them is oriented: the first cell runs after the whole O stage, not
after the first keypoint (in the 480-line lane run of the cluster, ``tb/lane/run.sh --lines 480
--keypoints 800 --jobs 2 --layout latency_cluster`` on commit 56a1474, job 0's first cell
result is at cycle 276,922 and its last orientation result at 275,162). Listing at the bound
row adds 1.90 ms to the model's cluster, the normalizer's slot release 0.45 ms (the 192 keypoints
of a sweep finish together, the normalizer frees their slots one every 177 cycles, and the next
sweep, which leaves its list at the first head without a slot, admits fewer: seven sweeps, the
lane testbench's count, not five), and the list load 0.08 ms. With the layout's 45-degree angles
the corner gains as much as the cluster, because its first-listed row holds the keypoints its O
bucket issues last. ``python3 -m model.test_latency`` checks that the model lies within 0.5 ms
of every measured figure, and fails without the lane's rules (point cluster -2.38, sparse and
dense -0.51, full tiling +0.57 ms; with the exact rows and their runs below, sparse and dense
-0.51 and full tiling +0.68 ms, the point cluster -0.32 ms).

The model is least close on the four lines, whose full-width rows make them the layout most
bound by the read rate: at read share 2.0 it gives 12.10 ms for them against 12.66 measured,
and 11.78 ms for full tiling against 12.12.

With the exact any-angle rows of section Row bounds a keypoint at 45 degrees is listed at its
first row and admitted as soon as it is oriented, without a relink. The layouts whose schedule
this changes were run again at the real top (``python3 tb/top/run_top.py --scenario NAME``,
worst list, every record exact), with the two 45-degree scenarios ``lines45`` and
``one_line45``: the four lines and the one line on a frame whose value depends on row plus
column only, which orients 756 and 754 of their 800 keypoints at 45 degrees (the others lie
within 18 columns of the left or right edge). The model column is ``--built --angles top
--read-share 1.68``, now with the exact rows; the model has no option for the angles of the
45-degree scenarios' frame. The other layouts were not run again.

==================  ===========  ===========  ======  ==========
Layout              Former rows  Exact rows   Model   Difference
                    ms           ms           ms
==================  ===========  ===========  ======  ==========
point cluster       12.72        10.66        11.09   +0.43
corner              12.70        12.70        12.78   +0.08
full tiling         12.12        12.01        11.98   -0.03
four lines          12.66        12.39        12.87   +0.48
four lines, 45 deg  13.20        12.44
one line, 45 deg    13.73        11.69
==================  ===========  ===========  ======  ==========

The former rows' column is commit 380e4ad for the review layouts and c47dc31 for the two
45-degree scenarios; the exact rows' runs used the testbench of c47dc31. With the wandering pixel
and bridge clocks of the testbench of commit 97db6a7 the two 45-degree scenarios end at 13.45 and
13.71 ms with the former rows and at 12.55 and 11.67 ms with the exact rows.

The review layouts of section Method put the non-random layouts at 45 degrees, which the
top-level runs do not, except the cluster. The built design's model gives the bounds below on
those angles, at the budget's read rate (1.0) and at the testbench's (1.68), from ``python3 -m
model.latency --built --terms`` and the same with ``--read-share 1.68`` (ms). Release 2 is not
built; its figures are the model of the built lane with the release 2 jobs.

=============  ==========  ==========  ==========  ==========
Layout         Release 1   Release 2   Release 1   Release 2
               share 1.0   share 1.0   share 1.68  share 1.68
=============  ==========  ==========  ==========  ==========
spread         10.19       11.01       9.96        10.88
band           10.45       11.37       10.09       11.03
point cluster  11.41       **14.09**   11.09       13.73
right edge     9.88        10.82       9.88        10.81
corner         12.75       13.81       12.65       13.69
sparse, dense  13.49       **14.63**   12.53       13.65
full tiling    13.44       **14.54**   12.44       13.50
four lines     **16.77**   **17.52**   **14.09**   **15.02**
one line       **14.97**   **18.07**   13.16       **16.05**
=============  ==========  ==========  ==========  ==========

With the former row bound (``--any-angle bound``) release 1 gave 13.13 and 12.78 ms on the
point cluster, 16.80 and 14.13 ms on the four lines and 16.98 and 15.02 ms on the one line, at
share 1.0 and 1.68.

In release 1 the four lines miss 14 ms in the model at both rates and the one line at the
budget's. The exact rows admit a line's keypoints as they are oriented, but a line of 200 finds
192 slots, some still held by the records of the line before, and the deferral rule leaves the
rest of the list at the first head without a slot: 301 of the 800 keypoints go to a second sweep
that rebuilds every line at full width (build term 5.42 ms at share 1.0); the one line's 800 take
seven sweeps. At the real top, at the testbench's read rate, the 45-degree scenarios end at 12.44
and 11.69 ms (table above). ``python3 -m model.test_latency`` checks that the built design meets
14 ms in release 1 at the budget's read rate, and fails on these two layouts. At the testbench's
rate the lane-aware arbitration alone would bring them to 12.98 and 12.28 ms in the model
(``--built --arbitration need --read-share 1.68``). A D stage that waits for a slot while cells
of its top row run (``--deferral wait``) together with later sweeps that build only the deferred
keypoints' windows (``--later-extent pass``) brings every release 1 layout within 14 ms in the
model at both rates: the four lines 13.70 and 12.51 ms, the one line 12.74 and 11.97 ms, the
worst other layout 13.38 ms (sparse, dense) at share 1.0. Neither is built.

Release 2 lane
~~~~~~~~~~~~~~

Release 2 adds up to 80 second jobs a list. A second job has its first's centre and scale and its
own angle, so its own first cell row. The model lists, admits and defers a keypoint's two jobs
together at the lower (smaller) of their two first rows, each with a slot of its own, and stops
with an error if a cell is admitted above the stripe top. With the pair admitted at the first
job's row instead (``--pair-row first``) it stops on the one line with seconds 60 degrees on
(job 879 admitted at row 204, its cell top 192), the case of the keypoint at y16 = 3840, scale
code 179, first angle 0 and second 60 degrees, whose first rows are 204 and 192. Each job of a
pair is an admission of its own, 88 cycles for the pair.

Every review layout is run with 800 keypoints on all four cameras and five sets of second jobs.
In the first four more than 80 keypoints a camera qualify, so the cap is reached on every camera,
and the 80 are the first qualifying keypoints in the O stage's result order (bucket row
ascending, the last loaded of a bucket first). The first three put the 80 at the top of the
frame. The bottom set puts them on the lowest rows (on the four lines, the line at row 420), and
the tenth set has exactly 80 qualify, spread over the frame.

========  ==========================  ===============================================
Set       Qualifying keypoints        Second angle
========  ==========================  ===============================================
quarter   all 800                     a quarter turn from the first
sixty     all 800                     60 degrees, the first at 0 degrees (the layouts
                                      at 45 degrees) or at its own uniform angle
mixed     every third (267)           uniform, 60 to 300 degrees from the first
bottom    the 200 of the lowest       a quarter turn from the first
          centre rows
tenth     every tenth (80)            a quarter turn from the first
========  ==========================  ===============================================

The layouts are those of section Method, with the four lines twice: at 45 degrees (``lines``)
and at uniform angles (``lines_uniform``), as the top-level scenario ``lines`` takes the
frame's angles. In the sixty set at least 19 (right edge) and up to all 80 pairs of a layout
have two different first rows.

The bar is the controller's measured read rate, read share 1.61 (what the controller leaves
after the frame writes at the pixel clock and refresh, 106.55 M of the budget's 66.22 M cycles a
second) to 1.68 (the top-level testbench's, section Release 1 as built). The model lies within
-0.13 to +0.48 ms of the real top on release 1, so a real top 0.5 ms inside 14 ms needs a bound
of at most 13.37 ms. The budget's read rate (share 1.0) is the customer's figure, and a miss
there is removed where a lever can remove it and listed otherwise. The levers, their options
and the cause each one removes are below.

===========================  ==========================  =======================================
Lever                        Option                      Cause of the miss it removes
===========================  ==========================  =======================================
Wait for a slot              ``--deferral wait``         the rest of a full-width line left for
                                                         the next sweep at the first head without
                                                         a slot, while cells of the top row run
Later sweeps, deferred only  ``--later-extent pass``     a later sweep rebuilding every line of
                             with ``--d-later-hull       the job at full width
                             single`` (boxes) or
                             ``run`` (second former)
Later sweeps, left rows      ``--later-extent rows``     the same, over the job's components on
                                                         the 99 rows a list left at ``t`` can
                                                         reach (no walk of the list)
Lane-aware arbitration       ``--arbitration need``      the D builder behind while its pipes
                                                         wait
Unclamped O buckets          ``--o-bucket unclamped``    corner: every orientation bottom row
                                                         clamps to 479, one O bucket issued last
                                                         loaded first, the D stage waits 2.2 ms
                                                         on the head of its first row
Deferral on reserved slots   ``--defer-reserved yes``    keypoints at 0 degrees listed above
                                                         their first row: the row waits for all
                                                         800 orientations (2.5 ms); a keypoint
                                                         not yet oriented is left for the next
                                                         sweep once the relinked ones hold every
                                                         free slot
256 slots, 54-bit word       ``--slots 256``             fewer sweeps
Faster record drain          ``--record-cycles``,        slots of a sweep freed one every 177
                             ``--free-cycles``,          cycles
                             ``--normalizers``
===========================  ==========================  =======================================

With unclamped buckets the bucket is the orientation window's bottom row before clamping, up to
499 (scale code 180 and y16 from 7,367 give buckets 480 to 499), in the O stage's 512 buckets.
The O stage's issue test and the window's last row keep the clamped row: a bucket above 479 is
issued once row 479 is done (``head_ready`` compares the bucket row, at most 479, with the rows
done, at most 480). The model issues a keypoint on its clamped last row, and ``python3 -m
model.test_latency --part release2`` checks that a keypoint of bucket 480 is oriented; with the
issue test on the bucket row (``--o-issue-bucket``) it is never oriented and the check fails.

The D stage charges its own time for leaving keypoints (``--defer-charge yes``, set by
``--lane2``). Release 1 leaves the rest of a list in 4 cycles, with no walk, and a later sweep
over the job's components (``--later-extent job``) or the rows of the lists left (``rows``)
needs no more. A later sweep over the deferred windows needs each left keypoint's rectangle, so
the stage walks the list: a keypoint load of ``9 + LIST_READ_LATENCY`` cycles and then 2 cycles
into the last box (``single``), 15 in all, or 7 into a free entry of a second component former
(``run``), 20 in all. The walk runs while the pipes take the cells already admitted, and a slot
freed during the walk admits the next keypoint instead of leaving it.

The first round chose its levers from the runs below, at read share 1.61, the worst of 30 cases
(ten layouts, the first three sets) each, from ``python3 -m model.latency --built --release 2
--seconds SET --read-share 1.61 --terms`` with the options named (record Release 2 lane design).
They are of the model of commit e46ac31, which charged the D stage nothing to leave a keypoint
and one admission to a pair. Terms are those of section Terms (ms).

===============================================  =====  ======================  ================
Lane                                             Worst  Case                    Term that sets
                                                                                it
===============================================  =====  ======================  ================
built                                            14.86  four lines, quarter     build 3.17, 381
                                                                                deferred
wait                                             14.62  four lines, quarter     build 3.27
wait, later sweeps                               13.82  four lines at uniform   build 2.20
                                                        angles, sixty
wait, later sweeps, need                         13.71  corner, sixty           lead 2.65
wait, later sweeps, need, 256 slots              13.70  corner, sixty           lead 2.65
wait, later sweeps, need, unclamped, reserved    13.03  sparse, dense, quarter  waits 1.76 (six
                                                                                sweeps' refills)
chosen without need                              13.52  four lines at uniform   build 2.20
                                                        angles, quarter
chosen without later sweeps                      13.36  four lines, quarter     build 2.12
chosen without wait                              13.49  four lines, quarter     build 1.95, 381
                                                                                deferred
chosen without unclamped (*)                     13.71  corner, sixty           lead 2.65
chosen without reserved (*)                      13.54  one line, sixty         lead 2.61
chosen without later sweeps, with 256 slots      12.90  sparse, dense, quarter  waits 1.32
the same at share 1.68                           13.73  four lines, quarter     build 2.37
===============================================  =====  ======================  ================

The first round's lane is the sixth row. The rows marked (*) ran the point cluster, corner, sparse
plus dense, full tiling and one line only, the layouts whose lead or sweeps the two rules change.
The set without the later sweeps meets the bar by 0.01 ms at share 1.61, inside the 0.02 ms of the
model's step, and with 256 slots in their place it misses at share 1.68: the number of jobs a line
leaves for the later sweep changes with the read rate, and that sweep rebuilds every line of the
job. That lane kept 192 slots and the normalizer of release 1. 256 slots with the later sweeps give
at most 12.76 ms at shares 1.61, 1.645 and 1.68 on the four lines (both), sparse plus dense, full
tiling and one line, 0.27 ms more margin.


The model of this revision charges the D stage for what the first round left out, and the lane
was chosen again on it with the five sets. On it the first round's lane (wait, later sweeps over
a second component former, need, unclamped, reserved) gives at most 13.34 ms at share 1.61 (four
lines at 45 degrees, bottom set, build 1.72 ms), inside the bar, but its later sweeps' former is
estimated at 1,750 logic cells against the 494 that the product leaves below 85 % (section Cost
of the levers). The search was therefore for the cheapest set of levers that meets 13.37 ms.
Each row below is ``python3 -m model.latency --lane2 --release 2 --seconds quarter --seconds
sixty --seconds mixed --seconds bottom --seconds tenth --read-share SHARE --terms --jobs 3``
with the options that give the set, the worst of the 50 cases (ten layouts, five sets) at share
1.61, or at 1.61, 1.645 and 1.68 where the shares are named (the test part), and the worst at
share 1.0. Cells are the estimates of section Cost of the levers, none synthesized; no set takes
an EBR (ms).

=================================================  ======  ================  =================
Levers (192 slots unless named)                    Cells   Worst, share      Worst, share 1.0
                                                           1.61 (case)       (case)
=================================================  ======  ================  =================
release 1's later sweeps over the job; need,       350     13.80 (lines,     not run
unclamped, reserved, wait                                  bottom)
later sweeps on the left lists' rows; unclamped,   390     14.93 (lines,     not run
reserved, wait                                             bottom)
the same with need                                 490     13.71 (lines,     not run
                                                           bottom)
later sweeps over the deferred windows in runs,    550     13.60 (lines,     15.40 (lines,
one column box for all; need, unclamped,                   bottom)           bottom)
reserved, wait
later sweeps in boxes; unclamped, reserved, wait   650     13.86 (lines      not run
                                                           uniform, bottom)
later sweeps in boxes; need, unclamped, reserved   670     13.30, shares     14.51 (lines
(chosen)                                                   1.61 to 1.68      uniform, bottom)
                                                           (lines, bottom)
the same with wait                                 750     13.08, shares     14.58 (lines
                                                           1.61 to 1.68      uniform, bottom)
                                                           (lines, bottom)
the chosen with 256 slots                          1,270   12.95 (lines,     13.92 (lines,
                                                           bottom)           bottom)
the same with wait                                 1,350   12.82 (sparse,    13.42 (sparse,
                                                           dense, quarter)   dense, quarter)
first round: second former; need, unclamped,       2,100   13.34 (lines,     not run
reserved, wait                                             bottom)
=================================================  ======  ================  =================

The causes, read from the terms:

* A later sweep must build the deferred windows only. Over the whole job (release 1) the four lines
  at 45 degrees rebuild every line at full width below the first one left (build 2.12 ms); over the
  job's components on the 99 rows of each list left, the lines left are still rebuilt at full width
  (2.03 ms); with one column box over every deferred window it is 1.91 ms. Runs of deferred windows
  chained by shared rows, each built over its own column box (``--d-later-hull single``), give 1.47
  ms and need no component former: a left keypoint either extends the last box, when its rows reach
  the box's last row, or opens a new one. The second former of the first round is not needed, and
  its components do no better (13.34 against 13.08 ms with the wait).
* Without the lane-aware arbitration the four lines at uniform angles with the bottom set reach
  13.86 ms (build 2.11 ms): a D builder whose pipes wait shares the reads with the other lane's D
  builder.
* The unclamped buckets and the reserved slots remain needed: with the clamped buckets the corner
  gives 14.05 ms (sixty set, lead 2.65 ms), without the reserved slots the one line gives 14.11 ms
  (sixty set, lead 2.61 ms), both at share 1.61 on the lane with the wait, over the point cluster,
  corner, sparse plus dense, full tiling and one line.
* The wait for a slot is no longer needed: without it the lists left at their first head without a
  slot go to later sweeps that build only their boxes. It gains 0.22 ms at the controller's rate and
  loses 0.07 ms at the budget's, for about 80 cells, and is not taken.
* 256 slots are the lever that removes the misses at the budget's rate (section below).

The chosen lane is ``python3 -m model.latency --lane2 --release 2 --seconds SET --read-share
SHARE --terms``, that is ``--built --later-extent pass --d-later-hull single --arbitration need
--o-bucket unclamped --defer-reserved yes --defer-charge yes``, with 192 slots, the deferral of
release 1 and the normalizer of release 1. The table gives its bound for every layout and set,
at the budget's read rate (share 1.0, writers at the pixel clock) and at the controller's (ms).
``python3 -m model.test_latency --part release2`` checks every bound at shares 1.61, 1.645 and
1.68 against 13.37 ms, and ``--part release2_budget`` every bound at share 1.0 against 14 ms (a
listed miss).

====================  =======  ===========  ===========  ===========  ===========
Layout                Set      Share 1.0    Share 1.61   Share 1.645  Share 1.68
====================  =======  ===========  ===========  ===========  ===========
spread                quarter  10.97        10.83        10.83        10.83
                      sixty    10.97        10.83        10.83        10.83
                      mixed    10.97        10.85        10.85        10.85
                      bottom   11.02        10.88        10.88        10.88
                      tenth    10.98        10.87        10.87        10.87
band                  quarter  11.28        10.99        10.98        10.98
                      sixty    11.27        10.98        10.98        10.97
                      mixed    11.31        11.01        11.00        11.00
                      bottom   11.40        11.04        11.03        11.03
                      tenth    11.36        11.04        11.03        11.03
point cluster         quarter  12.11        12.02        12.01        11.99
                      sixty    11.56        11.50        11.50        11.49
                      mixed    12.09        12.02        12.02        12.00
                      bottom   12.21        12.11        12.11        12.09
                      tenth    12.23        12.13        12.13        12.11
right edge            quarter  10.83        10.82        10.82        10.82
                      sixty    10.78        10.78        10.78        10.78
                      mixed    10.83        10.82        10.82        10.82
                      bottom   10.83        10.82        10.82        10.82
                      tenth    10.84        10.83        10.83        10.83
corner                quarter  12.45        12.42        12.42        12.42
                      sixty    12.34        12.30        12.30        12.30
                      mixed    12.44        12.40        12.41        12.41
                      bottom   12.51        12.45        12.44        12.47
                      tenth    12.48        12.43        12.43        12.43
sparse, dense         quarter  13.83        13.11        13.13        13.07
                      sixty    13.53        12.96        12.94        12.92
                      mixed    13.78        13.04        13.03        12.99
                      bottom   13.70        13.08        13.08        13.06
                      tenth    13.74        13.12        13.07        13.05
full tiling           quarter  13.69        12.99        12.95        12.94
                      sixty    13.83        13.05        13.03        13.00
                      mixed    13.63        12.96        12.93        12.92
                      bottom   13.69        13.02        13.01        12.99
                      tenth    13.63        12.99        12.97        12.97
four lines, uniform   quarter  13.98        12.50        12.46        12.42
                      sixty    13.97        12.50        12.44        12.39
                      mixed    13.74        12.54        12.47        12.42
                      bottom   **14.51**    12.95        12.86        12.78
                      tenth    13.94        12.64        12.61        12.57
four lines, 45 deg    quarter  **14.39**    12.93        12.90        12.90
                      sixty    12.47        11.85        11.84        11.81
                      mixed    **14.46**    12.78        12.76        12.73
                      bottom   **14.45**    13.30        13.26        13.18
                      tenth    **14.21**    13.15        13.12        13.09
one line, 45 deg      quarter  13.32        12.76        12.62        12.60
                      sixty    12.20        11.89        11.88        11.87
                      mixed    12.91        12.43        12.42        12.41
                      bottom   13.26        12.70        12.69        12.62
                      tenth    13.38        12.78        12.71        12.69
====================  =======  ===========  ===========  ===========  ===========

At the controller's rate every layout meets 13.37 ms, the worst 13.30 ms (four lines at 45 degrees,
bottom set, share 1.61, build 1.60 ms). The real top then ends within 13.43 ms if the model's error
on release 1 holds for these rules, which no top-level run has yet shown.

At the budget's read rate five cases miss 14 ms, every one on the four lines: at uniform angles with
the bottom set (14.51 ms) and at 45 degrees with the quarter, mixed, bottom and tenth sets (14.39,
14.46, 14.45 and 14.21 ms). The term that sets each is the build (2.40 to 2.48 ms): every line is
fetched at full width by the D builders of both lanes and the O builders at 62 % of the controller's
rate, and a line of 200 keypoints and up to 80 seconds takes two sweeps in 192 slots. With 256 slots
(``--slots 256``, the 54-bit cell word of section Descriptor in fixed point, 12 DP16KD a lane as
with 192) every case meets 14 ms at share 1.0, the worst 13.92 ms (four lines at 45 degrees, bottom
set), and the controller's rate gives at most 12.95 ms (four lines at 45 degrees, bottom set) at
share 1.61. The quality run with the 54-bit word, mantissas truncated, keeps both agreement figures
of the 18-bit values (record Quality run and window enumeration, Release 2: second descriptors). The
slots cost no EBR, only the word packing and two counters one bit wider (section Counter widths and
slot count), estimated at about 600 cells, which the fit does not have by estimate (section Cost of
the levers), so the chosen lane keeps 192 slots and the misses at the budget's rate stay listed
(``latency_r2_budget``) until the trial fit gives the figures. A faster record drain does not remove
them: with a normalizer that reads the 64 values at two a cycle in both passes (``--record-cycles
113 --free-cycles 86``) the four lines give at most 14.47 ms (at uniform angles, bottom set), and
four of the five sets at uniform angles still miss ms at share 1.0.

Counter widths and slot count
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The chosen lane keeps 192 slots. Each width below follows from the slot count ``S``
(``PARTIAL_SLOTS``), read from the RTL of this revision and not changed, or, for the reserved
count, from the entries of a list. A cell of one keypoint shares its top row with at most three
others (a row of the 4 x 4 grid at 0 or 90 degrees), and a slot holds 16 cells.

==========================================  =============  =====  ==================  =====  =====
Counter or pointer                          Unit           Built  Derivation          S=192  S=256
==========================================  =============  =====  ==================  =====  =====
``partial_slot_t``, every slot number       surf_pkg       8      clog2(S)            8      8
``fresh_q``                                 sched_d_stage  9      clog2(S + 1)        8      9
``recycle_write_q``, ``recycle_read_q``     sched_d_stage  9      clog2(S) + 1 (lap)  9      9
slot memory depth                           sched_d_stage  512    2 x 2^clog2(S)      512    512
``top_count_q`` and its update path         sched_d_stage  10     clog2(4 S + 1)      10     **11**
``cells_open_q``                            sched_d_stage  12     clog2(16 S + 1)     12     **13**
``write_address``, ``read_address``         partial_store  12     clog2(S) + 4        12     12
``BLOCKS``                                  partial_store  3      ceil(16 S / 1,024)  3      4
``read_block_q``                            partial_store  2      clog2(BLOCKS)       2      2
``queue_write_q``, ``queue_read_q``         partial_store  9      clog2(S) + 1 (lap)  9      9
reserved count and each row's count         sched_d_stage  none   clog2(880 + 1)      10     10
==========================================  =============  =====  ==================  =====  =====

The top-count update path is ``top_count_here``, ``apply_read_q``, ``apply_base``,
``apply_value`` and ``written_value_q``. The slot memory holds each slot's keypoint, rows issued
and bucket link in its lower half and the list of freed slots in its upper half.

The reserved count holds the slots that oriented keypoints relinked below the top row ``t``
will take. A relink to row ``f`` adds the keypoint's slots (one, or two with its second job) to
the total and to the count of row ``f``, one of 16 counts indexed by ``f`` modulo 16, because a
relink goes at most 14 rows below ``t`` (section Row bounds). When ``t`` advances to a row, that
row's count is taken off the total and cleared: its keypoints are then at the head of the list
of ``t``, where they are admitted or left with the list. A list left whole therefore changes no
count and needs no walk, in its 4 cycles as in release 1. A sweep starts with every count clear.
A keypoint not yet oriented is left for the next sweep when the free slots less the total are
0 or fewer and no cell of ``t`` is open. The total reaches 880 (one line and point cluster, sixty
set, share 1.61, every keypoint and its second relinked 14 rows down) and 720 (corner), and one
row's count 720, so each takes 10 bits whatever the slot count; ``python3 -m model.test_latency
--part release2`` checks that no count passes 1,023 and that no relink goes 16 rows down.

At 256 slots the top-row count and the open-cell count are each one bit short: 1,024 open cells
of one top row read 0, and 4,096 open cells of a full store read 0, which ends a sweep
early. The partial store's value memories at 256 slots are 16 DP16KD a lane as built (1K x 18
blocks), 12 with the 54-bit word of four 12-bit mantissas and a shift (2K x 9, six wide, two
deep).

Cost of the levers
^^^^^^^^^^^^^^^^^^

The product uses 70,600 of 83,640 logic cells (84.4 %), 494 below 85 %, and 204 of 208 DP16KD.
The 494 are the limit: the units that lie below their lines of section Resources are already
inside the 70,600 fitted cells, so growth can not be charged to them. The costs below are
estimates, from the units each lever touches and their figures in ``runs/fit/units_cb5baa7.txt``
(instance alone, logic cells as LUT4 plus two a CCU2C and six a DPR16X4); none has been
synthesized, and the trial fit's figures replace them.

================================  ======================================  ===========  =====
Lever                             Units touched                           Logic cells  EBR
================================  ======================================  ===========  =====
Later sweeps in boxes             ``sched_d_stage``: the last box's       400, 200 a   0
                                  compare and extension (about 90), a     lane
                                  16-entry box store in distributed RAM
                                  (54), the run's component from a box
                                  (36), states (20)
Lane-aware arbitration            two status bits a lane through          100          0
                                  ``cdc_sync_bits``, two groups in
                                  ``sdram_arbiter`` (607 alone)
Unclamped O buckets               ``sched_o_stage`` bucket key and walk   50, 25 a     0
                                  to row 499 (512 buckets built), the     lane
                                  issue test at row 480 done
Deferral on reserved slots        ``sched_d_stage``: a 10-bit total, 16   120, 60 a    0
                                  row counts of 10 bits (3 DPR16X4), an   lane
                                  adder, a compare with the free count
Chosen set                                                                670          0
Wait for a slot                   ``sched_d_stage`` choose state: hold    80, 40 a     0
                                  the list head while the top row has     lane
                                  open cells (not taken)
Later sweeps, left lists' rows    ``sched_d_stage``: a store of row       140, 70 a    0
                                  intervals and the run's last row (not   lane
                                  taken)
Later sweeps, one column box      row intervals and a column box (not     200, 100 a   0
                                  taken)                                  lane
Later sweeps, second former       a second component former for the       1,750, 875   0
                                  deferred list in ``sched_d_stage``      a lane
                                  (``sched_components`` 499 alone; not
                                  taken)
256 slots, 54-bit word            ``partial_store`` shift, mantissas and  600, 300 a   0
                                  the unpacking after the normalizer's    lane
                                  value select, counters one bit wider
                                  (not taken)
Read at two values a cycle        ``normalizer`` second multiplier and    300, 150 a   0
                                  rounding path (not taken)               lane
================================  ======================================  ===========  =====

The chosen set needs about 670 cells against 494, 176 more by these estimates, and no EBR. The
boxes are the largest item; their store could move into the spare words of the slot memory (64
of the lower half at 192 slots), which saves its 54 cells for a share of that memory's port.
The packing of the 54-bit word is the
larger part of the 256 slots: a shift from the bit length of the largest of four magnitudes and
four 12-bit mantissas on the write side, about 230 to 390 cells a lane depending on whether the
four values are packed at once or one a cycle, and one shifter after the normalizer's value
select on the read side. Whether the chosen set fits, and whether 256 slots can be added, is for
the trial fit to show.

Design chosen before release 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This design was chosen from the model before the lane was built, and is not built: 256 partial
slots a lane, multi-segment hulls for every builder and lane-aware arbitration, on the rules of
section Method without the lane's own rules of release 1, which it leaves out (section Release
2 on the built lane gives it with them). The bounds below are from the run ``python3 -m
model.latency --terms`` (all figures in ms).

=============  ===  =====  ========  ======  =====  ======  =====  =====  =====  ======  ======
Layout         Rel  Lead   Sampling  Second  Stall  Bucket  Build  Waits  Drain  Bound   Result
=============  ===  =====  ========  ======  =====  ======  =====  =====  =====  ======  ======
spread         1    0.35   9.43      0.01    0.10   0.00    0.11   0.07   0.01   10.07   pass
spread         2    0.35   10.37     0.01    0.10   0.00    0.00   0.00   0.01   10.84   pass
band           1    0.54   9.43      0.00    0.08   0.00    0.17   0.19   0.01   10.41   pass
band           2    0.53   10.37     0.00    0.08   0.00    0.13   0.19   0.01   11.31   pass
point cluster  1    0.06   9.43      0.00    0.00   0.01    0.12   0.78   0.01   10.41   pass
point cluster  2    0.06   10.37     0.00    0.00   0.01    0.12   0.77   0.01   11.34   pass
right edge     1    0.02   9.43      0.02    0.01   0.00    0.00   0.00   0.01   9.48    pass
right edge     2    0.02   10.37     0.02    0.01   0.00    0.00   0.00   0.01   10.42   pass
corner         1    0.04   9.43      0.43    0.00   0.02    0.01   0.74   0.01   10.68   pass
corner         2    0.04   10.37     0.48    0.00   0.02    0.01   0.68   0.01   11.60   pass
sparse, dense  1    0.21   9.43      0.00    0.02   0.02    0.36   1.13   0.01   11.17   pass
sparse, dense  2    0.20   10.37     0.00    0.02   0.02    0.34   1.11   0.01   12.07   pass
full tiling    1    0.08   9.43      0.00    0.03   0.02    0.86   1.28   0.01   11.69   pass
full tiling    2    0.08   10.37     0.00    0.03   0.02    0.77   1.27   0.01   12.55   pass
four lines     1    0.41   9.43      0.00    0.03   0.02    1.34   0.41   0.01   11.64   pass
four lines     2    0.41   10.37     0.00    0.03   0.02    1.35   0.41   0.01   12.59   pass
one line       1    0.41   9.43      0.00    0.01   0.02    0.43   0.93   0.01   11.23   pass
one line       2    0.41   10.37     0.00    0.03   0.02    0.72   1.25   0.01   12.80   pass
=============  ===  =====  ========  ======  =====  ======  =====  =====  =====  ======  ======

In this model every layout meets 14 ms in both releases, the worst with 1.20 ms to spare (one line,
release 2). The bounds assume the lane's first-sweep rule of section Lane scheduling, D stage: each
keypoint waits on its own orientation flag only while a partial slot is free (``--first-sweep own``,
the default). With the earlier wait on the O frontier (``--first-sweep frontier``) the one line
misses 14 ms in release 2 (14.51 ms). The release 2 rows are of the model before a keypoint's
two jobs were listed and admitted together (section Release 2 lane). With that rule the same run
gives 12.17 ms for the one line in release 2 (sparse, dense 12.07, full tiling 12.54, four lines
12.58 ms), and the frontier rule 13.95 ms, within 14 ms but not 0.5 ms inside, which ``python3 -m
model.test_latency`` checks. The point cluster and corner take four sweeps of 256 jobs, and
the four lines take none (200 and 220 jobs a line). Full tiling has at most three hull segments live
on one row, and sparse plus dense two. The corner's 0.43 ms of second cycles are 1.046 read cycles a
sample, and the right edge's 1.002.

The lane before the build components (192 slots, one column hull a run, D builders then O
builders round robin) was short of the chosen design on full-width tiling. The runs below chose
the components. They are release 1 at read share 1.68, the testbench's SDRAM rate, from the
model of commit fd4230a (``--built --first-sweep own`` there, without the lane's own rules of
section Method, so the figures are not those of the present ``--built``); the measured figure at
the real top was 14.88 ms (record Top-level runs at full size).

==============================================  ===========  ============
Hulls (``--o-hull``, ``--d-first-hull``,        Full tiling  Worst layout
``--d-later-hull``, ``--segments-limit``)       ms           ms
==============================================  ===========  ============
one hull a run (built)                          15.48        15.48
segments for the O builder only                 14.41        14.41
segments for D runs only                        13.01        13.01
segments for O and first-sweep D runs, 3 live   12.70        12.70
segments everywhere, 3 or 4 live                11.94        11.96
segments everywhere, 2 live                     14.09        14.09
==============================================  ===========  ============

Two segments fail because the left and right columns of full tiling are each one component
over all 480 rows. O and first-sweep D segments with three live is the least change that
leaves 1.3 ms; at read share 1.0 it gives 14.31 ms, where segments everywhere give 12.96 ms.

The lane now builds up to three components a run for the O builder and for every D sweep
(section Lane scheduling, Stripe builders), with the whole job's components in later sweeps. At
the real top the last LIST_DONE of full tiling then comes 12.01 ms after its list end, and of
sparse plus dense 12.04 ms, of the four lines 12.64 ms and of spread 9.94 ms (``python3
tb/top/run_top.py --scenario NAME`` with ``sparse_tiling``, ``sparse_dense``, ``lines`` and
``spread``, every record matching; record Top-level runs at full size); the same runs before
the components gave 14.88, 13.07, 12.60 and 9.92 ms.

Plan before the fixes
~~~~~~~~~~~~~~~~~~~~~

The same model with the architecture's design (192 slots, one column hull a run, D builders
round robin) gives the bounds below, from ``python3 -m model.latency --plan --terms``. Four
cases miss the target in at least one release.

=============  ==========  ==========  ====================================================
Layout         Release 1   Release 2   Cause of the excess
=============  ==========  ==========  ====================================================
spread         10.09       10.84
band           10.42       11.34
point cluster  10.57       11.51       five sweeps
right edge     9.48        10.42
corner         10.66       11.60       five sweeps
sparse, dense  14.07       15.01       rows 0 to 479 fetched over a 100-word hull
full tiling    19.24       19.65       every row fetched at full width by O and D builders
four lines     13.07       16.49       8 (release 2, 28) jobs a line in a full-width sweep
one line       11.98       14.26       five full-width sweeps
=============  ==========  ==========  ====================================================

In full tiling the first frame waits 2.1 ms for orientations, because the O builder fetches
about 270 full rows before the dense patch is oriented, and each frame loses 2.2 ms of pipe
time to the D builder and 0.8 ms to refills. In the four lines of release 2 the deferred jobs
include second descriptors spread over every line, so the second sweep fetches four full-width
bands for 112 jobs.

Fixes and their cost
~~~~~~~~~~~~~~~~~~~~

Three changes were chosen from runs of the model with each change alone and in pairs, made
while the orientation engine took one sample a cycle and without the lane's own rules of section
Method. Their costs are estimates except where a synthesis figure is named. Only the first is
built, as three components a run (section Lane scheduling, Stripe builders). The 256 slots and
the lane-aware arbitration are not built: the slots' 8 DP16KD do not fit beside the 204 the
product uses, and release 1 meets 14 ms at the real top without either (section Release 1 as
built). Their effect on release 2 is in section Release 2 lane.

=======================  ================================================  =====================
Change                   Effect in the model                               Cost
=======================  ================================================  =====================
Multi-segment hulls      full tiling 17.65 to 11.73 ms and sparse plus     about 700 LUTs a
                         dense 13.07 to 11.08 ms (release 1, alone)        builder, 2,800 in all
256 partial slots        four lines in release 2 16.18 to 13.28 ms         8 DP16KD (16 a lane
                         (alone)                                           instead of 12), about
                                                                           100 LUTs
Lane-aware arbitration   four lines 12.34 to 11.23 ms (release 2, 13.28    about 100 LUTs, two
                         to 12.18 ms) with the other two, and at 0.8 of    status bits a lane
                         the read rate a largest bound of 12.65 ms, not
                         13.99 ms
=======================  ================================================  =====================

A component is a rectangle of rows and SDRAM words that holds every window overlapping it. Two
windows that share a row and a word fall into one component, and components whose rectangles
overlap are merged, so each stripe word has one integral origin. Each row fetches one burst
for every component live on it. The layouts need at most three, and the scheduler keeps four
live components a builder, merging the two nearest when a fifth would open. The lane as built
keeps three components a run, and merges a new rectangle with the nearest when a fourth would
open.

Margins
~~~~~~~

The bounds depend most on the builders' SDRAM read rate. The table gives the largest bound of
the design chosen before release 1 at a fraction of the builders' budget rate
(``--read-share``). The built design's bounds at 1.0 and 1.68 are in section Release 1 as
built. The release 2 figures are of the model before the pair rule of section Release 2 lane.

=====================  ===========  =========================
Builders' read rate    Largest      Layout
=====================  ===========  =========================
1.0 (255 MB/s)         12.80        one line, release 2
0.8                    13.18        one line, release 2
0.75                   13.32        one line, release 2
0.72                   13.83        spread, release 1
0.7                    14.24        spread, release 2
=====================  ===========  =========================

That design therefore meets 14 ms in the model while the builders get at least 72 % of the budget's
read rate, 47.7 M cycles a second. The run at 0.6 misses the target by 2.5 ms on the spread layout,
which is the miss ``python3 -m model.test_latency`` checks for. A D datapath that wrote four values
a port-A cycle instead of 29 would stall pipe 0 for a whole row fetch and raise the spread layout to
10.49 and 11.44 ms.

With the chosen hulls and arbitration but 128 slots and a builder of one pixel a cycle, the
four lines miss the target in release 1 (14.16 ms), and the four lines (16.85 ms) and the one
line (16.07 ms) miss it in release 2. Every other layout still meets 14 ms. This is the run
``python3 -m model.test_latency --slots 128 --pixels-per-cycle 1``, which fails as it must.

The model leaves out the request-to-data latency of each fetch, the pipeline depth of the pipes and
the orientation engine's window search, which it takes as hidden behind the next keypoint's samples,
and, except with ``--built`` or the options named in section Method, the lane's own rules listed
there. It is conservative in the build extents, which cover every angle, and in the writers, which
run at the pixel clock for the whole window.

Requirements on the units
~~~~~~~~~~~~~~~~~~~~~~~~~

The built design's bounds rest on the units doing what the model of ``--built`` assumes, the rules
of section Method, read from the scheduler's RTL of commit 56a1474 and the lane testbench's runs,
and on the D datapath writing a stripe row 29 values a port-A cycle. The release 2 lane of section
Release 2 lane needs the items below, none of which is built.

* Later sweeps whose D runs cover the deferred keypoints only: the D stage walks a list it
  leaves, loads each keypoint (``9 + LIST_READ_LATENCY`` cycles) and puts its rectangle into the
  last box, extending it when the rectangle's rows reach the box's last row and opening a new
  box otherwise; a later sweep builds each box as a run of one component (``--later-extent pass
  --d-later-hull single``).
* The SDRAM arbiter's lane-aware rules of section Arbitration, from two status bits a lane
  passed through ``cdc_sync_bits`` (``--arbitration need``).
* O buckets by the orientation window's bottom row before clamping, at most 499, so that a
  keypoint near the last row is issued in row order (``--o-bucket unclamped``), with the issue
  test and the window's last row on the clamped row, so that a bucket above 479 is issued once
  row 479 is done. The second jobs' cap follows the O stage's result order, so the bit-exact
  model's cap order changes with it.
* A keypoint not yet oriented is left for the next sweep once the slots that the keypoints
  relinked below the top row will take cover every free slot (``--defer-reserved yes``), with
  the 10-bit total and 16 row counts of section Counter widths and slot count.
* A keypoint's two jobs listed, admitted and deferred together at the lower of their two first
  rows, each with a slot and an admission of its own.
