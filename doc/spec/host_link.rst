Host link
=========

The host link connects the engine to the host through a 245 synchronous FIFO bridge of the
FT601 class (32-bit data, 100 MHz clock from the bridge). It frames the word stream into
packets in both directions, holds the registers, checks every keypoint list, keeps the five
list buffers, hands jobs to the lanes and merges the lanes' records with its own packets. The
bridge side runs on clk_ft and everything else on clk_core. Inbound packets cross to clk_core
in one ``cdc_fifo`` and outbound core packets cross back in another.

The following table lists the modules of the unit.

======================  ========  =============================================================
Module                  Clock     Function
======================  ========  =============================================================
``host_link``           both      wrapper, crossings, link state, cycle counter
``ft_phy``              clk_ft    bridge pins in I/O cell registers, bus direction, write retry
``host_rx``             clk_ft    inbound framing by header length, idle time-out
``host_tx``             clk_ft    outbound arbiter: core packets first, pixel lines round robin
``host_packet_fifo``    either    store-and-forward packet FIFO with rollback
``host_skid``           either    two-entry register slice
``host_router``         clk_core  inbound decode: lists, register access, replay requests
``reg_file``            clk_core  register map, soft resets, counters, list latency
``list_parser``         clk_core  list checks, ring query, list buffer fill, rejected records
``list_buffers``        clk_core  five 1024 x 54-bit buffers and the record-sent marks
``dispatcher``          clk_core  buffer states, lane jobs, abort scan, outbound merge
``host_replay``         clk_core  replay query to the ring manager, request to the memory
``host_event``          clk_core  event pulses to EVENT packets in time order
======================  ========  =============================================================

Ports
-----

The ports of ``host_link`` are listed below by interface, with the types of ``surf_pkg`` and
``host_pkg`` (``stream_word_t``, ``host_control_t``, ``host_status_t``). ``[L]`` marks one
port per lane and ``[C]`` one per camera.

===========================================  ===  ========  ======================================
Port                                         Dir  Clock     Function
===========================================  ===  ========  ======================================
``ft_data_io[31:0]``, ``ft_be_io[3:0]``      io   clk_ft    bridge data and byte enables
``ft_txe_n_i``, ``ft_rxf_n_i``               in   clk_ft    bridge can take, bridge has data
``ft_wr_n_o``, ``ft_rd_n_o``, ``ft_oe_n_o``  out  clk_ft    bridge strobes
``ft_siwu_n_o``, ``ft_reset_n_o``            out  none      held high
``ft_wakeup_n_io``                           io   none      not driven
``clk_ft_i``, ``rst_ft_n_i``                 in   clk_ft    bridge clock and its reset
``clk_core_i``, ``rst_core_n_i``             in   clk_core  core clock and its reset
``line_i[4:0]``, valid, ready                in   clk_ft    PIXEL_LINE packets, 4 cameras, replay
``control_o``                                out  clk_core  CONTROL, TRIGGER_PERIOD, FRAME_TIMEOUT
``soft_reset_o[7:0]``                        out  clk_core  SOFT_RESET bits, one-cycle pulses
``lane_reset_o[L]``                          out  clk_core  lane soft or SDRAM reset, registered
``status_i``                                 in   clk_core  STATUS, FRAME_NUMBER, CAMERA_STATUS
``lost_line_i[C]``                           in   clk_core  a pixel line was dropped
``camera_dropped_i[C]``                      in   clk_core  camera dropped
``camera_rejoined_i[C]``                     in   clk_core  camera rejoined
``frame_aborted_i[C]``, its frame            in   clk_core  frame to be stored, not committed
``frame_dropped_i[C]``, its frame            in   clk_core  no ring slot free, counted
``sdram_reset_i``                            in   clk_core  SDRAM initialized again
``sdram_ready_i``                            in   clk_core  SDRAM initialized, level
``ring_query_*``                             out  clk_core  camera and frame of a list
``ring_answer_*``                            in   clk_core  accepted, slot, status
``slot_ready_i[C][6]``                       in   clk_core  slot committed this cycle and the next
``slot_failed_i[C][6]``                      in   clk_core  slot aborted or invalid, level
``job_release_*``                            out  clk_core  job that ends without ``d_done``
``replay_query_*``                           out  clk_core  replay request to check
``replay_answer_*``                          in   clk_core  accepted, slot
``replay_valid_o``, its fields               out  clk_core  camera, slot, frame to the memory
``replay_done_i``                            in   clk_core  the memory system finished a replay
``lane_job_o[L]``, valid, ready              out  clk_core  ``lane_job_t``, all three registered
``list_buffer_i[L]``, ``list_index_i[L]``    in   clk_core  list buffer read address
``list_read_i[L]``                           in   clk_core  list buffer read
``list_entry_o[L]``                          out  clk_core  ``list_entry_t``, four cycles later
``lane_packet_i[L]``, valid, ready           in   clk_core  RECORD and LIST_DONE packets
``d_done_valid_i[L]``, ``d_done_job_i[L]``   in   clk_core  job complete, LIST_DONE sent
``record_mark_*[L]``                         in   clk_core  accepted, not used (see Dispatcher)
``fault_o[1:0]``                             out  clk_ft    sticky: word order, inbound overflow
``fault_o[3:2]``                             out  clk_core  sticky: record mark lost, event lost
===========================================  ===  ========  ======================================

The clk_core connections with the ring manager, the memory system and the lanes are listed below
with the host link's end of each. Valid and ready pairs pass a two-entry register slice
(``host_skid``), which registers valid, data and ready, and pulses and status pass a plain
register. Every output of the unit to another unit or to a pin leaves a flip-flop, apart from
the two bridge pins tied high. The lane offer is not a register slice, because a slice would let
a lane start a job on a slot that failed after the slice took it; its job, valid and ready are
registers of the dispatcher instead (see Dispatcher). Two inputs still enter logic before their
first register, because a register on them would change the protocol: a lane's packet words and
``d_done`` must be counted in the cycle of a lane reset exactly as the lane hands them over.

=======================================================  ===========================================
Connection                                               Host link end
=======================================================  ===========================================
``ring_query_*``, ``replay_query_*``, ``job_release_*``  register slice
``replay_valid_o`` and its fields, ``replay_ready_i``    register slice, emptied while the SDRAM is
                                                         not ready
``ring_answer_*``, ``replay_answer_*``                   from the ring manager's registers, into the
                                                         parser's and the replay unit's state
``slot_ready_i``, ``slot_failed_i``                      from the ring manager's registers, through
                                                         an AND-OR with a registered one-hot select
                                                         into the offer and lookup registers
``lane_job_o``, ``lane_job_valid_o``                     registers, one copy of the job a lane
``lane_job_ready_i``                                     register, the take counted a cycle later
``list_buffer_i``, ``list_index_i``, ``list_read_i``     request register
``list_entry_o``                                         entry register
``lane_packet_*``, ``lane_packet_ready_o``               into the staging FIFO and the packet match,
                                                         ready a flip-flop of the FIFO
``d_done_*``                                             into the buffer table and the latency
                                                         report
``status_i``, ``lost_line_i``, the event inputs          register
``sdram_reset_i``                                        register (``lane_reset_o``, the event)
``sdram_ready_i``, ``replay_done_i``                     register (the replay unit)
``lane_reset_o``, ``soft_reset_o``, ``control_o``        registers
=======================================================  ===========================================

Bridge bus
----------

Every bridge pin passes through an I/O cell register (``syn_useioff``), so the logic sees the
bus state of the previous edge and its outputs reach the pins one edge after it decides them.
The bus rules below are those the unit relies on. The tables of the FT601 data sheet could not
be consulted for this work, so the rule marked *assumed* is a choice of this design, which the
bridge model enforces; the others are the 245 synchronous FIFO mode as the bridge family
describes it.

======================================================================  =======================
Rule                                                                    Source
======================================================================  =======================
A word is written on an edge where WR_N and TXE_N are both low          245 mode
A word is read on an edge where RD_N and RXF_N are both low             245 mode
OE_N is low at least one edge before RD_N goes low                      245 mode
The bridge drives D and BE while OE_N is low                            245 mode
TXE_N, once high, stays high for at least two edges                     *assumed*
CLK 100 MHz                                                             245 mode, FT601
======================================================================  =======================

The bus has a write direction and a read direction. In the write direction the FPGA drives D
and BE (all four byte enables set) and pulls WR_N low for every word it has while it saw TXE_N
low. Because TXE_N is only seen one edge late, up to two written words are in flight: the
result of each write is known in the cycle after it, and a refused word is sent again from a
four-word buffer. A refused word followed by an accepted one would break the word order; the
assumed TXE_N rule excludes this, and ``fault_o[0]`` records it if it ever happens.

To read, the FPGA releases D and BE for one cycle, pulls OE_N low for one cycle, and then holds
RD_N low while the bridge has data and the inbound FIFO has room for 16 more words. A word read
passes from its I/O register to a fabric register with the bridge's RXF_N of the same edge, and
the framer works from that register one cycle later; its room flag to the PHY is one flip-flop
as well. The PHY may therefore read one word more in the cycle after the core side goes down,
and that word is dropped like the words already in flight. Back in the write direction it raises
OE_N and RD_N together and waits two cycles before it drives the bus again. A direction is kept
while the other is not wanted, and for at most 256 cycles while it is. Words read with BE other
than 1111 are dropped. SIWU_N and RESET_N are held high, since the engine takes its bridge clock
from the bridge and never resets it; WAKEUP_N is not driven.

Inbound framing
---------------

``host_rx`` takes the length of each inbound packet from its header and marks the last word.
The lengths are given below.

===========  ======================
Header type  Words
===========  ======================
LIST         2 + 2 N
REG_WRITE    2
REG_READ     1
REPLAY       2
other        word dropped
===========  ======================

A word with another type where a header is expected is dropped, so the framer finds the next
header by itself after a stray word. The word stream carries no packet boundaries, so a LIST
packet that stops short can only be recognized by time or by a reset: when the bridge has had
no data for ``IDLE_TIMEOUT`` clk_ft cycles (100,000, 1 ms) in the middle of a packet, the
framer closes it with a cut word. The list parser then answers the entries announced and not
delivered with TRUNCATED. The time counts only while the bridge is empty, never while the
engine holds the inbound stream. A new header that arrives before the count of a LIST packet
is complete is taken as entry data, because a header cannot be told from an entry word.

Outbound arbitration
--------------------

``host_tx`` sends whole packets. Core packets (RECORD, LIST_DONE, REG_DATA, EVENT) go first,
then pixel lines in round robin over the four cameras and the replay port. While a line waits,
at most eight core packets are sent in a row, so the records of a rejected 800-entry list
(16,800 words) cannot hold the bus long enough to overflow the pixel FIFOs. The ready of each
source is a flip-flop, decided a cycle ahead from the next grant and the room of a two-word
buffer in front of the PHY, so that no pixel line source and no FIFO sees the arbiter's logic in
its ready. Core packets reach the bridge side through a 64-word store-and-forward FIFO, so only
complete packets are sent and a packet cut by a core reset is dropped there. A pixel line source
must offer a packet only when all of its 162 words can follow without gaps; a gap holds the bus
idle but does not break the packet.

A live line whose camera has no earlier line waiting waits at the arbiter from at most one
pixel clock period and seven clk_ft cycles after the pixel clock edge that takes its last pixel,
12 clk_ft cycles (0.12 us) at 24 MHz (a line behind a waiting line of its camera, as in a bridge
stall, follows that line through the FIFO):
the capture writes the last word into the pixel FIFO on the next pixel clock edge; the FIFO's
packet count reaches its first synchronizer stage within two clk_ft edges (crossing limit
10 ns); then the second stage, the count decode, the pointer add, the FIFO's output register
and the packet gate's output register take one clk_ft edge each. The bound is derived from the
RTL (``camera_capture``, ``cdc_packet_fifo``, ``mem_packet_gate``) and measured by the top-level
scenario ``short`` for every live line, to the clk_ft edge that loads the line's first word into
the packet gate's output register (``line_valid_i`` of ``host_tx``): worst 101.67 ns (10.17
clk_ft cycles) over 673 lines, each offered at the sixth clk_ft edge after the write edge, since
without wire delays the first synchronizer stage takes the count at the first clk_ft edge
(commit b66d464, seed 1, and at both SDRAM read-capture corners). The eight lines of that run
that find an earlier line of their camera still waiting in a 1 ms bridge stall are outside the
bound's condition; the check requires each to fall inside a stall of the scenario and reports
them apart (up to 744 us).

Registers
---------

``reg_file`` implements the map of section Registers. A write takes effect two clk_core cycles
after the router takes its data word, and a read returns the value two cycles after its
address. Counters saturate at all ones. A write to a counter clears it, and an increment in the
same cycle becomes the new value. The events behind each counter are listed below.

==================  ==========================================================================
Register            Counted event
==================  ==========================================================================
LOST_LINES          ``lost_line_i`` pulses of all cameras
KEYPOINTS_IN        entries received by the list parser, TRUNCATED entries excluded
RECORDS_OUT         RECORD headers leaving the outbound merge
FRAMES_DROPPED      ``frame_dropped_i`` pulses of all cameras
LATENCY_LAST, MAX   clk_core cycles from the list end to its LIST_DONE (below)
==================  ==========================================================================

The list end is the cycle in which the list parser takes the last entry word of a list, or the
cut word of a list cut short. Its LIST_DONE time is the lane's ``d_done``, the release of an
aborted job, or the parser's own LIST_DONE for a list that never reaches a lane. The crossing
and the bridge add a few hundred nanoseconds to the latency the host sees, and more while the
host stalls the bus. The dispatcher notes the time of each of these events and takes the list
end from its job memory, so one subtractor serves all of them, one report a cycle with the
parser's first. When several lists complete within four cycles, LATENCY_LAST holds the last
one served. While a report of a lane or of the abort scan waits, the parser's next job waits
too (at most three cycles), so that the list end of a freed buffer stays in place.

SOFT_RESET bits leave as one-cycle pulses on ``soft_reset_o``. Bit 7 must be turned into a
reset of clk_ft (``rst_ft_n_i``) by the top. ``lane_reset_o[l]`` is the lane soft reset bit or
``sdram_reset_i``, registered, so it follows the soft reset pulse and the SDRAM reset pulse by
one cycle. The top resets lane ``l`` with it (see Requirements on the neighbours) and purges
the lane's fetches, and the dispatcher acts on the same cycle.

List parser
-----------

For each LIST packet the parser reads the camera, the count N and the frame, then asks the
ring manager about the frame (``ring_query``, answered by ``ring_answer``). With
ENGINE_ENABLE clear it asks nothing and treats the list as refused with FRAME_NA. For an
accepted list it waits for a free list buffer, holding the inbound stream, so a list is never
dropped. Every packet behind it waits too, register packets included, so a SOFT_RESET written
after the list acts only once a buffer is free. A buffer is freed when a job ends: by its lane,
by its abort scan, or by the failure of a frame it waits for, which the camera watchdog brings
about within FRAME_TIMEOUT of the frame's assignment. The hold thus ends once the jobs ahead of it end, and
``rst_ext_n_i`` is the only reset that does not pass the inbound stream. Each entry then gets
the first status of the table below that applies, in the order of section Data formats, Status
codes.

=============================  ==============  ==================================================
Condition                      Status          Answered by
=============================  ==============  ==================================================
entry not delivered            TRUNCATED       parser, echo fields zero, also in a refused list
list refused                   FRAME_NA or     parser, every delivered entry
                               DUPLICATE
entry index 800 or more        OVER_LIMIT      parser, entry not stored
x16 >= 10240 or y16 >= 7680    POSITION        parser, stored with ``check`` set
scale code outside 76..180     SCALE           parser, stored with ``check`` set
otherwise                      OK              lane (ABORTED or FRAME_NA if its job ends early)
=============================  ==============  ==================================================

Records of the parser echo the entry as received, with zero angle and zero descriptor. The
first 800 entries of an accepted list are written to the buffer with their ``check``. At the
end of an accepted list the parser hands the job (``lane_job_t``, ``count`` entries stored,
``entries`` = N) to the dispatcher, after its own records for that list, so the lane's
LIST_DONE always follows them. A list that never reaches a lane gets its LIST_DONE (count N)
from the parser. An accepted list with N = 0 still becomes a job.

List buffers
------------

Each of the five buffers is 1024 x 54 bits in three DP16KD, written by the parser and read by
the lane running its job or by the abort scan. Port B of every buffer serves lane 0, and port
A serves the parser's writes, lane 1 and the abort scan. A port that does not read clears its
output, and a register beside each port takes the output, since the DP16KD output without its
own register comes about 4 ns after the clock. Each lane's entry is therefore the OR of five
port registers rather than a multiplexer. A lane's read passes a request register first, so
that the nets from the lane to the buffers and from the OR to the lane both run from flop to
flop. A read returns ``list_entry_t`` four clk_core cycles after the address
(``LIST_READ_LATENCY`` of ``surf_pkg``), and ``list_entry_o[l]`` keeps that entry until the
next read of lane ``l``. Reads of a blocked lane are ignored. The stages of a lane read are
listed below.

=====  ==============================================================================
Cycle  Lane read
=====  ==============================================================================
0      the lane drives ``list_buffer_i``, ``list_index_i`` and ``list_read_i``
1      request register, block RAM address
2      block RAM output
3      port register, OR of the five buffers
4      entry register, ``list_entry_o``
=====  ==============================================================================

The abort scan reads from its own registers, without the request register, and takes the OR
of the A port registers unregistered two cycles after its address. Since it shares the A ports
with lane 1, it reads only in cycles without a lane 1 read at the buffers and waits otherwise.
One 8K x 1 DP16KD holds a record-sent mark per entry of every buffer. The parser clears an
entry's mark when it writes the entry, and the dispatcher sets it through a one-deep queue per
lane.

Dispatcher
----------

The dispatcher owns the buffers. Their states are listed below.

==========  ===================================================================================
State       Meaning
==========  ===================================================================================
free        may be given to the parser
filling     the parser writes the list
waiting     list complete, job waits for its frame and a lane
running     job accepted by lane ``l``
aborting    job ended early, the abort scan answers its entries
==========  ===================================================================================

A waiting job becomes eligible when ``slot_ready_i`` shows its frame committed. The oldest
eligible job by list end is offered to lane 0 when its registered ``job_ready`` is high, else
to lane 1. A waiting job whose slot shows ``slot_failed_i`` is aborted with FRAME_NA, one cycle
later if the job is offered in that cycle and its take is not yet known. The slot flags are
looked up for one buffer a cycle in turn, so eligibility and failure follow a change of the
slot two to six cycles later. A lookup takes two cycles: the first registers the buffer's
camera and slot as a one-hot select of the 24 flags, the second takes the AND-OR of that
cycle's flags with it, so no flag passes a multiplexer tree on its way from the ring manager.
A lookup whose buffer takes a new job in its first cycle is dropped, because its select was
made from the old job; a new job is therefore first looked up three to seven cycles after it
arrives.

Because the looked-up flags may be that old, the offer is checked in every cycle against
``slot_ready_i`` of the offered job's camera and slot, an AND-OR of the 24 flags with a one-hot
select registered with the offered job. The offer is registered: ``lane_job_o`` and
``lane_job_valid_o`` come straight from flip-flops, and the job is loaded one cycle before its
valid can rise. Each lane has its own copy of the job register, loaded from the offered job
every cycle, so that each copy can be placed beside its lane; since the offered job changes
only while nothing is offered, the copy holds the offered job whenever the valid is high.
``lane_job_valid_o`` is high in a cycle only if, in the cycle before, the job was offered to
that lane and its flag was high. An offer whose flag is low is withdrawn, and the job stays
waiting but is not eligible until the lookup reaches its buffer again. The lookup then finds
the slot failed, and the job is aborted with FRAME_NA like any waiting job whose frame fails.

The registered valid relies on the meaning of ``slot_ready_i``: the ring manager shows a slot
ready only while it is COMMITTED in that cycle and in the next (section Frame ring, Slot
flags). A slot can therefore not fail between the flag register and the take, as follows. Let
cycle n be a cycle in which a lane takes the job, with ``lane_job_valid_o`` and the lane's
ready both high.

1. The valid of cycle n was set in cycle n - 1, in which the job was offered and its flag was
   high.
2. A flag high in cycle n - 1 means that the slot is COMMITTED in cycles n - 1 and n.
3. The slot is thus COMMITTED in the take cycle n, as the former check in the take cycle
   itself ensured.

The ring manager can make this promise because a slot leaves COMMITTED only at the apply cycle
of a trigger (age-out of its frame number, or reuse by the writer), which it decides in the
cycle before, or on the SDRAM ready level, which it registers on entry and therefore sees one
cycle before its table does. A job is therefore never started on a slot that the ring manager
has already made INVALID, for example by an SDRAM reset, and its entries get FRAME_NA as the
ring rules require. A slot that fails after its job was taken fails a running job, which the
lane reset following the SDRAM reset aborts with ABORTED for its unanswered entries. A valid
in the cycle of ``lane_reset_o[l]`` is not counted as a take, even if lane ``l`` registers the
job, because the lane is reset in that cycle or the next and forgets it.

The lane's ``job_ready`` is registered too, so the dispatcher learns of a take in the cycle
after it, from the valid and the ready of the take cycle, both registered. The valid is
therefore never high in two cycles in a row: after a cycle with the valid comes one without,
in which the take of the cycle before is counted and the job turns to running. A lane that
keeps its ready high after a take is not given the job twice, and a lane that does not take
sees the offer again every other cycle while its flag stays high. A job offered in a cycle is
not aborted with FRAME_NA in that cycle, since the lane may have taken it. A take in the cycle
before ``lane_reset_o[l]`` is counted in the reset cycle itself, and the job turns to aborting
at once, since the lane is reset before it can hand over a word of it. A job starts one or two
cycles later than with an unregistered ready, once per job.

A running job ends with the lane's ``d_done``, which frees its buffer. The ring manager takes
the end of a running job from the lane's ``d_done`` directly.

The jobs and their list end times are kept in distributed RAM. A job is read from it into the
offer register when it is offered and into the scan register when its abort scan starts. The
scan goes first, so an offer may follow one cycle later.

Lane packets enter a 64-word store-and-forward FIFO per lane and are merged with the parser's
records, the abort scan, REG_DATA replies and EVENT packets, whole packets in round robin,
into the outbound crossing FIFO. As each lane packet completes in its FIFO, the dispatcher
finds the lane's running job by the camera and frame the packet carries: a RECORD sets the
mark of its list index, a LIST_DONE notes that the job has answered every entry. The marks
thus describe exactly what will reach the host. A RECORD is matched at its last word and a
LIST_DONE in the cycle after its last word, both on registered camera and frame fields. A job
that a lane reset turned to aborting in that cycle still matches, which is safe because a
blocked lane's words are no longer taken. The lanes' own ``record_mark`` outputs are not used,
because a mark given a cycle after its record would be lost to a lane reset in that cycle.

On ``lane_reset_o[l]`` every job running in lane ``l`` (up to two) turns to aborting, the
packet the lane was writing is rolled back unless its last word is taken in that very cycle,
and the lane is blocked: its packets are dropped and no job is offered to it. A job whose
LIST_DONE is already committed is only released to the ring manager, since the lane's
``d_done`` for it may have been cut off by the reset. A LIST_DONE taken in the cycle of the
reset is matched one cycle later and still marks its job this way, so ``ABORT_GUARD`` must be 2
or more. After ``ABORT_GUARD`` (16) cycles, and once the lane's committed packets have left,
the abort scan reads each stored entry and its mark and sends an ABORTED record for every entry
with ``check`` 0 and no mark, then LIST_DONE with count N. It then releases the job to the ring
manager (``job_release``) and frees the buffer. The lane is unblocked when none of its jobs is
left aborting. A waiting job whose frame failed goes through the same scan with FRAME_NA and no
guard time.

Replay and events
-----------------

A REPLAY packet is checked by the ring manager (``replay_query``). An accepted one is passed to
the memory system's replay port with its slot, and a refused one is answered by EVENT FRAME_NA
with the camera and frame asked for. One replay request is checked at a time: the next waits
while the one before is queried and handed on or, when refused, until its FRAME_NA has entered
the event unit.

``host_replay`` keeps every replay it has passed on, oldest first, until ``replay_done_i``
reports its end. The ring manager accepts at most two replays at a time, one running in the
memory system and one waiting, and refuses a third. ``host_replay`` therefore takes a replay
request only while it keeps fewer than two replays, and a replay of a stored frame is never
refused for the ring manager's limit. Up to two further requests wait unchecked in a two-entry
register slice between the router and ``host_replay``. These four places are the replay queue,
so four REPLAYs in a row, one for each camera after a host stall, are all replayed. A REPLAY
that finds both entries of the slice full in the cycle after its frame word is answered at once
by EVENT REPLAY_BUSY with the camera and frame asked for, and the router goes on with the next
packet. The host may send it again once a replay has ended. No REPLAY therefore waits for a
replay to end, and lists and register packets behind it pass at once. A REPLAY holds the
inbound stream only while its answer (FRAME_NA or REPLAY_BUSY) cannot enter the event unit,
which needs ``EVENT_ANSWER_LIMIT`` (32) EVENTs waiting behind a stalled outbound path (below).
The replay end reaches the ring manager one cycle before ``host_replay``, which registers
``replay_done_i``, and the ring manager decides a waiting replay end ahead of a replay query,
so the reader of the ended replay is removed before the next query is decided. A replay end
belongs to the oldest replay kept that is not cancelled. While ``sdram_ready_i`` is low:

* every replay kept is cancelled and answered by EVENT FRAME_NA with its camera and frame,
* the request waiting in the register slice to the memory system is dropped,
* an accepted replay not yet passed on, or accepted in these cycles, is answered as refused.

The ready level reaches the host link and the ring manager through one register each, so
both see it in the same cycle, and the memory system takes no request while it is low. A
replay accepted before an SDRAM reset, started or waiting, therefore never reads its slot
after the initialization, and the host is told that the frame is not available. Lines of a
started replay that left before the reset are valid, and the rest of it never comes. A replay
whose end and the reset reach clk_core within a few cycles of each other can be answered with
FRAME_NA after all its lines. The replay unit gives a FRAME_NA only while the event unit can
take it, cancelled replays first, so none is lost.

The event sources, each with one pending event, are listed below in their source order.

=======================  ================  =======================================
Input                    Event code        Frame word
=======================  ================  =======================================
``camera_dropped_i``     CAMERA_DROPPED    FRAME_NUMBER at the pulse
``camera_rejoined_i``    CAMERA_REJOINED   FRAME_NUMBER at the pulse
``frame_aborted_i``      FRAME_ABORTED     ``frame_aborted_frame_i``
``frame_dropped_i``      FRAME_DROPPED     ``frame_dropped_frame_i``
``sdram_reset_i``        SDRAM_RESET       FRAME_NUMBER, camera 0
replay refused or        FRAME_NA          frame of the request
cancelled
REPLAY queue full        REPLAY_BUSY       frame of the request
=======================  ================  =======================================

Each of the first four inputs is one source per camera, cameras 0 to 3 in turn, so there are
19 sources. EVENTs leave in the order in which their pulses reach the host link, and the
events of one cycle in source order: CAMERA_DROPPED of cameras 0 to 3, then CAMERA_REJOINED,
FRAME_ABORTED and FRAME_DROPPED of cameras 0 to 3, then SDRAM_RESET, FRAME_NA and REPLAY_BUSY.
Every event input passes one register on entry, so the order is that of the pulses at the
ports. The sources that fire in one cycle are written as one vector into a 32-entry order
memory, and the vectors are taken in the order written. From the vector at the head the
sources move one a cycle, lowest first, into the event queue, a 64-entry FIFO in distributed
RAM (``EVENT_QUEUE_DEPTH``), from which the EVENT packets leave. Every source of a stored
vector is pending, and a source is pending once, so at most 19 vectors are stored. While the
queue has room, an event moves into it at most 22 clk_core cycles after its pulse (four cycles
and one for each source ahead of it). A second event of a source before the first has moved
on is lost and sets ``fault_o[3]``; the pending one keeps its frame word. A FRAME_NA or
REPLAY_BUSY is taken only while its source is free and fewer than ``EVENT_ANSWER_LIMIT`` (32)
EVENTs are queued, which keeps the rest of the queue for the engine's own events.

The queue carries the EVENTs of an outbound stall. The specified case is a stall of up to
14 ms, the latency limit, which a longer stall breaks for any list under way, with
TRIGGER_PERIOD at least one 60 Hz period (16.67 ms), FRAME_TIMEOUT no longer than
TRIGGER_PERIOD and at most one SDRAM initialization in the stall. An assignment's events come
between its trigger and FRAME_TIMEOUT after it, so the events of a 14 ms window belong to
assignments triggered within 30.67 ms, at most two of them. The bound on one camera's events in
the window follows.

======================================  =====  ==============================================
Events of one camera in 14 ms           Bound  Reason
======================================  =====  ==============================================
FRAME_DROPPED or FRAME_ABORTED          2      one for each assignment
CAMERA_REJOINED                         2      at the end of a clean frame, one an assignment
CAMERA_DROPPED                          3      at a frame end or a stopped clock, and only
                                               after a rejoin or as the first
All                                     7
======================================  =====  ==============================================

The engine's own events in a stall are thus at most 4 x 7 + 1 = 29. Replay answers enter only
while fewer than 32 EVENTs are queued, so at most 31 of them are queued and two more pending,
33 in all, which leaves 31 entries for the engine's 29. No event is lost in the specified case,
and ``fault_o[3]`` marks a case beyond it. Behind the queue the packet register holds the EVENT
being sent, so 64 EVENTs wait in the queue and one more in each source.

Resets
------

A reset of either domain clears both crossing FIFOs. ``link_up`` (clk_core) and ``core_up``
(clk_ft) follow the two resets through ``cdc_reset_sync`` and ``cdc_sync_bits``, so each side
learns that the other was reset even when the reset was short. No port accepts a transfer
while the logic behind it is in reset: every ready and valid output is low. The slice in front
of the outbound FIFO writes only while ``link_up``, the FIFO's level and the FIFO's own ready
allow it; after a bridge-side reset ``link_up`` rises before that ready, which waits for the
FIFO's read side, so the first word written is a header. The effect of each reset alone is
listed below.

=================================  ==========================================================
Reset                              Effect
=================================  ==========================================================
``rst_ft_n_i`` (and SOFT_RESET     Bus, framing and outbound arbiter restart. A list under
bit 7)                             way gets TRUNCATED for the rest of its entries. Packets in
                                   the outbound FIFO are lost; a core packet half written
                                   into it is dropped to its end, later ones wait. Registers,
                                   buffers and jobs are kept. The host must start again with
                                   a header.
``rst_core_n_i``                   Registers, parser, buffers and jobs restart, open lists
                                   are lost without records. The bridge side drops the rest
                                   of an inbound packet under way and of a core packet it was
                                   receiving; pixel lines keep flowing. A word waiting in the
                                   bridge is read once the core side is up.
``lane_reset_o[l]``                The lane's jobs are aborted or released as described under
                                   Dispatcher.
=================================  ==========================================================

Requirements on the neighbours
------------------------------

The unit relies on the following behaviour of the units around it.

* A lane's RECORD packets carry the camera, frame and list index of its job, and its
  ``d_done`` follows the last word of its LIST_DONE.
* The top asserts the reset of lane ``l`` asynchronously, in the cycle of ``lane_reset_o[l]``
  or the next one at the latest, so that the lane hands over no word and gives no ``d_done``
  after that. Words and ``d_done`` of the pulse cycle itself are still taken.
* The ring manager answers a query in the cycle it is taken or later, never returns a held
  slot from failed to committed, and counts the job of an accepted list as a reader until
  ``d_done`` or ``job_release``. A slot may fail while a job waits for a lane (an SDRAM reset,
  an age-out). ``slot_ready_i`` falls at least one cycle before its slot leaves COMMITTED,
  which the registered offer relies on.
* A pixel line source offers gap-free packets and keeps its packet boundaries across
  ``rst_ft_n_i``.
* A lane takes a job only in a cycle with its valid and its ``job_ready`` both high.
* The memory system takes no replay request while ``sdram_ready_i`` is low, which it holds
  from a few cycles after an SDRAM reset starts to the end of the initialization. A replay it
  took earlier, running or not yet started, ends with the reset and reads nothing after it.
  ``replay_done_i`` comes once for each replay completed, in the order taken. The ring manager
  and the host link register ``sdram_ready_i`` alike.

Resources and timing
--------------------

The figures below come from ``tb/host_link/ooc.sh`` (yosys ``synth_ecp5 -nowidelut``,
``nextpnr-ecp5 --out-of-context --freq 110 --placer static``, seeds 1 and 2, each run alone),
run on this revision. The script reads the I/O cell modules with the port-only device primitives
and replaces the pin buffers and the DELAYG cells by wires, since out of context they cannot
reach a pin. The bridge tristates thus become outputs and ``syn_useioff`` is removed, so the
pin paths are left to the I/O budget. The earlier figures are from the same script, run the
same way, on commit d37da35 (release 1.0), before the event queue and REPLAY_BUSY.

===========================  ================  ================  ==============================
Figure                       This revision     Earlier           Note
===========================  ================  ================  ==============================
LUT4                         4,042             3,840             with the two crossing FIFOs
TRELLIS_FF                   4,412             4,320
CCU2C                        324               286
TRELLIS_DPR16X4              63                29                8 write retry buffer, 13 job
                                                                 memory, 8 list end times, 24
                                                                 event queue, 10 order memory
DP16KD                       21                21                15 list buffers, 1 marks,
                                                                 2 crossings, 3 packet FIFOs
MULT18X18D                   0                 0
clk_core Fmax                147.3, 144.5 MHz  151.9, 155.5 MHz  110 MHz clock, aim 146 MHz:
                                                                 seed 1 met, seed 2 not
clk_ft Fmax                  177.4, 177.7 MHz  169.7, 178.8 MHz  100 MHz clock, aim 133 MHz: met
===========================  ================  ================  ==============================

The event queue, the order memory, their pointers and counts and the REPLAY_BUSY path add 202
LUT4, 92 flip-flops, 38 CCU2C and 34 TRELLIS_DPR16X4 to the unit, and the rotating pointer of
release 1.0 is gone. The worst clk_core path of seed 1 runs in the event unit
from the head vector's pick into the enable of the order memory's read pointer (6.79 ns, 4.46 ns
of it routing). Seed 2 misses the aim by 0.38 ns on the outbound merge's arbitration, from the
event unit's packet valid through eight LUT levels of the merge's pick into its state (6.92 ns,
5.09 ns routing), a path that release 1.0 already placed among its worst (6.68 ns on commit
43e7941). A first form of
the event unit, in which the pick's room added the event in flight to the queue count, reached
135.6 and 128.5 MHz, with the pick into the head's enable on both seeds; the count now takes an
event when it is picked. The worst clk_ft path on both seeds runs from the outbound crossing
FIFO's block RAM output into the advance of the bridge-side staging. Out of context the lanes
and the memory system are absent, so the nets between the dispatcher's offer and a lane are not
timed here.

Verification
------------

``tb/host_link/run.sh`` builds ``tb_host_link`` with Verilator around the bridge model, the
host model, a ring manager and memory stand-in, two lane stubs and five pixel line sources.
The keypoint lists and the statuses and record words expected of the host link come from the
bit-exact model through ``tb/host_link/make_vectors.py``. The cases are listed below.

======================================================  ==========================================
Case                                                    Checked
======================================================  ==========================================
register reads, writes, read-only and unused addresses  values, control outputs
list of 40 with the six status cases                    every record against the model or the lane
801 entries                                             OVER_LIMIT for the last, 800 to the lane
duplicate list, frame not available, engine disabled    every entry DUPLICATE or FRAME_NA
list cut by the idle time-out, by a host link reset     TRUNCATED records, LIST_DONE count N
frame committed after its list arrived                  the job waits, then completes
frame failed while its list waits                       FRAME_NA records, job released
lane 0 and lane 1 reset inside a record, SDRAM reset    ABORTED records, LIST_DONE, releases
the three resets above                                  no list buffer left in use
six lists with both lanes held, a SOFT_RESET of camera  inbound stream held, no list dropped;
0 and a REG_READ behind the sixth                       the reset pulse only after the first
                                                        job end, the REG_READ after the lists
REG_READ, REG_WRITE and REG_READ held by the outbound   no inbound word taken while a reply
side (bridge stalled until the path is full), two       waits; both REG_DATA whole and in order
aborts of one camera while its EVENT waits              after the stall, the write after the
                                                        first reply; both EVENTs in order, the
                                                        event-lost flag clear
counter writes while increments of 2 and 3 arrive in    the increment of the write's cycle and
every cycle; LATENCY_MAX written as reports arrive      every later one counted; a report in the
                                                        write's cycle or later is the new value
lines of five sources faster than the bus, a list of    runs of exactly eight core packets
200 entries behind them                                 between waiting lines, none longer
2 ms bridge stall with pixel traffic                    every pixel line sent arrives whole
replay accepted and refused                             memory request, EVENT FRAME_NA
replay taken by the memory and one waiting behind it,   EVENT FRAME_NA for both, neither handed on
then an SDRAM reset                                     after the initialization; three replays
                                                        after it handed on in turn
five replays of stored frames in one burst, a REG_READ  four handed on, each when the replay two
behind the fourth and one behind the fifth, ring        ahead ends, no query beyond two readers;
stand-in with two replay readers                        EVENT REPLAY_BUSY for the fifth and both
                                                        REG_READs answered at once
eight REPLAYs of stored frames, then three lists with   every list complete and both REG_DATA
a REG_READ behind each, no replay ended until the       sent while the first replay runs; four
lists are done (replay_flood)                           REPLAY_BUSY in the order sent, the
                                                        other four replayed in turn
through an outbound stall: camera 3 drops, camera 0     every EVENT in time order, the pair of
aborts, camera 2 drops a frame, SDRAM reset, a refused  one cycle in source order, the event-lost
REPLAY, camera 3 rejoins, camera 1 drops in the cycle   flag clear
of a camera 0 abort, camera 0 drops (event_order)
five refused REPLAYs, a CONTROL write and a list        the write and the list's frame word
behind them during an outbound stall (frame_na_stall)   taken in the stall; one FRAME_NA or
                                                        REPLAY_BUSY for each REPLAY
through an outbound stall: 40 aborts of camera 2, five  write held while 39 EVENTs are queued;
refused REPLAYs and a CONTROL write, 30 more aborts      64 queued and the flag set at the end;
(event_queue_depth, beyond the specified rates)         after the stall 66 aborts in order, then
                                                        one answer for each REPLAY
events and counters                                     EVENT packets, register values
core reset alone with pixel traffic                     lines keep flowing, waiting read answered
bus rules at all times                                  bridge model faults, bus contention
resets at all times                                     no transfer offered in reset, ``fault_o``
lane reset in the cycle of LIST_DONE's last word, and   one LIST_DONE, no ABORTED record
an SDRAM reset in the cycle after it
lane 0 reset in the cycle after it takes a job          every entry ABORTED, one release
slot failing 0 to 6 cycles before a lane is ready, its  every entry FRAME_NA, none ABORTED
ready flag one cycle earlier, at each of the five
lookup phases
a new list in the buffer of a list that failed on its   every entry OK; sent until the job arrived
slot, arriving as the lookup starts on that buffer      in a lookup's first cycle three times
every lane read of a list buffer                        entry four cycles after the read
                                                        (``LIST_READ_LATENCY``), the previous one
                                                        held until then
TRIGGER_PERIOD 0, 1 and 0xFFFFFFFF, FRAME_TIMEOUT,      old value one cycle and new value two
PIXEL_ENABLE written (control_timing)                   cycles after the data word, read back
ENGINE_ENABLE cleared and set behind a list held for a  lists behind the clearing write
buffer (engine_enable_order)                            FRAME_NA, lists ahead of it OK
younger list in a lower buffer than two older ones      jobs taken as 60:0 62:0 63:0 64:1 61:1
(dispatch_order)
KEYPOINTS_IN written right behind a list, RECORDS_OUT   the count of the increment met becomes
written as records leave (keypoints_write,              the value (three hits each)
records_write)
camera c loses c + 1 lines, then drops c + 1 frames     LOST_LINES and FRAMES_DROPPED 1, 3, 6, 10
with frame words 0x400 + 16c + k (per_camera_counts)    after each camera; c + 1 EVENT
                                                        FRAME_DROPPED a camera, its own frames
                                                        in order, 10 in all
CAMERA_DROPPED, CAMERA_REJOINED and FRAME_ABORTED of    each EVENT once with its camera and
all four cameras in one cycle, of two cameras in one    frame word (FRAME_NUMBER of the pulse
cycle, of three kinds and cameras in one cycle; drops   cycle, the frame's own for an abort),
and rejoins of different cameras interleaved 64 and 3   none other; in time order when 64
cycles apart; twelve of four cameras while the host     cycles apart; twelve sent after the
stalls the event path (multi_camera_events)             stall, the event-lost flag clear
======================================================  ==========================================

The bridge model refuses a write every 997 words (TXE_N high for three edges), so the write
retry runs throughout. The memory stand-in takes one replay at a time while its SDRAM ready
level is high and drops it when the level falls, as the memory system does. The slot flags of
the ring manager stand-in follow the rule of section Frame ring, Slot flags: a ready flag falls
one cycle before its slot fails. The ring manager stand-in accepts a replay only while fewer
than two replay readers exist, and removes a reader two cycles after its replay end, since it
answers a query in the cycle after it while the ring manager removes the reader at the earliest
four cycles after the end and decides a query two cycles after taking it. With the removal three
cycles after the end the run still passes, with four it refuses a replay of the burst. The run
ends with ``2781 passed, 0 failed`` (2776 before the event queue and REPLAY_BUSY, with the cases
replay_flood, event_order, frame_na_stall and event_queue_depth added and the held REG_READ and
the five-replay burst changed to the new outcomes; with the new RTL and the old testbench, 2650
passed and 6 failed, the six on the fifth REPLAY, now answered by REPLAY_BUSY, and on the second
abort of one source, now sent; 2738 before the case multi_camera_events, which adds 78 checks
while latency_write, shifted in time, needs 20 fewer tries; 2653 before the case
per_camera_counts; 2465 before the cases control_timing, engine_enable_order, dispatch_order,
keypoints_write and records_write; 2318 before the cases of the held REG_READ, the counter and
LATENCY_MAX writes, the core packets in a row and the SOFT_RESET behind the held lists; with the
RTL before the lost event kept its first frame word, 2464 passed, 1 failed; 1998 before the
SDRAM reset and replay cases, 2083 on an earlier revision; the number of checks depends on how
many records the lane resets leave to the abort scan and on how many tries the new-job case
needs, both of which follow the cycle timing). ``tb/host_link/mutants.py`` first runs the
unmutated design, which must pass, then plants thirty-eight faults in copies of the RTL and
corrupts one expected record of the vector file; the testbench fails on each (``40 passed, 0
failed``, two runs side by side by default). Among the faults are the removal of the late
LIST_DONE marking, an offer valid set without the slot flag (3 of the 35 slot failure runs end
with ABORTED records), and a lane 0 entry register loaded one cycle early. The twelfth fault
keeps a slot lookup whose buffer took a new job in its first cycle; the testbench first passed
on it, and the case of a new list in the buffer of a list that failed on its slot was added, on
which it fails. The last five are an offer valid in two cycles in a row (the lane stub takes the
job twice, and records arrive for no open list), a take in the cycle before a lane reset left
running (list 19 never completes), the replay slice not emptied while the SDRAM is not ready
(the waiting replay reaches the memory after the initialization), cancelled replays left without
FRAME_NA, and a replay request taken while two replays are kept (the third and fourth replay of
the burst are refused and answered by FRAME_NA). Four more are caught only by the five newest
cases: the control outputs registered once more (9 checks of control_timing fail), KEYPOINTS_IN
and RECORDS_OUT writes that drop the increment of their cycle (3 checks each) and the
dispatcher's job age left out of its offer (dispatch_order takes 62 after 63). Three are caught
only by per_camera_counts: camera 3's lost-line pulse counted in camera 1's place (LOST_LINES
reads 1, 4, 0xC; 3 checks), camera 2's dropped frame counted in camera 1's place (3 checks) and
cameras 0 and 1 swapped at the event unit's dropped-frame inputs (5 checks); the testbench
before the case passed all three. Nine are of the event unit and its inputs and are caught by
multi_camera_events: CAMERA_DROPPED always naming camera 1 (25 checks fail), CAMERA_REJOINED
without camera bit 1 (16), FRAME_ABORTED with cameras 0 and 3 swapped (14), every abort with
camera 2's frame word (22), camera 3's rejoin ignored (11), FRAME_NUMBER taken a cycle after the
pulse (68), only the lowest source of a cycle kept (34), the event-lost flag set when any other
source is pending (2: the flag before and after the case) and the event path's ready ignored
(110). The testbench before the case passed the first eight (2738 passed, 0 failed; 2698 for the
seventh, whose timing needs fewer tries) and failed only the ninth. Each of the case's check
statements fails on one of the nine at least, apart from the check of list 13's records behind
the stall, which fails on scale_limit_shifted. A swap of two cameras' lost-line inputs cannot
fail here: LOST_LINES counts the pulses of all cameras and no packet of the host link names the
camera of a lost line (with cameras 0 and 1 swapped at the registered lost-line inputs the run
gives 2776 passed, 0 failed), so it is no mutant row; the lost flag of each camera's line header
comes from its capture. The last five are of the event queue and REPLAY_BUSY: the order of
release 1.0 (events wait in their sources while an EVENT is queued or sent and leave lowest
source first, whatever their time; the release started from a rotating pointer instead; 21
checks fail, among them every EVENT of event_order but the first), the queue's room one entry
too large (2, in event_queue_depth), the answer limit at the queue depth (7), REPLAY_BUSY never
given, which restores the hold of release 1.0 (94: the REG_READ behind the fifth REPLAY and the
lists of replay_flood wait), and the router leaving a REPLAY whose REPLAY_BUSY was not taken (8,
REPLAYs without an answer). The mutant texts of the camera fields and of the events of one cycle
follow their rewritten lines.

The top-level test ``run_top.py --scenario replay_reset`` runs the replay case on the real top.
With the bridge full, so that the engine reads the three packets in one burst, a replay of frame
1 of camera 0 starts in the memory system, one of frame 1 of camera 1 waits behind it, and the
SDRAM reset follows before the first replayed line is whole in its FIFO: both replays get
FRAME_NA and no line of either arrives. A second SDRAM reset then meets a replay of frame 3 of
camera 3 after its first 29 lines crossed the pins, with the host's stall holding the bus, the
bridge full, 45 words into line 29: line 29 arrives whole, words 0 to 52 exact and 53 to 161
zero, no later line of it comes, and FRAME_NA with its camera and frame follows the line. A
third reset meets a replay of frame 4 of camera 1 with the bus running, after 4 of its lines:
line 4 arrives with words 0 to 14 exact and 15 to 161 zero, then FRAME_NA. A replay of a frame
stored after the third reset arrives whole, and lists of frames before and after the resets get
FRAME_NA and exact records. The run ends with ``3499 passed, 0 failed``. On
commit 9fda806, before the replay table, the first reset's part failed 3 checks: the waiting
replay started after the initialization and sent its 64 lines, and neither replay got FRAME_NA.

The top-level test ``run_top.py --scenario replay_cut`` holds the bus, the bridge full, right
after line 29 of a replay of frame 0 of camera 1, with no word of line 30 across the pins, and
resets the SDRAM domain there. Lines 0 to 29 are exact. The packet gate had begun line 30 and
its first eight words waited in the output registers (the gate's skid, ``host_tx`` and
``ft_phy``), so line 30 is the line under way: it arrives whole, words 0 to 7 exact and 8 to 161
zero, and no later line follows (the interface specification, section Resets). FRAME_NA and
SDRAM_RESET follow, a frame stored after the reset replays whole and lists of frames before and
after the reset get FRAME_NA and exact records.

The top-level test ``run_top.py --scenario replay_burst`` sends four REPLAYs of frame 1 of
cameras 2, 0, 3 and 1 in one burst, 0.5 ms after the frames were stored, and a list of 20
entries of camera 3, frame 1 behind them. The run ends with ``1856 passed, 0 failed``: every
frame replays whole, in the order asked for, no EVENT FRAME_NA is sent, and the list gets exact
records 0.282 ms after its end at the bridge pins. On commit 6215092, before the replay
requests waited for room in the table, the same run failed 8 checks: the third and fourth
REPLAY (cameras 3 and 1) were answered by FRAME_NA at 7.443 ms, none of their lines arrived,
and the scenario did not finish.

The top-level test ``run_top.py --scenario replay_flood`` (640 x 480, in ``make full``) sends
eight REPLAYs in one burst once frame 1 of every camera is stored, frame 0 of cameras 0 to 3 and
then frame 1 of cameras 0 to 3, then a REG_READ and the four cameras' lists of frame 1 with 800
detector keypoints each. On commit 17e0b47 it ends with ``20266 passed, 0 failed`` (935 s of
simulation, 21 minutes with the build); the router's REPLAY_BUSY take was later written as a
signal of its own, the same logic. The four REPLAYs of frame 1 get EVENT REPLAY_BUSY with
their camera and frame 3 us after the burst (32.717 ms), the four frames 0 replay whole one
after the other from 32.72 to 40.90 ms, and the lists end 5.19, 5.22, 9.97 and 9.87 ms before
their LIST_DONE at the bridge pins, every record exact. The first replay ended 2.8 ms after the
burst, which is how long the lists would have waited under the hold of release 1.0 (from this
run's timing; the full-size run was not repeated with the hold). Its 640 x 64 form
``replay_flood64`` (20 keypoints a list, in CI) ends with ``2424 passed, 0 failed`` (182 s).
With the hold restored in a copy of the RTL (REPLAY_BUSY never given) it fails 9 checks: no
REPLAY_BUSY arrives, the four frames 1 are replayed after all, and the lists, held in the
inbound path, end 0.85 to 1.24 ms before their LIST_DONE at the pins instead of 0.36 to 0.75 ms,
so LATENCY_MAX, which counts from the list parser, no longer matches the pins.

The top-level test ``run_top.py --scenario host_rules`` (640 x 64, about 11 minutes) shows
rules of the interface specification at the bridge pins of the real top: a trigger of camera 0
with its six slots held by a replay and five lists behind a bridge stall (EVENT FRAME_DROPPED,
FRAMES_DROPPED 1, no FRAME_ABORTED, FRAME_NA for a list of the frame); a trigger inside an
SDRAM reset (no FRAME_ABORTED or FRAME_DROPPED); a REPLAY of a frame still being written (EVENT
FRAME_NA, no line); PIXEL_ENABLE, TRIGGER_PERIOD and FRAME_TIMEOUT changed while frames are under
way; and the pin values in each reset and in an idle window (interface specification, sections
1.2, 5.2 and 5.4). It ends with ``10672 passed, 0 failed``. One copy of the RTL with four
faults (FRAME_ABORTED for every end without commit, no drop for a trigger without a free slot,
the camera reset pin following the pixel resets, CKE 1 in reset) failed 13 checks (7, 4, 1 and
1); the SDRAM model did not flag the CKE fault, the pin check did. Seven expectations flipped in
copies of the scenario each failed 1 to 20 checks.

The testbench does not cover the bus timing itself (the I/O budget does), a bridge that
breaks the assumed TXE_N rule, BE other than 1111 on reads, or the idle time-out while the
host stalls in the middle of a packet for longer than 1 ms. Which camera lost a line is not
observable at the host link (above). The event queue's bound of section Replay and events is a
calculation; the testbench shows the order, the depth and the answer limit, not the event rates
of real cameras. Before the event queue, the event unit sent the events waiting through a stall
in source order from its rotating pointer, whatever their distance in time, and a probe run of
the stall case in which camera 3 dropped about 110 cycles before it rejoined received
CAMERA_REJOINED before CAMERA_DROPPED.
