Interface specification
=======================

The engine meets its board at the 156 pins of surf_top and its host at the word stream of the
USB FIFO bridge. This document gives what is seen there: every pin with its clock, reset and
idle value, the packets in both directions, the registers, the status and event codes, and the
outcome wherever two requests can meet on one address or resource, each with the test that
shows it. It follows the RTL and the specification of the same revision. The packet layouts of
the specification's section Data formats are not repeated here. Where the RTL and the
specification differed, the difference has been settled in one of them; section 6.2 lists how.

1. Ports
--------

1.1 Clock domains and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every reset is asserted asynchronously and released by a three-stage synchronizer on its own
clock. A SOFT_RESET bit is first stretched to 16 clk_core cycles, so that a slow or stopped
destination clock still sees it. The sources of each domain's reset are listed below.

=====================  ============================  ==============================================
Domain                 Clock                         In reset while
=====================  ============================  ==============================================
clk_core               PLL A, 110 MHz                ``rst_ext_n_i`` low or PLL A not locked
clk_sdr, clk_sdr_rd    PLL B, 133.33 MHz, in phase   ``rst_ext_n_i`` low, PLL B not locked or
                                                     SOFT_RESET bit 6
clk_ft                 ``ft_clk_i``, 100 MHz         ``rst_ext_n_i`` low or SOFT_RESET bit 7
clk_pix c              ``camc_pclk_i``, 24 MHz       ``rst_ext_n_i`` low or SOFT_RESET bit c
lane l (clk_core)      clk_core                      clk_core in reset, SOFT_RESET bit 4 + l, the
                                                     SDRAM domain in reset, or the pulse that ends
                                                     an SDRAM initialization
=====================  ============================  ==============================================

The lock of PLL A thus resets clk_core and the lanes, the lock of PLL B the SDRAM domain and,
through it, the lanes. Neither resets clk_ft or the pixel clock domains, whose clocks come from
pins (specification, section Clocks, resets and crossings, Resets); a core reset reaches their
sides of the crossings through the crossing modules.

1.2 Pins
~~~~~~~~

The ports of surf_top are listed below with the settings of the pin plan. ``c`` stands for
cameras 0 to 3. A pin marked I/O reg passes a register in its I/O cell, so a value reaches the
pin one edge of its clock after the logic decides it. Those registers have no reset of their
own: configuration sets their first value, and after a reset they follow the logic one edge
later. The last column gives the value while the port's domain is in reset and while no
transfer is under way.

=====================  =====  =================  ===========  =====  ===============================
Port                   Dir    Standard           Clock        Reset  In reset, idle
=====================  =====  =================  ===========  =====  ===============================
``clk_osc_i``          in     LVCMOS33, no pull  PLL A, B     --     25 MHz oscillator
``rst_ext_n_i``        in     LVCMOS33, pull up  none         --     low resets every domain
``led_o[0]``           out    LVCMOS33 4mA slow  none         --     high while both PLLs are
                                                                     locked
``led_o[1]``           out    LVCMOS33 4mA slow  clk_core     core   0; STATUS bit 8, SDRAM ready
``led_o[2]``           out    LVCMOS33 4mA slow  clk_core,    core,  0; high while a camera is
                                                 clk_ft       ft     dropped or a fault flag is set
                                                                     (section 1.3)
``led_o[3]``           out    LVCMOS33 4mA slow  clk_core     core   0; bit 26 of a cycle counter,
                                                                     0.61 s high, 0.61 s low
``camc_pclk_i``        in     LVCMOS18, pull dn  clk_pix c    --     --
``camc_d_i[7:0]``      in     LVCMOS18, pull dn  clk_pix c,   pix c  --
                                                 I/O reg
``camc_fv_i``          in     LVCMOS18, pull dn  clk_pix c,   pix c  --
                                                 I/O reg
``camc_lv_i``          in     LVCMOS18, pull dn  clk_pix c,   pix c  --
                                                 I/O reg
``cam_trigger_o``      out    LVCMOS18 slow      clk_core,    core   0; high for 110 clk_core
                                                 I/O reg             cycles (1 us) at each trigger
``cam_reset_n_o``      out    LVCMOS18 slow      none         core   low while clk_core is in
                                                                     reset; a camera soft reset
                                                                     does not reach it
``cam_standby_o``      out    LVCMOS18 slow      none         --     0 always
``cam_scl_io``         inout  LVCMOS18 slow,     clk_core,    core   released in reset, from
                              pull up, open      I/O regs            configuration and between
                              drain                                  transfers; only ever pulled
                                                                     low (section 3.7)
``cam_sda_io``         inout  LVCMOS18 slow,     clk_core,    core   as ``cam_scl_io``
                              pull up, open      I/O regs
                              drain
``sdram_clk_o``        out    LVCMOS33 8mA fast  clk_sdr,     none   clk_sdr inverted, running
                                                 ODDRX1F             whenever PLL B runs
``sdram_cke_o``        out    LVCMOS33 8mA fast  clk_sdr,     sdr    0 in reset and from
                                                 I/O reg             configuration, 1 from the first
                                                                     cycle after the release
``sdram_cs_n_o``       out    LVCMOS33 8mA fast  clk_sdr,     sdr    0 always
                                                 I/O reg
``sdram_ras_n_o``      out    LVCMOS33 8mA fast  clk_sdr,     sdr    1 in reset and between
                                                 I/O reg             commands (NOP)
``sdram_cas_n_o``      out    LVCMOS33 8mA fast  clk_sdr,     sdr    1 in reset and between
                                                 I/O reg             commands (NOP)
``sdram_we_n_o``       out    LVCMOS33 8mA fast  clk_sdr,     sdr    1 in reset and between
                                                 I/O reg             commands (NOP)
``sdram_a_o[11:0]``    out    LVCMOS33 8mA fast  clk_sdr,     none   0 from configuration, then
                                                 I/O reg             valid only with a command;
                                                                     bit 11 always 0
``sdram_ba_o[1:0]``    out    LVCMOS33 8mA fast  clk_sdr,     none   as ``sdram_a_o``
                                                 I/O reg
``sdram_dqm_o[3:0]``   out    LVCMOS33 8mA fast  clk_sdr,     none   0 except on a masked word of
                                                 I/O reg             a write burst, all four bits
``sdram_dq_io[31:0]``  inout  LVCMOS33 8mA fast  clk_sdr_rd,  sdr    released in reset, from
                                                 I/O regs            configuration and outside
                                                                     write bursts
``ft_clk_i``           in     LVCMOS33, no pull  clk_ft       --     --
``ft_data_io[31:0]``   inout  LVCMOS33 8mA fast  clk_ft,      ft     released in reset and from
                                                 I/O regs            configuration; driven by the
                                                                     engine while the bus is in the
                                                                     write direction, idle too
``ft_be_io[3:0]``      inout  LVCMOS33 8mA fast  clk_ft,      ft     as ``ft_data_io``, driven as
                                                 I/O regs            1111
``ft_txe_n_i``         in     LVCMOS33, pull up  clk_ft,      ft     --
                                                 I/O reg
``ft_rxf_n_i``         in     LVCMOS33, pull up  clk_ft,      ft     --
                                                 I/O reg
``ft_wr_n_o``          out    LVCMOS33 8mA fast  clk_ft,      ft     1 in reset, from configuration
                                                 I/O reg             and while idle
``ft_rd_n_o``          out    LVCMOS33 8mA fast  clk_ft,      ft     1 in reset, from configuration
                                                 I/O reg             and while idle
``ft_oe_n_o``          out    LVCMOS33 8mA fast  clk_ft,      ft     1 in reset, from configuration
                                                 I/O reg             and while idle
``ft_siwu_n_o``        out    LVCMOS33 4mA slow  none         --     1 always
``ft_reset_n_o``       out    LVCMOS33 4mA slow  none         --     1 always
``ft_wakeup_n_io``     inout  LVCMOS33 4mA       none         --     never driven
                              slow, pull up
=====================  =====  =================  ===========  =====  ===============================

The bridge inputs (``ft_data_io``, ``ft_be_io``, ``ft_txe_n_i`` and ``ft_rxf_n_i``) pass the
DELAYG zero-hold delay in front of their I/O registers. The bus protocol of the bridge is that
of the specification's section Host link, Bridge bus, and the timing at the SDRAM, bridge and
camera pins is that of the I/O timing budget. The SDRAM command sequence after a reset is that
of the specification's section Cameras, frame ring storage and SDRAM, SDRAM controller.

1.3 Fault flags
~~~~~~~~~~~~~~~

Eight sticky fault flags are seen only at ``led_o[2]``, which ORs them with the cameras'
dropped levels. No register reads them. Each is cleared only by the reset of its domain, as
listed below.

=====================================  ========  ==================================================
Flag                                   Reset by  Set when
=====================================  ========  ==================================================
host link word order                   clk_ft    the bridge took a word after refusing the one
                                                 before it
host link inbound overflow             clk_ft    the inbound FIFO refused a word
host link record mark lost             clk_core  a lane's record mark found its queue full
host link event lost                   clk_core  an event source fired again before its last
                                                 EVENT left
ring manager, four flags               clk_core  the faults of the specification's section Frame
                                                 ring, Interface
=====================================  ========  ==================================================

2. Host packets
---------------

2.1 Words
~~~~~~~~~

A packet is a sequence of 32-bit words on the bridge bus, bit n of a word on ``ft_data_io[n]``.
The first word is the header, with the packet type in bits 31:24. The engine writes every word
with all four byte enables set and drops an inbound word read with any byte enable clear.
Fields not named below are sent as zero and ignored on receipt.

2.2 Inbound packets
~~~~~~~~~~~~~~~~~~~

The engine takes the length of an inbound packet from its header alone, as listed below, so
the host must send every packet whole.

======  ===========  ========  ===================================================================
Type    Name         Words     Fields read
======  ===========  ========  ===================================================================
0x10    LIST         2 + 2 N   header: camera 17:16, count ``N`` 15:0; word 1: frame 15:0; each
                               entry: ``x16`` 15:0, ``y16`` 31:16, then ``sc`` 7:0, ID 31:16
0x20    REG_WRITE    2         header: byte address 15:0; word 1: data
0x21    REG_READ     1         header: byte address 15:0
0x30    REPLAY       2         header: camera 17:16; word 1: frame 15:0
other   --           1         the word is dropped, and the next word is taken as a header
======  ===========  ========  ===================================================================

A header word cannot be told from an entry word, so a packet that stops short is closed only by
time or by a reset. When the bridge has been empty (RXF_N high) for 100,000 clk_ft cycles
(1 ms) inside a packet, or when the bridge side is reset, the packet is closed: a LIST gives its
entries not delivered status TRUNCATED, and a REG_WRITE or REPLAY without its second word is
dropped. The time counts only while the bridge is empty, never while the engine holds the
stream. A header sent less than 1 ms after a short packet is taken as the rest of that
packet.

The scale code should be rounded to the nearest 1/64, since codes 76 to 180 are accepted so
that scales 1.2 and 2.8 pass under any rounding.

2.3 Outbound packets
~~~~~~~~~~~~~~~~~~~~

The outbound packets are listed below. Their layouts are those of the specification's section
Data formats, and the table adds the values the RTL puts in the fields that section leaves
open.

======  ===========  =====  =================================================================
Type    Name         Words  Content
======  ===========  =====  =================================================================
0x01    PIXEL_LINE   162    header bits 23:20 and 15:9 zero. A replayed line has the replay
                            bit set, the lost bit clear and a dropped count of zero.
0x02    RECORD       21     header 0x02000014, then the 80-byte record. The flags byte is
                            always zero (release 2 is not built). A record with a status other
                            than OK or NO_GRADIENT has a zero angle and zero descriptor bytes.
0x03    LIST_DONE    2      header 0x03, camera 17:16 and ``N`` 15:0, the entries the list
                            announced; word 1 the frame in 15:0
0x04    REG_DATA     2      header 0x04 and the byte address 15:0 of the REG_READ; word 1 the
                            register's value
0x05    EVENT        2      header 0x05, camera 17:16 and the event code 7:0; word 1 the frame
                            in 15:0
======  ===========  =====  =================================================================

The record fields echo the entry as follows. Records made by the list parser (statuses
TRUNCATED, FRAME_NA or DUPLICATE of a refused list, OVER_LIMIT, POSITION and SCALE) echo the
16-bit position fields as received. Records of TRUNCATED entries carry zero ID, scale code and
position, with the camera, frame and list index. Records of accepted entries carry the stored
14-bit ``x16`` and 13-bit ``y16``, which equal the received values because the entry passed the
position check.

3. Registers
------------

3.1 Register map
~~~~~~~~~~~~~~~~

The registers are 32 bits wide at byte addresses and live on clk_core. An address is decoded
over all 16 bits, so an address not in the map, an unaligned one included, reads as zero and
ignores a write. The access modes are RO (a write is ignored), RW, WO (a read returns zero) and
RC (read-only, cleared by any write whatever its data). The map is listed below.

=======  =================  ====  ==========  ==================================================
Address  Name               Mode  Reset       Content
=======  =================  ====  ==========  ==================================================
0x000    ID                 RO    0x53555246  "SURF"
0x004    VERSION            RO    0x00010000  release 31:16, revision 15:0: release 1,
                                              revision 0
0x008    CONTROL            RW    0x000000F7  bits 7:0 (section 3.3); bits 31:8 read zero
0x00C    SOFT_RESET         WO    0           bits 7:0, a one-cycle pulse for each bit written
                                              as one (section 3.4)
0x010    STATUS             RO    --          section 3.5; 0x0000090F with four cameras,
                                              the SDRAM ready and both lanes idle
0x014    TRIGGER_PERIOD     RW    0x001BF975  1,833,333 clk_core cycles from one trigger to
                                              the next (60 Hz); 0 acts as 1 (section 3.3)
0x018    FRAME_NUMBER       RO    0           bits 15:0, the number of the last trigger; the
                                              first trigger after a core reset is frame 0; 0
                                              before the first one; wraps at 65,536
0x01C    FRAME_TIMEOUT      RW    0x001BF975  clk_core cycles from a trigger's assignment to
                                              its frame end; must be below 2^31
0x020    CAMERA_STATUS0     RO    0           section 3.6; 0x024, 0x028 and 0x02C for cameras
                                              1 to 3
0x030    LOST_LINES         RC    0           live pixel lines dropped, all cameras
0x034    KEYPOINTS_IN       RC    0           list entries received whole, over-limit entries
                                              and entries of refused lists included
0x038    RECORDS_OUT        RC    0           RECORD packets passed to the bridge side,
                                              those a bridge-side reset loses included
0x03C    LATENCY_MAX        RC    0           largest list latency, clk_core cycles
0x040    LATENCY_LAST       RO    0           latency of the last list served, clk_core cycles
0x044    SCRATCH            RW    0           free for the host
0x048    FRAMES_DROPPED     RC    0           frames that a trigger gave no slot (section
                                              4.2, FRAME_DROPPED)
0x080    I2C_CONTROL        RW    0x00007000  section 3.7; bits 30 and 31 are pulses and read
                                              zero, bits 29:15 read zero
0x084    I2C_REGISTER       WO    0           bits 15:0, the target's register address
0x088    I2C_WRITE_DATA     WO    0           bytes to write, the first in bits 7:0
0x08C    I2C_READ_DATA      RO    0           bytes read, the first in bits 7:0; zero above
                                              the bytes read
0x090    I2C_STATUS         RO    0x00003000  section 3.7; 0x00003000 with both lines high and
                                              no transfer since the reset
=======  =================  ====  ==========  ==================================================

3.2 Access
~~~~~~~~~~

A write takes effect two clk_core cycles after the engine takes its data word, and a read
returns the value two cycles after its address. Register packets are served in stream order,
so a REG_READ that follows a REG_WRITE returns the written value. The counters (LOST_LINES,
KEYPOINTS_IN, RECORDS_OUT and FRAMES_DROPPED) saturate at 0xFFFFFFFF. A write to a counter
clears it, and an increment in the same cycle becomes its new value. KEYPOINTS_IN counts an
entry a few cycles after the entry's last word, so a write right behind a list in the stream
can meet and keep the count of that list's last entry. A write to LATENCY_MAX
clears it, and a latency reported in the same cycle becomes its new value.

A list's latency runs from its list end to its LIST_DONE time. The list end is the cycle in
which the list parser takes the last entry word (the frame word of a list of no entries), or
the word that closes a list cut short. The LIST_DONE time is the lane's end of the job, the
end of the abort scan for an aborted job, or the parser's own LIST_DONE for a list that never
reaches a lane. When several lists complete within four cycles, LATENCY_LAST holds the last
one served. The bridge crossing adds a few hundred nanoseconds to the latency the host sees,
and more while the host stalls the bus.

3.3 CONTROL
~~~~~~~~~~~

The bits of CONTROL are listed below with the moment each is read, from which a change
acts.

====  ===================  =====  ========================================  ===================
Bit   Name                 Reset  Effect                                    Read
====  ===================  =====  ========================================  ===================
0     ENGINE_ENABLE        1      when clear, every delivered entry of a    once a list, when
                                  list gets FRAME_NA and the ring manager   its frame word is
                                  is not asked                              taken
1     PIXEL_ENABLE         1      live pixel lines are sent                 by each capture at
                                                                            each frame start
2     TRIGGER_ENABLE       1      the trigger runs at TRIGGER_PERIOD; the   every clk_core
                                  period count restarts while it is clear   cycle
3     SECONDARY_ENABLE     0      no effect (release 2 is not built)        --
7:4   CAMERA_ENABLE        0xF    a disabled camera's frames are neither    by the ring manager
                                  stored nor sent, and it is not dropped    at each trigger, by
                                                                            each capture at each
                                                                            frame start, by each
                                                                            watchdog every cycle
====  ===================  =====  ========================================  ===================

TRIGGER_PERIOD is compared with the period count in every cycle, so a new value acts on the
trigger under way. Values 0 and 1 both give a trigger in every cycle. The operating range starts
at the sensor's frame time plus its trigger-to-FV delay; the outcome of a shorter period is that
of the specification's section Registers (a timeout fault for the triggers the sensor does not
answer, and at a period of 1 the ring manager's event-overrun flag). FRAME_TIMEOUT is added to the
time of each assignment when the camera watchdog accepts it, so a new value acts on later
assignments; the watchdog compares only the oldest open assignment's deadline, so after a lower
value an assignment can time out only once the older ones have closed.

3.4 SOFT_RESET
~~~~~~~~~~~~~~

The bits of SOFT_RESET are listed below. Bits written together act together. The effect of
each reset alone is that of the specification's section Clocks, resets and crossings, Resets.
The outcomes at the host are those of section 5.3.

====  =================================================================================
Bit   Resets
====  =================================================================================
3:0   the capture of camera 3..0 (clk_pix c); the sensor itself is not reset
5:4   lane 1..0
6     the SDRAM domain, followed by a new initialization of about 100 us, and both lanes
7     the bridge side of the host link (clk_ft)
====  =================================================================================

3.5 STATUS
~~~~~~~~~~

The bits of STATUS are listed below. Bits 31:12 read zero.

=====  ==================  ==================================================================
Bits   Name                Value
=====  ==================  ==================================================================
3:0    camera delivering   CAMERA_ENABLE and not dropped, for each camera
7:4    camera dropped      the camera's watchdog has flagged a fault and no clean frame has
                           followed
8      SDRAM ready         initialized since the last SDRAM-domain reset, and not in reset
10:9   lane busy           the lane holds a job
11     PLLs locked         both PLLs locked
=====  ==================  ==================================================================

3.6 CAMERA_STATUS
~~~~~~~~~~~~~~~~~

CAMERA_STATUSc holds the fault code in bits 7:0, the number of drops in bits 15:8 and the
number of frames stored in bits 31:16. The two counts wrap at 256 and 65,536, and only a
clk_core reset clears them. A drop is counted once, when the camera becomes dropped. The fault
code is that of the camera's last fault, taken only while the camera is enabled and kept after
it rejoins. OVERFLOW is recorded without a drop. The fault codes, those of the specification's
section Registers, are listed below.

=====  ==============  ==============================================================
Code   Name            Fault
=====  ==============  ==============================================================
0x00   NONE            no fault since the clk_core reset
0x01   CLOCK_STOPPED   no pixel clock edge for 2,048 clk_core cycles
0x02   SHORT_LINE      LV or FV fell before the 640th pixel of a line
0x03   LONG_LINE       a 641st pixel arrived
0x04   SHORT_FRAME     FV fell after fewer than 480 lines
0x05   LONG_FRAME      a line started after 480 lines
0x06   FRAME_TIMEOUT   FV rose and the frame did not end within FRAME_TIMEOUT
0x07   NO_FRAME        FV did not rise within FRAME_TIMEOUT
0x08   OVERFLOW        a line to be stored found its line FIFO without room
=====  ==============  ==============================================================

3.7 I2C registers
~~~~~~~~~~~~~~~~~

The sensor I2C master runs one transfer at a time on ``cam_scl_io`` and ``cam_sda_io``
(specification, section Sensor I2C master). The host runs a transfer in four steps:

1. Write I2C_REGISTER with the target's register address and, for a write, I2C_WRITE_DATA with
   the bytes, the first in bits 7:0.
2. Write I2C_CONTROL with the fields below and START set. The transfer uses the values of the
   registers when this write takes effect.
3. Read I2C_STATUS until BUSY is clear. A transfer of seven bytes on the bus takes about 0.65 ms
   at 100 kHz and 0.17 ms at 400 kHz, more if a target stretches the clock.
4. Check NACK, TIMEOUT, STUCK and ABORTED, and after a read take the bytes from I2C_READ_DATA.

The fields of I2C_CONTROL are listed below.

=====  ============  =====  ===================================================================
Bit    Name          Reset  Meaning
=====  ============  =====  ===================================================================
6:0    TARGET        0      7-bit target address
7      READ          0      1: read after a repeated START; 0: write
8      REGISTER_16   0      1: two register address bytes, bits 15:8 of I2C_REGISTER first; 0:
                            one byte, bits 7:0
10:9   LENGTH        0      data bytes less one, 1 to 4 bytes
11     FAST          0      1: 400 kHz; 0: 100 kHz
14:12  TIMEOUT       7      time-out of a wait for a released line: 2^(13 + TIMEOUT) clk_core
                            cycles, 74.5 us at 0 to 9.53 ms at 7
30     RESET         --     write 1: stop the running transfer at once and release both lines
31     START         --     write 1: start a transfer with the fields of this write
=====  ============  =====  ===================================================================

The bits of I2C_STATUS are listed below. Bits 3, 7, 15:14 and 31:24 read zero. DONE, NACK,
NACK_BYTE, TIMEOUT, STUCK, ABORTED, CLEARED and IGNORED are cleared when a transfer starts and
then describe that transfer.

=====  ===========  ===========================================================================
Bits   Name         Value
=====  ===========  ===========================================================================
0      BUSY         a transfer runs, from the cycle its START write takes effect
1      DONE         the transfer has ended
2      NACK         the transfer ended on a NACK
6:4    NACK_BYTE    the byte not acknowledged, numbered on the bus from 0: the address byte,
                    the register address bytes, then the data bytes or the address byte after
                    the repeated START
8      TIMEOUT      a released line stayed low for the time-out of I2C_CONTROL; both lines
                    are released, no STOP is sent
9      STUCK        SDA stayed low through a bus clear of nine clock pulses, or was low again
                    after it; no START was sent
10     ABORTED      RESET stopped the transfer
11     CLEARED      a bus clear freed SDA before the START
12     SCL          level of SCL after the spike filter
13     SDA          level of SDA after the spike filter
23:16  IGNORED      writes ignored while the transfer ran, saturating at 255
=====  ===========  ===========================================================================

While a transfer runs (BUSY set), a write to I2C_CONTROL, I2C_REGISTER or I2C_WRITE_DATA is
ignored and counts one in IGNORED, a START included, and the transfer keeps its values, which a
later START alone uses again. A write to I2C_CONTROL with RESET set is the exception: it stops the transfer (ABORTED
and DONE set) and releases both lines four clk_core cycles after the engine's register file
takes the write, and its other bits are ignored and not counted. While no transfer runs, a
write with RESET set stores the other fields and starts nothing, and changes no status bit. A
read of I2C_READ_DATA during a read transfer returns the bytes received so far and zero above
them. A target left holding SDA by a RESET or a time-out is freed by the bus clear of the next
transfer (CLEARED).

4. Status and event codes
-------------------------

4.1 Record status
~~~~~~~~~~~~~~~~~

Every entry announced by a LIST header gets exactly one record, except when a clk_core reset
loses an open list or a bridge-side reset loses packets queued for the bus. The statuses are
those of the specification's section Data formats, Status codes. The table below adds which
unit answers each.

======  ============  ===============================================================  =========
Code    Name          Given to                                                         Sent by
======  ============  ===============================================================  =========
0x08    TRUNCATED     an entry the list packet announced and did not deliver           parser
0x05    DUPLICATE     every delivered entry of a list whose frame already has an       parser
                      accepted list
0x04    FRAME_NA      every delivered entry of a list whose frame is not in the ring,  parser
                      or of any list while ENGINE_ENABLE is clear
0x03    OVER_LIMIT    an entry of index 800 or more of an accepted list                parser
0x01    POSITION      ``x16 >= 10240`` or ``y16 >= 7680``                              parser
0x02    SCALE         scale code outside 76..180                                       parser
0x04    FRAME_NA      an accepted entry of a list whose frame failed while its job     abort
                      waited for a lane                                                scan
0x06    ABORTED       an accepted entry without a record when a lane reset or an       abort
                      SDRAM reset ended its running job                                scan
0x07    NO_GRADIENT   an accepted entry whose descriptor vector is zero                lane
0x00    OK            any other accepted entry                                         lane
======  ============  ===============================================================  =========

An entry gets the first status of the table that applies. A list is refused with FRAME_NA
rather than DUPLICATE when its frame is no longer in the ring. The last four statuses go only to
entries that passed every check on arrival, and a job ends in exactly one way, so they exclude
each other. Only OK and NO_GRADIENT records carry an angle.

4.2 Events
~~~~~~~~~~

The event codes are listed below with the camera and the frame number each EVENT carries.

=====  ===============  ===================================================  ======  ============
Code   Name             Sent when                                            Camera  Frame word
=====  ===============  ===================================================  ======  ============
0x01   CAMERA_DROPPED   an enabled camera becomes dropped on a fault other   its     FRAME_NUMBER
                        than OVERFLOW
0x02   CAMERA_REJOINED  a dropped camera ends a clean frame                  its     FRAME_NUMBER
0x03   FRAME_ABORTED    a frame that was to be stored ends without commit    its     the frame's
0x04   FRAME_DROPPED    a trigger finds, for an enabled camera, its last     its     the frame's
                        assignment not yet taken, or (SDRAM ready) every
                        slot with a reader or being written
0x05   SDRAM_RESET      an SDRAM initialization ends, except the first one   0       FRAME_NUMBER
                        after a clk_core reset
0x06   FRAME_NA         a REPLAY is refused, or a replay is cut by an        asked   asked
                        SDRAM-domain reset
0x07   REPLAY_BUSY      a REPLAY finds the host link's replay queue full     asked   asked
=====  ===============  ===================================================  ======  ============

FRAME_ABORTED is sent for a frame whose assignment was to be stored and that ended without
commit: a camera fault (CAMERA_DROPPED comes too, unless the camera is already dropped or the
fault is OVERFLOW), a camera soft reset during the frame, or an SDRAM-domain reset during the
frame (SDRAM_RESET follows at the end of the initialization). A frame is to be stored when its
assignment asks for it, the camera is enabled and the SDRAM ready when the watchdog accepts the
assignment, and the camera is still enabled at the frame start. No FRAME_ABORTED is sent for a
disabled camera's frames, for a frame that a trigger gave no slot (FRAME_DROPPED alone), or for
a frame triggered while the SDRAM is not ready (covered by SDRAM_RESET). Each lost frame of an
enabled camera triggered while the SDRAM is ready thus gives one event, FRAME_DROPPED or
FRAME_ABORTED (specification, section Data formats, Replay and events).

EVENTs leave in the order in which their causes reached the host link, whatever their source
and however long the outbound path is stalled. Events of one clk_core cycle leave in this
order: CAMERA_DROPPED of cameras 0 to 3, CAMERA_REJOINED of cameras 0 to 3, FRAME_ABORTED of
cameras 0 to 3, FRAME_DROPPED of cameras 0 to 3, SDRAM_RESET, FRAME_NA, REPLAY_BUSY. The events
of one camera thus arrive in the order in which they happened, a CAMERA_DROPPED before the
CAMERA_REJOINED that ends it. EVENTs wait for the outbound path in a 64-entry queue that holds
every event of an outbound stall of up to 14 ms at a trigger period of at least 16.67 ms with
at most one SDRAM initialization in it (specification, section Host link, Replay and events).
Beyond that an event can be lost, which sets the event-lost flag.

5. Requests that meet
---------------------

5.1 Testbenches
~~~~~~~~~~~~~~~

Each rule below names the test that shows it, in one of the testbenches listed here. A rule
without a test says so and is listed again in section 6.1.

===========  ===========================================  ========================================
Name         File                                         Command, tests
===========  ===========================================  ========================================
ring         ``tb/ring_manager/tb_ring_manager.sv``       ``make -C tb/ring_manager sim``, named
                                                          tests
host link    ``tb/host_link/tb_host_link.sv``             ``bash tb/host_link/run.sh``, cases of
                                                          the specification's section Host link,
                                                          Verification
memory       ``tb/memory_system/tb_memory_system.sv``     ``make -C tb/memory_system sim``, steps
top          ``tb/top/run_top.py``, ``scenarios.py``      ``python3 tb/top/run_top.py --scenario
                                                          S``, scenarios
i2c          ``tb/i2c/tb_i2c.sv``                         ``bash tb/i2c/run.sh``, tests
i2c top      ``tb/i2c/tb_i2c_top.sv``                     ``bash tb/i2c/run_top.sh``, one write
                                                          and one read at the pins of surf_top
===========  ===========================================  ========================================

5.2 Lists, frames and replays
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outcomes when lists and replays meet on one frame, slot or buffer are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 52 28

   * - Case
     - Outcome
     - Test
   * - Two lists for one camera and frame
     - The first list that finds the frame's slot being written or committed is accepted and
       sets the slot's taken bit. Every later list for that frame gets DUPLICATE on every
       delivered entry while the slot holds the frame, and FRAME_NA once the slot is invalid
       or holds another frame, whether or not the first list's job has ended. The first list
       is not affected. A refused list (FRAME_NA, ENGINE_ENABLE clear) sets nothing, so a
       later list of the frame can still be accepted.
     - ring: list_statuses; host link: duplicate list case (ring stand-in); top: short
       (duplicate of camera 0, frame 0); ring: list_after_refused (a list after one refused
       with FRAME_NA is accepted; refused DUPLICATE lists, one after the first job's end
       included, neither take nor hold the slot). A list after one refused for ENGINE_ENABLE:
       no test (decided in the list parser).
   * - A list for a frame being written
     - The list is accepted and holds the slot, and the parser goes on with the next packet.
       The job waits until the frame commits, then goes to a lane. If the frame fails (camera
       fault, camera reset, SDRAM-domain reset) the accepted entries get FRAME_NA from the
       abort scan and LIST_DONE follows, while the entries rejected on arrival keep their
       statuses. A query taken before the cycle in which a failed frame end or a low ready
       level reaches the ring manager is accepted, holds the invalid slot and is answered in the
       same way; one taken in that cycle or later gets FRAME_NA.
     - ring: list_statuses, ready_only_when_committed, waiting_list_fails; host link: frame
       committed after its list arrived, frame failed while its list waits; ring:
       list_at_frame_failure (the failure swept from two cycles before to four after the
       query: accepted at 1 to 4, FRAME_NA at -2 to 0; the slot not reused until the job's
       release). The dispatcher's answer at that alignment: no test.
   * - A list for a frame not in the ring (never stored, aborted, overwritten, dropped, from
       a dropped camera, not yet triggered, stored before the last SDRAM reset)
     - Every delivered entry gets FRAME_NA from the parser, then LIST_DONE.
     - ring: list_statuses, sdram_reset_invalidates; top: short (frame 0xFFF0), faults
       (frame 2 of cameras 1 to 3), resets (frames 6 to 8 after the SDRAM reset).
   * - Two lanes and one ring slot
     - Two jobs never read one slot: one list is taken per frame, the frame writer never takes
       a slot that a list holds, and a list never finds an invalid slot. The readers that do
       meet on one slot are the O and D builders of the slot's job and a replay. Each reads
       whole bursts and none writes, so their order is free. The SDRAM arbiter serves the D
       builders first, then the O builders, then the replay.
     - ring: list_hold_blocks_reuse, replay_reader_blocks_reuse; top: short and full (the O and
       D builders of every accepted list read its slot, every record exact); ring:
       replay_before_list (a job and two replays on one slot). Their bursts meeting at the
       arbiter: no test.
   * - A list and a replay of one frame
     - The order is free. An accepted list holds the slot until its job ends. A replay is
       accepted for a committed frame while the SDRAM is ready and fewer than two replay
       readers exist, whatever lists hold the slot, and adds a replay reader. The slot is not
       reused until both are done. A replay of a frame still being written is refused with
       EVENT FRAME_NA, while a list of it is accepted and waits.
     - ring: list_hold_blocks_reuse, replay_reader_blocks_reuse (each alone);
       replay_while_written (a replay of a frame being written refused and a list of it
       accepted; after the commit a replay beside the list, the slot reused only once the job
       and the replay have ended). The EVENT FRAME_NA of a refusal: host link, replay accepted
       and refused; ring: replay_before_list (a list after a replay of its frame gets OK, not
       DUPLICATE); top: host_rules (a REPLAY of camera 1, frame 1 sent at its line 10 gets
       EVENT FRAME_NA and no line; a list of it right behind gets exact records).
   * - Replays in a row
     - The host link handles one REPLAY at a time. Up to two replays are outstanding, one
       running in the memory system and one checked, passed on and waiting for it. Two further
       REPLAYs wait unchecked in the host link while the inbound stream goes on. A fifth
       REPLAY, sent while four are queued, is answered at once by EVENT REPLAY_BUSY with its
       camera and frame and is not replayed; the host may send it again later. No REPLAY holds
       the packets behind it, lists and register packets included, for longer than its answer
       needs to enter the event queue, which is at once unless 32 EVENTs wait behind a stalled
       outbound path. Each waiting REPLAY is checked when the replay two ahead of it ends. The
       ring manager's limit of two replay readers is therefore never reached through the host
       link, and a REPLAY of a stored frame is never refused for it with FRAME_NA
       (specification, section Host link, Replay and events).
     - ring: replay_order (two readers, ends in order); host link: replay taken by the memory
       and one waiting behind it, five replays in one burst (ring stand-in with two readers, a
       REG_READ behind the fourth and one behind the fifth answered at once, REPLAY_BUSY for
       the fifth), replay_flood (eight REPLAYs, three lists and REG_READs behind them complete
       before any replay ends, REPLAY_BUSY for the last four in order), frame_na_stall (five
       refused REPLAYs behind a stalled outbound path hold no list or REG_WRITE),
       event_queue_depth (REPLAY answers and the packets behind them held at 32 queued
       EVENTs); top: replay_burst (four cameras in one burst, every frame replayed whole, a
       list behind them with exact records), replay_flood (640 x 480: eight REPLAYs, then the
       four cameras' lists of 800; four frames replayed whole, four REPLAY_BUSY, every list
       within 14 ms with exact records).
   * - A replay of a frame not in the ring, or while the SDRAM is not ready
     - EVENT FRAME_NA with the camera and frame asked for, and no line.
     - host link: replay accepted and refused; top: short (frame 0xFFF2), resets (replay during
       the SDRAM reset); ring: replay_reset.
   * - Several jobs waiting for a lane
     - The eligible job that reached the dispatcher first, which is the first in the inbound
       stream, is offered first, to lane 0 if it is ready and else to lane 1. An offer stays
       with its lane until that lane takes it.
     - host link: dispatch_order (a younger list in a lower buffer waits behind older ones;
       jobs taken as 60:0 62:0 63:0 64:1 61:1).
   * - Every list buffer in use
     - A LIST that needs a buffer holds the inbound stream until one is free. Every packet
       behind it waits, register packets included, so a SOFT_RESET cannot overtake it: it acts
       once a buffer is free. Buffers free as jobs end (lane, abort scan, or a failed frame
       within FRAME_TIMEOUT of its assignment), so the hold ends once the jobs ahead end.
       ``rst_ext_n_i`` is the only reset that does not pass the inbound stream. No list is
       dropped, and the 1 ms idle time-out does not run while the stream is held
       (specification, section Host link, List parser).
     - host link: six lists with both lanes held (a SOFT_RESET of camera 0 and a REG_READ
       behind the sixth: the reset pulse comes only after the first job has ended, the REG_READ
       is answered after the lists).
   * - Every slot of a camera has a reader or is being written at a trigger
     - The frame is not stored: EVENT FRAME_DROPPED alone, FRAMES_DROPPED counts it, and a list
       of it gets FRAME_NA.
     - ring: no_slot_at_trigger (three lists, two replays and a frame being written: the
       trigger assigned with store clear, one drop with its frame, no slot changed, FRAME_NA
       for a list of it, the next trigger stored after one release); memory: camera 1, frame
       17 (an assignment with store clear ends unstored and uncommitted, no FRAME_ABORTED);
       top: host_rules (camera 0's six slots held by a replay and five lists behind a bridge
       stall at trigger 7: EVENT FRAME_DROPPED of frame 7, FRAMES_DROPPED 1, no FRAME_ABORTED,
       FRAME_NA for a list of it, frame 8 stored again with exact records; trigger 10 inside
       an SDRAM reset: no FRAME_ABORTED or FRAME_DROPPED for it, FRAME_NA for its list).

5.3 Resets
~~~~~~~~~~

The outcomes of a reset that meets lists, jobs, replays and packets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 52 28

   * - Case
     - Outcome
     - Test
   * - Lane soft reset while a job of that lane runs
     - The lane is reset and its queued fetches are purged. Its running jobs (up to two) are
       aborted. A record whose last word the lane hands over in the reset cycle is kept, and
       a record cut by the reset is dropped whole. After 16 cycles, and once the lane's
       records already taken have left, the abort scan sends ABORTED for every accepted entry
       without a record, then LIST_DONE, and releases the slot. A job whose
       LIST_DONE had already been taken is only released. The lane gets no job until its
       aborted jobs are through. Waiting jobs are not affected and may go to the other lane.
     - host link: lane 0 and lane 1 reset inside a record; lane reset in the cycle of
       LIST_DONE's last word; lane reset after the LIST_DONE of its job and before its end;
       top: resets (both lanes while fetching, lane 0 alone with a list right behind); ring:
       stale_release_ignored.
   * - SDRAM-domain reset (SOFT_RESET bit 6 or PLL B) with lists waiting and running
     - Both lanes are held in reset while the domain is in reset. Every slot becomes invalid,
       so a waiting job's accepted entries get FRAME_NA. A running job's unanswered entries
       get ABORTED when the initialization ends, and EVENT SDRAM_RESET is sent then. The frame
       each camera was writing gives EVENT FRAME_ABORTED. Lists of frames triggered before the
       initialization ended get FRAME_NA. Frame numbers continue, no camera is dropped, and
       STATUS bit 8 is clear until the initialization ends. The cameras' live lines go on: the
       frames being written lose only their storage.
     - host link: lane 0 and lane 1 reset inside a record, SDRAM reset; slot failing 0 to 6
       cycles before a lane is ready; top: resets; ring: sdram_reset_invalidates,
       held_slot_survives_reset; memory: SDRAM domain reset in mid-frame; top: resets
       (FRAME_ABORTED of frame 8 of every camera, no other); top: reset_lines (resets 50, 200
       and 400 us into a frame: every camera's 64 live lines exact, LOST_LINES 0).
   * - SDRAM-domain reset with a replay accepted and not yet started
     - EVENT FRAME_NA with the camera and frame of the replay, and no line, before or after
       the initialization. The host link cancels every replay it keeps while the SDRAM is not
       ready and drops the request on its way to the memory system (specification, section
       Host link, Replay and events).
     - top: replay_reset (one replay started, one waiting behind it); host link: replay taken
       by the memory and one waiting behind it, then an SDRAM reset; ring: replay_reset (the
       reader is removed, a replay of the old frame refused).
   * - SDRAM-domain reset during a replay
     - The replay stops. The line under way, whose packet the memory system has begun, is
       completed with zero words to its full length, even when none of its words has crossed
       the pins yet (its first words wait in the output registers while the bridge is full);
       the lines not yet begun are lost, and EVENT FRAME_NA with the camera and frame of the
       replay follows. So at most one line of the replay arrives after the reset, and it may
       end in zero words. The ring manager removes the replay reader.
     - ring: replay_reset (the reader); top: replay_reset (the bus standing, the bridge full,
       45 words into line 29 of a replay: lines 0 to 28 exact, line 29 whole with words 0 to 52
       exact and 53 to 161 zero, no later line, FRAME_NA after it, SDRAM_RESET; a replay reset
       with the bus running: lines 0 to 3 exact, line 4 with words 0 to 14 exact and 15 to 161
       zero, no later line, FRAME_NA after it, SDRAM_RESET; a frame stored after the resets
       replayed whole); top: replay_cut (the bus standing right after line 29, no word of line
       30 across the pins: lines 0 to 29 exact, line 30 whole with words 0 to 7 exact and 8 to
       161 zero, no later line, FRAME_NA after it, SDRAM_RESET, a frame stored after the reset
       replayed whole).
   * - Bridge-side reset (SOFT_RESET bit 7) during a list
     - The entries of the list not yet delivered get TRUNCATED. Packets queued for the bus are
       lost (records, LIST_DONE, REG_DATA, EVENT and pixel lines), and a record half written
       into the bridge side is dropped whole. Registers, list buffers and jobs are kept. The
       host must start again with a header.
     - host link: list cut by the idle time-out, by a host link reset; bridge-side reset with
       a core packet picked at the outbound merge, over 36 clk_core phases; top: resets (bridge
       side while records and lines stream, a REG_READ in the first cycle after).
   * - Camera soft reset during a frame
     - The frame fails with EVENT FRAME_ABORTED, so a list waiting on it gets FRAME_NA and
       later lists of it too. The camera is not dropped. Its stored frames stay readable, and
       it is stored again from its next triggered frame. Its PIXEL_LINEs already whole in the
       pixel FIFO leave whole; the line being captured is dropped. The other cameras are not
       affected.
     - top: resets (camera 3 in frame 4, FRAME_ABORTED of that frame); top: reset_lines
       (resets 2 to 40 pixel clocks into line 16 while line 15 waits behind core packets:
       lines 0 to 15 exact, none after); memory: camera 3 reset in mid-frame.
   * - A camera whose pixel clock is dead when a reset releases (board, core or its soft
       reset)
     - The camera's reset releases on its own clock, so it stays in reset; the clock check
       runs through it: EVENT CAMERA_DROPPED with CLOCK_STOPPED 2,048 clk_core cycles
       (18.6 us) after the core reset's release, STATUS bit 7 set and bit 3 clear,
       ``led_o[2]`` high. The camera rejoins on its first clean frame once its clock runs.
     - top: dead_clock (camera 3's clock held low from power-up, then started; held again
       between frames with a soft reset of the camera).
   * - clk_core reset (``rst_ext_n_i`` or PLL A)
     - Every register takes its reset value, every slot is free, open lists are lost without
       records and frame numbers restart at 0. The bridge side drops the rest of an inbound
       packet under way, pixel lines keep flowing, and a word waiting in the bridge is read
       once the core is up.
     - host link: core reset alone with pixel traffic; ring: core_reset; memory: core reset in
       mid-frame.

5.4 Registers
~~~~~~~~~~~~~

The outcomes of a register access that meets lists, frames or counter events are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 52 28

   * - Case
     - Outcome
     - Test
   * - A CONTROL write and a list under way
     - ENGINE_ENABLE acts on the lists whose headers follow the REG_WRITE in the inbound stream,
       and never on a list already past its frame word. Clearing it neither stops nor changes
       lists already accepted, waiting or running.
     - host link: engine disabled (a write before a list), engine_enable_order (a write
       queued behind a list held for a buffer: lists behind the write get FRAME_NA, lists
       waiting or running are unchanged).
   * - A CONTROL write and a frame under way
     - CAMERA_ENABLE and PIXEL_ENABLE act from each camera's next frame start, and
       CAMERA_ENABLE from the next trigger in the ring manager. A disabled camera's stored
       frames stay readable by lists and replays. A frame not stored because its camera was
       disabled at its trigger or at its start gives no EVENT.
     - memory: camera 1 disabled before a trigger, camera 3 after its assignment and before
       its frame start (both end with the store flag clear); top: faults (camera 2 disabled
       over its frame 8, no FRAME_ABORTED); host link: control_timing (PIXEL_ENABLE at the
       host link's control output two cycles after the data word); top: host_rules
       (PIXEL_ENABLE cleared inside frame 12 and set inside frame 15: frames 12 and 16 arrive
       whole on every camera, no live line of frames 13 to 15, frame 13 still stored and
       read by a list and a replay).
   * - A TRIGGER_PERIOD or FRAME_TIMEOUT write
     - TRIGGER_PERIOD acts on the trigger under way, FRAME_TIMEOUT on the assignments accepted
       after the write.
     - host link: control_timing (each value, TRIGGER_PERIOD 0 and 1 included, at the host
       link's control output two cycles after its data word, read back as written); top:
       host_rules (TRIGGER_PERIOD raised after trigger 13: trigger 14 at the new period, within
       2 cycles; lowered below the running count: the next trigger at once; FRAME_TIMEOUT
       lowered inside frame 17: frame 17 ends clean, frame 18 times out on every camera with
       CAMERA_DROPPED and FRAME_ABORTED, frame 19 rejoins once the value is restored).
       TRIGGER_PERIOD 0 and 1 at the cameras and a lowered FRAME_TIMEOUT with two assignments
       open: no test.
   * - A SOFT_RESET write
     - The outcomes of section 5.3.
     - As in section 5.3.
   * - A counter or LATENCY_MAX write in the cycle of an increment or a report
     - The increment or the latency reported becomes the new value.
     - host link: counter writes (LOST_LINES and FRAMES_DROPPED written while increments of 2
       and 3 arrive in every cycle), LATENCY_MAX write (the lane's job end moved about the
       write until a report met it three times; a report in the write's cycle or later is the
       new value, an earlier one is cleared), events and counters (a write that clears); top:
       short (LOST_LINES), keypoints_write (a write right behind a list meets the count of its
       last entry, which becomes the value), records_write (a write meeting a RECORD header
       keeps its count).
   * - A REG_READ after a REG_WRITE
     - The read returns the written value, since register packets are served in stream
       order.
     - host link: register reads, writes; top: short (SCRATCH, TRIGGER_PERIOD, FRAME_TIMEOUT).
   * - A write to an I2C register while a transfer runs
     - Ignored and counted in IGNORED of I2C_STATUS, the transfer unchanged; a RESET of
       I2C_CONTROL stops the transfer and releases both lines four cycles after the write is
       taken (section 3.7).
     - i2c: register writes during a transfer (all three registers, a START among them:
       I2C_CONTROL read back unchanged, IGNORED 3, one transfer on the bus, a START alone
       after it repeats that transfer); reset while the target drives SDA,
       reset while the master holds SDA (lines released within four cycles), reset while idle.
       At the pins of surf_top: no test.
   * - Two I2C transfers
     - A START while a transfer runs is ignored (above). A transfer starts only once both lines
       have been high for the bus-free time, so transfers in a row keep tBUF.
     - i2c: bus timing (tBUF between every transfer of the testbench).

5.5 The bridge bus
~~~~~~~~~~~~~~~~~~

The outcomes when packets meet on the bridge bus are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 52 28

   * - Case
     - Outcome
     - Test
   * - Packets of several sources
     - Packets leave whole, never interleaved. Core packets (RECORD, LIST_DONE, REG_DATA,
       EVENT) go first, and while a pixel line waits at most eight core packets leave in a
       row. A live line whose camera has no earlier line waiting waits from at most 12 clk_ft
       cycles after the pixel clock edge that takes its last pixel (one pixel clock period and
       seven clk_ft cycles; specification, section Host link, Outbound arbitration). Pixel lines take turns over cameras 0 to 3
       and the replay. Inside the core, lane
       records, the abort scan, the parser's records, REG_DATA and EVENT take turns by packet.
     - host link: bus rules at all times, 2 ms bridge stall with pixel traffic, core packets
       in a row (lines of five sources faster than the bus with the records of a 200-entry
       list behind them: runs of exactly eight core packets between lines, none longer). top:
       short measures every live line's wait at the arbiter against the bound (worst 10.17
       clk_ft cycles).
   * - Records of one list
     - The parser's records of rejected entries leave in entry order, before the job reaches a
       lane. The lane's records leave in completion order, not in entry order. LIST_DONE
       follows the last record of its list, with the count of entries announced.
     - top: every scenario (one record per entry, LIST_DONE after the last record with its
       count); host link: list of 40 with the six status cases.
   * - A pixel line during a host stall
     - A live line that finds no room is dropped and counted in LOST_LINES, and every later
       line of that frame carries the lost bit and the count. A replayed line is never
       dropped, since the replay waits for room.
     - host link: 2 ms bridge stall with pixel traffic; memory: host stall on camera 0; top:
       short (1 ms stall, LOST_LINES).
   * - Two events of one source
     - Both are sent, in order, through the event queue. Only beyond the specified case of
       section 4.2 can an event be lost: a second event of a source before the first has
       entered the full queue is lost, the event-lost flag is set (``led_o[2]``) and the EVENT
       sent carries the first event's frame. Events of different sources are all sent, in
       time order.
     - host link: events and counters (different sources); multi_camera_events (drops,
       rejoins and aborts of two to four cameras in one cycle, interleaved, and twelve while
       the event path is stalled: each EVENT once with its camera and frame word, the flag
       clear); REG_READ held by the outbound side (two aborts of one camera through a stall:
       both EVENTs in order, the flag clear); event_order (through a stall, camera 3 drops and
       later rejoins while cameras 0 and 2 abort and drop frames, the SDRAM is reset, a REPLAY
       is refused, and camera 1 drops in the cycle of a camera 0 abort: every EVENT in time
       order, that pair in source order); event_queue_depth (70 aborts of one camera in a
       stall: 66 arrive in order, 64 queued, one sending, one pending, the rest lost with the
       flag set).
   * - A REG_READ while the outbound side is busy
     - The engine takes no further inbound word until its REG_DATA reply has been taken for
       the outbound stream.
     - host link: REG_READ held by the outbound side (bridge stalled until the outbound path
       is full; a REG_WRITE behind the REG_READ acts only after its reply is taken; both
       REG_DATA arrive whole and in order after the stall, the first with the value before the
       write, and every record of the list ahead of them).

5.6 Second descriptors
~~~~~~~~~~~~~~~~~~~~~~

The rules of the release 2 image for second descriptors, where they meet lists, limits and
resets, are those of the specification's section Second descriptors. The table gives each rule
the test that is to show it. None of these tests exists at this revision, because the lane,
dispatcher and host link of the release 2 image are not built; the bit-exact model gives the
expected records of each.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Case
     - Outcome
     - Test (release 2 image)
   * - Second window valid, SECONDARY_ENABLE set at the list header
     - a second record (flags bit 0, own angle) for each of the first 80 qualifying keypoints
       in the O stage's result order; LIST_DONE word 2 gives the sent and capped counts
     - top: every review layout with more than 80 qualifying keypoints a camera; host link:
       LIST_DONE with 80 sent and 720 capped
   * - SECONDARY_ENABLE clear, or written while lists run
     - no second record for a list whose header arrived while it was clear, and a LIST_DONE of
       two words; a write affects later lists only
     - top: short with second descriptors (a list before and after the write)
   * - Entry rejected on arrival or list refused
     - no second job and no capped count
     - top: short with second descriptors (refused and out-of-range entries)
   * - Exactly 80 and more than 80 qualifying
     - 80 second records; capped 0 and the rest
     - lane and top: cap cases
   * - Second record before its first
     - allowed; only the first record marks the entry answered
     - top: resets, a reset between a second record and its first (ABORTED first record,
       design review R2-3)
   * - Lane soft reset or SDRAM reset during a job with second jobs
     - ABORTED first records for unanswered entries; unsent second records never sent; word 2
       counts what was sent and capped before the reset
     - top: resets with second jobs in flight
   * - Camera dropped or frame failed
     - a running job runs to its end with its second jobs; a job not yet in a lane gets
       FRAME_NA for every accepted entry and no second job
     - top: faults with second jobs in flight

6. Open items
-------------

6.1 Rules without a test
~~~~~~~~~~~~~~~~~~~~~~~~

The rules of section 5 that no test shows are listed below.

* Every rule of section 5.6 (second descriptors): the release 2 image is not built.
* A list accepted after one refused because ENGINE_ENABLE was clear (the ring testbench
  shows lists after FRAME_NA and DUPLICATE refusals).
* The dispatcher's FRAME_NA for a list whose query meets its frame's failure (the ring
  testbench sweeps the alignment at the ring's ports).
* A lane job's and a replay's bursts on one slot meeting at the arbiter (the ring testbench
  shows both held on the slot).
* An SDRAM-domain reset during a replay while live lines share the bus: the top-level
  scenarios replay_reset and replay_cut reset in the gap between frames.
* PIXEL_ENABLE, TRIGGER_PERIOD and FRAME_TIMEOUT at the cameras: TRIGGER_PERIOD 0 and 1
  (outside the operating range) and a lowered FRAME_TIMEOUT that meets two open assignments
  (the sensor model cannot open two within the operating range); top: host_rules shows the
  other changes under way.
* An offer held for a lane whose ready falls while the other lane is ready: the other lane
  waits (read in the dispatcher, no test).
* Part of the pin values in reset and while idle of section 1.2. top: host_rules samples the
  pins in each core, SDRAM-domain and bridge-side reset and in an idle window after the last
  board reset, and some pins at all times; it does not check the SDRAM address and bank pins
  being 0 from configuration, DQM on masked write words, DQ released between bursts in
  traffic, the bridge bus driven while idle in traffic, ``led_o[0]`` before lock and
  ``led_o[1]`` during an SDRAM reset, a bridge-side SOFT_RESET (bit 7) alone, or any pin of
  the netlist build.

6.2 Differences between the RTL and the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The differences below were found in writing this document. Each is settled, in the RTL where
the RTL was wrong and in the specification where the RTL does what a user expects and the
specification was wrong or silent. None is left open.

* A lost event's frame word. The RTL wrote every event's frame word into its source's register,
  so after a second event of a source before the first had left, the one EVENT sent carried the
  kind of the first and the frame of the second (the host-link testbench's check of two aborts
  of one camera received frame 201 for the abort of frame 200). Settled in the RTL: the pending
  event keeps its frame word (section 5.5).
* EVENT FRAME_ABORTED. The RTL sent it for every frame end without commit, including the frames
  of a disabled camera, frames dropped for want of a slot (which also give FRAME_DROPPED) and
  frames triggered while the SDRAM was not ready. Settled in the RTL: the camera watchdog
  reports with each frame end whether the frame was to be stored (``end_store_o``), and the top
  sends FRAME_ABORTED only for such a frame that did not commit (section 4.2; specification,
  sections Data formats, Replay and events, and Cameras, frame ring storage and SDRAM, Slot
  assignment and frame end). The top-level scenarios resets and faults now expect
  FRAME_ABORTED for each lost frame by camera and frame, and faults disables camera 2 over its
  frame 8; the memory testbench checks the store flag of every end event. On the RTL before the
  change, faults fails the one check of the disabled camera's frame (FRAME_ABORTED of camera 2,
  frame 8, not expected).
* Status precedence. The specification's table in section Host link, List parser, ranked a
  refused list above TRUNCATED. Settled in the specification: the RTL gives TRUNCATED to the
  entries not delivered of a refused list, as section Data formats orders it, and the table now
  follows that order (top: short, the cut list of camera 3, frame 0xFFF1). The same order now
  places the abort scan's FRAME_NA beside ABORTED, after SCALE.
* Resets by the PLL lock. The specification said that the lock signals reset every domain.
  Settled in the specification: each lock resets the domains of its own PLL's clocks and the
  lanes, and clk_ft and the pixel clocks, which come from pins, are reset only by
  ``rst_ext_n_i`` and their SOFT_RESET bits (section 1.1).
* A replay accepted before an SDRAM-domain reset. Settled in the RTL on commit 43e7941: the host
  link cancels it and answers EVENT FRAME_NA, as the specification's section Frame ring,
  Requirements on other units, requires (section 5.3; top: replay_reset).
* VERSION. The value 0x00010000 read as release 0, revision 1 by the specification's field
  definition, while the product is release 1. Settled in the specification: release in bits
  31:16 and revision in bits 15:0, so the value reads release 1, revision 0.

The specification was silent on the points below; its answers, which are those of the RTL, are
now in the sections named.

* Counter wrap: LOST_LINES, KEYPOINTS_IN, RECORDS_OUT and FRAMES_DROPPED saturate, the counts of
  CAMERA_STATUS wrap, FRAME_NUMBER wraps at 65,536 (section Registers).
* Fault code values of CAMERA_STATUS (section Registers).
* The abort scan's FRAME_NA in the status order (section Data formats, Status codes).
* Up to four REPLAYs wait in the host link without holding the inbound stream, and a REPLAY of
  a stored frame is never refused for the ring manager's limit of two replay readers (sections
  Data formats, Replay and events, and Host link, Replay and events).
* Every list buffer in use holds a SOFT_RESET behind the waiting LIST until a buffer is free
  (section Host link, List parser).
* TRIGGER_PERIOD of 0 acts as 1, and periods below the sensor's frame time are outside the
  operating range (section Registers).
