Clocks, resets and crossings
============================

Two PLLs make the core and SDRAM clocks from the 25 MHz oscillator on a GPLL input. The bridge
supplies its own 100 MHz clock and each sensor its pixel clock, so the engine has eight clock
domains. The clocks are listed below.

==============  ============================  =======  ===========================================
Clock           Source                        MHz      Use
==============  ============================  =======  ===========================================
clk_core        PLL A CLKOP                   110.00   lanes, ring manager, registers, lists
clk_sdr         PLL B CLKOP                   133.33   SDRAM controller, arbiter, frame writers
clk_sdr_rd      PLL B CLKOS                   133.33   DQ pin registers (read capture, write data)
clk_ft          bridge CLK pin (PCLKT0_0)     100      bridge bus, outbound arbiter
clk_pix0..3     sensor PCLK pins (PCLKT6/7)   24       capture of cameras 0 to 3 (assumed rate)
==============  ============================  =======  ===========================================

PLL settings
------------

The PLL parameters are given below. PLL B's settings and the read-capture phase come from the
I/O budget, which places the capture edge two periods after the launching clk_sdr edge at phase
step 0. Every step from -3 to +3 also closes, so the phase can be moved by CLKOS_CPHASE and
CLKOS_FPHASE alone.

=========  ========  =========  =========  =========  ============  ============  =========
PLL        CLKI_DIV  CLKFB_DIV  CLKOP_DIV  CLKOS_DIV  CLKOP phase   CLKOS phase   VCO MHz
=========  ========  =========  =========  =========  ============  ============  =========
A (core)   5         22         5          --         CPHASE 4      --            550.0
B (sdr)    3         16         4          4          CPHASE 3      CPHASE 3,     533.3
                                                                    FPHASE 0
=========  ========  =========  =========  =========  ============  ============  =========

Both PLLs feed back from CLKOP. The SDRAM clock pin is driven by an ODDRX1F on clk_sdr with
D0 = 0 and D1 = 1, so the SDRAM samples half a period after each command leaves its register.

Same-phase transfers
--------------------

An I/O cell has one clock, so the output, enable and capture registers of every DQ pin run on
clk_sdr_rd while the controller runs on clk_sdr. Each DQ output and enable register is fed by a
clk_sdr flip-flop of its own in the pin-side stage of ``sdram_phy``, with no logic between them,
so the transfer is one route from a flip-flop that can sit beside the pad. The two clocks are
outputs of one PLL with zero phase between them, so these transfers are single-cycle register
paths, not crossings.
nextpnr treats the two nets as unrelated clocks and does not time them, so their routed delays
are checked separately against the limits below, which the I/O budget derives.

==========================================  =============  =============
Transfer                                    Maximum, ns    Minimum, ns
==========================================  =============  =============
DQ input register to ``mem_read_capture``   7.20           0.73
pin-side stage to DQ output and enable      7.20           0.50
==========================================  =============  =============

Crossings
---------

Every transfer between unrelated clocks goes through one of the modules ``cdc_fifo``,
``cdc_packet_fifo``, ``cdc_handshake``, ``cdc_pulse`` or ``cdc_sync_bits``, listed with their
instances in the unit sections; the link-up levels cross as the asynchronous reset of a
``cdc_reset_sync`` (each followed by a ``cdc_sync_bits`` on the same clock). The PLLs' LOCK
outputs, which no clock launches, enter clk_core through ``u_sync_pll_lock``. The following
table summarizes them.

==================  ===========================================  ==============================
From, to            Content                                      Unit and modules
==================  ===========================================  ==============================
pix c, sdr          line words with frame start and end marks    memory, ``cdc_fifo``
pix c, ft           live pixel line packets                      memory, ``cdc_packet_fifo``
pix c, core         FV level, clock activity, lost lines         memory, ``cdc_sync_bits``,
                                                                 ``cdc_pulse``
core, pix c         slot assignment with the frame number,       memory, ``cdc_handshake``,
                    camera and pixel enables                     ``cdc_sync_bits``
core, sdr           fetch requests, replay request               memory, ``cdc_fifo``,
                                                                 ``cdc_handshake``
sdr, core           fetch data, writer frame reports, replay     memory, ``cdc_fifo``,
                    done, SDRAM ready                            ``cdc_handshake``,
                                                                 ``cdc_pulse``,
                                                                 ``cdc_sync_bits``
sdr, ft             replayed line packets                        memory, ``cdc_fifo``
ft, core            inbound packets                              host link, ``cdc_fifo``
core, ft            records, LIST_DONE, REG_DATA, EVENT          host link, ``cdc_fifo``
ft, core and back   link up levels                               host link, ``cdc_reset_sync``
sdr reset, core     SDRAM domain in reset                        clock and reset,
                                                                 ``cdc_sync_bits``
PLL A and B, core   both PLLs locked (STATUS bit 11, LED 0)      clock and reset,
                                                                 ``cdc_sync_bits``
==================  ===========================================  ==============================

A reset on either side of a crossing module resets both of its sides, and each side stays
not-ready until both are out of reset, so no word crosses a reset and no port accepts a transfer
while the logic behind it is in reset. The exception is the write side of ``cdc_packet_fifo``:
its reset drops only the packet being written (below), and its read side goes on.

``cdc_packet_fifo`` carries packets of a fixed length (the pixel FIFOs, 162 words). Its write
side counts whole packets in a Gray counter, which crosses to the read side; the read side adds
the packet length to its copy of the write pointer for each packet counted, so it sees a packet
only once all of its words are written. The write side's own reset, taken through a
``cdc_reset_sync`` and two registers on the write clock, returns the write pointer to the end of
the last whole packet and holds the write side not-ready (its ready falls on the third write
edge after the reset asserts, and a word taken in between is dropped with its packet, which a
writer in the same reset never sends); packets already whole leave whole. A
read-side reset clears both sides, and the write side stays not-ready until the read side is out
of reset. A reset asserted in the setup window of the edge that writes a packet's last word may
leave that word's value undefined in a packet that leaves whole, as for any register a reset
meets in mid-transfer.

Crossing limits
---------------

nextpnr does not time paths between unrelated clocks, so the routed delay of every crossing is
bounded here and checked on the routed design. A crossing path runs from the launching
flip-flop's clock edge to the first synchronizer stage (``chain_q[0]`` of ``cdc_sync_bits``), or
for a handshake's data word from the hold register to the destination word register. Its delay
is the launching clock-to-Q, the routed net delays, 0.50 ns for each combinational slice cell
passed and the destination's setup window. The spread of a bus is the largest such delay of its
bits less the smallest, the smallest taken with the minimum clock-to-Q and no logic delay. The
figures are those of the device's speed grade 8 timing data:

===================================  =========  ==============================================
Figure                               ns         Source
===================================  =========  ==============================================
Slice flip-flop clock-to-Q           0.33-0.40  CLK to Q, minimum and maximum
Setup window at the first stage      0.23       0 ns setup and 0.23 ns hold for DI and M; the
                                                sum is used as the window
Combinational slice cell             0.50       largest input-to-output delay (carry to F1)
Multiplier without registers         3.07       A or B to P
LUT RAM write clock to output        0.71-0.72  WCK to F0 and F1
Block RAM port access                4.26       CLKB to DOB without the output register, the
                                                larger port (CLKA to DOA 4.10)
===================================  =========  ==============================================

T_src and T_dst are the periods of the launching and the destination clock and T_fast the
shorter of the two (core 9.09, sdr 7.50, ft 10.00, pix c 41.67 ns).

==================================  ===============================  ============  ==============
Kind                                Path                             Maximum       Spread
==================================  ===============================  ============  ==============
Level (``cdc_sync_bits`` alone,     source register to first stage   T_dst         --
FIFO alive flags)
Toggle, request, acknowledge        toggle or request register to    T_dst         --
(``cdc_pulse``, ``cdc_handshake``)  first stage
Gray pointer (``cdc_fifo``,         pointer or count register to     T_fast        T_fast - 0.23
``cdc_packet_fifo``)                first stage, every bit
Handshake word (``cdc_handshake``)  request to first stage, hold     --            T_dst - 0.23
                                    register to word register
==================================  ===============================  ============  ==============

The limits follow from the modules:

- Gray pointer. The pointer moves by one code at most once a source cycle and once a
  destination cycle on the other side, and the codes of neighbouring values differ in one bit.
  When all bits of one change arrive within T_fast less the window, a destination edge sees at
  most two neighbouring codes, so the synchronized value is the old or the new pointer. The
  same bound on the delay keeps the pointer's latency within one cycle of either clock.
- Handshake word. The word register takes the hold register on the second destination edge
  after the first stage took the new request level (the second stage, then the compare). The
  word thus has 2 T_dst less the window after the request. The bound allows the word at most
  T_dst less the window after the request, half of that, so the word has settled before the
  synchronized request is seen. The spread is taken over the request and all word bits.
- Levels, toggles, requests and acknowledges. One destination period keeps the latency that
  the modules assume (two to three destination cycles, a round trip for a handshake) within
  one cycle.
- Every first stage is fed by one flip-flop on another clock. Logic between two launching
  registers and a first stage could glitch, and a first stage fed by a constant or removed by
  synthesis is no crossing of the routed design: both fail, except where a build ties the
  crossing off (below).

The limits per crossing are listed below, in ns; the instances are under ``u_memory_system``,
``u_host_link`` and ``u_clock_reset``, c is a camera and b a builder (lane b / 2). Every
``cdc_fifo`` also has an alive flag each way, and every ``cdc_handshake`` its destination's alive
flag back to the source (``u_sync_dst_alive``), each a level with the destination's limit.
``cdc_fifo`` decodes each synchronized Gray pointer in two registered steps, so a pointer reaches
the other side's compare four of its cycles after it moves (two synchronizer stages and two
decode registers); ``cdc_packet_fifo`` decodes its packet count in one register and adds the
packet to its write pointer copy in the next, also four read cycles, of which the check credits
three (synthesis does not keep the decode register's name, so only the pointer add is found). ``cdc_packet_fifo`` has an
alive flag from the read side only. ``cdc_handshake`` takes a word only once its destination
side has left reset. The PLLs' LOCK outputs have no launching clock: the check requires each to
feed a first stage of ``u_sync_pll_lock`` alone and sets no delay limit (a level that changes
only when a PLL locks or loses lock).

=================================  ================  =============  =======  ======
Instance                           From, to          Kind           Maximum  Spread
=================================  ================  =============  =======  ======
``g_camera[c].u_line_fifo``        pix c, sdr, back  Gray           7.50     7.27
``g_camera[c].u_pixel_fifo``       pix c, ft, back   Gray           10.00    9.77
``g_camera[c].u_status_sync``      pix c, core       level          9.09     --
``g_camera[c].u_pix_reset_sync``   pix c, core       level          9.09     --
``g_camera[c].u_lost_line_pulse``  pix c, core       toggle         9.09     --
``g_camera[c].u_control_sync``     core, pix c       level          41.67    --
``g_camera[c].u_assign_cdc``       core, pix c       request, word  41.67    41.43
``g_camera[c].u_assign_cdc``       pix c, core       acknowledge    9.09     --
``g_camera[c].u_report_cdc``       sdr, core         request, word  9.09     8.86
``g_camera[c].u_report_cdc``       core, sdr         acknowledge    7.50     --
``g_builder[b].u_request_fifo``    core, sdr, back   Gray           7.50     7.27
``g_builder[b].u_data_fifo``       sdr, core, back   Gray           7.50     7.27
``u_replay_cdc``                   core, sdr         request, word  7.50     7.27
``u_replay_cdc``                   sdr, core         acknowledge    9.09     --
``u_replay_done_pulse``            sdr, core         toggle         9.09     --
``u_ready_sync``                   sdr, core         level          9.09     --
``u_replay_fifo``                  sdr, ft, back     Gray           7.50     7.27
``u_inbound``, ``u_outbound``      ft, core, back    Gray           9.09     8.86
``u_link_up_sync``                 core, core        same clock     --       --
``u_core_up_sync``                 ft, ft            same clock     --       --
``u_i2c.u_sync``                   core, core        same clock     --       --
``u_sync_sdr_reset``               sdr, core         level          9.09     --
``u_sync_pll_lock``                LOCK, core        asynchronous   --       --
=================================  ================  =============  =======  ======

``u_link_up_sync`` and ``u_core_up_sync`` take the output of a ``cdc_reset_sync`` on their own
clock, so their first stage is a same-clock path that nextpnr times; the check reports them as
such. ``u_i2c.u_sync`` takes the I2C lines from a clk_core register behind their pad input
registers (section Sensor I2C master), also a same-clock path.

A word crosses a ``cdc_fifo`` through its memory, written by the write port on the write clock
(period T_wr) and read by the read port on the read clock (period T_rd). The write edge that
stores a word also moves the Gray write pointer. The read side's first stage can take the moved
pointer no sooner than that edge less its hold window, because the pointer's clock-to-Q and
route only delay it, so neither is credited. The read register then loads the word on the
fourth read edge (second stage, the two decode registers, then the read with the decoded
pointer). The word thus has 4 T_rd - 0.23 ns from the write edge until the read register
samples it, with the read register's setup taken as the window too. In ``cdc_packet_fifo`` the
write of a packet's last word moves the Gray packet count, which reaches the read register by the
same four read edges (second stage, count decode, pointer add, read), and the packet's other
words are written earlier, so the same bound holds; the check credits three read edges there
(3 T_rd - 0.23 ns). A slot is written again no
sooner than five write cycles after the read that frees it (two stages and two decode steps of
the read pointer, then the registered ready), so the read register's hold needs no figure. The
data path of each FIFO is checked in the parts below.

=================  ==========================================================  ==============
Part               Path                                                        Limit
=================  ==========================================================  ==============
Write port         launching registers of the memory's write inputs (LUT RAM   write clock
                   WD, WAD and WRE; block RAM DI, AD, CE, WE, CS)              only
Read, LUT RAM      write clock (WCK to F) through the read port's route and    4 T_rd - 0.23
                   logic to the read register, with the window
Read, block RAM    launching registers of the read inputs (AD, CE, OCE)        read clock only
Array, block RAM   the write into the array, taken as the port access time     4 T_rd - 0.23
=================  ==========================================================  ==============

The write and read ports are same-clock paths. nextpnr times them with the memory's setup
figures, so the check requires only that every input of a port is launched on that port's clock,
and a port fed from another clock fails. The request FIFOs (``TRELLIS_DPR16X4``) write the LUT
RAM on WCK, and its read port is combinational from the read address, so the word reaches the
read register WCK to F plus the route after the write edge. Their read address comes from the
read pointer on the read clock, a path that nextpnr times, and a read register fed from a third
clock fails. Every other FIFO is a block RAM, whose ports are registered on their own clocks, so
no routed path crosses and the array must hold the word when the read port takes its address.
The speed grade data give no separation between a write and a read of one address on different
clocks; the port access time (4.26 ns) stands in for it, an assumed figure. The port clocks and
the read limit in ns of each FIFO are listed below.

=================================  ==========  ==========  ==========  =============
FIFO                               Memory      Write port  Read port   LUT RAM read
                                                                       or array
=================================  ==========  ==========  ==========  =============
``g_camera[c].u_line_fifo``        block RAM   pix c       sdr         29.77
``g_camera[c].u_pixel_fifo``       block RAM   pix c       ft          29.77
``g_builder[b].u_request_fifo``    LUT RAM     core        --          29.77
``g_builder[b].u_data_fifo``       block RAM   sdr         core        36.13
``u_replay_fifo``                  block RAM   sdr         ft          39.77
``u_inbound``                      block RAM   ft          core        36.13
``u_outbound``                     block RAM   core        ft          39.77
=================================  ==========  ==========  ==========  =============

``flow/crossing_delays.py`` runs in nextpnr on the routed design; ``make crossings`` and
``make diag-crossings`` run it on the routed JSON, so a routed run is judged by the current
script without a new route. It searches every synchronous input: slice flip-flops (DI, M, CE,
and LSR where the reset is synchronous), LUT RAM write ports (WD, WAD, WRE on WCK), block RAM
(every input of a port on the clock of that port; in the 36-bit mode the write inputs on CLKA
and the read inputs on CLKB), multipliers with registers (on the clock of the first register
stage) and I/O registers. From each it walks back through slice logic, the LUT RAM's read port
and write-port slice and multipliers without registers to the launching cells. It writes out
every input fed from another clock, every synchronizer stage and every input of a memory
written on one clock and read on another, each with the longest and shortest routed path from
each launching cell. ``flow/check_crossings.py`` finds every instance in the synthesized
netlist by its wires and judges it by the tables above. It fails on a first stage or a FIFO
memory it cannot find in the routed design, on a FIFO without two synchronizer stages and a
decode register (for which the four read cycles do not hold), on any synchronous input fed from
another clock outside the crossing modules and the same-phase transfers, and on a cell type the
script does not model. The one-lane build does not build lane 1, so nothing writes the request FIFOs of
builders 2 and 3 and nothing reads their data FIFOs. Their write pointers are constant and
synthesis removes the first stages of ``g_builder[2].u_request_fifo.u_sync_wr_gray`` and
``g_builder[3].u_request_fifo.u_sync_wr_gray`` and the memories
``g_builder[2].u_data_fifo.memory_q`` and ``g_builder[3].u_data_fifo.memory_q``, which the
one-lane check names as tied off. Every other crossing of builders 2 and 3 is routed and
checked in that build.

Not bounded by the check:

- asynchronous set and reset inputs (flip-flops, block RAM and I/O registers in the
  asynchronous mode), among them those of the crossing modules and the reset synchronizers:
  assertion is asynchronous by design and release is synchronized;
- skew of the global clock networks, which nextpnr does not report for global clocks;
- pins sampled without a register of their own;
- the separation that a block RAM needs between a write and a read of one address on different
  clocks, for which the port access time stands in (above).

Resets
------

``rst_ext_n_i`` resets every domain. A PLL's lock resets the domains of its clocks: PLL A's
the clk_core domain, and with it the lanes, PLL B's the SDRAM domain (clk_sdr and clk_sdr_rd),
and with it the lanes. clk_ft and the pixel clocks come from pins, not from the PLLs, so
neither lock resets their domains; a core reset reaches their sides of the crossings through the
crossing modules. Each domain's reset is asserted asynchronously and released by a three-stage
synchronizer on its own clock. The SOFT_RESET
register resets one camera, one lane, the SDRAM domain or the host-link bridge side, and the
request is stretched to 16 clk_core cycles so that a slow or stopped destination clock still
sees it. The effect of each reset alone is listed below, and the unit sections give the detail.

The sdr reset reaches the memory system's registers through local copies: ``mem_reset_copy``
registers of one stage on clk_sdr, one each for the controller, the arbiter, the replay
engine, each camera's writer and crossings, each builder's crossings, the PHY's command pins,
each DQ byte lane and the PHY's input stage. Each copy is asserted with the domain reset and released on the next clk_sdr
edge, so every clk_sdr register of the domain still releases on one and the same edge, one
cycle after the synchronizer's output. Besides the copies, the synchronizer's flip-flop drives
only two inputs on clk_core: the synchronizer of the read-data FIFOs' output registers and the
sdr-in-reset level (section Cameras, frame ring storage and SDRAM, Resets).

===============  ===============================================================================
Reset            Effect of this reset alone
===============  ===============================================================================
core             Every clk_core unit returns to its reset state: registers take their reset
                 values, the ring manager forgets every slot (all frames become not available),
                 the list buffers are freed, the lanes are reset and the frame number restarts
                 at 0. The core side of every crossing resets the other side too.
sdr              The SDRAM is initialized again. The lanes are held in reset while the domain is
                 in reset, because their fetches die with it. When the initialization finishes,
                 the ring manager has invalidated every slot, including the one being written,
                 the host link answers the lanes' unfinished entries with ABORTED records and an
                 EVENT SDRAM_RESET is sent. Replays accepted before the reset and not finished are
                 answered with EVENT FRAME_NA. Lists and replays are accepted again only for frames
                 that start after the initialization. The frame number is not cleared. The
                 cameras' live lines go on; the frames being written lose only their storage.
ft               The bridge side of the host link restarts. A list cut by it gets TRUNCATED
                 records, and packets queued on the bridge side are lost. The core side keeps
                 running.
pix c            Camera c's capture and line FIFO are cleared, its pixel FIFO drops the packet
                 being written (whole packets leave whole) and its open frame is aborted. The
                 reset releases on the camera's clock, so a camera whose clock is dead stays in
                 it; the clock check runs through the reset and drops such a camera with
                 CLOCK_STOPPED. The camera rejoins on its next clean frame. The other cameras
                 keep full rate.
lane l (soft)    The lane's jobs are aborted. Its epoch advances and its queued fetches are
                 purged, so stale returns are dropped. The host link answers the unfinished
                 entries with ABORTED records and LIST_DONE, and releases the list buffers and
                 the ring slots' readers before the lane takes a new job.
===============  ===============================================================================
