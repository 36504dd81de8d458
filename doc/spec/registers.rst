Registers
=========

The registers are 32 bits wide at byte addresses, read and written through REG_READ and
REG_WRITE packets, and live on clk_core. A write to a read-only register is ignored, and a
read of an unused address returns zero. The register map is given below.

=======  =================  ====  ============  ======================================================
Address  Name               Mode  Reset         Content
=======  =================  ====  ============  ======================================================
0x000    ID                 RO    0x53555246    "SURF"
0x004    VERSION            RO    0x00010000    release in bits 31:16, revision in bits 15:0:
                                                release 1, revision 0 (0x00020000 in the
                                                release 2 image)
0x008    CONTROL            RW    0x000000F7    see below
0x00C    SOFT_RESET         WO    0             write one to reset: bits 3:0 camera, bits 5:4 lane,
                                                bit 6 SDRAM domain, bit 7 host link framing
0x010    STATUS             RO    --            bits 3:0 camera delivering, bits 7:4 camera dropped,
                                                bit 8 SDRAM ready, bits 10:9 lane busy, bit 11 PLLs
                                                locked
0x014    TRIGGER_PERIOD     RW    1,833,333     trigger period in clk_core cycles (60 Hz); 0 acts
                                                as 1
0x018    FRAME_NUMBER       RO    0             number of the last trigger, bits 15:0, wraps at
                                                65,536; the first trigger after a core reset is
                                                frame 0; never cleared by a camera or SDRAM reset
0x01C    FRAME_TIMEOUT      RW    1,833,333     clk_core cycles from a trigger to the end of its
                                                frame before the camera is flagged
0x020    CAMERA_STATUS0     RO    0             bits 7:0 last fault code (below), bits 15:8 drops,
                                                bits 31:16 frames stored; 0x024, 0x028 and 0x02C
                                                for cameras 1 to 3
0x030    LOST_LINES         RC    0             pixel lines dropped on host stalls, all cameras
0x034    KEYPOINTS_IN       RC    0             list entries received
0x038    RECORDS_OUT        RC    0             records sent
0x03C    LATENCY_MAX        RC    0             largest list end to LIST_DONE time, clk_core cycles
0x040    LATENCY_LAST       RO    0             the same for the last list
0x044    SCRATCH            RW    0             free for the host
0x048    FRAMES_DROPPED     RC    0             frames not stored for want of a free ring slot
0x04C    SECONDS_OUT        RC    0             second records sent (release 2 image)
0x050    SECONDS_CAPPED     RC    0             qualifying keypoints past the cap of 80 a list
                                                (release 2 image)
0x080    I2C_CONTROL        RW    0x00007000    sensor I2C transfer: bits 6:0 target, bit 7 read,
                                                bit 8 two-byte register address, bits 10:9 data
                                                bytes less one, bit 11 400 kHz, bits 14:12
                                                time-out; bit 30 RESET and bit 31 START are
                                                pulses and read as zero
0x084    I2C_REGISTER       WO    0             the target's register address, bits 15:0
0x088    I2C_WRITE_DATA     WO    0             bytes to write, the first in bits 7:0
0x08C    I2C_READ_DATA      RO    0             bytes read, the first in bits 7:0
0x090    I2C_STATUS         RO    0x00003000    busy, outcome of the last transfer, line levels,
                                                writes ignored
=======  =================  ====  ============  ======================================================

The I2C registers and the transfers they run are those of section Sensor I2C master, and their
fields and the outcome of a write while a transfer runs are given in the interface
specification, section I2C registers.

RC registers are read-only and cleared by any write. The counters LOST_LINES, KEYPOINTS_IN,
RECORDS_OUT, FRAMES_DROPPED, SECONDS_OUT and SECONDS_CAPPED saturate at 0xFFFFFFFF and stay there until a write clears them.
The two counts of CAMERA_STATUS wrap, the drops at 256 and the frames stored at 65,536, and only
a clk_core reset clears them; the host takes differences of successive reads. A list latency is
taken modulo 2^32 cycles (39 s).

TRIGGER_PERIOD counts clk_core cycles from one trigger to the next for any value from 1 up, and
0 acts as 1, a trigger every cycle. The operating range starts at the sensor's frame time plus
its trigger-to-FV delay. A shorter period is a host error: an assignment whose trigger the
sensor does not answer with a frame ends after FRAME_TIMEOUT with NO_FRAME or FRAME_TIMEOUT and
drops the camera.
A period of 1 (or 0) also outruns the ring manager, which takes an event at most every three
cycles after a trigger, and sets its event-overrun fault flag (``led_o[2]``).

The fault code of CAMERA_STATUS is that of the camera's last fault, recorded only while the
camera is enabled and kept after it rejoins. OVERFLOW is recorded without a drop. The codes are
listed below.

=====  ==============  ========================================================================
Code   Name            Fault
=====  ==============  ========================================================================
0x00   NONE            no fault since the clk_core reset
0x01   CLOCK_STOPPED   no pixel clock edge for 2,048 clk_core cycles
0x02   SHORT_LINE      LV or FV fell before the 640th pixel of a line
0x03   LONG_LINE       a 641st pixel arrived in a line
0x04   SHORT_FRAME     FV fell after fewer than 480 lines
0x05   LONG_FRAME      a line started after 480 lines
0x06   FRAME_TIMEOUT   FV rose and the frame did not end within FRAME_TIMEOUT of its assignment
0x07   NO_FRAME        FV did not rise within FRAME_TIMEOUT of the assignment
0x08   OVERFLOW        a line to be stored found its line FIFO without room
=====  ==============  ========================================================================

CONTROL holds the enables listed below.

====  ===================  =====  ================================================================
Bit   Name                 Reset  Effect
====  ===================  =====  ================================================================
0     ENGINE_ENABLE        1      lists are accepted; when clear every list entry gets FRAME_NA
1     PIXEL_ENABLE         1      live pixel lines are sent to the host
2     TRIGGER_ENABLE       1      the trigger runs at TRIGGER_PERIOD
3     SECONDARY_ENABLE     0      second descriptors, taken at each list header (section
                                  Second descriptors; no effect before the release 2 image)
7:4   CAMERA_ENABLE        0xF    a disabled camera's frames are not stored or sent
====  ===================  =====  ================================================================
