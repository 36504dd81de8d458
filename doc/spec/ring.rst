Frame ring
==========

Every camera has six frame slots in SDRAM. The ring manager (``ring_manager``, clk_core) keeps
the table of the 24 slots and decides who may write and who may read each slot: the frame
writer of the camera, the jobs of the two lanes and the replay reader. It gives a slot to each
camera at every trigger, tracks the frame ends reported by the camera watchdogs, answers the
list parser and the replay requests of the host link, and takes the releases of finished and
aborted jobs. The slot number of a line in SDRAM is fixed by the ``sdram_address`` function of
``surf_pkg``.

Slot table
----------

Each slot holds the fields below. The table lives in registers, so every field of every slot
can be read and written in one clk_core cycle. Each camera also keeps a copy of its six frame
numbers in distributed RAM, written with the table and read only for frame ends (subsection
Pipeline). The state is encoded WRITING 00, COMMITTED 01, FREE 10 and INVALID 11, so that its
high bit is the slot's failed flag.

==============  =======  ==========================================================================
Field           Bits     Content
==============  =======  ==========================================================================
state           2        FREE, WRITING, COMMITTED or INVALID
frame           16       frame number of the trigger the slot was given for
taken           1        a list of this frame has been accepted (list-taken bit)
held            1        an accepted list or its lane job reads the slot
replay          2        replay readers of the slot, 0 to 2
older           6        for each slot of the camera, whether this slot was given out before it
==============  =======  ==========================================================================

A slot has a reader while its held bit is set or its replay count is not zero. The states
have the meanings below.

==========  ========================================================================================
State       Meaning
==========  ========================================================================================
FREE        never written since the core reset
WRITING     given to the camera's frame writer at a trigger, frame end not yet arrived
COMMITTED   holds the complete frame of its frame number
INVALID     holds nothing usable: the frame failed, the SDRAM was reset, or the frame number
            came round again
==========  ========================================================================================

Events
------

The ring manager takes at most one event every two clk_core cycles, three after a trigger, from
the sources below, in the order of the table when several wait. Pulse sources are held in a
register until their event is taken, and handshake sources keep valid high until ready. Frame
ends are not arbitrated: they pass an entry register and act in the cycle after they arrive.

==================  =======================  =======================================================
Event               Source                   Effect
==================  =======================  =======================================================
Trigger             ``camera_monitor``       for each camera an assignment (frame number, slot,
                                             store) to the watchdog, and with store set the chosen
                                             slot becomes WRITING with the trigger's frame number
                                             and a clear taken bit
Replay end          memory system            the oldest replay reader is removed
D pass done         lanes                    release of the job's slot
Job release         dispatcher, abort scan   release of the job's slot
List query          list parser              an answer (accepted with the slot, DUPLICATE or
                                             FRAME_NA), and an accepted list sets taken and held
Replay query        host link                an answer (accepted with the slot, or refused), and
                                             an accepted replay adds a replay reader
Frame end           camera watchdog          COMMITTED (frame complete and clean) or INVALID
                                             (frame failed), only for a WRITING slot of the same
                                             frame number
SDRAM not ready     memory system, level     every slot that is not FREE becomes INVALID, every
                                             replay reader is removed, no assignment stores
==================  =======================  =======================================================

Job start and O pass done change no slot state and are not events of the ring manager. A job
needs no reader count of its own, because its list already holds the slot from acceptance to
release.

Rules
-----

The ring manager follows the rules below. Most of them are there because a model of the ring
failed without them (subsection Model checking).

#. **Slot choice.** At a trigger a camera gets its lowest FREE or INVALID slot without a
   reader, else the COMMITTED slot without a reader that was given out first (the older bits
   order the slots of a camera by assignment, so frame numbers are never compared for age).
   When every slot has a reader, or the SDRAM is not ready, the assignment goes out with
   store clear. A frame not stored because every slot had a reader is a dropped frame: it is
   reported with ``frame_dropped_o`` and counted in FRAMES_DROPPED.
#. **A held assignment.** While the previous assignment of a camera has not been taken by its
   watchdog, a trigger gives that camera nothing and its frame is dropped and reported.
#. **Frame ends.** A frame end acts only on a WRITING slot with the frame number it names.
   Every other frame end is ignored. This covers an end that arrives after an SDRAM reset has
   invalidated its slot and the end of an assignment sent without store.
#. **One list a frame.** A list query finds the WRITING or COMMITTED slot of its camera and
   frame number. None gives FRAME_NA, a set taken bit gives DUPLICATE, and anything else is
   accepted. An INVALID slot is never found, so a list of an aborted, invalidated or
   overwritten frame gets FRAME_NA, even when a list of it was accepted before.
#. **A list holds its slot from acceptance.** The held bit is set when the list is accepted,
   not when its job starts, and stays set until the job is released. The writer never takes
   a held slot.
#. **A list may wait for its frame.** A list of a frame still being written is accepted. The
   dispatcher starts its job only when ``slot_ready_o`` shows the slot COMMITTED, and answers
   every entry with FRAME_NA when ``slot_failed_o`` shows it INVALID.
#. **Releases name the frame.** A release names camera, slot and frame number. It clears the
   held bit only when that slot holds that frame with the bit set, and is ignored otherwise.
   A job is released by the D pass done of its lane, and an aborted job also by the
   dispatcher after its abort records, so a job aborted by a lane reset in the cycles before
   its D pass done is released twice and the second release is ignored.
#. **Replay readers.** A replay query is accepted only for a COMMITTED slot while the SDRAM is
   ready and fewer than two replay readers exist: one replay running in the memory system and
   one accepted and waiting in the host link. The host link queries a further replay only
   after one of its two has ended, and a waiting replay end is decided ahead of a replay
   query, so a query from the host link is never refused for this limit. The replay end of
   the memory system names no slot, so the readers are kept in acceptance order and an end
   removes the oldest. A replay of a frame still being written is refused, and the host asks
   again.
#. **Frame numbers.** Frame numbers come from the trigger counter of ``camera_monitor``, which
   no camera or SDRAM reset clears, and increase by one at every trigger. A trigger whose
   number is not one more than the last sets fault flag 2. A COMMITTED slot whose number
   equals a new trigger's is 65,536 triggers old and becomes INVALID at that trigger, so one
   frame number never names two live slots of a camera.

Reset behaviour
---------------

The ring manager is reset with clk_core and sees the other domains only through the events
above. The effect of a reset of each domain alone is given below.

==================  ===========================================================================
Reset               Effect on the ring
==================  ===========================================================================
Core                the table is cleared and every slot is FREE. Pending events and answers are
                    lost, and the ring manager takes events again from the first cycle after the
                    reset.
SDRAM domain        while the SDRAM is not ready, every slot that is not FREE becomes INVALID,
                    a slot given out in those cycles included, every replay reader is removed
                    and triggers store nothing. Held bits stay until their jobs are released,
                    so a slot with a job is not reused while the job is aborted. Lists and
                    replays are accepted again only for frames given a slot after the SDRAM is
                    ready.
Lane soft reset     not seen by the ring manager. The dispatcher aborts the lane's jobs and
                    releases each after its abort records. A D pass done that the lane sends
                    before its reset takes effect releases the slot first.
Camera soft reset   the camera's watchdog ends the frame being written as failed, which makes
                    its slot INVALID. COMMITTED frames of the camera stay readable, and the
                    camera gets a slot again at the next trigger.
==================  ===========================================================================

A camera that is dropped (clock stopped or frame malformed, flagged within one frame) is handled
the same way: its frame in progress ends as failed, its stored frames stay, and it rejoins with
the slot of its next trigger once its watchdog reports a clean frame.

Interface
---------

The ports of ``ring_manager`` are listed below, all on clk_core. The types are those of
``surf_pkg``, and ``*`` stands for the fields of a port group.

=================================================  ===  ============================================
Port                                               Dir  Meaning
=================================================  ===  ============================================
``camera_enable_i[4]``                             in   a disabled camera gets assignments with store
                                                        clear, not counted as drops
``sdram_ready_i``                                  in   SDRAM initialized, synchronized level,
                                                        registered on entry
``trigger_valid_i``, ``trigger_frame_i``           in   trigger pulse and its frame number
``assign_*_o[4]``, ``assign_ready_i[4]``           out  assignment of each camera (frame, slot, store),
                                                        held until taken
``frame_dropped_o[4]``, ``frame_dropped_frame_o``  out  pulse for each dropped frame, with its number
``end_*_i[4]``                                     in   frame end of each camera (frame, slot,
                                                        committed)
``query_*``, ``answer_*``                          out  list query (camera, frame) and its answer
                                                        (accepted, slot, status)
``slot_ready_o[4][6]``                             out  slot COMMITTED in this cycle and the next,
                                                        registered
``slot_failed_o[4][6]``                            out  slot INVALID or FREE, a state bit
``d_done_valid_i[2]``, ``d_done_job_i[2]``         in   D pass done of each lane with its job
``job_release_*``                                  in   release of an aborted job by the dispatcher
``replay_query_*``, ``replay_answer_*``            out  replay query (camera, frame) and its answer
                                                        (accepted, slot)
``replay_done_i``                                  in   end of a replay in the memory system
``error_o[4]``                                     out  sticky faults, listed below
=================================================  ===  ============================================

The fault flags are [0] a pulse arrived while its predecessor still waited, [1] a replay end
without a reader, [2] a trigger number out of sequence and [3] two live slots of a camera with
one frame number. None of them is set in normal operation. An answer comes three cycles after
its query is taken.

Pipeline
--------

An event takes four cycles. In the load cycle the arbiter registers the event with its frame
number. In the compare cycle the registered frame number is compared with the frame numbers of
all 24 slots, so that no source reaches the comparators in the cycle its event is taken; the
result is registered twice, for every camera (for a trigger's ageing) and with the event's
camera (for queries, replays and releases), so the decide cycle decodes no camera number. In the
decide cycle the table is read and the changes are registered as one-hot slot masks. In the
apply cycle the changes are written, and the next event is in its compare cycle. Assignments
and drop reports leave at the apply cycle, answers one cycle after the decide cycle, three
cycles after the request is taken.
The camera match of the compare cycle is the decode of the event's registered camera number
before it was moved there, cycle for cycle; yosys proves the ring manager sequentially
equivalent to that form (``tests/cases/equiv/run.sh``, 3,156 equivalence points, in CI), and the
proof fails on a copy that takes the camera from the decide cycle's register.

Two rules keep the decisions right. No event is loaded while another is in its compare cycle, so
every decision, two cycles after its load, reads a table that holds all earlier events. No event
is loaded in the decide cycle of a trigger, because its compare cycle would be the trigger's
apply cycle: a trigger writes frame numbers, and the comparison would use the old ones. An event
loaded in the apply cycle of a trigger is compared with the new numbers. Frame ends and the
SDRAM ready level change the table between a decision and its apply cycle, and the decision
stays right across them. A frame end changes only the state of a WRITING slot, and no decision
writes that state (an accepted list writes only the taken and held bits). The not-ready level
makes INVALID every slot that is not FREE after the apply, the slot just given out included. The
result is the same as running the event in one step at its decide cycle, followed by the frame
ends of the following cycles. A list accepted in the cycle its frame fails is therefore held on
an INVALID slot, and the dispatcher answers it with FRAME_NA.

With one event every two cycles, three after a trigger, the ring manager takes about 55 million
events a second against a few thousand needed. The SDRAM ready level is registered on entry, so
the ring manager acts on it one cycle after the memory system gives it. Frame ends are
registered on entry too, and act one cycle after the watchdog gives them; the models let a
frame end arrive in any cycle, which the registered end still does. The frame number of a frame
end is compared as it enters, with the number its slot will hold in the next cycle: the
camera's RAM copy read at the end's slot, or the number being written there by a store in the
same cycle. The comparison is registered with the end, so the end acts exactly as a comparison
with the table in its acting cycle would. The RAM copy is not cleared by the core reset; it
differs from the table only in a FREE slot, which no frame end changes.

Slot flags
----------

``slot_ready_o`` and ``slot_failed_o`` leave registers, computed from the table as it will be
in their cycle. The dispatcher registers its lane offer on ``slot_ready_o`` (section Host link,
Dispatcher), so a slot is shown ready only if it is COMMITTED in the flag's cycle and in the
next. A slot leaves COMMITTED in three ways, each known one cycle before the table changes:

==========================  ==================================================================
Change                      Known in the cycle before from
==========================  ==================================================================
age-out at a trigger        the decide cycle of the trigger, which registers the age-out mask
reuse by the writer         the decide cycle of the trigger, which registers the writer's pick
SDRAM not ready             ``sdram_ready_i``, which the table sees one register later
==========================  ==================================================================

The ready flag of a slot is set when the slot is COMMITTED in the next state of the table and
none of the three is decided for it. A frame end changes only a WRITING slot, so it cannot end a COMMITTED one,
and a slot that becomes COMMITTED is shown ready one cycle after the table shows it.
``slot_failed_o`` shows the state of its own cycle, INVALID or FREE: it is the high bit of
the registered state, so it needs no register of its own.

Model checking
--------------

Two Murphi models check the ring, run by ``make -C model/ring model`` with rumur (C compiled
with ``-O2 -mcx16``, two threads). The message model was written and passed before the RTL, and
the pipeline model follows the RTL as built. The message model checks the properties below in
each of its configurations.

==============  =================================================================================
Kind            Property
==============  =================================================================================
Ownership       A slot being written has no reader. No pass or replay reads a slot while the
                writer fills it. Every job's slot keeps its frame and holder, and a held slot
                has exactly one holder. Every replay reader is counted. A slot being written
                has its writer. A slot with a reader is never given to the writer.
Data            The pixels of every slot are modelled as the frame number written, or garbage
                while a frame is written and after an SDRAM reset. Every OK record and every
                replay carries the frame it asked for.
Order           The records of a list come after the list was accepted, and exactly once.
                Frame numbers of a camera increase. DUPLICATE is given only for a frame whose
                list was taken. Replay ends come in acceptance order.
Messages        A message that its receiver does not expect is an error unless a rule allows
                it (a frame end for a slot not being written, a second release, a replay end
                without a reader, a D pass done of a job the dispatcher no longer runs).
Deadlock        No state is left without a next step before the end of the run, and from every
                state the run can end with every job, list buffer and replay released.
==============  =================================================================================

The message model (``ring_message.m``) covers one camera with the ring manager as atomic
events and the units around it: slot assignment at the trigger, a camera watchdog with two open
frames, the frame writer, the list parser, the dispatcher with its abort scan, two lanes of one
job each, the replay path of the host link and the memory system, a lane soft reset and an
SDRAM reset. The pipeline model (``ring_pipeline.m``) covers the ring manager of one camera
register by register: load, compare, decide and apply cycles, frame ends and the ready level
in any cycle, with a shadow table that runs each event in one step. It asserts that
each decision equals the shadow's and that the two tables are equal whenever no decision waits.

At full size (three slots, four frames, two replays, an SDRAM reset) the message model had
explored more than 32 million states when it was stopped after 280 s, and the pipeline model
(three slots, four frames) more than 100 million. Both run in the cut-down configurations below.
Safety includes the search for stuck states. The message model figures are from one run of
``make -C model/ring model`` on this revision, with two threads on a shared machine. With its
compare cycle the pipeline model has about twice the states it had before (1,132,516 in 133 s)
and no longer finishes inside the five-minute limit of ``make model``, which therefore fails on
it: it was stopped at the limit in that run and in one before, and a run of the same binary with
a 3,000 s limit, on a more loaded machine, ended with no error in 351 s. The limit has not been
changed.

==================  ==========================================  ==========  =====  ==========
Configuration       Size                                        States      Time   Result
==================  ==========================================  ==========  =====  ==========
ring_message_ring   3 slots, 4 frames, 3 lists, 1 replay,       4,273,694   81 s   no error
                    lane reset, no SDRAM reset, safety
ring_message_sdram  3 slots, 3 frames, 3 lists, 2 replays,      9,104,614   175 s  no error
                    lane and SDRAM reset, safety
ring_message_live   2 slots, 3 frames, 3 lists, 1 replay,       2,993,491   109 s  no error
                    lane and SDRAM reset, safety and liveness
ring_pipeline       2 slots, 3 frames, 2 queries, 1 release,    2,177,764   351 s  no error,
                    1 replay, SDRAM reset, safety and liveness                         over limit
==================  ==========================================  ==========  =====  ==========

Every property is seen to fail once. ``make -C model/ring variants`` runs mutated copies of the
configured models and expects each to fail with a named message. A search that stops at its
first error runs on one thread, so that the error found does not depend on thread timing. A
mutant that another property would catch first switches that property off, so that the named one
is the one seen to fail. Cover variants claim that a situation never occurs (a list waiting for
its frame's commit, a lane reset hitting a running job, two replay readers, a request waiting
behind a trigger's decide cycle, and others), and their failure shows that the model reaches it.
The run on this revision, on a loaded machine, passed 42 of the 43 variants (11 findings, 19
mutants and 13 cover variants); pending_list_never_fails_live ran into its time limit there and
passed when run again alone.

Findings
~~~~~~~~

The models were run on the rules of the architecture as first read and on the alternatives
considered for each decision. Each of the runs below failed, and its counterexample became the
rule and the testbench test shown (test names of ``tb/ring_manager``).

==================================  ========================================  ==========================
Run                                 Counterexample                            Rule, test
==================================  ========================================  ==========================
readers_from_job_start              A list of the oldest frame is accepted    A list holds its slot
                                    but not yet in a lane. The next trigger   from acceptance,
                                    gives its slot to the writer, and the     list_hold_blocks_reuse
                                    job then reads the new frame.
pending_list_never_fails            A list waits for a frame being written,   A list may wait for its
                                    the frame fails, and the list waits       frame,
                                    forever (a stuck state, and a failed      waiting_list_fails
                                    liveness property in the liveness
                                    configuration).
release_by_dispatcher_only          The dispatcher frees a completed job      Releases name the frame,
                                    without a release, so the slot stays      d_done_releases
                                    held with no holder.
release_by_slot_only                A lane reset aborts a job just before     Releases name the frame,
                                    its D pass done, which releases the       stale_release_ignored
                                    slot. The slot is reused and taken by a
                                    new list, and the abort scan's release
                                    then frees the new list's slot.
sdram_reset_spares_writing_slot     A frame completes just before an SDRAM    SDRAM reset behaviour,
                                    reset and its end arrives after it. The   sdram_reset_invalidates
                                    slot commits lost pixels and a job
                                    reads garbage.
passes_run_while_sdram_not_ready    Lanes read during the SDRAM               requirement on the
                                    initialization and send OK records of     lanes,
                                    garbage.                                  held_slot_survives_reset
replay_kept_over_sdram_reset        A replay accepted before an SDRAM reset   requirement on the host
                                    starts after it, on a slot that is no     link, replay_reset
                                    longer counted.
sdram_reset_keeps_replay_readers    The replay running at the reset never     Replay readers,
                                    ends, so its reader stays. The end of     replay_reset
                                    the next replay removes the stale reader
                                    and leaves its own.
dispatch_before_commit              A job starts on an accepted list of a     A list may wait for its
                                    frame still being written.                frame,
                                                                              ready_only_when_committed
writer_ignores_replay_reader        The writer takes the slot of a running    Slot choice,
                                    replay.                                   replay_reader_blocks_reuse
==================================  ========================================  ==========================

The pipeline model was written for the RTL as built and follows its compare cycle. Run without
the stall in the decide cycle of a trigger, it fails because a list query for the frame just
triggered is compared with the old frame number; that case is the test query_behind_trigger.
Run with events loaded while another is in its compare cycle, it fails because a decision reads
a table without the event before it.

Requirements on other units
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring is correct only with the following behaviour of the units around it, which the
message model assumes.

* The host link drops a replay that it accepted and has not started when the SDRAM goes not
  ready, and reports the frame as not available. Started after the reset, it would read a slot
  that is INVALID and may already be given to a new frame.
* No SDRAM read is served to a lane job between the start of an SDRAM reset and the lane
  reset that follows it. The model lets no pass progress while the SDRAM is not ready and
  resets the lanes in the step that makes it ready.
* The lanes report every D pass done to the ring manager, since the dispatcher frees a
  completed job without a release of its own.
* Every accepted list ends in exactly one job that is released, a list cut by a host link
  reset included.
* The camera watchdog reports exactly one frame end for every assignment it takes, in the
  order of the assignments.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The message model has one camera, at most four frames, two list buffers and lanes of one job
each (the second stage of a lane is left out), and its frame counter does not wrap, so the
age-out of frame numbers is checked only by the testbench. Cameras share only the lanes, the
list buffers and the replay readers, and every slot operation is keyed by camera, so a second
camera adds interleavings but no slot conflict. A list has one entry, so partly sent records at
a lane reset, which the dispatcher handles with its record marks, are not modelled. The fetch
path (epochs and purges of lane requests) is not modelled. The pipeline model has two slots
and checks the ring manager alone against its shadow. Neither model counts cycles: the
assumption that an SDRAM initialization outlasts a decision is stated in the message model as
the reset and the return of the ready level being separate steps, and in the pipeline model as
a ready level that may change in any cycle, which the registered level still is. The slot
flags and their look-ahead are in neither model; the testbench checks them in every cycle.

Verification
------------

The testbench ``tb/ring_manager/tb_ring_manager.sv`` (Verilator) has one test for each finding
in the table above and the tests below for the other rules. Every test starts from a core
reset and writes out its expected results. A monitor checks the slot flags in every cycle of
the run: a slot shown ready is COMMITTED in that cycle and the next, and every slot that
leaves COMMITTED had its ready flag low in the cycle before (34 such changes in the run, from
age-outs, reuse by the writer and SDRAM resets). ``make -C tb/ring_manager sim`` runs 24 tests
and the monitor with 391 checks and printed '391 passed, 0 failed' on this revision (204 checks
before the last four tests of the table, 186 before replay_while_written).

==========================  ==================================================================
Test                        Checks
==========================  ==================================================================
list_statuses               OK, DUPLICATE and FRAME_NA for committed, written, aborted, future
                            frames and another camera's frame
replay_order                two replay readers, a third refused, ends in acceptance order
stale_frame_end             a second end and an end naming another frame are ignored
end_at_store                an end in the apply cycle of the store that gives its slot its
                            frame commits the slot (the store passed around the RAM copy)
assignment_waits            a trigger while the last assignment waits drops its frame
cameras                     a disabled camera gets no slot and no drop, cameras are separate
frame_number_wrap           after 65,536 triggers the old holder of a number is invalid
core_reset                  a reset in mid-traffic, then a query in the first cycle after it
query_behind_trigger        a query taken right after a trigger finds that trigger's frame
fault_flags                 each fault flag set by its bad input
replay_while_written        a replay of the frame being written refused, a list of it accepted
                            and waiting; after the commit a replay beside the list; the slot
                            reused only after both the job and the replay have ended
list_after_refused          a list after one refused with FRAME_NA is accepted; refused
                            DUPLICATE lists, one after the first job's end included, neither
                            take nor hold the slot, which is reused as the oldest
list_at_frame_failure       a failed frame end, and the ready level low, swept from two cycles
                            before to four after the query: accepted at 1 to 4 (the slot held
                            and shown failed, a later list FRAME_NA, no reuse before the job's
                            release), FRAME_NA at -2 to 0 (the slot left free)
replay_before_list          a list after a replay of its frame gets OK, a second replay beside
                            the job is accepted, the slot reused only after the job ends
no_slot_at_trigger          three lists, two replays and a frame being written: the trigger is
                            assigned with store clear and one drop with its frame, no slot
                            changes, a list of it gets FRAME_NA, the next trigger after one
                            release is stored
==========================  ==================================================================

The same testbench is run on broken copies of the RTL by ``make -C tb/ring_manager mutants``,
one copy for each rule. The first run caught six of eight. The two it missed (the not-ready
level sparing a slot being written, and replay readers kept over an SDRAM reset) showed that the
tests sdram_reset_invalidates and replay_reset lacked a check each. With those checks added, the
testbench fails on all eight copies. Two more copies take the look-ahead out of the ready flag,
wholly or for the ready level only, and the monitor fails on both. The copy without the stall in
a trigger's decide cycle fails query_behind_trigger, and a copy that loads an event while
another is in its compare cycle fails assignment_waits and query_behind_trigger: '11 passed, 0
failed' (a mutant passes when the testbench fails on it). Two copies break the RAM copy of
the frame numbers, one not writing it and one without the pass-around of a store in the end's
cycle; the first fails 43 checks and the second fails end_at_store, which was added for it (the
testbench without end_at_store passed that copy). A fourteenth copy accepts a replay of a slot
being written and fails replay_while_written. Five more are caught only by the last four
tests: a refused list that holds its slot, a take that skips a failed slot, a replay that sets
the taken bit, a replay end that frees a list's hold, and a writer that takes the slot being
written. All 19 copies fail the testbench on this revision: '19 passed, 0 failed'.

``make -C tb/ring_manager lint slang`` runs Verilator with -Wall and yosys read_slang without a
warning. The unused constants of the shared package are waived in ``lint.vlt``. The unit is
synthesized alone by yosys (``synth_ecp5 -nowidelut``) into 1,538 LUT4, 1,192 flip-flops, 20
carry cells and 16 TRELLIS_DPR16X4 (the frame-number copies), with no EBR and no multiplier.
Placed and routed out of context at 146 MHz (``make -C tb/ring_manager ooc SEED=n``), it
reaches 187.8 and 181.5 MHz on seeds 1 and 2 (seed 3 was not run on this revision); the worst
paths run from the registered event (seed 1) or the table (seed 2) through the slot views into
the decision registers (seed 1) or the ready flags (seed 2). Before the frame-number copies
and the state encoding with the failed bit it took 2,095 LUT4, 1,276 flip-flops and 20 carry
cells and reached 165.7 and 171.7 MHz. Before the compare cycle and the registered frame ends
it took 2,194 LUT4 and 1,169 flip-flops and reached 147.3 and 156.2 MHz on seeds 1
and 2, and before the slot flags were registered 2,103 LUT4 and 1,120 flip-flops at 163.3, 158.8
and 160.6 MHz on seeds 1 to 3. A first structure that read and wrote the table in one cycle
reached 82 to 97 MHz, which is why an event is split into decide and apply cycles.