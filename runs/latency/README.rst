Release 2 lane design
=====================

The schedule model (``model/latency.py``, section Budgets, Latency) chose the lane changes that
release 2 needs. The built lane misses 14 ms with release 2 jobs, so each lever was modelled and
run on every review layout, release 2, with three sets of second jobs that reach the cap on all
four cameras (``--seconds quarter``, ``sixty``, ``mixed``, section Budgets, Release 2 lane). The
model admits a keypoint's two jobs together at the lower of their two first rows, and stops on a
cell admitted above the stripe top. The runs were made with the model of commit e46ac31, three
processes side by side on the shared machine.

Bar
---

Every bound must be at most 13.37 ms at the controller's read rate, read shares 1.61 to 1.68:
14 ms less the 0.5 ms margin less the model's largest error below the real top on release 1
(-0.13 ms, section Release 1 as built). Share 1.61 is what the controller leaves after the frame
writes at the pixel clock and refresh (106.55 M of 66.22 M cycles a second), 1.68 the top-level
testbench's. The budget's rate (share 1.0) is reported and listed where it misses.

Runs that chose the levers
--------------------------

Each row is ``python3 -m model.latency --built --release 2 --seconds SET --read-share 1.61
--terms --layout NAME`` with the options named, for the ten layouts and three sets (30 bounds),
or for five layouts where marked: (five) the point cluster, corner, sparse plus dense, full
tiling and one line; (lines) both four lines, sparse plus dense, full tiling and one line, at
shares 1.61, 1.645 and 1.68. "Unclamped" is ``--o-bucket unclamped`` and "reserved"
``--defer-reserved yes``. Before each run the terms of the worst case were
read to name the cause the next lever should remove.

=============================================  =====  ========================  ===============
Options added to ``--built``                   Worst  Case                      Cause (terms)
=============================================  =====  ========================  ===============
none                                           14.86  four lines 45 deg,        build 3.17, 381
                                                      quarter                   deferred
``--deferral wait``                            14.62  four lines 45 deg,        build 3.27, 152
                                                      quarter                   deferred
and ``--later-extent pass``                    13.82  four lines uniform,       build 2.20
                                                      sixty
and ``--arbitration need``                     13.71  corner, sixty             lead 2.65
and ``--slots 256``                            13.70  corner, sixty             lead 2.65
chosen: need row, unclamped, reserved          13.03  sparse, dense, quarter    waits 1.76
chosen, ``--arbitration built``                13.52  four lines uniform,       build 2.20
                                                      quarter
chosen, ``--later-extent job``                 13.36  four lines 45 deg,        build 2.12
                                                      quarter
chosen, ``--deferral now``                     13.49  four lines 45 deg,        build 1.95, 381
                                                      quarter                   deferred
chosen, ``--o-bucket clamped`` (five)          13.71  corner, sixty             lead 2.65
chosen, ``--defer-reserved no`` (five)         13.54  one line, sixty           lead 2.61
chosen, ``--later-extent job --slots 256``     12.90  sparse, dense, quarter    waits 1.32
the same at share 1.68                         13.73  four lines 45 deg,        build 2.37
                                                      quarter
chosen and ``--slots 256`` (lines)             12.76  sparse, dense, quarter,   waits 1.32
                                                      share 1.61
=============================================  =====  ========================  ===============

The causes, read from the terms:

* On the built lane the four lines lose most: a line of 200 keypoints and 80 seconds finds 192
  slots, the list is left at the first head without a slot, and the later sweep rebuilds every
  line of the job at full width (build term). Waiting for a slot leaves fewer jobs for the later
  sweep, building only their windows removes the rebuild, and the lane-aware arbitration gives
  the D builder the reads while its pipes wait.
* The corner's keypoints all have their orientation bottom row clamped to 479, so the O stage
  issues them as one bucket, last loaded first, while the D stage waits on the head of its first
  row's list, loaded first: 2.2 ms of lead. With the bucket row before clamping (at most 499, in
  the 512 buckets of the O stage) the O stage issues them in row order.
* With the first angle at 0 degrees every keypoint is listed 14 rows above its first row and
  relinked there once oriented; the listing row is passed only when each keypoint listed there
  is oriented or left for the next sweep, and none is left while slots are free, so the one line
  and the corner wait for all 800 orientations (2.5 ms). Counting the slots that relinked
  keypoints will take as taken leaves the rest for the next sweep.
* 256 slots move the worst bound by 0.01 ms with the levers above (corner, lead-bound), and
  without the later sweeps the four lines at 45 degrees rise from 12.85 ms at share 1.61 to
  13.73 ms at 1.68: how many jobs a line leaves for the later sweep changes with the read rate,
  and the rebuild follows it. So 256 slots do not replace the later sweeps, and the chosen lane
  keeps 192 slots.

The record drain was run on the chosen lane at share 1.0 and 1.61 with a normalizer that reads
the 64 values at two a cycle in both passes (``--record-cycles 113 --free-cycles 86``: sum of
squares at cycle 38 instead of 70, the table 39 to 45, the bytes at 84 instead of 148, the slot
freed at 86, 21 packet words and the 6 cycles of the packet rate, from the normalizer's event
table in section Lane scheduling) and with two normalizers (``--normalizers 2``). At share 1.0
they give the four lines at uniform angles 14.32, 14.31, 14.20 ms and 14.31, 14.31, 14.19 ms,
against 14.59, 14.42, 14.05 ms; neither is needed at the controller's rate.

Chosen lane
-----------

``python3 -m model.test_latency --part release2`` (``release2_e46ac31.txt``, 244 passed, 0
failed, 3 min 58 s of wall time with three processes beside other jobs, including
``--part release2_budget``) checks every bound at shares 1.61, 1.645 and 1.68 against 13.37 ms,
the cap and pair rows, that the pair admitted at the first job's row stops (job 879 of the one
line admitted at row 204 below its cell top 192), and that the built lane misses (14.86 ms). The
worst bound is 13.03 ms (sparse plus dense, quarter turn, share 1.61).

``python3 -m model.test_latency --part release2_budget`` (``budget_e46ac31.txt``, 56 passed,
4 failed) gives the budget's rate. The four lines at uniform angles miss 14 ms with each set
(14.59, 14.42, 14.05 ms) and at 45 degrees with the quarter turn (14.07 ms), each by its build
term (3.12, 2.89, 2.64, 2.72 ms). They are the listed miss ``latency_r2_budget``.

Both parts run again on commit 411bd7c print the same bounds, 244 passed and 56 passed with the
same 4 failed, in 3 min 24 s of wall time for the two.

The check is seen to fail without a lever: ``python3 -m model.test_latency --part release2
--lane2-without reserved`` on commit 411bd7c (``release2_without_reserved_411bd7c.txt``, 238
passed, 6 failed in 2 min 52 s) misses 13.37 ms on the corner with the sixty set (13.47 ms at
each share, waits 1.87 ms) and on the one line with the sixty set (13.54 ms, lead 2.61 ms).

Second round
------------

The model of the first round charged the D stage nothing for leaving a keypoint and one
admission to a pair, kept the reserved-slot count as a single total with no rule for a list left
whole, and ran three sets of second jobs, all with the 80 at the top of the frame. The model of
commit 942dd7a (``model/latency.py``, section Budgets, Release 2 lane) adds:

* a list left in 4 cycles with no walk (later sweeps over the job or the rows of the lists
  left), or each left keypoint walked into the later sweep's box (15 cycles: a load of ``9 +
  LIST_READ_LATENCY`` and 2) or second component former (20 cycles), ``--defer-charge``;
* one admission (44 cycles) for each job of a pair;
* the reserved count as a total and 16 row counts, a row's count taken off when the top row
  reaches it, so a list left whole changes no count; the total reaches 880 and one row's count
  720, 10 bits;
* the O issue test on the window's clamped last row with unclamped buckets (a bucket of 480 is
  issued once row 479 is done), ``--o-issue bucket`` for the faulty test;
* the sets ``bottom`` (the 200 lowest keypoints qualify, on the four lines the line at row 420)
  and ``tenth`` (exactly 80), in ``--part release2`` and ``--part release2_budget``;
* later sweeps over the job's components on the 99 rows of each list left (``--later-extent
  rows``), ``--seconds`` more than once, ``--jobs`` and ``--angle-seed`` for the table.

On it the first round's lane gives 13.34 ms at share 1.61 (four lines at 45 degrees, bottom set,
build 1.72 ms). Without the D stage's charges the bottom set on the four lines at uniform angles
gives 13.38, 13.40 and 13.40 ms at share 1.61 with angle seeds 7, 2 and 3 (the first-round lane,
``--defer-charge no --angle-seed N``); with them 13.21 ms at seed 7, because a slot freed during
a walk admits the next keypoint instead of leaving it.

The fit leaves 494 logic cells below 85 %, and the first round's later-sweep former alone is
estimated at 1,750, so the search was for the cheapest set that meets 13.37 ms at shares 1.61 to
1.68. Each run below is ``python3 -m model.latency --lane2 --release 2 --seconds quarter
--seconds sixty --seconds mixed --seconds bottom --seconds tenth --read-share SHARE --terms
--jobs 3`` with the options named (50 cases), on the model of commit 942dd7a, whose ``--lane2``
is wait, boxes (``--d-later-hull single``), need, unclamped, reserved and the D stage's charges.
The first three rows ran on the same model before that commit, with the options named. "Five"
marks runs of the point cluster, corner, sparse plus dense, full tiling and one line only,
"lines" of the two four-line layouts. Cells are the estimates of section Budgets, Cost of the
levers. The terms of each worst case were read before the next run to pick the lever to change.

=======================================  =====  ===========  ==========================  =====
Options added to ``--lane2`` of 942dd7a  Cells  Share        Worst (case, term)          Met
=======================================  =====  ===========  ==========================  =====
``--d-later-hull run`` (first round,     2,100  1.61         13.34 (lines bottom,        yes
second former)                                               build 1.72)
``--later-extent rows``                  390    1.61         14.93 (lines bottom,        no
``--arbitration built``                                      build 3.14)
``--later-extent rows``                  490    1.61         13.71 (lines bottom,        no
                                                             build 2.03)
none (boxes)                             750    1.61         13.08 (lines, sparse plus   yes
                                                             dense and full tiling)
``--arbitration built``                  650    1.61         13.86 (lines uniform        no
                                                             bottom, build 2.11)
``--later-extent job``                   350    1.61         13.80 (lines bottom,        no
``--d-later-hull run`` (release 1's                          build 2.12)
later sweeps)
``--d-later-hull job`` (one column box)  550    1.61, 1.0    13.60 (lines bottom, build  no
                                                             1.91); 15.40 at 1.0
``--slots 256``                          1,350  1.61, 1.0    12.82 (sparse, dense,       yes
                                                             quarter); 13.42 at 1.0
``--defer-reserved no`` (five)           630    1.61         14.11 (one line sixty,      no
                                                             lead 2.61)
``--o-bucket clamped`` (five)            700    1.61         14.05 (corner sixty, lead   no
                                                             2.65)
``--deferral now`` (lines)               670    1.61         13.30 (lines bottom,        yes
                                                             build 1.60)
=======================================  =====  ===========  ==========================  =====

The boxes lane with the wait passed ``--part release2`` (407 passed, 0 failed, 4 min 25 s) and
missed at share 1.0 on three cases (``--part release2_budget``, 98 passed, 3 failed: four lines
at uniform angles, sixty 14.06, bottom 14.58, tenth 14.19 ms). Without the wait it passed
``--part release2`` as well (``--lane2-without wait`` of commit 942dd7a: 407 passed, 0 failed,
4 min 26 s, worst 13.30 ms) and missed five cases at share 1.0 (96 passed, 5 failed, worst
14.51 ms). It is the cheapest set found that meets the bar, about 670 cells by estimate, and is
the chosen lane (commit 9490ad6).

Chosen lane, second round
~~~~~~~~~~~~~~~~~~~~~~~~~

The chosen lane is ``--lane2``: later sweeps in boxes, lane-aware arbitration, unclamped O
buckets, reserved slots and the D stage's charges, with release 1's deferral, 192 slots and
normalizer. On commit 9490ad6:

* ``python3 -m model.test_latency --part release2`` (``release2_9490ad6.txt``): 407 passed, 0
  failed, 4 min 28 s with three processes beside other jobs. Worst 13.30 ms (four lines at 45
  degrees, bottom set, share 1.61). The reserved total reaches 880 and one row's count 720.
* ``python3 -m model.test_latency --part release2_budget`` (``budget_9490ad6.txt``): 96 passed,
  5 failed, 1 min 42 s. The four lines at uniform angles, bottom set, 14.51 ms, and at 45
  degrees, quarter, mixed, bottom and tenth, 14.39, 14.46, 14.45 and 14.21 ms, each set by its
  build term (2.40 to 2.48 ms). They are the listed miss ``latency_r2_budget``.
* ``python3 -m model.latency --lane2 --slots 256`` with the five sets at shares 1.0 and 1.61
  (``lane2_256_9490ad6.txt``): every case within 14 ms at share 1.0, worst 13.92 ms (four lines
  at 45 degrees, bottom set), and at most 12.95 ms (the same case) at share 1.61.
* ``--record-cycles 113 --free-cycles 86`` on the four lines at share 1.0: worst 14.47 ms, four
  of the five sets at uniform angles still miss (14.03 to 14.47 ms). Not taken.

The checks are seen to fail on bad input: ``--part release2 --o-issue-bucket``
(``release2_o_issue_bucket_9490ad6.txt``) gives 406 passed, 1 failed (the keypoint of bucket 480
is never oriented), and ``--part release2 --lane2-without reserved``
(``release2_without_reserved_9490ad6.txt``) gives 400 passed, 7 failed: the corner (13.70 ms at
each share, waits 1.86 ms) and the one line (13.70 to 13.72 ms, lead 2.61 ms) with the sixty
set, and full tiling with the sixty set at share 1.61 (13.37 ms, above the bar in the third
decimal).

Not run
-------

No top-level or lane testbench runs these rules: none is built. The model's error of -0.13 to
+0.48 ms is that of release 1's rules; the new rules have no measured figure. The lever costs of
section Release 2 lane are estimates, not synthesis, and the chosen set's 670 cells exceed the
494 free below 85 % by those estimates; the trial fit's figures replace them. The walk and box
cycles of the D stage are from the state timings of section Lane scheduling, D stage, and the
box logic is not designed. The rest of the model is unchanged in its figures: on commit
9490ad6 ``python3 -m model.test_latency --part main`` gives 135 passed, 0 failed (3 min 54 s)
and ``--part built`` 44 passed, 4 failed, the four of the listed miss ``latency_built`` (four
lines 16.77 ms, one line 14.97 ms, the own-flag gain of the point cluster and the corner). The
four-line bottom set was run at angle seeds 2 and 3 on the first-round lane only.
