Cameras, frame ring storage and SDRAM
=====================================

The memory system (``memory_system``) takes the four camera buses, stores every frame in the
SDRAM ring, streams every line live to the host link, and serves the line fetches of the four
stripe builders and the host's replay requests. It is built from the units below, each on its
own clock. Every transfer between them passes through ``cdc_fifo``, ``cdc_handshake``,
``cdc_pulse`` or ``cdc_sync_bits``.

The following table lists the units of the memory system.

========================  ==========  =============================================================
Module                    Clock       Function
========================  ==========  =============================================================
``camera_capture`` (4)    clk_pix c   input registers, framing check, 4 pixels a word, line
                                      FIFO to the writer, pixel line packets to the host link
``frame_writer`` (4)      clk_sdr     whole lines from the line FIFO to SDRAM page bursts,
                                      frame end report
``sdram_arbiter``         clk_sdr     port priority, read-data FIFO room, read return routing
``sdram_ctrl``            clk_sdr     initialization, refresh, bank timing, page bursts
``sdram_phy``             clk_sdr,    I/O registers, forwarded clock, read capture and transfer
                          clk_sdr_rd
``mem_replay``            clk_sdr     a stored frame read back as pixel line packets
``camera_monitor``        clk_core    trigger, frame numbers, slot assignments, frame ends,
                                      watchdogs, drop and rejoin
``mem_packet_gate`` (5)   clk_ft      releases only whole line packets to the host link
``mem_reset_copy`` (2)    clk_sdr     local copies of the sdr reset (section Resets)
========================  ==========  =============================================================

Ports
-----

The memory system's ports are listed below by interface. Vector ports indexed by camera
``c`` carry one element a camera, and those indexed by builder ``b`` one element a builder
(``b = lane * 2 + stage``, stage 0 the O builder and 1 the D builder).

================================  =====  ==========  =============================================
Port                              Dir    Clock       Meaning
================================  =====  ==========  =============================================
``clk_core_i``, ``rst_core_n_i``  in     --          110 MHz core clock and its reset
``clk_sdr_i``, ``rst_sdr_n_i``    in     --          133.33 MHz SDRAM clock and its reset
``clk_sdr_rd_i``                  in     --          read-capture clock, clk_sdr phase-shifted
``clk_pix_i[c]``,                 in     --          pixel clock of camera c and its reset,
``rst_pix_n_i[c]``                                   which includes the camera soft reset
``clk_ft_i``, ``rst_ft_n_i``      in     --          100 MHz host link clock and its reset
``cam_d_i[c]``, ``cam_fv_i[c]``,  in     clk_pix c   sensor data, frame valid, line valid
``cam_lv_i[c]``
``cam_trigger_o``                 out    clk_core    trigger pulse to all four sensors, 1 us
``sdram_*``                       --     clk_sdr     SDRAM pins as named in the pin plan
``camera_enable_i[c]``            in     clk_core    CONTROL bits 7:4
``pixel_enable_i``                in     clk_core    CONTROL bit 1
``trigger_enable_i``              in     clk_core    CONTROL bit 2
``trigger_period_i``              in     clk_core    TRIGGER_PERIOD, clk_core cycles
``frame_timeout_i``               in     clk_core    FRAME_TIMEOUT, clk_core cycles, below 2^31
``trigger_valid_o``,              out    clk_core    one-cycle pulse with the frame number of the
``trigger_frame_o``                                  trigger
``assign_valid_i[c]``,            in,    clk_core    slot assignment, valid/ready, with
``assign_ready_o[c]``             out                ``assign_frame_i``, ``assign_slot_i`` and
                                                     ``assign_store_i`` (0: do not store)
``end_valid_o[c]``                out    clk_core    frame end pulse with ``end_frame_o``,
                                                     ``end_slot_o``, ``end_store_o``,
                                                     ``end_committed_o`` and ``end_fault_o``
``camera_dropped_o[c]``           out    clk_core    level, the camera is dropped
``camera_fault_o[c]``             out    clk_core    fault code of the camera's last fault
``camera_drop_o[c]``,             out    clk_core    one-cycle pulses on drop and on rejoin
``camera_rejoin_o[c]``
``fetch_request_valid_i[b]``,     in,    clk_core    ``fetch_request_t`` stream of builder b
``fetch_request_ready_o[b]``      out
``fetch_data_valid_o[b]``,        out,   clk_core    ``fetch_data_t`` stream to builder b, in
``fetch_data_ready_i[b]``         in                 request order
``purge_i[b]``                    in     clk_core    pulse, drop the queued requests of builder b
``replay_valid_i``,               in,    clk_core    replay of one stored frame, with
``replay_ready_o``                out                ``replay_camera_i``, ``replay_slot_i`` and
                                                     ``replay_frame_i``
``replay_done_o``                 out    clk_core    pulse, the last replayed line is in its FIFO
``sdram_ready_o``                 out    clk_core    level, initialized since the last sdr reset
``sdram_reset_o``                 out    clk_core    pulse, the SDRAM was initialized again
``lost_line_pulse_o[c]``          out    clk_core    pulse for each live line of camera c dropped
``frame_stored_o[c]``             out    clk_core    pulse for each frame of camera c committed
``line_valid_o[p]``,              out,   clk_ft      PIXEL_LINE packets as ``stream_word_t``,
``line_ready_i[p]``,              in,                ports 0 to 3 the cameras, port 4 the replay
``line_o[p]``                     out
================================  =====  ==========  =============================================

Parameter ``FRAME_LINES`` (480) sets the frame height, ``SDRAM_READ_LATENCY`` (8) the read
latency in clk_sdr cycles that the PHY's input and pin-side stages and the read-capture phase
give (section Read capture), and ``SDRAM_INIT_WAIT`` the power-up wait in clk_sdr cycles
(13,400, 100 us).

Trigger and frame numbers
-------------------------

With ``trigger_enable_i`` set, ``camera_monitor`` raises ``cam_trigger_o`` for 110 clk_core
cycles every ``trigger_period_i`` cycles and pulses ``trigger_valid_o`` with the frame number
of that trigger. The first trigger follows one period after the enable. Frame numbers count
triggers: the first trigger after a core reset is frame 0, each later one takes the next
number. No camera, SDRAM or host link reset changes them.

Slot assignment and frame end
-----------------------------

After each trigger the ring manager gives every camera an assignment: the frame number, the
ring slot and whether the frame is stored. The monitor keeps up to four open assignments a
camera and passes each to its capture through ``cdc_handshake`` (about 0.3 us). The capture
holds the newest assignment and spends it on the next rising FV, so the sensor's delay from
trigger to FV must exceed that crossing time. A frame that starts with no assignment held is
neither stored nor sent.

The capture writes a START word (frame, slot, store) into its line FIFO when the frame
begins and an END word (clean flag, fault code) when it ends, so the assignment travels
in-band with the lines. The capture clears the START's store when the camera is disabled at
the frame start. The writer reports every START it has seen once, with the START's store and
the END's result, through ``cdc_handshake``; the monitor matches the report to the open
assignment by frame and slot and pulses ``end_valid_o``. ``end_store_o`` is set when the
frame was to be stored: the assignment asked for it, the camera was enabled and the SDRAM
ready when the monitor accepted it, and, for a frame that ends by its writer report, the
START's store was set. ``end_committed_o`` is set only when the frame was to be stored, the
capture found it clean and every one of its ``FRAME_LINES`` lines went to SDRAM without a
missing word. The top sends EVENT FRAME_ABORTED for an end event with ``end_store_o`` set and
``end_committed_o`` clear.

The monitor keeps the open assignments of a camera where they were accepted and orders them
by age. The end fields ``end_frame_o``, ``end_slot_o``, ``end_store_o``, ``end_committed_o``
and ``end_fault_o`` are loaded with each end event and hold their values until the next
one.

Every accepted assignment gets exactly one end event. Besides the writer's report, the
monitor closes an open assignment itself in the cases below, and a writer report that
arrives for an assignment already closed is dropped.

==========================================  ============================  =====================
Cause                                       Closed                        ``end_fault_o``
==========================================  ============================  =====================
pixel clock stopped, also while               every open assignment, and    CLOCK_STOPPED
the camera is in reset                      new ones at once
frame not ended ``frame_timeout_i`` after   the oldest assignment         FRAME_TIMEOUT if FV
the assignment                                                            rose, else NO_FRAME
camera reset                                every open assignment, and    NONE
                                            new ones at once
SDRAM not ready (sdr reset)                 every open assignment         NONE
==========================================  ============================  =====================

A stopped clock comes before a camera reset. A camera's reset releases on its own clock, so a
camera whose clock is dead stays in reset; the clock check runs through the reset, so such a
camera is dropped with CLOCK_STOPPED after a board reset, a core reset or its soft reset too.

A timed-out assignment that was already sent is cancelled at the capture, unless a newer one
has replaced it there, so a late FV cannot take a stale frame number. Assignments accepted
while the SDRAM is not ready are passed with store cleared and close normally. A timeout is
reported as NONE, and drops no camera, for an assignment during whose life the SDRAM was not
ready.

Camera capture
--------------

D, FV and LV are taken into I/O-cell registers on the rising PCLK edge. Pixels count from the
cycle after FV rises. A frame must be exactly 640 pixels by ``FRAME_LINES`` lines, checked as
follows.

=================  ==========================================================================
Fault              Detected
=================  ==========================================================================
SHORT_LINE         LV or FV falls before the 640th pixel of a line
LONG_LINE          a 641st pixel arrives
SHORT_FRAME        FV falls after fewer than ``FRAME_LINES`` lines
LONG_FRAME         a line starts after ``FRAME_LINES`` lines
OVERFLOW           a line to be stored finds its line FIFO without room for the whole line
=================  ==========================================================================

Four pixels make a word, pixel ``4w+n`` in bits ``8n+7:8n``. A line is stored only if its
line FIFO (512 words) has room for all 160 words at its first pixel, and sent live only if its
pixel FIFO (512 words) has room for the whole 162-word packet, so neither FIFO ever holds a
partial line in normal operation. A short line is kept up to its last whole word of four pixels
and completed with zero words in both FIFOs before the END word, so the writer and the host link
only ever see whole lines. After a fault the capture ignores the frame until FV falls. A line
FIFO that refuses a word, or is not ready at a line start while it has room, has its clk_sdr
side in reset (an sdr reset or PLL B's lock lost): the capture gives up the storage of the rest
of the frame without a fault, and the frame's live lines go on.

A live line that finds no room is dropped, counted on ``lost_line_pulse_o`` and flagged in the
next line sent for that frame: header bit 18 is set and word 1 bits 31:16 hold the lines of
the frame dropped so far. A disabled camera's frames are neither stored nor sent but are
still checked and reported. ``pixel_enable_i`` and ``camera_enable_i`` reach the pixel clock
through ``cdc_sync_bits`` and are taken at the start of each frame.

Frame writer and address mapping
--------------------------------

The writer requests a page burst when its line FIFO holds a whole line, and during the burst
takes one word a cycle from the FIFO. Line ``L`` of camera ``c`` in slot ``s`` starts at
``sdram_address(c, s, L, 0)`` of the shared package: two lines share an SDRAM row at columns 0
and 256, and line pairs rotate the banks. A word missing in mid-burst, which only a reset of
the capture side can cause, is written masked and fails the frame. Lines of a frame that is
not stored, already failed, or arrives while the SDRAM is not ready are read out of the FIFO
and discarded, so the line FIFO keeps draining.

The writer holds two words taken from the FIFO, the head that it decides on and one behind it,
and reads the FIFO only while the second place is free, so the FIFO's read ready is a register
and neither the writer's decisions nor the frame report handshake reach the FIFO read in the
same cycle. The sum of the words in the FIFO and in both places is registered, and a line is
requested when that sum, less the word taken in the cycle it was formed, reaches 160. Words
moving from the FIFO to the writer keep the sum and new words only add to it, so the line is all
there, and the level's subtraction stays out of the request decision. A START or END word, or a
word to be discarded, is decided on in one cycle and leaves the head in the next, in which the
writer decides nothing, so only the burst's pop and a register move the two words. Discarded
lines drain at one word every two clk_sdr cycles, more than ten times the camera's word rate.

Each of the two words carries its kind (data, START, END) and its valid bit as three flags, so
the burst's pop, the decision and the enable of the two places read registers only. The line
FIFO holds the kind as those three flags (35 bits, decoded from the capture's 2-bit kind on the
FIFO's write side, one 512 x 36 block RAM as before), so no decode follows the block RAM output,
whose clock-to-output time (about 4.3 ns without its output register) leaves 3.2 ns of a clk_sdr
cycle. The flags equal the decode of the word in every cycle; the sequential equivalence of the
write-side encoding and the writer against the form that decodes the head word after its
register is proved with yosys (``tests/cases/equiv/run.sh``, 446 equivalence points, in CI), and
the proof fails on a writer whose skid data flag is loaded from the START flag.

SDRAM controller
----------------

The controller runs a 256 Mbit x32 SDR SDRAM of four banks, 4096 rows and 512 columns at
133.33 MHz with CAS latency 3, in full-page burst mode. Each burst is one request of 1 to 160
words within one row: ACTIVE, READ or WRITE, one word a cycle, then PRECHARGE. A read burst is
cut by the PRECHARGE two cycles before its last word leaves the SDRAM; a write burst by BURST
TERMINATE after its last word and the PRECHARGE one cycle later. Banks are always closed after
a burst, so any bank may follow any other.

The controller's timing is taken from the following datasheet figures, which are assumed for
a 133 MHz CL3 part and must be checked against the part fitted.

================  =========  ==============  ====================================================
Parameter         Value      clk_sdr cycles  Use
================  =========  ==============  ====================================================
tCK               7.5 ns     1
CL                3          3               read data latency at the SDRAM
tRCD              20 ns      3               ACTIVE to READ or WRITE
tRP               20 ns      3               PRECHARGE to ACTIVE or REFRESH, per bank
tRAS              42 ns      6               ACTIVE to PRECHARGE
tRC               70 ns      10              ACTIVE to ACTIVE, one bank
tRFC              70 ns      10              REFRESH to any command
tWR               15 ns      2               last write word to PRECHARGE
tRRD              15 ns      2               met by construction, bursts do not overlap
tMRD              2 tCK      2               mode register to any command
tREF              64 ms                      8192 refreshes
power-up wait     100 us     13,400          NOP before the first PRECHARGE ALL
================  =========  ==============  ====================================================

Initialization after every sdr reset is 13,400 cycles of NOP with CKE high, PRECHARGE ALL,
eight AUTO REFRESH and LOAD MODE (0x037: full page, sequential, CL 3), then ``sdram_ready_o``
rises. A refresh falls due every 1,000 cycles (7.5 us, 8,533 in 64 ms); it is issued between
bursts, ahead of any waiting burst, so at most one burst and one cycle (166 cycles) delays it: a
160-word write burst accepted in the cycle it falls due, then tRP before the refresh. Consecutive
refreshes after initialization are therefore at most 1,166 cycles apart, and 8,192 in a row span
at most 8,191 x 1,000 + 166 = 8,191,166 cycles (61.43 ms), within the part's 8,192 in 64 ms. The
first of them follows the last initialization refresh by 1,013 to 1,179 cycles.

A 160-word read burst occupies the bus for 164 cycles and a write burst for 165, 97.6 % and
97.0 %. With refresh the bus can carry about 95.5 % of its 533 MB/s.

The burst and refresh decisions read registered flags only: a bank-free flag for each bank (its
tRC and tRP timers at zero), a banks-idle flag (all four free) and a refresh-due flag (refresh
debt above zero). Each flag is registered from the next value of the timers or the debt. The
refresh-due flag equals its expression in every cycle. The bank flags leave out the tRC load of
an ACTIVE, so the acceptance does not feed them; they differ from their expression only in the
cycle after an ACTIVE, in which the controller is waiting for tRCD and reads none of them, and
the loaded timer clears them from the next cycle on. The controller therefore issues the same
commands on the same cycles as when it decoded the timers themselves; the timers and every
timing figure of the table above are unchanged. The testbench checks the equalities in every
clk_sdr cycle whose command register does not hold an ACTIVE. The acceptance is then the IDLE
state, the offer's valid, the refresh-due flag and a 4-to-1 select of the bank-free flags by
the offer's bank. The wait, words-left, tRAS and write-recovery counters and the refresh
interval each carry a zero flag registered the same way; the testbench checks each against its
counter in every cycle.

The address and bank registers follow the state alone. The SDRAM samples the address with
ACTIVE, READ, WRITE, PRECHARGE (A10: one bank or all) and LOAD MODE (the op-code), and the bank
with ACTIVE, READ and WRITE and with PRECHARGE when A10 is low; with LOAD MODE the bank bits are
reserved and driven 0. NOP, AUTO REFRESH and BURST TERMINATE ignore both. Each state therefore
loads, in every cycle, the value its next command may need: the offered row and bank in IDLE,
the burst's column while the ACTIVE waits for tRCD, zero (a single-bank PRECHARGE, A10 low) from
the first data cycle on, 0x400 (PRECHARGE ALL) and then the mode word with bank 0 while the
initialization waits, zero in the tMRD wait and in refresh recovery. In the cycles of NOP, AUTO
REFRESH and BURST TERMINATE the pins carry these values instead of the last command's; the
commands, their cycles and every sampled address and bank are unchanged. The SDRAM model fails
a LOAD MODE with a bank bit or a reserved op-code bit (A11 to A7) set.

Read capture
------------

Commands, addresses, DQM and write data leave from I/O-cell output registers. Each of these
registers is fed by exactly one flip-flop on clk_sdr, the pin-side stage in ``sdram_phy``, with
no logic between them and no other load; the floorplan binds these flip-flops beside their pads
before placement (section Floorplan). In front of the pin-side stage an input stage in
``sdram_phy`` takes every controller output: command, address, bank, CKE, write data, and for
each DQ byte lane its own release level (the inverse of write) and its own mask, so that every
pin-side flip-flop takes an input-stage flip-flop with no logic between (at most eight loads a
register) and the route from the controller's write-data and mask select to the bound pin-side
flip-flops is a register-to-register net. The two stages delay commands, address, CKE, DQM,
write data and the DQ output enables alike by two cycles, so the SDRAM sees the same command and
data timing as without them. The enable copies hold the release level, which the tristate
register takes as it is. In both stages only the command, CKE and release registers are reset
(NOP, CKE low, bus released), through the PHY's own copies of the sdr reset: one beside the
command pins, one for each DQ byte lane and one for the input stage. The address, bank, DQM and
write-data registers have no reset; they count only with a command, and the controller issues
none until 13,400 cycles after the release. CS_N and A11 never leave 0, so
synthesis removes their stage and their I/O registers take the constant. Before place and route,
``make -C tb/memory_system ooc`` checks the synthesized netlist with ``check_pin_stage.py``:
each of the 87 SDRAM output and enable I/O registers must be fed by a flip-flop with no other
load, or by a constant. The design before the stage failed 70 of them. The SDRAM clock is clk_sdr
inverted, formed by an ``ODDRX1F``, so the SDRAM takes every command and write word in the middle
of its output cycle.

The I/O cell of a DQ pin has one clock, so the DQ output, enable and input registers run on
clk_sdr_rd, which the I/O budget sets in phase with clk_sdr. The pin-side stage to the DQ output
and enable registers and the DQ input register ``u_phy/u_data`` to the transfer register
``u_phy/u_capture/transfer_q`` on clk_sdr are single-cycle paths of fixed phase, not
clock-domain crossings; their routed delays are bounded by the limits of section Same-phase
transfers.

The controller tags each read word ``SDRAM_READ_LATENCY`` (8) cycles after its command register
takes the READ: one cycle to the input stage, one to the pin-side stage, one to the I/O register
that launches the command, CAS latency 3 and one cycle of round trip to the DQ input register,
and one to the transfer register. The I/O budget owns the capture timing; a different capture
phase can change the latency parameter, not the logic. Both testbenches run clk_sdr_rd at the
built phase and check, for every read word, that the DQ input registers take it on the
clk_sdr_rd edge seven cycles after the command register took the READ (the edge four cycles
after the I/O register launched it; each further word of the burst one cycle later), within the
input register's setup and hold, and that the transfer register holds it one clk_sdr cycle
later, at the corners of the I/O budget (section Read capture in simulation).

Port arbiter
------------

The arbiter offers one burst at a time to the controller in this order: refresh (inside the
controller), the writer whose line FIFO is fullest, the two D builders in turn, the two O
builders in turn, and the replay. The writer pick and the fetch pick are registered from
registered FIFO levels, and the choice built from them is registered together with its source's
request, so the offer to the controller is a register. The writers' order (which line FIFO is
fuller, ties to the lower index) is itself registered from the registered levels, so the pick
uses levels two cycles old. The cycle after an acceptance offers
nothing, and the controller takes no burst in the six cycles after one, so every choice that can
be accepted sees the previous grant. A writer or the replay withdraws a request only when
granted. A fetch request purged, or a read-data FIFO reset, in the cycle of its offer can still
be granted; its words return like those of a burst granted just before and are dropped by epoch
or generation as described below.

A builder's request is granted only if its read-data FIFO (512 words, three lines) has room for
a whole line beyond the words it holds and the words already granted, since a read burst cannot
stall. Each builder's request FIFO holds four requests. Every grant leaves the arbiter
registered, one cycle after the controller accepts the burst, so the acceptance does not run on
into a writer, the replay engine or a request FIFO read. A granted fetch request leaves its FIFO
then, and its builder is not chosen again in that cycle. During a write burst the controller
drives one registered pop a writer, decoded from the burst's port when the burst starts, and the
write data are taken from the writer whose pop is high. The words come back in request order
with the request's epoch; the arbiter drops none by epoch, and a builder discards the words of
an epoch it has left. ``purge_i`` resets the builder's request FIFO, which drops every queued
request; a burst already granted still returns its words.

The room figure is the FIFO's level plus the flight count, the words granted and not yet in the
level, and it must not exceed 352 (512 less a line). The arbiter registers each FIFO's level and
ready together before any use, so the FIFO's pointer subtraction ends at a register and the room
sum and compare start from registers. With the three in one cycle, that path was the clk_sdr
path of least margin in the routed product (seed 3 of d37da35: 7.60 ns, 4.86 ns of it routing,
0.10 ns short; seed 2: 0.41 ns of slack). A returned word is written into the FIFO at the end of
the cycle in which ``return_q`` marks it, is in the FIFO's level one cycle later and in the
registered level one cycle after that, and it leaves the flight count in that same cycle
(``counted_q``), so each word is counted exactly once and the sum never falls short of the words
held and granted. The registered level shows the words the builder has read one cycle later than
before, so the room figure can only be larger, by the words read in that cycle. A FIFO in reset
is detected from the registered pair (not ready and below full), one cycle later than before.
The FIFO stays not ready until at least three clk_sdr cycles after either side's reset ends (its
reset and alive flags pass two-stage synchronizers), no burst is granted while it is not ready,
and the words of a burst come back at least eight cycles after its grant, so every word of a
burst granted before the reset still meets the changed generation. The arbiter is therefore not
cycle-identical to its form before this change: a grant can come one cycle later when a FIFO is
within a read word of the room limit. It is shown by the memory-system testbench and the
top-level short scenario at both read-capture corners (section Verification and the I/O timing
budget, section Read capture in simulation).

Each fetch burst also carries a generation bit of its builder's read-data FIFO. A reset of
the core side of that FIFO changes the bit, and words of bursts granted before it are dropped
instead of landing in the emptied FIFO, where they would look like the answer to the next
request. Two such resets within one burst would defeat the bit; a burst lasts under 1.3 us.

Each read-data FIFO is read through ``mem_skid``, an output register with a second word behind
it, so the block RAM's output reaches ``fetch_data_o`` through a flip-flop and the builder's
``fetch_data_ready_i`` ends at flip-flops instead of running on into the FIFO read. The FIFO is
read while the second word's place is free, which is a registered state, and the stream still
moves one word a cycle. A word appears on ``fetch_data_o`` one clk_core cycle later than it would
straight from the FIFO. Both words are cleared with the FIFO's read side, by a reset of clk_core
or of clk_sdr.

Bandwidth
---------

The rates below are the specification's, set against what the testbench measured
(``make -C tb/memory_system sim``, 640 x 64 frames, trigger period 2.4 ms, four cameras).

=========================================  ============  ======================================
Traffic                                    Needed        Measured
=========================================  ============  ======================================
camera writes, four cameras                73.7 MB/s     68.6 MB/s at the testbench's frame rate
builder reads, average                     147.5 MB/s
builder reads, latency window              about 250     441.4 MB/s with all four builders
                                           MB/s          saturating, writers at full rate
SDRAM data bus busy, saturated                           95.7 %
=========================================  ============  ======================================

Under saturation no writer lost a line and every frame of the window was committed, since the
writers come first and each needs about 20 % of the bus.

Replay
------

A replay request names a camera, slot and frame that the ring manager has checked. The
replay engine reads the frame's lines in order at the lowest priority and writes each as a
PIXEL_LINE packet with the replay bit set into its own 512-word FIFO to clk_ft; a line is
started only when the whole packet fits. ``replay_ready_o`` is low while a replay runs or the
SDRAM is not ready, and ``replay_done_o`` pulses after the last line. A replay cut by an sdr
reset ends without ``replay_done_o``; the ring manager and the host link learn of it from
``sdram_ready_o``. ``replay_ready_o`` falls a few clk_core cycles after the sdr reset starts,
since the ready level crosses through ``u_ready_sync``. The request crossing is reset with the
domain at once, but a reset shorter than the ready level's crossing could release it while
``replay_ready_o`` still shows the SDRAM ready. ``mem_replay`` therefore starts a request only
while the controller is ready, in its own domain, and drops one that arrives during the
initialization.

Packets to the host link
------------------------

Each of the five FIFOs to clk_ft is read through ``mem_packet_gate``, which starts a packet
only when all 162 words are in the FIFO, so a packet leaves at the host link's rate. The gate's
words leave through ``mem_skid``, so ``line_valid_o`` and ``line_o`` come from flip-flops, the
host link's ``line_ready_i`` ends at flip-flops in the gate and never reaches the FIFO read in the
same cycle, and a packet leaves one clk_ft cycle after the gate releases it. A pixel FIFO
(``cdc_packet_fifo``) shows its read side a packet only once all 162 words are written, and a
camera reset drops only the packet being written, so a camera's packet that the gate starts
leaves whole. The replay FIFO is a ``cdc_fifo``: if an sdr reset clears it under a started
packet, the gate completes the packet with zero words, so the host link never waits in
mid-packet, and the host link answers the cut replay with EVENT FRAME_NA.

Camera faults, drop and rejoin
------------------------------

A camera is dropped on any fault of the table below while it is enabled: ``camera_dropped_o``
rises, ``camera_drop_o`` pulses and ``camera_fault_o`` takes the code. The faulty frame ends
with ``end_committed_o`` clear and its fault code. The other cameras are not affected, since
each camera has its own capture, FIFOs, writer and watchdog, and the writers' share of the
SDRAM does not depend on the number of cameras running.

==================  ===========================================  ================================
Fault               Flagged                                      Time in the testbench
==================  ===========================================  ================================
CLOCK_STOPPED       2,048 clk_core cycles (18.6 us) without a    387 us after the trigger, the
                    PCLK edge seen                               clock stopping at 369 us
SHORT_LINE,         at the writer's report of the frame, a few   203 and 205 us after the
LONG_LINE           us after the bad line                        trigger (bad line 5)
SHORT_FRAME,        at FV fall or at the extra line              2,076 and 2,143 us after the
LONG_FRAME                                                       trigger
FRAME_TIMEOUT       ``frame_timeout_i`` after the assignment,    2,400 us (FV stuck high)
                    FV having risen
NO_FRAME            ``frame_timeout_i`` after the assignment,    2,400 us (trigger missed)
                    no FV rise
==================  ===========================================  ================================

With FRAME_TIMEOUT at one trigger period, every fault is flagged within one frame of its
trigger. OVERFLOW fails the frame and is recorded in ``camera_fault_o`` but drops no camera.

A dropped camera needs no reset to come back. Its capture keeps checking every frame, and
the first frame that the capture finds clean and that ends by its own writer report makes it
rejoin: ``camera_dropped_o`` falls and ``camera_rejoin_o`` pulses one cycle after that frame's
end event, within one frame of its trigger. That frame is stored as usual if its assignment asks
for it. The watchdog decides drop and rejoin one clk_core cycle after their cause (the end event
or the stop of the pixel clock) from registered copies of it, in the order of the causes. Its
frame timeout compares only the oldest open entry's deadline, read at the oldest place of the
cycle before, and counts only while that place is still the oldest: a timeout is flagged one
cycle after the deadline for an entry that was already the oldest, and otherwise two cycles after
the entry becomes the oldest. Timeouts are thus taken in acceptance order: an entry whose
deadline comes before that of an older open entry (after FRAME_TIMEOUT was lowered) times out
once the older one has closed.

Resets
------

Every domain's reset is asserted asynchronously and released on its own clock. A reset of
either side of a crossing resets both sides, and each side stays not-ready until both are out
of reset, so no port of the memory system accepts a transfer while the logic behind it is in
reset. The following table says what a reset of one domain alone does.

The sdr reset is distributed through ``mem_reset_copy``: flip-flops on clk_sdr that the domain
reset clears asynchronously and that release on the next clk_sdr edge. The memory system has one
copy each for the controller, the arbiter and the replay engine with its crossings, one for each
camera's writer, line FIFO read side and report crossing, and one for each builder's request and
read-data FIFOs; the PHY has one for its command and CKE pins and one for each DQ byte lane. All
copies have the same depth, so every clk_sdr register of the memory system releases on the same
edge, one cycle after the domain reset, and the order in which the units leave reset is the one
without the copies. The clk_sdr sides of the crossings still release through their own
synchronizers, three cycles after that edge. The domain reset's flip-flop drives the copies
instead of every register of the domain, so no reset net spans the memory system.

======================  ========  ==============================================================
Copy                    Loads     Placed with
======================  ========  ==============================================================
controller              1 unit    ``sdram_ctrl``
arbiter                 1 unit    ``sdram_arbiter``
replay                  4 units   ``mem_replay``, its request, done and FIFO crossings
camera c (4)            3 units   the writer, the line FIFO's read side, the report crossing
builder b (4)           2 units   the request FIFO's read side, the read-data FIFO's write side
PHY command             4 flops   command and CKE pin-side flip-flops
PHY byte lane n (4)     8 flops   DQ enable pin-side flip-flops of the lane
======================  ========  ==============================================================

========  ======================================================================================
Domain    Effect of its reset alone
========  ======================================================================================
sdr       The controller starts initialization again (100 us) and ``sdram_ready_o`` falls until
          it completes; ``sdram_reset_o`` pulses then. Queued fetch requests, open bursts, words
          in the read-data FIFOs, writer state and the replay are dropped, and a replay request
          that reaches ``mem_replay`` before the controller is ready again is dropped too; the
          host link answers both with EVENT FRAME_NA. Every open
          assignment ends at once with committed clear and fault NONE; no camera is dropped.
          Frame numbers and the camera captures continue: the frames being written lose their
          storage and keep their live lines.
pix c     Camera c's capture, its line FIFO and its assignment crossing are cleared; its pixel
          FIFO drops the packet being written, and packets already whole in it leave whole.
          Its open assignments end with fault NONE (CLOCK_STOPPED if its clock is stopped)
          and new ones end at once until the reset is released. The camera's next frame with
          an assignment is captured normally, and a dropped camera rejoins on its next clean
          frame. Other cameras are not affected.
ft        The five packet FIFOs and gates are cleared; lines in them are lost without a count.
          Storage and frame ends continue. A live line that meets the reset is dropped and
          counted.
core      Trigger, frame numbers, watchdogs, open assignments, drop states, the request and
          read-data FIFOs and the core side of every crossing are cleared. Bursts granted
          before the reset return no words afterwards. Frames in flight end without end
          events, as the ring manager is reset with the core. The first trigger follows one
          period after the reset.
========  ======================================================================================

Clock crossings
---------------

The crossings of the memory system are listed below.

=======================  =====================  =================  ========================
Instance                 Module                 From, to           Content
=======================  =====================  =================  ========================
``u_control_sync``       ``cdc_sync_bits``      core, pix c        camera and pixel enables
``u_assign_cdc``         ``cdc_handshake``      core, pix c        assignment or cancel
``u_line_fifo``          ``cdc_fifo`` 512       pix c, sdr         START, lines, END
``u_pixel_fifo``         ``cdc_packet_fifo``    pix c, ft          live line packets
``u_status_sync``        ``cdc_sync_bits``      pix c, core        FV level, clock activity
``u_pix_reset_sync``     ``cdc_sync_bits``      pix c reset, core  camera in reset
``u_lost_line_pulse``    ``cdc_pulse``          pix c, core        lost line
``u_report_cdc``         ``cdc_handshake``      sdr, core          writer frame report
``u_request_fifo``       ``cdc_fifo`` 4         core, sdr          fetch requests
``u_data_fifo``          ``cdc_fifo`` 512       sdr, core          fetch data
``u_replay_cdc``         ``cdc_handshake``      core, sdr          replay request
``u_replay_done_pulse``  ``cdc_pulse``          sdr, core          replay done
``u_replay_fifo``        ``cdc_fifo`` 512       sdr, ft            replay line packets
``u_ready_sync``         ``cdc_sync_bits``      sdr, core          SDRAM ready
=======================  =====================  =================  ========================

Resources and timing
--------------------

The cell counts below are from the synthesis step of ``make -C tb/memory_system ooc``: yosys
``read_slang`` of the memory-system sources with the device primitives of
``flow/device_prims.sv`` as black boxes, then ``synth_ecp5 -nowidelut``. The same synthesis of
the design before the pin-side stage and the registered handshakes gave 5,722 LUT4, 780 CCU2C,
64 TRELLIS_DPR16X4 and 5,245 TRELLIS_FF, which is 7,666 LUT equivalents (LUT4 plus two for each
CCU2C and six for each TRELLIS_DPR16X4) against 8,216 now. Most of the difference is the
multiplexers of the ``mem_skid`` registers and the skid words of the frame writers. The design
before the local reset copies and the controller's registered flags gave 6,391 LUT4, 784 CCU2C
and 6,029 TRELLIS_FF in the same synthesis.

===================  ======  ==============================================================
Cell                 Count   Use
===================  ======  ==============================================================
LUT4                 6,264   plus 784 CCU2C carry cells
TRELLIS_FF           6,123   including 85 pin-side flip-flops, 160 I/O registers and 16 reset
                             copies (before the PHY's input stage of 60bdd63, which adds
                             about 60 flip-flops: 6,200 on 60bdd63)
TRELLIS_DPR16X4      64      the four request FIFOs, the deadlines of the four watchdogs
DP16KD               13      four line FIFOs, four pixel FIFOs, four read-data FIFOs, replay
MULT18X18D           0
===================  ======  ==============================================================

The out-of-context run places and routes this netlist with nextpnr-ecp5 (``--out-of-context
--placer static``, seeds 1 and 2 side by side). The SDRAM and camera ports get pads that
``tb/memory_system/ooc_pads.py`` puts on their sites of the pin plan, so the I/O registers, the
DQ tristate registers and the forwarded clock's ``ODDRX1F`` are packed into the I/O cells and
every path to them is routed at its real length. Each clock is asked for at the frequency it
runs at (``tb/memory_system/ooc_clocks.py``). ``ooc_report.py`` fails the run when a clock
misses that frequency or when a transfer between clk_sdr and clk_sdr_rd is missing or above the
7.20 ns limit of section Same-phase transfers. The results below come from
``make -C tb/memory_system ooc`` on this design (local reset copies and registered controller
flags), with the same run of the design before them in brackets.

==================  ========  ===================================  ======================
Clock               Runs at   Seed 1 / seed 2, MHz                 Verdict
==================  ========  ===================================  ======================
clk_sdr             133.33    154.4 / 156.8 (145.3 / 159.2)        met, 160 not reached
clk_core            110       123.3 / 117.6 (123.2 / 120.0)        met
clk_ft              100       162.3 / 161.2 (162.3 / 165.2)        met
clk_pix0..3         24        90.0 to 109.6 (85.8 to 106.5)        met
==================  ========  ===================================  ======================

The same runs give these same-phase transfers, against the 7.20 ns limit, with the run before
the local reset copies in the middle column. Before the pin-side stage, the controller's
registers fed the DQ output registers.

======================================  =============  =============  ==================
Transfer                                Seed 1 / 2     Before copies  Before pin stage
======================================  =============  =============  ==================
pin-side stage to DQ output registers   5.57 / 5.30    6.13 / 5.25    6.90 / 6.67
DQ input registers to ``transfer_q``    1.37 / 1.38    1.35 / 1.44    1.38 / 1.38
======================================  =============  =============  ==================

The worst clk_sdr paths before the pin-side stage were the frame writer's line-level decision
(7.9 ns) and the arbiter's choice through the controller's acceptance into a request FIFO read
(8.0 ns); the writer now registers the sum of its words, the FIFO read ready, the pops and the
grants are registers, and the offer to the controller is registered with its source's request.
The worst clk_sdr path after that was the controller's burst decision (state, refresh debt and
bank timers) into its address register, 6.9 ns on seed 1; the registered flags take the debt and
the timers out of it. A first form of the flags that also took the acceptance's tRC load fed
the acceptance into the flag registers and reached 150.8 / 137.1 MHz, with that path the worst
(7.3 ns on seed 2); the flags as built leave that load out. The worst clk_sdr paths now are
both in a read-data FIFO's write-side level (write pointer less the registered read pointer):
through the room compare into its ready register (6.5 ns, seed 1) and into the arbiter's
``down_q``, which detects a FIFO in reset (6.4 ns, seed 2). The worst
clk_ft path is a packet gate's output path (6.2 ns), and the worst clk_core paths are the
watchdog's fault and drop decisions (8.1 and 8.5 ns). The pin-side stage shortens the clk_sdr
to clk_sdr_rd transfer, but nextpnr does not time it, so the placer does not pull the flip-flop
to its pad; its route takes 5.57 and 5.30 ns.

The arbiter and controller alone (``make -C tb/memory_system ooc_core``, clocks as above) reach
202.4 and 200.4 MHz on clk_sdr (186.6 and 196.0 MHz before the registered flags).

The arbiter's registered level and ready (section Port arbiter) were timed the same way, each
design with an empty build folder of its own on a shared machine, against 177 MHz as the
aim for clk_sdr (a third above its frequency). The design before them is that of d37da35. The
table lists clk_sdr and its worst path on each seed.

==========  =================================  =================================================
Seed        d37da35                            Registered level and ready
==========  =================================  =================================================
1           148.41 MHz, 6.74 ns: read-data     169.18 MHz, 5.91 ns: read-data FIFO 2's write
            FIFO 2's write pointer, its level  pointer, its level subtraction and room compare
            subtraction, the arbiter's room    into its own ready register (1.98 ns logic, 3.93
            sum and compare into ``room_q``    ns routing)
            (2.79 ns logic, 3.95 ns routing)
2           156.27 MHz, 6.40 ns: the same      167.48 MHz, 5.97 ns: the controller's bank-free
            path (2.76 ns logic, 3.64 ns       flags into its banks-idle flag (1.65 ns logic,
            routing)                           4.32 ns routing)
==========  =================================  =================================================

The other clocks met their frequencies in both (clk_core 134.30 and 124.19 MHz, clk_ft 164.18 and
162.84 MHz, pixel clocks 85.7 MHz or more); the same-phase transfers took 1.92 and 2.35 ns (pin-side
stage to DQ output registers) and 1.38 and 1.35 ns (DQ input registers to ``transfer_q``). 177 MHz
is not reached: the limit on seed 1 is now inside ``cdc_fifo``, whose write side decides its
ready from the pointer subtraction and two compares in one cycle.

The clk_sdr path of least margin on seed 1 of the routed d37da35 (0.26 ns of slack, 5.69 ns of
routing) runs from a line FIFO's read pointer into its block RAM, inside ``cdc_fifo``, and is
not changed here. In the seed 1 run of the registered arbiter above, repeated with nextpnr's
``--detailed-timing-report``, the routes into the four line FIFOs' block RAMs on clk_sdr take
1.56 to 1.69 ns to the address inputs and 4.44 to 4.62 ns to the clock enable, which the FIFO's
fetch decision drives. A copy of ``cdc_fifo`` that reads at an address counter of its own beside
the block RAM took 1.55 to 1.86 ns to the address and 4.01 to 4.63 ns to the clock enable in a run with the same
settings, with clk_sdr at 162.97 MHz against 169.18, so the address is not the long route there.

In the one-lane diagnostic build of this design (``make diag-pack SEED=1`` and ``make
diag-timing SEED=1``), clk_sdr reaches 142.2 MHz, against 117.9 MHz in the same build of commit
fd4230a, whose worst clk_sdr path was the sdr reset's fan-out to the PHY's pin-side stage (8.48
ns, 7.62 ns of it routing). The domain reset, inverted by one LUT, now reaches the 16 copies in
at most 4.4 ns of routing, and the copies reach their loads in at most 3.3 ns. The worst clk_sdr
path is the arbiter's writer pick (7.04 ns, 5.20 ns routing), and the transfer from the pin-side
stage into the DQ output registers takes 7.11 ns, 0.09 ns inside the 7.20 ns limit (6.80 ns on
fd4230a). Later builds (record Diagnostic place and route, one lane): with the writers' order
registered (12172c6) clk_sdr reached 151.54 MHz, limited by the controller's read phase into its
address register; with the address and bank registers following the state and the counters' zero
flags (2c9c8c5, the release run's one-lane build, seed 1) 148.43 MHz, limited by a read-data
FIFO's write pointer increment (6.74 ns), no controller path among the worst.

Verification
------------

The testbench ``tb/memory_system/tb_memory_system.sv`` (``make -C tb/memory_system sim``,
Verilator 5.046) runs ``memory_system`` with ``FRAME_LINES`` 64 against four
sensor models (``tb/models/sensor_model.sv``, 24 MHz PCLKs that differ by up to 0.14 %), the
SDRAM model (``tb/models/sdram_model.sv``, every timing rule of the table above, the
initialization order, commands in the wrong bank state, the refresh rate and read-write bus
contention), a ring manager stub, four builder stubs and a host stub. It checks every end
event against the frame's expected outcome, every fetched word and every live and replayed
line packet against the sensor's pixels, and prints one line for each failed check. clk_sdr_rd
runs at the built phase, in phase with clk_sdr. ``make sim`` runs the testbench twice side by
side, at the two read-capture corners of the I/O timing budget (section Read capture in
simulation, about ten minutes each on a shared machine), and ``sdram_capture_check`` adds one
check for every read burst: each of its words taken by the right clk_sdr_rd edge within the
capture register's setup and hold, and in the transfer register eight cycles after the READ.

The run covers 31 triggers: full-rate capture with fetches of whole and partial lines under random
backpressure; all four builders saturating the SDRAM for 4.7 ms; a purge in mid-burst; a replay;
each camera fault of the fault table on one or two cameras while the others keep their rate, with
the time of the flag and the rejoin; an SDRAM reset in mid-frame; a camera reset in mid-frame and
another released just before a trigger; a host link reset; camera 1 disabled before a trigger
and camera 3 after its assignment and before its frame start, both of whose frames must end with
``end_store_o`` clear (every other end event must have it set); a 400 us host stall; a core reset
in mid-frame; a fetch held on the port through the SDRAM and core resets and their first
cycle after; and the eight frames of the writers' order phase below. Every reset of the
testbench starts high for a moment and falls at time zero, as the
device's power-up state acts. The fall sets the local reset copies (``mem_reset_copy`` holds each
as an in-reset flag, so it changes from its initial 0), and they reset the controller and the
pin-side stage before the first clk_sdr edge copies the stage into the I/O-cell registers, which
have no reset. The last run, with the local reset copies and the registered controller flags,
reported 13,491 passed and 0 failed with no SDRAM model violation, and the figures in the sections
above come from it. The run before them reported 13,487 passed: one check is new (the controller
flags below), and the saturated window checked 7,632 fetch requests instead of 7,629, since every
clk_sdr register now leaves reset one cycle later and the traffic shifts. The design before the
pin-side stage reported 13,495 passed and 7,638 fetch requests in the same run. Before the
testbench's resets fell at time zero, the same run reported four SDRAM model violations at
start-up (a command with CKE low, MODE before the initialization refreshes, CAS latency 0, then
refreshes overdue). With the store flag of the frame end and the disabled cameras, the run
reports 13,324 passed and 0 failed, with 7,505 fetch requests checked and commits 18, 17, 19 and
18 (cameras 0 to 3), in the run of the change that adds ``end_store_o``, on top of commit
6215092. With the watchdog ignoring the writer report's store flag, in a copy of the RTL, the same
run fails one check, the store flag of camera 3's frame 19 (13,323 passed, 1 failed).

Two cases were added on commit 4b8cacc's RTL. Trigger 16 falls inside a second SDRAM
initialization: every camera's frame 16 must end unstored and not committed, so no camera gives
FRAME_ABORTED for it; with the watchdog ignoring the SDRAM ready level in a copy of the RTL, the
run to 43.6 ms failed 4 checks. Camera 1's frame 17 is assigned with store clear, as the ring
manager assigns a frame for which no slot is free: it must end unstored, so FRAME_DROPPED comes
alone; with the watchdog ignoring the assignment's store flag in a copy, the run to 45.8 ms
failed 2 checks. The run of the testbench with both (commit be72735, before the writers' order
phase): **13,033 passed, 0 failed**, 23 triggers, commits 17, 15, 18 and 17 (cameras 0 to 3),
7,193 fetch requests checked, 4,956 writer acceptances; fewer checks than the 13,348 before, as
fewer frames are committed and give line packets.

The testbench also checks every burst the controller accepts against the one before: the
arbiter's registered picks, offer and grants are correct only because the controller takes no
burst in the six cycles after one, and an acceptance within that spacing fails a check. With the
spacing set to 200 cycles in a copy of the testbench, the run to 8 ms failed 1,430 of these
checks, the first at 2,558 us, where full-line bursts follow each other 167 cycles apart.

It checks the controller's registered flags against the timers and the debt in every clk_sdr
cycle (section SDRAM controller) and prints one line for each cycle in which one differs. With
the refresh-due flag registered from the present debt instead of the next one, in a copy of the
controller, the run to 3 ms failed 772 checks (58 passed), the first at 108.9 us. The
counters' zero flags (wait, words left, tRAS, write recovery, refresh interval) are checked
against their counters in every cycle; with the tRAS flag set one count early in a copy of the
controller, the run to 3 ms failed 386,256 checks (58 passed).

The SDRAM model fails a LOAD MODE with a bank bit or a reserved op-code bit set; with the bank
register loaded with 1 in the initialization in a copy of the controller, the run failed the two
LOAD MODE commands of its two initializations (13,348 passed, 2 failed).

At every acceptance of a writer's burst the testbench checks that the writer's line FIFO level
is at least that of every other requesting writer, less 17 words (section Budgets,
Arbitration). Writers request a burst with a whole line present, so with the blanking of the
earlier traffic (160 clocks) contested writers show equal levels. A closing phase therefore runs
eight frames with lines back to back (one PCLK of blanking), the pixel clocks at -176, +112,
+160 and -80 ppm of 24 MHz (each period measured and checked), frame starts staggered by 200 to
278 PCLK cycles in a pattern that changes every frame, and the builders saturating the reads;
it requires at least 60 contested pairs 16 or more words apart. The run with it (RTL of
be72735, 78 ms simulated, simulation 336 s): **28,476 passed, 0 failed**; the phase 2,048 writer
acceptances, 983 contested pairs, 126 of them 16 words apart or more, largest shortfall 10 words
(whole run 7,004 acceptances, 3,200 contested pairs). With the order inverted in a copy of the
arbiter (emptiest first; ``make -C tb/memory_system sim RTL_OVERRIDE=COPY/sdram_arbiter.sv``):
28,475 passed, 5 failed, 117 acceptances more than 17 words short, largest 21 words. The margin
is small: with four writers an inverted order keeps the fullest one waiting for at most one read
and three writer bursts (about 22 words), so an order only slightly wrong can pass; the start
patterns suit the present burst and controller timing; and the correct design reached 15 words
in trial patterns. Only this phase runs the pixel clocks within +-200 ppm; the rest of the
testbench keeps clocks up to 792 ppm off 24 MHz.

The run of commit 1585928, with the arbiter's registered level and ready and the read capture
check, at the built phase and both corners (78 ms simulated, about 11 minutes each beside other
runs): **48,965 passed, 0 failed** at each corner, the 28,476 checks above and one for each of
20,489 read bursts (3,164,703 and 3,164,702 words); the writers' order figures are those above
(2,048 phase acceptances, 983 contested pairs, 126 of them 16 words apart or more, largest
shortfall 10 words; whole run 7,004 and 3,200), with 20,423 fetch requests checked.

``make -C tb/memory_system mutants`` builds the testbench twice with a fault planted and
requires failures within the first 6 ms: a read latency one cycle short (``READ_LATENCY`` 7
since the input stage; 6 before it, 256 checks failed) and an SDRAM model that needs 25 ns tRCD
(641 failed). It also runs the testbench of ``make sim`` to 6 ms with three wrong read timings,
listed with their results in the I/O timing budget, section Read capture in simulation.

The following are not covered or not met.

* clk_sdr reaches 169.18 and 167.48 MHz out of context (section Resources and timing); 177 MHz
  is not reached on either seed. The limits are a read-data FIFO's write-side level (a pointer
  subtraction) into its own ready register and the controller's bank flags.
* nextpnr does not time the transfers between clk_sdr and clk_sdr_rd. Since 65c2202 the
  floorplan binds the pin-side flip-flops within 5 tiles of their pads before placement (section
  Floorplan), so the transfer into the DQ output registers is short by construction: 1.24 to
  1.44 ns in the one-lane build of 60bdd63 on seed 1, 1.44 ns worst on 65c2202 (7.11 ns on
  seed 1 of the build before the binding, 6.80 ns on fd4230a; limit 7.20 ns).
* The SDRAM model ignores a command with CKE low before CKE first rises, and prints the first
  one. The top-level testbench, which has no reset edge at time 0, shows MODE with CKE low on
  the SDRAM pins in the first clk_sdr cycles, because its two-state registers start at 0 and not
  at their configuration values; a controller that sent a command before raising CKE would pass
  there. The memory-system testbench resets every domain at time 0 and shows none.
* Giving the O builders precedence while a D stage waits on orientation, as the plan of record
  allows, is not implemented: no port carries that state.
* Full 480-line frames were not simulated, nor were a replay cut by an SDRAM reset (the
  top-level tests ``run_top.py --scenario replay_reset`` and ``replay_cut`` cover one started
  before its first line left, one waiting, one cut inside a line with the bus standing, one
  with the bus running and one between two lines, section Host link), a replay request reaching ``mem_replay`` during the
  initialization, disabled cameras other than the two frames above, ``pixel_enable_i`` low,
  a full assignment table, or Icarus runs. The SDRAM model does
  not model the DQM read latency and ends a full-page burst after 512 words rather than
  wrapping.
