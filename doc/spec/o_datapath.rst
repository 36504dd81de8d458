O stripe and orientation engine
===============================

``o_datapath`` holds the O stripe of a lane and its orientation engine, both on clk_core. The
stripe builder writes integral values into 29 block RAM banks. The engine reads the eight
corners of one Haar sample in three cycles, one corner row a cycle, 109 samples a keypoint, and
returns the dominant angle of the keypoint, the angle of its best separate window and two flags
(section Algorithm in fixed point, Orientation). The scheduler decides which rows the stripe
holds and when a job may read them.

Ports
-----

The parameter ``FRAME_LINES`` (1 to 480, default 480) sets the last frame row
``FRAME_LINES - 1``, at which corner rows are clamped. The ports are listed below.

======================  ===  ===================  =============================================
Port                    Dir  Type                 Meaning
======================  ===  ===================  =============================================
``clk_core_i``          in   logic                core clock
``rst_core_n_i``        in   logic                core reset, asynchronously asserted
``write_i``             in   ``stripe_write_t``   four integral values of one row
``write_valid_i``       in   logic                ``write_i`` is valid
``write_ready_o``       out  logic                the group is taken in this cycle if valid
``row_done_valid_o``    out  logic                one-cycle pulse: a row is in the banks
``row_done_row_o``      out  ``row_t``            the row, valid with the pulse
``job_i``               in   ``orient_job_t``     keypoint to orient
``job_valid_i``         in   logic                ``job_i`` is valid
``job_ready_o``         out  logic                the job is taken in this cycle if valid
``result_o``            out  ``orient_result_t``  result of the oldest job not yet taken
``result_valid_o``      out  logic                ``result_o`` is valid
``result_ready_i``      in   logic                the result is taken in this cycle if valid
======================  ===  ===================  =============================================

All three streams follow the valid and ready rules of section Units and interfaces. No ready
output depends on a valid input.

Stripe
------

Integral value ``S(x, y)`` is stored in bank ``x mod 29`` at address
``(y mod 44) * 23 + x div 29``, in 29 DP16KD of 1,024 x 18 bits. The address is that of
``stripe_addr`` of ``surf_pkg``. The bank leaves out the row term of ``stripe_bank``, because
the engine reads one row at a time. Port A of every bank takes the builder's writes and port B
the engine's reads. Each value is stored modulo 2^16, its top two bits written as 0, since the
engine reads no more (section Engine).

A group holds columns ``4 word`` to ``4 word + 3`` of one row. These fall in four consecutive
banks (mod 29), so every group is written in one cycle, and ``write_ready_o`` is high in every
cycle except during reset and in the cycle after it. A builder may write any subset of the
words of a row, in any order, and sets ``last`` on the final group it writes for that row. A
group accepted in cycle ``t`` is in the banks at the end of cycle ``t + 9``. If it carries
``last``, ``row_done_valid_o`` is high in cycle ``t + 10`` with its row, and a job accepted in
that cycle or later reads the row. The pulses follow the order of the ``last`` groups. The unit
keeps no row state and does not check ``word < 160`` or ``row < FRAME_LINES``.

The engine reads a sample in three beats, one corner row a beat: row ``T`` with columns ``L``,
``M`` and ``R``, row ``N`` with ``L`` and ``R``, and row ``B`` with ``L``, ``M`` and ``R``.
Corners are clamped as section Algorithm in fixed point, Integral image states, with the bottom
row at ``FRAME_LINES - 1``. A corner left of column 0 or above row 0 reads 0 and addresses no
bank. After clamping, the columns of a beat lie within 12 of the leftmost one, the reference
column ``L`` clamped into the frame, so they are one word or lie in distinct banks, and a beat
never meets a bank conflict. Every bank takes the same word address, that of the reference
column in the beat's row, plus one for the banks below the reference column's bank, which hold
the columns of the next 29. Such a column is at most 12 past the reference column, so only
banks 0 to 11 ever read the next word; the others always take the reference word. Three read
lanes take the words through a 3 x (29:1) read crossbar. The sampler gives each lane its bank
number and a flag that it reads at all; these follow the beat through the address stages and
are decoded into a one-hot select of each lane in the cycle that registers the 29 bank words
once, and in the next cycle each lane takes the AND-OR of the 29 words with its select.
Corners clamped onto one word are read once and given to both lanes.

On the write side a group's four values reach banks ``first`` to ``first + 3`` (mod 29), so
only banks 0 to 2 can take a value of the next 29 columns and need the next word address;
every other bank takes the group's word address.

Engine
------

Each job passes through the stages below in order. Every stage works on one keypoint at a
time, and successive keypoints occupy different stages at once, so the sampler sets the rate.

==============  ====================================================  ====================
Stage           Work                                                  Cycles a keypoint
==============  ====================================================  ====================
Setup           ``ho`` and the grid numerators of ``i = -5, -3`` and  4 from acceptance
                ``j = -5``, in the job slot
Sampling        109 samples in rows ``j = -5..5``, three beats a      327
                sample, corner clamps and bank words, Haar
                responses, weights, ``atan2q`` of every sample,
                bin accumulation
Window sums     83 bin reads, 72 window sums, lengths ``m[k]``,       90
                ``k1``, window sums to the window buffer
Second window   74 reads of the window buffer, lengths again, local   83
                maxima, ``k2`` and the 80 % test
Angles          ``atan2q`` of the window sums of ``k1`` and ``k2``,   at most 92
                two cycles a rotation
==============  ====================================================  ====================

The sampler steps one sample every three cycles on a phase that runs freely from reset, so
samples reach every later stage a multiple of three cycles apart, and a keypoint starts only
on that phase. In the three cycles of a sample the clamped corner column and corner row of
each offset ``-ho``, 0 and ``+ho`` pass one divide pipeline (division by 29 and by 44 as
products ``(c 565) >> 14`` and ``(r 373) >> 14``, exact for 10-bit and 9-bit operands, with the
multiples ``29 q``, ``44 q`` and the row base ``23 (r mod 44)``, each product one registered
MULT18X18D), which yields the banks of the three lanes and the word base of each row.
The stripe's write pipeline divides the group's first column and its row the same way.

Every orientation box sum is below 2^15 (section Algorithm in fixed point, Orientation, step 4
gives ``|dx|, |dy| <= 18,360``), so the responses ``dx`` and ``dy`` lie in 16-bit two's
complement, and the engine forms them modulo 2^16 from the low 16 bits of the corners. With
``f = 2 M - L - R`` and ``g = R - L`` of a row, ``dx = f(T) - f(B)`` and
``dy = g(T) - 2 g(N) + g(B)``. This is the exact result of section Algorithm in fixed point,
Integral image, which forms the responses modulo 2^18, because both fit 16 bits.

``atan2q`` of the weighted responses runs in three front stages, a ring of five rotation
stages and an output register. The front stages take the half-plane by negating ``x`` and
``y`` when ``x < 0``, and normalize with two multipliers, ``X = x 2^(17 - n)`` shifted left by
7, which is ``x << (24 - n)`` because ``|px|, |py| < 2^17`` for any 16-bit response. Each
vector then passes the ring three times, stage ``k`` applying rotation ``k + 5 p`` on pass
``p``, rotations 0 to 14, with the arithmetic, widths and table of section Algorithm in fixed
point, Fixed-point arctangent. Rotation 15 adds the table's 0 to ``z`` and changes only ``X``
and ``Y``, which the result does not use, so it is left out and the output register takes its
cycle. A vector returns to the ring's first stage five and ten cycles after it entered; since
samples are a multiple of three cycles apart and 5 and 10 differ modulo 3, a return never meets
a new sample or another vector's return. Each stage registers, besides ``X`` and ``Y``, their
shifted values for the next stage once for each pass with that pass's shift; only the copy of
the vector's next pass takes the value and the others are held at 0 by a synchronous reset, so
the next stage takes its shifted operand as an OR of the copies. Since every vector takes the
same number of cycles, the responses and flags that go with a sample bypass the ring in a
16-entry distributed RAM and an output register. The RAM is written and read at one pointer
that counts every cycle and has no reset, so it delays the flags in every cycle, through a reset
as well, as a delay line of flip-flops would.

The 72 bin pairs of a keypoint live in one of two banks of distributed RAM, so the window sums
of one keypoint overlap the sampling of the next. A bin is read and its new sum written back in
the next cycle, three cycles at least before the next sample reads. Each bank has its own
operand registers for the sum, held at 0 unless the sample goes to that bank, so a bank's sum is
0 whenever it is being cleared, which is the value the clearing writes. The window stage clears
each bin on its last read and releases the bank before its last read, early enough that the
first sample of the keypoint after next, at least 43 cycles behind the sampler's start, finds
it clear. The second window stage reads the stored window sums in the order 71, 0..71, 0, so
that every ``k`` is seen with both neighbours.

The result fields are defined below.

==================  ==========================================================================
Field               Value
==================  ==========================================================================
``index``           ``index`` of the job
``angle``           ``atan2q(WY[k1], WX[k1])``, 0 when ``zero_vector``
``angle_second``    ``atan2q(WY[k2], WX[k2])`` when a local maximum at 12 bins or more from
                    ``k1`` exists, else 0
``second_valid``    such a ``k2`` exists and ``25 m[k2] >= 16 m[k1] > 0``
``zero_vector``     ``m[k1] = 0``
==================  ==========================================================================

Timing and ordering
-------------------

Results leave in job order, one for every accepted job. With the engine idle, the result of a
job accepted in cycle ``t`` is valid from cycle ``t + L`` with

``L = 551 + P + A1 + A2``,

where ``P`` (0 to 2) is the wait for the sampler's phase, ``A1`` is 0 for a zero vector and
``36 + n1`` otherwise, and ``A2`` is ``36 + n2`` when a ``k2`` exists and 0 otherwise. ``n1``
and ``n2`` count the normalization steps of the two angles: starting from ``|x| | |y|`` of the
window sums, a step shifts left by 8 while the value is below 2^16 and by 1 otherwise, until
bit 23 is set, so ``n`` lies in 0..9. ``L`` therefore lies between 551 and 643 cycles. The
unit testbench (``tb/o_datapath/run.sh``, seed 1) checks the formula on every idle job and
measures 551 to 640 cycles for them, and 327.000 cycles a keypoint with jobs waiting in each of
its timed groups. The first job after a reset also waits for the 72-cycle clearing of the bins. The timing figures are listed below.

=====================================================  =======================================
Figure                                                 Value
=====================================================  =======================================
Group accepted to ``row_done_valid_o``                 10 cycles
Job accepted to the start of its sampling, idle        5 to 7 cycles
Sampler time a keypoint                                327 cycles
Gap between keypoints with jobs waiting                none
Job accepted to ``result_valid_o``, idle               ``L``, 551 to 643 cycles
Jobs accepted and not yet taken as results             at most 8
=====================================================  =======================================

``job_ready_o`` is high when the job slot is empty and fewer than 8 jobs are in flight. The slot
empties when its keypoint starts sampling, so one job waits in the slot while another samples,
and the next keypoint starts in the cycle after the last sample of the previous one when its job
was accepted at least 4 cycles before that sample's last cycle. Results wait in an 8-entry
FIFO. Since no more than 8 jobs are ever in flight, no stage waits for ``result_ready_i``; a
low ``result_ready_i`` only closes ``job_ready_o`` once 8 jobs are waiting or being computed.
``write_ready_o`` never depends on the engine.

A job reads the clamped rows from ``v - 1 - ho`` of its first sample row to ``v - 1 + ho`` of
its last, at most 41 rows. The scheduler issues a job only after ``row_done`` of the last of
them, and lets the builder overwrite one of them only after the job's result has been taken.
The unit checks neither rule. A job that breaks one reads wrong values but completes in its
normal time.

Reset
-----

``rst_core_n_i`` clears the job slot, the sampler and its phase, every pipeline stage, the bin
bank states, the job credit, the result FIFO and the write pipeline. Jobs in flight are dropped
without a result, and groups accepted in the last nine cycles before the reset may not reach the
banks. The banks and the window buffer keep their contents, but the scheduler must treat every
row as unwritten after a reset. After the release both bin banks are cleared in 72 cycles; the
value written is 0 provided ``rst_core_n_i`` is low over at least one clock edge, as the
reset synchronizer of clk_core ensures (three edges). Jobs
are taken during that time, and sampling starts after it.

``write_ready_o`` and ``job_ready_o`` are low during reset and in the first cycle after its
release, and ``result_valid_o`` and ``row_done_valid_o`` are low during reset, so no port takes
or offers a transfer while the unit is in reset. A reset of clk_core alone has no other effect
on the unit.

Special cases
-------------

The unit expects valid keypoints (``x16 < 10240``, ``y16 < 16 FRAME_LINES``,
``76 <= sc <= 180``). Other values give an undefined angle, but the job completes in its normal
time. A window without gradient gives ``zero_vector`` with both angles 0. A keypoint whose
window reaches past an edge of the frame is oriented from the clamped corners like any other.

Resources and timing
--------------------

The figures below are from yosys ``synth_ecp5 -nowidelut`` and from nextpnr-ecp5 0.11.1 out of
context at 146 MHz with ``--placer static``, with the options of
``python3 flow/ooc.py o_datapath --seeds 1 2 3`` (and seeds 4 to 9 the same way), run on
442c7b0, which changed the read crossbar, the arctangent's tag delay and the stripe's write
values as described above.

=========================  ==========================================
Resource or figure         Value
=========================  ==========================================
LUT4                       3,936
CCU2C                      813
TRELLIS_DPR16X4            169
LUT equivalents            6,576 (LUT4 + 2 CCU2C + 6 DPR16X4)
TRELLIS_COMB (nextpnr)     6,960 (8 % of the device)
TRELLIS_FF                 6,250
DP16KD                     31
MULT18X18D                 22
Fmax, seeds 1 to 3         158.9, 142.9 and 156.1 MHz
Fmax, seeds 4 to 9         161.9, 150.0, 151.8, 155.4, 161.8, 159.6 MHz
=========================  ==========================================

The block RAMs are the 29 stripe banks and two for the window buffer. The distributed RAM holds
the bin banks, the window delay line, the tag delay of the sample arctangent and the stripe's
write values from stage 1 to stage 7, the last two written and read at free-running pointers
without a reset. The multipliers form the weighted responses ``px`` and ``py``, the normalized
``X`` and ``Y`` of the sample arctangent, the lengths of the window and second window stages,
the divide products of the sampler and of the stripe's write pipeline (five each), and the
rotation shifts of the angle stage's arctangent (four). Some selections are made by flip-flops
held at 0 through their synchronous reset and joined by an OR (the ring's shifted operands, the
bin sums), which trades logic cells for flip-flops; the read crossbar is an AND-OR in logic
cells after one register of each bank word.

Seed 2 misses 146 MHz: its worst path runs from ``scale_q`` of the angles' arctangent
(``orient_atan2_serial``) through its MULT18X18D to ``x_high_q`` (7.00 ns, 3.07 ns in the
multiplier and 3.54 ns of routing to and from it). The worst paths of the other seeds end in the
sample arctangent's first ring stage (seeds 4 to 7 and 9, 6.18 to 6.67 ns) or its normalizing
multiplier (seed 8, 6.18 ns), in the weighted-response multiplier of ``orient_haar`` (seed 3,
6.41 ns) and in the bin RAM's write from the window stage's read (seed 1, 6.29 ns); none runs
through the changed registers. 57ece34 before the change gave 158.8, 154.1, 162.2, 161.0, 155.5,
166.0, 158.2, 162.2 and 156.0 MHz on seeds 1 to 9 (8,475 flip-flops, 3,419 LUT4), all of them
above 146 MHz.

The parts of the engine, from ``python3 flow/unit_resources.py o_datapath`` (hierarchical
synthesis) on the same tree, are listed below in LUT equivalents and flip-flops.

======================  ==========  ===========
Module                  LUT equiv.  Flip-flops
======================  ==========  ===========
``o_stripe``            464         589
``orient_sequencer``    461         573
``orient_haar``         1,349       1,165
``atan2_cordic``        944         1,208
``orient_bins``         1,392       332
``orient_window``       586         533
``orient_peak``         645         1,016
``orient_finish``       674         339
======================  ==========  ===========
