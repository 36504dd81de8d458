D stripe and sample pipes
=========================

The D datapath (``d_datapath``, clk_core) holds the 44-row integral stripe of a lane's D stage
in 29 DP16KD banks and runs two descriptor sample pipes on it. The D builder writes the stripe
through a row-staging writer, and the cell scheduler hands each pipe one 9 x 9 cell at a time.
A pipe computes one sample a cycle (section Algorithm in fixed point, Descriptor, steps 1 to 9)
and returns the cell's four values. Port A of every bank serves the writer and pipe 0, and
port B serves pipe 1, so only pipe 0 ever waits for a write.

The following table lists the modules of the unit.

=========================  ===============================================================
Module                     Function
=========================  ===============================================================
``d_datapath``             stripe and two pipes
``d_stripe``               29 banks, port A addressed by pipe 0 for reads and writes
``d_bank``                 one 1,012 x 13-bit bank in one DP16KD, registered outputs
``d_stripe_writer``        row staging in chunks, write lanes, bank writes, ``row_done``
``d_sample_pipe``          one pipe and its job credits
``d_job_setup``            job intake and first grid point, one multiplier
``d_sample_generator``     grid points of the 81 samples
``d_corner_map``           clamped corners to bank, row words and chunk flags
``d_bank_schedule``        bank conflicts, read phases, sample queue, bank addresses
``d_read_crossbar``        bank outputs to eight corner values
``d_cell_accumulator``     Haar, rotation, weights, cell sums, result queue
``d_multiplier``           one MULT18X18D with registers on both sides
``d_bank_address``         one bank's read address: row word choice and increment, one carry
                           chain
``d_carry_add``            adder with a forced first and an inverted second operand, one
                           carry chain
``d_step_add``             grid step adder with the step choice, one carry chain
``d_pkg``                  widths, weight table, residue arithmetic
=========================  ===============================================================

Ports
-----

The ports of ``d_datapath`` are listed below. Types are those of ``surf_pkg``. The parameter
``FRAME_LINES`` (default 480) sets the bottom clamp row ``FRAME_LINES - 1``.

==========================  ===  ==================  ==========================================
Port                        Dir  Type                Function
==========================  ===  ==================  ==========================================
``clk_core_i``              in                       core clock
``rst_core_n_i``            in                       core reset, asynchronous assertion
``write_i``                 in   ``stripe_write_t``  four integral values of one row
``write_valid_i``           in                       write group valid
``write_ready_o``           out                      write group taken
``row_done_valid_o``        out                      one-cycle pulse, a row is readable
``row_done_row_o``          out  ``row_t``           the row of the pulse
``job_i[1:0]``              in   ``cell_job_t``      cell job, one stream per pipe
``job_valid_i[1:0]``        in                       job valid
``job_ready_o[1:0]``        out                      job taken
``result_o[1:0]``           out  ``cell_result_t``   cell result, one stream per pipe
``result_valid_o[1:0]``     out                      result valid
``result_ready_i[1:0]``     in                       result taken
==========================  ===  ==================  ==========================================

Every stream follows the valid/ready rule of section Units and interfaces. Each pipe returns
exactly one result per job, in the order of its jobs, with the job's slot and cell index. The
two pipes are independent and their results are not ordered against each other. No ready
output depends combinationally on a valid input.

Stripe
------

Integral value ``S(x, y)`` is stored in bank ``(x + 3 y) mod 29`` at address
``(y mod 44) * 23 + x div 29`` (``stripe_bank`` and ``stripe_addr`` of ``surf_pkg``), which
uses 1,012 words of each bank. The eight corners of a Haar window of half size 1 to 3 fall in
eight different banks unless clamping folds corners together.

A bank keeps the low 13 bits of each value. A descriptor Haar window has half size 1 to 3, so
each of its four boxes of ``2h x h`` pixels sums to 0 .. 4,590, below 2^13. The box sums formed
modulo 2^13 and read as unsigned are therefore exact, and their 14-bit differences are the
responses, the same integers as the 18-bit sums of section Algorithm in fixed point. The upper
five bits of ``write_i.value`` are not stored. Each bank output passes through a fabric
register right behind the EBR, because the EBR clock-to-output delay leaves no room for logic
in that cycle.

Writes
------

A builder writes one row at a time. Within a row its groups arrive in increasing word order,
any subset of the 160 words (a column hull) may be written, and the row's last group carries
``last``. Words that a row does not write keep their old contents. A row begun before the
previous row's ``last`` is still stored correctly, but the unfinished row gets no
``row_done``.

The writer stages values per bank in two chunk buffers. A chunk is the 29 columns
``29 k .. 29 k + 28`` of one row, so it holds one value for every bank at one common address.
The four values of a group go to four consecutive banks modulo 29 over five write lanes. Bank
``b`` listens to lane ``b mod 5``, and banks 25 to 28 to lanes 0 to 3, so any four consecutive
banks listen to four different lanes and each bank's two chunk-buffer entries, 13 bits in LUT
RAM, load from one fixed lane. A chunk is written to all banks through port A in one cycle as
soon as a later group shows it complete (a group reaches a higher chunk, or ``last`` arrives).
A full row therefore takes port A for 23 cycles, and a column hull for one cycle per chunk it
touches. In each such cycle pipe 0 holds its read and loses one cycle, and pipe 1 is not
affected. The writer announces each chunk write and its address one cycle ahead, both from
registers, and in the write cycle the read stage of pipe 0 drives that address on port A of
every bank. The writer itself drives only the write enables and data of port A.

The write port takes one group a cycle. After a group with ``last`` the writer stores no
further group until the row's chunks are written. Its input pipeline absorbs most of that
pause, and a builder writing full rows back to back at one group a cycle spends 163 cycles a
row. ``write_ready_o`` is a register output.

``row_done_valid_o`` is high for exactly one cycle per row whose ``last`` group was accepted,
with the row in ``row_done_row_o``, in the cycle after the row's last chunk write. From the
next cycle on a job may read the row. Rows are reported in the order of their ``last``
groups. The timing is given in the table below, counting edges from the edge that accepts the
``last`` group (edge 0). An output valid at edge n is high in the cycle that ends with edge n.

==================================================  ===================
Event                                               Edge
==================================================  ===================
last chunk write, one chunk pending                 8
last chunk write, two chunks pending (full row)     9
``row_done_valid_o`` valid                          9 or 10
==================================================  ===================

These figures hold when the writer has no chunk writes queued from earlier groups. The stripe
keeps no row state: a row may be read only by jobs accepted after its ``row_done``, and
overwritten only when no accepted job still reads it. Port B must never read a word that
port A writes in the same cycle, which those two rules guarantee.

Sample pipes
------------

A job carries the keypoint position ``x16``, ``y16``, its scale code, the cosine and sine
``C`` and ``S`` of its angle (Q1.14) and the cell index ``4 jc + ic``. The pipe forms the
first grid point and the two grid steps with one multiplier in eight steps, then steps the
grid point of descriptor step 4 exactly with adders: samples run in rows of constant ``l``
from -4 to 4, ``k`` running from -4 to 4 within a row.

For each sample the pipe forms the eight corners of the Haar window of half size ``hd``
(descriptor step 5) and clamps them as section Algorithm in fixed point prescribes. A corner
left of column 0 or above row 0 is 0 and is not read, a corner right of column 639 reads
column 639, and a corner below row ``FRAME_LINES - 1`` reads that row. Corners clamped onto
the same word share one read. Two distinct words in one bank occur only where the bottom
corner row is clamped, with half size 2 or 3, and never three words. An enumeration of every
grid point whose window is clamped, for half sizes 1 to 3 and frame heights 45, 64 and 480,
confirms both. Such a sample is split: it reads in two cycles, the corners on the first word of each
bank in the first, and costs the pipe one extra cycle.

Samples wait in a 16-entry queue in front of the read stage. The generator sends a sample only
against a free entry, so the stages before the queue never stall. A split sample stays at the
head of the queue for both of its reads, and one bank decode serves both. The corners lie in
three columns ``L <= M <= R`` within six columns of each other once clamped (column ``L``
clamped to 0 on the left for this purpose), so ``M`` and ``R`` lie in the chunk of ``L`` or the
next one. The corner map therefore passes, besides the eight banks, the word of column ``L`` in
each of the rows ``T``, ``N`` and ``B`` and one flag each for ``M`` and ``R``. The read stage
gives each bank one of the three row words, plus one when the corner it reads lies in the next
chunk. A crossbar returns the eight corner values two cycles after the bank outputs are
registered. The pipe then forms the four box sums modulo 2^13, merges the two reads of a split
sample, takes ``dx`` and ``dy`` as 14-bit differences of the box sums, rotates the responses
(descriptor step 6, four multipliers), weights them and accumulates the four cell sums. The
cell weight ``G`` is folded into the sample weight, so each sample is multiplied by ``wd(k, l)
G`` (two multipliers) and the sums are ``G SA``, ``G SB``, ``G UA`` and ``G UB`` in 35 bits.
Since ``G > 0`` and every product is exact, ``V = (G sum + 2^16) >> 17`` is the value of
descriptor step 9. Each sum starts at 2^16, so ``V`` is bits 34 to 17 of the sum. A magnitude
is added as its ones' complement with a carry in. ``result_o.value[0..3]`` carry ``V`` of
``SA``, ``SB``, ``UA`` and ``UB``, 18-bit two's complement.

The timing of one job at an idle pipe without split samples or write cycles is given below,
counting edges from the edge that accepts the job (edge 0).

=================================================  ======
Event                                              Edge
=================================================  ======
first grid point ready (setup done)                12
first read address taken by the EBRs               25
last read address taken by the EBRs                105
``result_valid_o`` valid                           122
=================================================  ======

Throughput and stalls
---------------------

A pipe reads one sample a cycle. A cell takes 81 cycles, plus one cycle for each split
sample and, on pipe 0, one for each chunk write that meets a pending read. Consecutive jobs
stream without a gap when the next job is accepted at least 12 cycles before the current
job's last sample leaves the generator. ``job_ready_o`` rises again in the cycle after the
generator takes the previous job, when that job's first sample is formed, so a scheduler that
keeps ``job_valid_i`` high meets this condition.

Each pipe has a two-entry result queue. A job starts only while fewer than two jobs are in
the pipe or waiting in the queue, so ``result_ready_i`` low stalls the start of new jobs and
never the samples in flight. With ``result_ready_i`` held high this limit is never reached.

Inside a pipe only the read stage stalls, for the second read of a split sample and, on
pipe 0, for a chunk write. Pipe 0 learns of a chunk write one cycle ahead from the writer. Its
select stage then keeps its read phase for one more cycle, and its read stage drives the write
address instead of a read. Every stage after the read stage runs freely with a valid flag.

Reset
-----

``rst_core_n_i`` resets every control register: the write pipeline and its chunk buffers,
pending chunk writes, the job setup, the sample pipelines and queues, the job credits and the
result queues. Jobs in flight and staged values not yet written are dropped. The banks keep
their contents, which the scheduler treats as unknown. During reset ``write_ready_o``,
``job_ready_o``, ``result_valid_o`` and ``row_done_valid_o`` are low, and the ready outputs
stay low in the first cycle after the release, so no port takes a transfer before the second
edge after the release. The lane soft reset reaches the unit as this reset.

Resources and timing
--------------------

The figures below come from ``yosys`` with ``synth_ecp5 -nowidelut`` of each module alone and
of ``d_datapath`` (``read_slang`` of ``surf_pkg``, ``d_pkg``, the ``d_*`` modules and the
port-only device primitives), on the RTL of commit 3682cd6. The LUT column counts LUT4 plus two per
CCU2C and six per TRELLIS_DPR16X4 (four RAM LUTs and two write LUTs). A PFUMX or L6MUX21 sits
in the slice of the LUT4s it joins and takes no logic cell. The Before column is the same flow
on the RTL of 2026-12-21.

Three measures keep the pipes small, each bit-exact and with the same cycle behaviour:

* The read crossbar takes each corner's bank as a number. Per corner bit, an eight-bank group
  is four LUT4s, each choosing between two banks by bank bit 0 under the group enable, joined
  by a PFUMX on bit 1 and an L6MUX21 on bit 2; banks 24 to 28 take two LUT4s, a PFUMX and one
  LUT4 for bank 28. With the final OR of the four groups a bit costs 16 LUT4s, where the
  one-hot AND-OR took 19.
* Where a choice or an inversion feeds an adder, the LUT4 of the CCU2C half that adds the bit
  forms it, so it costs no logic cell of its own: the bank addresses of the read stage
  (``d_bank_address``: row word choice, write address and increment), the merge of a split
  sample and the four cell sums with their start value and magnitudes (``d_carry_add``), the
  next grid point and the first grid point's add or subtract (``d_step_add``). A CCU2C half
  adds ``F ^ cin`` and passes ``F ? cin : G``, where ``F`` is its LUT4 and ``G`` the LUT4 value
  at inputs C = D = 0. Each module chooses its inputs so that ``G`` is the carry generate term
  wherever ``F`` is 0.
* The read stage first chooses between the words of rows N and B for each bank, then between
  that and row T's word or the write address; the corner map's row word offsets ``23 m`` and
  its sums modulo 29 are formed by adders instead of tables; each write lane chooses among the
  group's four values with two LUT4s and a PFUMX.

=========================  =======  =======  ======  ======  =======  ======  =====
Module                     Before   LUT      LUT4    CCU2C   DPR16X4  FF      Mult
=========================  =======  =======  ======  ======  =======  ======  =====
``d_job_setup``            357      279      189     45      0        351     1
``d_sample_generator``     378      239      173     33      0        205     0
``d_corner_map``           875      694      292     201     0        533     0
``d_bank_schedule``        1,957    1,445    935     183     24       894     0
``d_read_crossbar``        1,977    1,713    1,713   0       0        668     0
``d_cell_accumulator``     1,023    772      344     214     0        1,427   6
``d_sample_pipe``          6,294    5,131    3,635   676     24       4,057   7
``d_stripe_writer``        1,545    1,461    1,339   61      0        1,869   0
``d_stripe``               1,539    1,456    1,334   61      0        2,623   0
``d_datapath``             14,099   11,688   8,574   1,413   48       10,735  14
=========================  =======  =======  ======  ======  =======  ======  =====

The crossbar holds 728 PFUMX and 312 L6MUX21 and the writer 65 PFUMX. Alone,
``d_bank_schedule`` and ``d_sample_pipe`` include the write address path of pipe 0, which pipe
1, with its write inputs tied to 0, does not have in ``d_datapath``. The read crossbar and the
bank addresses remain the largest parts of a pipe. ``d_datapath`` uses 29 DP16KD and 14
MULT18X18D, seven a pipe (one in the job setup, four for the rotation and two for the weights).
``python3 flow/unit_resources.py d_datapath`` (hierarchy kept) gives 11,762 logic cells,
5,144 a pipe and 1,473 for the writer; the same flow without ``-nowidelut`` gives 11,709, and
with ``-abc9`` added 11,762.

``python3 flow/ooc.py d_datapath --seeds 1 2`` (``nextpnr-ecp5 --85k --package CABGA381 --speed
8 --out-of-context --placer static --freq 146``) on the RTL of commit 3682cd6 placed 12,686
TRELLIS_COMB, 10,735 TRELLIS_FF and 48 TRELLIS_RAMW, where the RTL of 2026-12-21 placed 15,005,
11,877 and 48.

======  =========  ==========================================================================
Seed    Fmax       Worst path
======  =========  ==========================================================================
1       153.0 MHz  operand register of pipe 0's ``dx`` products, shared by two multipliers,
                   to the MULT18X18D of ``dx S`` (6.53 ns, 3.07 ns of it routing)
2       163.5 MHz  operand register of pipe 1's ``dx`` products to the MULT18X18D of ``dx C``
                   (6.12 ns, 2.65 ns of it routing)
======  =========  ==========================================================================

Out of context the placer is free to spread the banks, while the full chip places each D
stripe on its own EBR row. The out-of-context figures therefore say nothing about the
routing from that row to the pipes.

Queues and delay lines in LUT RAM
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Five stores keep their data in LUT RAM (TRELLIS_DPR16X4, written at the clock edge, read
without a clock), each read in the same cycle as the registers and multiplexer it replaces, so
every output keeps its value and cycle:

* each accumulator's job queue and result queue, two entries at a one-bit place;
* each accumulator's job name and sample bounds from the merge stage to the magnitude stage,
  a delay line of eight places whose place read is one ahead of the place written; the
  three rotation-product cycles carry the weight table's 6-bit index, and the table is read at
  their end;
* the writer's two-entry group queue except the fields that steer the chunk buffers (``used``,
  ``open``, ``complete``, ``last``, first bank), which stay in the head and tail registers;
* each bank's two chunk-buffer entries.

The figures of commit 442c7b0 (before it: 57ece34), with the flows above (LUT: LUT4 plus two
per CCU2C and six per TRELLIS_DPR16X4; the Before columns are 57ece34):

=========================  =======  =======  ======  =======  =======  ======
Module                     Before   LUT      LUT4    DPR16X4  Before   FF
                           LUT                                FF
=========================  =======  =======  ======  =======  =======  ======
``d_cell_accumulator``     772      864      214     37       1,427    1,045
``d_sample_pipe``          5,131    5,214    3,496   61       4,057    3,675
``d_stripe_writer``        1,461    1,823    795     151      1,869    839
``d_stripe``               1,456    1,824    796     151      2,623    1,593
``d_datapath``             11,688   12,226   7,762   273      10,735   8,941
=========================  =======  =======  ======  =======  =======  ======

``python3 flow/ooc.py d_datapath --seeds 1 2 3`` placed 13,224 TRELLIS_COMB, 8,941 TRELLIS_FF
and 273 TRELLIS_RAMW (57ece34: 12,686, 10,735 and 48) and reached 161.9, 158.2 and 148.6 MHz
on seeds 1 to 3 (57ece34: 153.0, 163.5 and 153.7 MHz). The worst path of seeds 2 and 3 runs
from the writer's drain buffer register through the head load to the registered write-lane
choice (6.32 and 6.73 ns, 4.85 and 5.25 ns of it routing), logic the change leaves as it was.
