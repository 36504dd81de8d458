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
``cdc_handshake``, ``cdc_pulse`` or ``cdc_sync_bits``, listed with their instances in the unit
sections. The following table summarizes them.

==================  ===========================================  ==============================
From, to            Content                                      Unit and modules
==================  ===========================================  ==============================
pix c, sdr          line words with frame start and end marks    memory, ``cdc_fifo``
pix c, ft           live pixel line packets                      memory, ``cdc_fifo``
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
ft, core and back   link up levels                               host link, ``cdc_sync_bits``
sdr reset, core     SDRAM domain in reset                        clock and reset,
                                                                 ``cdc_sync_bits``
==================  ===========================================  ==============================

A reset on either side of a crossing module resets both of its sides, and each side stays
not-ready until both are out of reset, so no word crosses a reset and no port accepts a transfer
while the logic behind it is in reset.

Resets
------

``rst_ext_n_i`` and the PLL lock signals reset every domain. Each domain's reset is asserted
asynchronously and released by a three-stage synchronizer on its own clock. The SOFT_RESET
register resets one camera, one lane, the SDRAM domain or the host-link bridge side, and the
request is stretched to 16 clk_core cycles so that a slow or stopped destination clock still
sees it. The effect of each reset alone is listed below, and the unit sections give the detail.

The sdr reset reaches the memory system's registers through local copies: ``mem_reset_copy``
registers of one stage on clk_sdr, one each for the controller, the arbiter, the replay
engine, each camera's writer and crossings, each builder's crossings, the PHY's command pins and
each DQ byte lane. Each copy is asserted with the domain reset and released on the next clk_sdr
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
                 EVENT SDRAM_RESET is sent. Lists and replays are accepted again only for frames
                 that start after the initialization. The frame number is not cleared.
ft               The bridge side of the host link restarts. A list cut by it gets TRUNCATED
                 records, and packets queued on the bridge side are lost. The core side keeps
                 running.
pix c            Camera c's capture and its FIFOs are cleared and its open frame is aborted. The
                 camera rejoins on its next clean frame. The other cameras keep full rate.
lane l (soft)    The lane's jobs are aborted. Its epoch advances and its queued fetches are
                 purged, so stale returns are dropped. The host link answers the unfinished
                 entries with ABORTED records and LIST_DONE, and releases the list buffers and
                 the ring slots' readers before the lane takes a new job.
===============  ===============================================================================
