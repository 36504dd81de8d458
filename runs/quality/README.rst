Quality run and window enumeration
==================================

Both runs were made on the models of commit 94e7c05 with the commands below, from a clean tree
of that commit. The reports beside this file are their complete output.

.. code-block:: sh

   python3 -m model.quality --report runs/quality/quality.txt
   python3 -m model.enumerate_windows > runs/quality/enumerate_windows.txt

The quality run compares the bit-exact model against the float model on seeds 1 to 3, rotations
0, 15, 30, 45, 90 and 135 degrees, with up to 800 detector keypoints a frame. Both targets are
met, as the following table shows.

=============================  ===========================  ======  ===
Figure                         Result                       Target  Met
=============================  ===========================  ======  ===
Orientation within 3 degrees   12,260 of 12,357, 99.22 %    98 %    yes
Nearest-neighbour agreement    19,563 of 19,914, 98.24 %    95 %    yes
=============================  ===========================  ======  ===

Of the 97 orientation misses, 95 are near-tied windows and 2 are windows 5 % or more apart where
heavy samples on a bin edge change bin. Of the 351 match misses, 288 are near-tied neighbours, 61
follow an orientation miss and 2 have distance ratios of 1.06 to 1.08. Every miss is listed in
quality.txt with its cause.

The enumeration passed 72 checks. It found the orientation window 42 rows high at scale code 180
(41 at 179), a descriptor cell 39 rows, and 9 distinct banks for every half size 1 to 6 at every
position. Two checks are skipped and written as WAIVED in the report: distinct clamped words that
share a bank occur along the bottom edge for descriptor half size 3 (2,536 grids) and at the
bottom-left and bottom-right corners, not only at the bottom-right corner. The specification
sets no bound for them, so the pipes take a second cycle there and the latency budget counts it.

Release 2: second descriptors
-----------------------------

The release 2 runs were made on the models of commit 8f2f8ab, from a clean tree of that
commit, with the commands below. Each report beside this file is the complete output of its run
and lists every miss with its cause.

.. code-block:: sh

   python3 -m model.quality --report runs/quality/quality_r2.txt
   python3 -m model.quality --cell-word floor --report runs/quality/quality_r2_floor.txt
   python3 -m model.quality --cell-word round --report runs/quality/quality_r2_round.txt
   python3 -m model.quality --cap 800 --report runs/quality/quality_r2_uncapped.txt

The frames, rotations and keypoints are those of release 1. Both models give second
descriptors, at most 80 a list in the lane's O result order, and the figures are counted for
first and second descriptors apart. A nearest-neighbour query is matched against every record
of the other frame, first and second, so the first-descriptor agreement differs slightly from
release 1's. With ``--no-secondary`` the run reproduces ``quality.txt`` line for line apart from
the run times. The figures of the four runs are given in the following table: the runs with
18-bit cell values, with the 54-bit cell word truncated and rounded, and with 18-bit cell
values and no cap.

=============================  =============  =============  =============  =============  ======
Figure                         18-bit         54-bit, floor  54-bit, round  No cap         Target
=============================  =============  =============  =============  =============  ======
First orientation, 3 degrees   12,260/12,357  12,260/12,357  12,260/12,357  12,260/12,357  98 %
                               99.22 %        99.22 %        99.22 %        99.22 %
First nearest neighbour        19,588/19,914  19,588/19,914  19,582/19,914  19,598/19,914  95 %
                               98.36 %        98.36 %        98.33 %        98.41 %
Second orientation, 3 degrees  1,411/1,430    1,411/1,430    1,411/1,430    1,806/1,832    98 %
                               98.67 %        98.67 %        98.67 %        98.58 %
Second nearest neighbour       2,118/2,234    2,118/2,234    2,116/2,234    2,888/3,028    95 %
                               **94.81 %**    **94.81 %**    **94.72 %**    95.38 %
Bytes changed by cell word     0              2,992/883,008  2,378/883,008  0
=============================  =============  =============  =============  =============  ======

The second-descriptor nearest-neighbour agreement misses its target in the engine's own
configuration (cap of 80), with 94.81 %, 0.19 points short (five queries). The other three
figures are met. The cause is the queries whose own second record the other frame does not
carry: the frame was turned, so the keypoint's second window no longer qualifies or the cap of
80 falls elsewhere in the turned frame's O order. Their nearest neighbour is another record,
usually a near tie, and the models agree on 952 of 1,038 of them (91.71 %) against 1,166 of 1,196
(97.49 %) of the queries whose own record is sent by both models. Of the 116 misses, 84 are
near-tied neighbours, 28 follow an orientation miss and 4 choose a record that only one model
sends. Without the cap more second records survive the turn and the figure is 95.38 %.

The models agree on which keypoints qualify for a second window for all but 14 of 12,357
(1,832 in both, 8 in the float model only, 6 in the bit-exact model only, before the cap). Each
disagreement is listed with ``m2/m1`` in both models. It was traced step by step from the float
model to the bit-exact one: 9 change where samples change bin between the models and 5 at the
quantized weighted responses, and none at the length measure's shift ``sh``. For 8 of the 14
both ratios lie within 0.02 of 0.64, and 7 keep the same windows ``k1`` and ``k2`` in both
models. The others choose another peak or second window, with ratios up to 0.41 from 0.64. Of
the 19 second-angle misses, 12 are near-tied second windows, 6 follow a different peak window
and 1 has second windows more than 5 % apart.

The 54-bit cell word truncates its mantissas. Truncation leaves both agreement figures exactly
as with 18-bit cell values, although 2,992 bytes change by one. Rounding changes fewer bytes
(2,378) but loses six first and two second agreements. It would also need an adder and a
saturation at 2,047 in front of the store, so it is not taken.

The textured frames give enough second windows, 14.8 % of the keypoints in both models, and the
cap binds on every frame (1,440 second descriptors sent, 398 capped). No frame kind was added.
