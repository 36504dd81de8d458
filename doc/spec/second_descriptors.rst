Second descriptors
==================

Release 2 gives a keypoint whose second-best orientation window reaches 80 % of the peak a
second descriptor at the angle of that window, at most 80 a camera and frame, within the same
14 ms latency and pins. The rules below are those of the release 2 image. At this revision the
float and bit-exact models carry them and the RTL is the release 1 lane (section Lane), in which
SECONDARY_ENABLE has no effect.

Function
--------

The O stage of a lane orients every accepted entry as in release 1 and computes the second
window of section Algorithm, step 12. A keypoint qualifies when its second window is valid and
SECONDARY_ENABLE was set when its list's header was accepted. The first 80 qualifying keypoints
of a list, in the order defined below, each make a second job with the first job's centre and
scale and the second window's angle. Every later qualifying keypoint of the list is counted as
capped and makes no job. A keypoint that was not oriented never qualifies, so entries with
status TRUNCATED, DUPLICATE, FRAME_NA, OVER_LIMIT, POSITION or SCALE make no second job and are
not counted.

The cap is taken in the order in which the lane's O stage takes the orientation results of the
list: by the bottom row of the orientation window before clamping to the frame (the release 2
lane's O buckets, section Budgets, Release 2 lane), smallest first, and within one bottom row in
the reverse of the list order, since each keypoint is linked at the head of its O bucket. The bit-exact model reproduces this order, so the set of keypoints that get
a second descriptor is part of its output and is compared by the testbenches.

A second job has its own first cell row, since the cell grid turns with the angle (at scale code
179, angles of 0 and 60 degrees put the first rows 12 rows apart). The pair is listed and
admitted together at the smaller of the two first rows, which is never below the any-angle top
row, in the same sweep, and each job takes a partial slot of its own.

Records and counts
------------------

A second record is a RECORD packet of section Data formats with flags bit 0 set. It echoes the
keypoint's ID, position, scale code and list index, carries its own angle, its own status (OK, or
NO_GRADIENT for a zero descriptor vector) and its own descriptor bytes. Records leave in
completion order, so a second record can leave before the first record of its keypoint. Only a
first record marks its list entry as answered.

LIST_DONE carries a third word for a list whose header was accepted with SECONDARY_ENABLE set,
and two words as in release 1 for any other list, so a host that never sets the bit reads the
packets of a release 1 image. The count of word 0 is the number of records sent for the list,
first and second.

=======  =========  ===========================================================================
Word     Bits       Field
=======  =========  ===========================================================================
0        31:24      0x03
0        17:16      camera
0        15:0       records sent for the list, first and second (at most 880)
1        15:0       frame number
2        15:0       second records sent for the list, 0..80
2        31:16      qualifying keypoints capped, 0..720
=======  =========  ===========================================================================

The dispatcher counts the second records it sends from the record's flags byte. The lane counts
the capped keypoints of its job, and the dispatcher keeps a copy of that running count, so the
count is the lane's at the end of the list's O stage, or at the reset that aborted the job. RECORDS_OUT counts every record. SECONDS_OUT and SECONDS_CAPPED (section
Registers) add up word 2's fields over all lists.

Enable
------

SECONDARY_ENABLE (CONTROL bit 3) resets to 0, so a host that does not set it receives one record
per entry, as from a release 1 image, and the record count of every list equals its entry count.
The bit is taken for each list when the list parser accepts the list's header, and it travels
with the list: it is stored beside the list in the list buffer and carried in the lane job, since
one lane can hold one list in its D stage and the next in its O stage. A write of the bit while
lists run changes only the lists whose headers arrive after it.

Outcomes at limits
------------------

The outcomes wherever second jobs meet a limit are listed below.

=====================================  ==========================================================
Case                                   Outcome
=====================================  ==========================================================
Entry rejected on arrival or refused   no second job, not counted as capped
list (TRUNCATED, DUPLICATE, FRAME_NA,
OVER_LIMIT, POSITION, SCALE)
Duplicate list                         every delivered entry of the later list gets DUPLICATE; the
                                       first list's second jobs run as usual
ENGINE_ENABLE clear                    every entry gets FRAME_NA; no second job
SECONDARY_ENABLE clear at the header   no second job; LIST_DONE has two words
Exactly 80 qualify                     80 second records, capped count 0
More than 80 qualify                   80 second records, capped count the rest (up to 720)
Zero second descriptor vector          second record with status NO_GRADIENT, its angle, zero
                                       bytes; counted as sent
Lane soft reset or SDRAM reset         every entry without a first record gets an ABORTED first
during the job                         record; second records not yet sent are never sent;
                                       word 2 counts the second records sent before the abort
                                       and the keypoints capped before it
Camera dropped while its job runs      the job's slot is held by its list, so the job and its
                                       second jobs run to their end as in release 1
Frame failed before the job reached    every accepted entry gets FRAME_NA from the abort scan; no
a lane                                 second job
=====================================  ==========================================================
