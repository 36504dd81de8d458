##############################################################
SURF orientation and descriptor engine: specification
##############################################################

.. sectnum::

The engine computes, for up to 800 keypoints of each of four 640 x 480 cameras at 60 frames a
second, the dominant SURF orientation and a 64-byte descriptor, on an LFE5U-85F, speed grade 8,
in the CABGA381 package. Each camera frame is stored in a six-frame ring in SDRAM and streamed
to the host over a 32-bit synchronous FIFO bridge. The host's detector returns a keypoint list
for each frame, and the engine returns one 80-byte record for every entry, the last one within
14 ms of the end of the list.

Two lanes do the work. A lane reads a stored frame twice: its O stage builds a 44-row integral
stripe and orients every keypoint, and its D stage builds a second stripe in 29 banks from which
two sample pipes read nine integral corners a cycle each, accumulate the 16 cells of each
descriptor, and hand them to the normalizer. Release 1 is the complete product. Release 2 adds
a second descriptor for keypoints whose second-best orientation window reaches 80 % of the peak,
at most 80 per camera and frame, within the same latency and pins.

.. include:: spec/units.rst
.. include:: spec/formats.rst
.. include:: spec/registers.rst
.. include:: spec/algorithm.rst
.. include:: spec/second_descriptors.rst
.. include:: spec/clocks.rst
.. include:: spec/lane.rst
.. include:: spec/o_datapath.rst
.. include:: spec/d_datapath.rst
.. include:: spec/ring.rst
.. include:: spec/memory.rst
.. include:: spec/host_link.rst
.. include:: spec/i2c.rst
.. include:: spec/budgets.rst
.. include:: spec/floorplan.rst
.. include:: spec/handoff.rst
