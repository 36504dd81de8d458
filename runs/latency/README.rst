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

Not run
-------

No top-level or lane testbench runs these rules: none is built. The model's error of -0.13 to
+0.48 ms is that of release 1's rules; the new rules have no measured figure. The lever costs of
section Release 2 lane are estimates, not synthesis.
