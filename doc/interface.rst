=============================
Kingcup-OBMC interface
=============================

Kingcup-OBMC scores candidate motion vectors for an AV1 encoder. Each
candidate's 10-bit prediction is blended with the above and left neighbours'
predictions over the overlap region, subtracted from the source, transformed
by 8x8 Hadamard transforms and summed (SATD). A rate term is added, and the
block reports one result per candidate with a flag that marks the running
best candidate of its block. This document gives everything that is seen at
the block's ports and registers. All numbers that a testbench needs are given
here once.

1 Ports
=======

All ports are single-ended and active high unless their name ends in ``_n``.
Every valid/ready pair follows the AXI handshake rule: a transfer takes place
at a rising edge of the interface's clock where both valid and ready are 1. A
sender must not wait for ready before asserting valid, and must hold valid and
its data stable until the transfer. Every ready and valid output of the block
comes straight from a register.

The ports are listed below by interface.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 10 8 47

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     - --
     - SW
     - Functional clock, 1.0625 GHz (941 ps)
   * - ``cfg_clk_en``
     - in
     - 1
     - core_clk
     - W
     - Divider phase for ``cfg_clk`` (section 7)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - W
     - Core reset, active low (section 8)
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - W
     - Configuration reset, active low (section 8)
   * - ``cand_valid``
     - in
     - 1
     - core_clk
     - N
     - Candidate beat valid
   * - ``cand_ready``
     - out
     - 1
     - core_clk
     - N
     - Candidate beat ready
   * - ``cand_pred``
     - in
     - 320
     - core_clk
     - N
     - Candidate prediction, lane l in bits [10l+9:10l]
   * - ``cand_src``
     - in
     - 320
     - core_clk
     - N
     - Source pixels, lane l in bits [10l+9:10l]
   * - ``cand_index``
     - in
     - 7
     - core_clk
     - N
     - Candidate index, sampled on the candidate's first beat
   * - ``cand_rate``
     - in
     - 16
     - core_clk
     - N
     - Rate estimate, sampled on the candidate's first beat
   * - ``cand_block_end``
     - in
     - 1
     - core_clk
     - N
     - 1 on the last beat of the block's last candidate
   * - ``nbr_valid``
     - in
     - 1
     - core_clk
     - S
     - Neighbour beat valid
   * - ``nbr_ready``
     - out
     - 1
     - core_clk
     - S
     - Neighbour beat ready
   * - ``nbr_motion``
     - in
     - 1
     - core_clk
     - S
     - 1 for a motion beat, 0 for a prediction word
   * - ``nbr_data``
     - in
     - 512
     - core_clk
     - S
     - Motion beat or prediction word (section 3)
   * - ``res_valid``
     - out
     - 1
     - core_clk
     - E
     - Result valid
   * - ``res_ready``
     - in
     - 1
     - core_clk
     - E
     - Result ready
   * - ``res_data``
     - out
     - 64
     - core_clk
     - E
     - Result word (section 4)
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - cfg_clk
     - E
     - AXI4-Lite write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - cfg_clk
     - E
     - AXI4-Lite write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - out, in, out
     - 1, 1, 2
     - cfg_clk
     - E
     - AXI4-Lite write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``
     - in, out, in
     - 1, 1, 12
     - cfg_clk
     - E
     - AXI4-Lite read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - cfg_clk
     - E
     - AXI4-Lite read data
   * - ``scan_en``
     - in
     - 1
     - core_clk
     - W
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 25
     - core_clk
     - W
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 25
     - core_clk
     - W
     - Scan chain outputs

The AXI4-Lite signals are timed on ``cfg_clk``, which is ``core_clk``
divided by two inside the block. The master must run on a clock of the same
phase (section 7).

2 Blocks, candidates and beats
==============================

A block is a square of 8x8, 16x16 or 32x32 pixels. Its width and height are
``bw = bh = 8 << size`` for the size code ``size`` of its header. A candidate
of a block is one motion vector's prediction of the whole block. Candidate
beats carry 32 pixels each in raster order, so a candidate has
``bw * bh / 32`` beats (2, 8 or 32).

Lane l (0 to 31) of beat b of a candidate holds the pixel at column ``x`` and
row ``y`` given below.

.. list-table::
   :header-rows: 1

   * - Block
     - Rows per beat
     - x
     - y
   * - 32x32
     - 1
     - ``l``
     - ``b``
   * - 16x16
     - 2
     - ``l mod 16``
     - ``2b + l / 16``
   * - 8x8
     - 4
     - ``l mod 8``
     - ``4b + l / 8``

2.1 Candidate port
------------------

Candidates arrive in the order of their blocks' headers on the neighbour port
(section 3), and a block's candidates arrive one after another with their
beats in order. Gaps between beats are allowed anywhere. ``cand_index`` and
``cand_rate`` are sampled on a candidate's first beat and ignored on its other
beats. The header's candidate count fixes where a block ends.
``cand_block_end`` must be 1 on the last beat of the block's last candidate
and 0 on every other beat. It is only checked, and a beat on which it
disagrees with the header sets ``STATUS.BLOCK_END`` (section 6). The block
still ends where its header says.

``cand_ready`` is 0 in each of the cases below, and 1 otherwise.

- The core reset is asserted, or was released less than three cycles ago.
- No block is current. A block becomes current once the previous block has
  ended, its header has been sequenced and all its prediction words are
  stored. Sequencing ends no earlier than the 11th edge (8x8) or the 17th
  edge (16x16) after the edge that accepts the block's above beat, and a
  32x32 block's words always take longer. In release 2.0 each motion store
  entry that a later block writes before the block's sequencer walk has read
  its entries adds one cycle. In the derivative the walks' reads go first, so
  a block's entries wait while the previous block's walk reads, and its
  sequencing ends no earlier than the 7th edge (8x8) or the 13th edge
  (16x16) after the previous block's, or the 6th or the 12th if its above
  beat was accepted 7 or 9 edges or more before the previous block's
  sequencing ended. A walk starts only while fewer plans and walks are in progress than
  the plan queue holds (two in release 2.0, four in the derivative), and
  after a walk that waited for room the next one can end sooner.
- The first beat of a block whose size differs from the previous block's
  size is waiting. That beat is accepted no earlier than 8 cycles after the
  previous block's last beat, so that the transpose array is read out before
  lines of a different pattern are written.
- Sixteen candidates are in flight, counted from a candidate's first accepted
  beat to the transfer of its result.

2.2 Throughput and latency
--------------------------

The block accepts one candidate beat in every cycle, which is 32 pixels per
cycle. Back-to-back 16x16 candidates therefore take 8 cycles each. The rate
holds from a block's last beat to the next block's first beat when, at the
edge that accepts the last beat, the next block's last prediction word was
written at least one edge earlier and its header has been sequenced, and no
other case of section 2.1 holds. Otherwise ``cand_ready`` is 0 between
blocks while a case of section 2.1 holds.

With both senders offering a beat in every cycle that their rules allow and
``res_ready`` at 1, release 2.0 keeps the rate over blocks of one size with
two or more candidates of 16x16 or 32x32 and with four or more of 8x8. Among
8x8 blocks of four or more candidates, a block of three still keeps the rate
into the next block, but the block after one of one or two candidates keeps
it only with seven or more, and the block after one of three only with six
or more. Back-to-back 8x8 blocks of two or three candidates lose cycles
between blocks. The derivative's rule is given in section 9.

A candidate's result is transferred no more than 24 cycles after the edge
that accepts its last beat, counting that edge as cycle 0, provided
``res_ready`` has been 1 in every cycle from 40 cycles before that beat up
to the transfer. The implementation takes 23 cycles.

3 Neighbour port
================

The neighbour port carries two kinds of 512-bit beats, told apart by
``nbr_motion``. Each block is described by two motion beats, the above beat
and then the left beat, followed on the same port by its prediction words.

3.1 Order
---------

Motion beats pair up in order of arrival: the first of a pair is the above
beat and the second the left beat. Prediction words belong to the oldest
block whose motion beats have both been accepted and whose words are not yet
complete. A block has ``bw * bh / 32`` prediction words, one for each beat of
a candidate, sent in beat order. Motion beats of later blocks may be
interleaved with any block's words.

The sender must keep to two rules.

1. A block's two motion beats are sent before its first prediction word. A
   word that arrives while no block is waiting for words is dropped and sets
   ``STATUS.ORPHAN_WORD``.
2. At most 16 blocks may have their motion beats accepted while their
   prediction words are not all accepted. The sender withholds the motion of
   a 17th block until all words of the oldest such block have been accepted.

Under these rules the port never deadlocks. ``nbr_ready`` is 0 while the core
reset is asserted, for three cycles after it is released, and while the
port's one-beat holding register holds a beat that cannot leave it at the
next edge, and 1 otherwise. A word waits there until its block's buffer slot
is free, and a motion beat until the motion store can take it. Because of
rule 2, a motion beat never waits on prediction words, so a full motion
queue never blocks a word.

3.2 Motion beat
---------------

Each motion beat holds eight 34-bit edge entries, one for each 4-pixel unit
of the edge, unit 0 at the block's top-left corner. Entry ``u`` is in bits
``[34u+33:34u]``. Only the first ``bw / 4`` entries of each edge are used.

.. list-table:: Edge entry
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [13:0]
     - ``mv_col``
     - Horizontal motion vector component, two's complement
   * - [27:14]
     - ``mv_row``
     - Vertical motion vector component, two's complement
   * - [30:28]
     - ``ref_frame``
     - Reference frame of the neighbour
   * - [31]
     - ``inter``
     - 1 if the neighbour is inter predicted
   * - [33:32]
     - ``nb_size``
     - Size of the neighbouring block along the edge: 0 for 8 pixels or less,
       1 for 16, 2 for 32, 3 for 64 or more

``nb_size`` is the neighbour's width in an above entry and its height in a
left entry. The vector and reference fields are stored with the entry for
the prediction fetch unit's use and do not affect the result.

The above beat also carries the block header in the bits listed below. The
same bits of the left beat are ignored. Bits [511:305] of both beats are
reserved and ignored.

.. list-table:: Block header
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [295:272]
     - ``tag``
     - Block tag, returned in every result of the block
   * - [297:296]
     - ``size``
     - 0 for 8x8, 1 for 16x16, 2 for 32x32; 3 is reserved
   * - [304:298]
     - ``count_m1``
     - Number of candidates minus one (1 to 128 candidates)

A header with size code 3 sets ``STATUS.SIZE`` and the block is then handled
as 32x32.

3.3 Prediction word
-------------------

Word ``b`` of a block carries the neighbour predictions of candidate beat
``b``: the above neighbour's prediction of all 32 pixels of the beat, and the
left neighbour's prediction of the 16 pixels in the left half of the block's
width. The word is cut into eight 64-bit groups. Group ``m`` is in bits
``[64m+63:64m]`` and is laid out as below.

.. list-table:: Group m of a prediction word
   :header-rows: 1

   * - Group bits
     - Content
   * - [10i+9:10i], i = 0 to 3
     - Above prediction of lane ``4m + i``
   * - [49:40]
     - Left prediction ``2m``
   * - [59:50]
     - Left prediction ``2m + 1``
   * - [63:60]
     - Reserved

Left prediction ``k`` (0 to 15) belongs to the pixel of the beat given below.

.. list-table::
   :header-rows: 1

   * - Block
     - Pixel of left prediction k
     - Lane
   * - 32x32
     - x = k of the beat's row
     - ``k``
   * - 16x16
     - x = ``k mod 8`` of the beat's row ``k / 8``
     - ``k`` for k < 8, ``k + 8`` otherwise
   * - 8x8
     - x = ``k mod 4`` of the beat's row ``k / 4``
     - ``8 * (k / 4) + k mod 4``

Predictions of pixels outside the overlap region are ignored.

3.4 Buffering
-------------

The prediction buffer holds two blocks. A block's words are written into
the slot freed by the block two before it. A slot is freed once the last
beat of that block's last candidate has read its word, so a word is never
written into the slot that is being read. The motion store holds the edge
entries of 16 blocks. Motion writes take priority on its single port, and
the sequencer reads a block's entries only after both of its beats are
written, so a read and a write never meet on one entry.

4 Result port
=============

The block sends one result for each candidate, in candidate order.

.. list-table:: Result word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [31:0]
     - ``cost``
     - The candidate's cost (section 5)
   * - [55:32]
     - ``tag``
     - The block's tag from its header
   * - [62:56]
     - ``index``
     - The candidate's ``cand_index``
   * - [63]
     - ``best``
     - 1 if the candidate is the best of its block so far

``best`` is 1 when the candidate's (cost, index) pair is lower than that of
every earlier candidate of its block, comparing cost first and index second.
The first candidate of a block always has ``best`` set. The block's winner is
its last result with ``best`` set.

``res_data`` holds its value while ``res_valid`` is 0 and while a result
waits for ``res_ready``. It is 0 after a core reset until the first result.
Results wait in a 16-entry queue, so ``res_ready`` never stalls the
datapath directly.

5 Result computation
====================

5.1 Blend
---------

The overlap is ``bh / 2`` rows for the above blend and ``bw / 2`` columns for
the left blend. The AV1 overlapped-prediction masks give the weight ``m`` of
the candidate's own prediction.

.. list-table:: Mask tables
   :header-rows: 1

   * - Overlap
     - Mask values, index 0 first
   * - 4
     - 39 50 59 64
   * - 8
     - 36 42 48 53 57 61 64 64
   * - 16
     - 34 37 40 43 46 49 52 54 56 58 60 61 64 64 64 64

Each blend stage computes ``p' = p + (((64 - m) * (q - p) + 32) >> 6)`` with
an arithmetic shift, where ``p`` is the running prediction and ``q`` the
neighbour's. This equals ``(m * p + (64 - m) * q + 32) >> 6`` and stays
within 0 to 1023. The above blend comes first and uses ``m`` of index ``y``
from the table of overlap ``bh / 2``. The left blend then uses ``m`` of
index ``x`` from the table of overlap ``bw / 2``.

A pixel is blended with its above neighbour when ``CTRL.ABOVE_EN`` is 1,
``y < bh / 2`` and unit ``x / 4`` of the above edge is marked. It is blended
with its left neighbour when ``CTRL.LEFT_EN`` is 1, ``x < bw / 2`` and unit
``y / 4`` of the left edge is marked.

5.2 Edge walk
-------------

Each edge is walked as AV1 does, using the entries of that edge. Units are 4
pixels. The walk marks units as below, with ``limit = 1, 2, 3`` for 8x8,
16x16 and 32x32 blocks.

1. Start at unit ``u = 0`` with ``count = 0``.
2. While ``u < bw / 4`` and ``count < limit``: read entry ``u | 1``. Its
   step is 2, 4, 8 or 16 units for ``nb_size`` 0 to 3. If the entry is inter,
   mark units ``u`` up to ``min(u + step, bw / 4) - 1`` and add 1 to
   ``count``. An intra entry marks nothing and is not counted. Add the step
   to ``u``.

5.3 SATD and cost
-----------------

The residual of each pixel is the source minus the blended prediction, from
-1023 to 1023. The block is cut into 8x8 sub-blocks, and each sub-block is
transformed by the unnormalized 8-point Hadamard transform along its rows and
then its columns. The SATD of a candidate is the sum of the absolute values
of all coefficients of all its sub-blocks. The order of the Hadamard rows
does not change the SATD.

The rate term is ``min((LAMBDA * rate + 128) >> 8, 0xFFFFFFFF)``, computed
without overflow. The cost is ``min(SATD + rate term, 0xFFFFFFFF)``.

``LAMBDA``, ``CTRL.ABOVE_EN`` and ``CTRL.LEFT_EN`` are copied into the core
on the first accepted beat of each block, so every candidate of a block is
scored with the values held then. ``CTRL`` and ``LAMBDA`` change at the edge
that takes the write (section 6), so a block whose first beat is accepted
after that edge, which includes every block whose first beat is accepted
after the write response, takes the new value.

6 Registers
===========

The registers are reached over AXI4-Lite on ``cfg_clk``. Addresses are byte
addresses of 32-bit words. The slave takes a write when both its address and
its data have arrived, in either order, at the later of the two transfer
edges, which is the edge at which the write is transferred (section 6.1),
and answers each request with one response.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x4B434F31
     - Block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000003
     - Bit 0 ``ABOVE_EN``, bit 1 ``LEFT_EN``; other bits read 0
   * - 0x008
     - ``LAMBDA``
     - RW
     - 0x00000000
     - Lagrange multiplier of the rate term
   * - 0x00C
     - ``STATUS``
     - RW1C
     - 0x00000000
     - Sticky errors, the cost ceiling flag and the result stall flag,
       cleared by writing 1
   * - 0x010
     - ``CAND_COUNT``
     - RO
     - 0x00000000
     - Candidates whose last beat was accepted
   * - 0x014
     - ``RESULT_COUNT``
     - RO
     - 0x00000000
     - Results transferred on the result port

The status bits are listed below.

.. list-table:: STATUS bits
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``BLOCK_END``
     - ``cand_block_end`` disagrees with the header's candidate count
   * - 1
     - ``ORPHAN_WORD``
     - A prediction word arrives while no block waits for words
   * - 2
     - ``SIZE``
     - A header has size code 3
   * - 3
     - ``COST_SAT``
     - A result's cost is 0xFFFFFFFF (release 1.2)
   * - 4
     - ``RES_STALL``
     - A result waits on the result port, with ``res_valid`` at 1 and
       ``res_ready`` at 0 (release 1.4)

``BLOCK_END`` is set at the edge after the one that accepts the offending
beat, and ``ORPHAN_WORD`` at the second edge after the one that accepts the
word. ``SIZE`` is set at the edge after the one at which the above beat
leaves the holding register, two or more edges after its acceptance and
before the block's first candidate beat is accepted. A ``STATUS`` read
transferred at a bit's set edge returns the bit as 1, as for ``COST_SAT``
below.

``COST_SAT`` is new in release 1.2, in which ``STATUS`` reads return bits
[3:0]. In release 1.1 and earlier, bit 3 reads 0. A cost at the ceiling
compares equal with every other cost at the ceiling, so the lower index wins
whatever the exact costs were, and the bit tells software that set
``LAMBDA`` that this can have happened. The bit is set whether the rate term
was clamped, the sum saturated or the exact cost was 2^32-1. It is set at
edge 22, counting the edge that accepts the candidate's last beat as edge 0,
which is the edge that loads the result into the result queue or the output
register, whether or not the result then waits. With ``res_ready`` held at 1
the result is transferred at edge 23. A ``STATUS`` read whose address is
transferred at edge 22 returns the bit as 1, and one transferred at an
earlier edge returns it as 0 unless an earlier result set it.

``RES_STALL`` is new in release 1.4, in which ``STATUS`` reads return bits
[4:0]. In release 1.3 and earlier, bit 4 reads 0. The latency bound of
section 2.2 holds only while the result port is not stalled, and the bit
lets software see whether it was. It is set at every ``core_clk`` edge at
which ``res_valid`` is 1 and ``res_ready`` is 0. ``res_valid`` rises at the
edge that loads a result into the output register, so a result loaded while
the consumer holds ``res_ready`` at 0 sets the bit at the next edge, the
first edge at which it waits. A ``STATUS`` read whose address is transferred
at that edge returns the bit as 1, and one transferred at the edge before it
returns the bit as 0 unless an earlier wait set it.

``CAND_COUNT`` and ``RESULT_COUNT`` count on ``core_clk``, wrap at 2^32 and
are cleared by the core reset only. The status bits and counters belong to
the core domain, and ``CTRL`` and ``LAMBDA`` to the configuration domain.

6.1 Access rules
----------------

``WSTRB`` selects the bytes written in ``CTRL``, ``LAMBDA`` and ``STATUS``.
Writes to read-only registers are ignored and answered OKAY. An address with
bits [1:0] not zero, or above 0x014, is answered SLVERR, and its read data
is 0. Each of ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` is
1 for exactly the cycle of its transfer, and the response follows in the
next cycle. The slave takes no new write while a write response waits with
``s_axi_bready`` at 0, and no new read while read data waits with
``s_axi_rready`` at 0.

Where requests meet on one register, the outcome is as below.

- A read and a write of the same register accepted at the same edge: the
  read returns the value before the write.
- A counter read at the edge of a counted event: the read returns the count
  before that event.
- A status write that clears a bit at the edge at which the bit is set
  again: the bit stays 1. A write clears at the first ``core_clk`` edge
  after the edge at which the write is transferred. Writes are transferred
  at least two ``cfg_clk`` cycles apart, so every clear takes effect.
- A ``STATUS`` read transferred at the first edge at which a core reset
  acts: the read returns the bits as they would be without the reset, and
  the bits are 0 from the next edge on. A clear written while the core reset
  is held has no effect after it.

7 Clocks
========

``cfg_clk`` is ``core_clk`` gated by a clock gate whose enable is
``cfg_clk_en``, registered once. It rises at the second ``core_clk`` edge
after the start of a cycle in which ``cfg_clk_en`` is 1. ``cfg_clk_en`` must
be 1 in the core cycle that starts at each rising edge of the AXI master's
clock and 0 in the next cycle, so that ``cfg_clk`` rises together with the
master's clock. The divided clock's own waveform, sampled by ``core_clk``,
serves as ``cfg_clk_en``. ``cfg_clk_en`` must keep alternating through
either reset. Its register has no reset. While ``cfg_rst_n`` is high and no
AXI transaction is outstanding, ``cfg_clk_en`` may stay at 0, which stops
``cfg_clk``, and may restart in either phase; the rule above applies again
from its first 1.

In scan shift, ``scan_en`` is 1 and forces every clock gate on, so both
clocks run at the scan clock on ``core_clk``.

8 Resets
========

Each reset is asserted asynchronously at its port and acts synchronously,
after a two-flop synchronizer clocked by its own domain's clock. A reset must
be held low for at least four cycles of its domain's clock, which is 4
``core_clk`` cycles for ``core_rst_n`` and 4 ``cfg_clk`` cycles for
``cfg_rst_n``. While a reset is low, the senders into that domain must hold
their valid signals at 0 (``cand_valid`` and ``nbr_valid`` for the core
reset, ``s_axi_awvalid``, ``s_axi_wvalid`` and ``s_axi_arvalid`` for the
configuration reset). No port accepts a transfer while the logic behind it
is in reset. Valid may rise in the first cycle after the reset rises, and
the transfer then waits for ready.

A core reset drops every queued header, motion entry, prediction word,
candidate and result. It clears the status bits, the counters and the
running best, and holds ``cand_ready``, ``nbr_ready`` and ``res_valid`` at 0.
Both senders and the result consumer restart with it at a block boundary,
with a block's motion beats first. It leaves ``CTRL`` and ``LAMBDA`` as they
are.

A configuration reset returns ``CTRL`` and ``LAMBDA`` to their reset values
and holds the AXI ready and valid outputs at 0. It is allowed only while no
AXI transaction is outstanding. It leaves the core domain untouched.
``cfg_clk_en`` must keep alternating for at least three ``cfg_clk`` cycles
after ``cfg_rst_n`` rises.

9 Deep-buffer derivative
========================

The derivative of release 3.0, cell ``kingcup_obmc_deep``, has the ports,
pins, beat formats, result, registers, clocks and resets given above. The
differences that a verifier sees are listed below.

=======================  ===============================  ===============================
Item                     Release 2.0                      Derivative
=======================  ===============================  ===============================
``ID`` (0x000)           0x4B434F31                       0x4B434F44
Prediction buffer        two blocks                       four blocks
Slot of block k's words  the slot freed by block k-2      the slot freed by block k-4
Motion store's port      entry writes go first            walk reads go first
Throughput rule          the next block (section 2.2)     a window of blocks (below)
=======================  ===============================  ===============================

A word waits in the holding register, with ``nbr_ready`` at 0, while its
block's slot is full. In the derivative that is while four blocks' words
are stored, the oldest of which is being scored. The sender's two rules of
section 3.1 and the motion store of 16 blocks are unchanged, and so is the
order in which words are matched to blocks.

Throughput: a sender that offers its next beat in every cycle, except in the
pauses it takes, keeps one candidate beat a cycle over blocks i to k when
block i's first word waits for its slot and, for every j and m with i <= j
<= m <= k, the cycles from block j's first word to the end of block m's load
number no more than the candidate cycles of blocks j-3 to m-1, less two. The
count takes every cycle, pauses included, except those before block m's last
word in which the port holds a beat back because a word waits for its slot,
and beats sent before block j's first word count at the cycles in which they
were sent. Block m's load ends at its last word or, where that is later, at
the end of its sequencing (section 2.1): the 8th cycle (8x8) or the 14th
cycle (16x16) after its left beat, or the 7th or the 13th cycle after the
end of block m-1's sequencing, whichever is later. The rule is sufficient,
not necessary, and holds for blocks of one size (Kingcup-OBMC specification,
section 12.3, which also gives release 2.0's form of it). Blocks of 16x16
with two candidates keep the rate with a pause of 16 cycles after every
fourth block. Back-to-back 8x8 blocks of two candidates lose cycles between
blocks, as in release 2.0.

A core reset drops the words of all four slots and the beat in the holding
register, as it does in release 2.0.
