Data formats
============

Every packet on the host link is a sequence of 32-bit words, sent least significant byte
first. The first word of a packet is its header, with the packet type in bits 31:24. Fields
not named below are sent as zero and ignored on receipt.

Packet types
------------

The following table lists the packet types in both directions.

======  ===========  =========  ===============================================================
Type    Name         Direction  Content
======  ===========  =========  ===============================================================
0x01    PIXEL_LINE   out        one line of one camera, live or replayed
0x02    RECORD       out        one 80-byte descriptor record
0x03    LIST_DONE    out        the last record of a list has been sent
0x04    REG_DATA     out        register read reply
0x05    EVENT        out        camera dropped or rejoined, frame aborted or dropped
0x10    LIST         in         keypoint list of one camera and frame
0x20    REG_WRITE    in         register write
0x21    REG_READ     in         register read
0x30    REPLAY       in         request to send one stored frame again
======  ===========  =========  ===============================================================

Keypoint list
-------------

A LIST packet has two header words followed by two words per entry. The host sends one list
per camera and frame, with the keypoints in any order.

=======  =========  ===========================================================================
Word     Bits       Field
=======  =========  ===========================================================================
0        31:24      0x10
0        17:16      camera, 0..3
0        15:0       entry count ``N``
1        15:0       frame number
2+2e     15:0       ``x16``, column in 1/16 pixel
2+2e     31:16      ``y16``, row in 1/16 pixel
3+2e     7:0        scale code ``sc`` in 1/64
3+2e     31:16      keypoint ID
=======  =========  ===========================================================================

The end of the last entry is the list end from which the 14 ms latency is counted. Entries
beyond the 800th get status OVER_LIMIT. A packet shorter than its count gives status TRUNCATED
to the entries it announced and did not deliver. The engine cannot tell a header from an entry
word, so a packet counts as cut short when the bridge has been empty for 1 ms inside it, or when
the host link is reset.

Descriptor record
-----------------

A RECORD packet is one header word (0x02 in bits 31:24, 20 in bits 15:0) and the 80-byte
record below, 20 words. A record is sent for every entry of every list, with the status of
the entry. Records of rejected entries carry zero angle and zero descriptor bytes.

=======  =========  ===========================================================================
Word     Bits       Field
=======  =========  ===========================================================================
0        15:0       keypoint ID, echoed
0        31:16      frame number
1        7:0        camera, 0..3
1        15:8       flags: bit 0 set for a secondary descriptor (release 2)
1        23:16      status code
1        31:24      scale code, echoed
2        15:0       ``x16``, echoed
2        31:16      ``y16``, echoed
3        15:0       angle, 65,536 codes a turn
3        31:16      index of the entry in its list, from 0
4..19    all        descriptor bytes ``d[0..63]``, signed, ``d[4w+n]`` in word ``4+w`` bits
                    ``8n+7:8n``
=======  =========  ===========================================================================

Status codes
------------

The status codes of a record are listed below. Only status OK and NO_GRADIENT records carry
an angle.

======  ============  =============================================================================
Code    Name          Meaning
======  ============  =============================================================================
0x00    OK            descriptor computed
0x01    POSITION      ``x16 >= 10240`` or ``y16 >= 7680``
0x02    SCALE         scale code outside 76..180
0x03    OVER_LIMIT    entry beyond the 800th of its list
0x04    FRAME_NA      frame not in the ring: never stored, overwritten, aborted, from a dropped
                      camera, or stored before the last SDRAM reset
0x05    DUPLICATE     a list for this camera and frame was already taken
0x06    ABORTED       the job was aborted by a lane reset or an SDRAM reset
0x07    NO_GRADIENT   the descriptor vector is zero, all 64 bytes are zero
0x08    TRUNCATED     the list packet ended before this entry arrived
======  ============  =============================================================================

A record carries the first status of the following order that applies: TRUNCATED, then the
list's own rejection (DUPLICATE or FRAME_NA, given to every delivered entry of the list),
OVER_LIMIT, POSITION, SCALE, then the end of the entry's job (FRAME_NA when the frame failed
before the job reached a lane, ABORTED when a lane or SDRAM reset ended the running job),
NO_GRADIENT and OK. The two ends of a job exclude each other, and they reach only entries that
passed every check on arrival. An entry of a refused list that the packet did not deliver thus
gets TRUNCATED, like any entry not delivered. Records of entries rejected on arrival are made by
the list parser from the packet, so they echo the received 16-bit position fields in full, while
accepted entries are stored with 14-bit and 13-bit positions.

List done
---------

LIST_DONE follows the last record of a list, so the host knows when a frame's set is
complete. Word 0 carries 0x03, the camera in bits 17:16 and the number of records sent for the
list in bits 15:0. Word 1 carries the frame number in bits 15:0. In the release 2 image
LIST_DONE has a third word with the counts of second descriptors for a list taken with
SECONDARY_ENABLE set, and word 0 counts first and second records (section Second descriptors).

Pixel line
----------

Each camera line is sent live from the capture unit. A line that cannot be buffered during a
host stall is dropped, counted and flagged in the next line sent for that camera and frame.

=======  =========  ===========================================================================
Word     Bits       Field
=======  =========  ===========================================================================
0        31:24      0x01
0        19         replay: the line comes from the ring, not from the camera
0        18         lost: one or more earlier lines of this frame were dropped
0        17:16      camera
0        15:0       line number, 0..479
1        15:0       frame number
1        31:16      lines of this frame dropped so far
2..161   all        pixels, pixel ``4w+n`` in word ``2+w`` bits ``8n+7:8n``
=======  =========  ===========================================================================

Register access
---------------

REG_WRITE is two words: the header with 0x20 and the byte address in bits 15:0, then the
data. REG_READ is one word with 0x21 and the address. Every REG_READ is answered by REG_DATA,
a header with 0x04 and the address followed by the data word. Registers are listed in section
Registers.

Replay and events
-----------------

REPLAY is two words: the header with 0x30 and the camera in bits 17:16, then the frame number
in bits 15:0. The frame's 480 lines follow as PIXEL_LINE packets with the replay bit set, at
the lowest SDRAM priority. A frame that is not in the ring is answered by an EVENT with code
FRAME_NA instead. Up to four REPLAYs wait in the host link and run one after the other; a
REPLAY that finds four queued is answered at once by an EVENT with code REPLAY_BUSY and is not
replayed (section Host link, Replay and events). A
replay that an SDRAM reset stops before its last line, started or not, is answered by FRAME_NA
too; lines of it that arrived before are valid. EVENT is two words: 0x05
with the camera in bits 17:16 and the event code in bits 7:0, then the frame number in bits
15:0. The event codes are listed below.

======  ==================  ======================================================================
Code    Name                Meaning
======  ==================  ======================================================================
0x01    CAMERA_DROPPED      a clock or framing fault; the camera's fault code is in its status
                            register
0x02    CAMERA_REJOINED     the camera delivered a clean frame again
0x03    FRAME_ABORTED       a frame that was to be stored was lost: a camera fault, or a camera
                            or SDRAM-domain reset during the frame
0x04    FRAME_DROPPED       no ring slot was free for the frame, or the camera's assignment of
                            the trigger before was not yet taken
0x05    SDRAM_RESET         the SDRAM was initialized again and every stored frame is invalid
0x06    FRAME_NA            a replay request named a frame that is not in the ring or still
                            being written, or an SDRAM reset stopped the replay
0x07    REPLAY_BUSY         a replay request found the host link's replay queue full; the host
                            may send it again once a replay has ended
======  ==================  ======================================================================

A frame of an enabled camera that is triggered while the SDRAM is ready and is not stored gives
one event with its frame number: FRAME_DROPPED when the trigger gave it no slot, FRAME_ABORTED
when it had a slot and did not commit. A camera fault adds CAMERA_DROPPED, and an SDRAM-domain
reset adds SDRAM_RESET when its initialization ends. A disabled camera's frames give no event,
and neither do frames triggered while the SDRAM is not ready: the SDRAM_RESET event, which
carries the frame number of its time, covers them.
