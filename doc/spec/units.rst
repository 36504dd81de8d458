Units and interfaces
====================

The engine is built from the units below. Inside a clock domain units talk through
valid/ready streams of the packed types of ``surf_pkg``: a word moves on a clock edge where
both valid and ready are high, valid never waits for ready, and a held word does not change
until it moves. Every transfer between clock domains passes through ``cdc_fifo``,
``cdc_handshake``, ``cdc_pulse`` or ``cdc_sync_bits``.

Unit list
---------

The following table names each unit's module and clock.

=====================================  =====================  =====================================
Unit                                   Module                 Clock
=====================================  =====================  =====================================
Pins, PLLs, reset synchronizers        ``surf_top``           all
Clock and reset generation             ``clock_reset``        all
Camera capture (4)                     ``camera_capture``     clk_pix0..3
Frame writer (4)                       ``frame_writer``       clk_sdr
SDRAM controller and port arbiter      ``sdram_ctrl``,        clk_sdr, clk_sdr_rd
                                       ``sdram_arbiter``,
                                       ``sdram_phy``
Trigger and camera watchdogs           ``camera_monitor``     clk_core
Ring manager                           ``ring_manager``       clk_core
Host link: bus, framing, registers,    ``ft_phy``,            clk_ft, clk_core
list parser and buffers, dispatcher    ``host_rx``,
                                       ``host_tx``,
                                       ``reg_file``,
                                       ``list_parser``,
                                       ``list_buffers``,
                                       ``dispatcher``
Sensor I2C master                      ``i2c_master``,        clk_core
                                       ``i2c_glitch_filter``
Lane (2)                               ``surf_lane``          clk_core
Stripe builder (2 a lane)              ``stripe_builder``     clk_core
O stripe and orientation engine        ``o_datapath``         clk_core
D stripe and two sample pipes          ``d_datapath``         clk_core
Cell scheduler and keypoint store      ``cell_scheduler``     clk_core
Partial store                          ``partial_store``      clk_core
Normalizer and packer                  ``normalizer``         clk_core
=====================================  =====================  =====================================

Streams inside a lane
---------------------

The streams inside a lane are listed below with their ``surf_pkg`` types.

=========================  ====================  ==============================================
From, to                   Type                  Meaning
=========================  ====================  ==============================================
builder, stripe            ``stripe_write_t``    four integral values of one row, columns
                                                 ``4 word .. 4 word + 3``
scheduler, O datapath      ``orient_job_t``      one keypoint to orient
O datapath, scheduler      ``orient_result_t``   angle, second angle, flags
scheduler, D datapath      ``cell_job_t``        one 9 x 9 cell of one keypoint, two streams
D datapath, partial store  ``cell_result_t``     the cell's four 18-bit values, two streams
normalizer, host link      ``stream_word_t``     complete RECORD and LIST_DONE packets
builder, SDRAM             ``fetch_request_t``   words of one line of one ring slot
SDRAM, builder             ``fetch_data_t``      the words, in request order
=========================  ====================  ==============================================

Each datapath pulses ``row_done`` with the row number once every value of a row whose last group
it accepted is in its banks. A stripe row may only be read by jobs issued after its
``row_done``, and may only be overwritten once no issued job still reads it. The scheduler enforces both rules, since
the stripes keep no row state. A job's rows are free again when its result has been accepted.

A lane reads its list buffer by address (buffer, entry) and gets the ``list_entry_t``
``LIST_READ_LATENCY`` (4) clk_core cycles later, through a register at each end. Records leave the lane as complete host-link packets, so the host link
only arbitrates whole packets.
