==========================
Kingcup-OBMC specification
==========================

1 Design and targets
====================

Kingcup-OBMC computes the overlapped block motion compensation cost of
candidate motion vectors for an AV1/AV2 encoder. It sits between motion search
and mode decision, and each of the eight encoder pipelines of the transcoder
chip holds one instance. For each candidate the block blends the candidate's
10-bit prediction with the above neighbour's and then the left neighbour's
prediction using the AV1 overlapped-prediction masks, subtracts the blend from
the source and sums the absolute values of the 8x8 Hadamard coefficients
(SATD). A rate term is added to give the cost, and every result carries a flag
that marks the best candidate of its block so far. The ports, the registers
and the exact result computation are given in Kingcup-OBMC interface. This
document covers the implementation behind them.

The datapath has 32 pixel lanes. ``LANES`` is fixed at 32 because the column
reads of the transpose set the latency (section 2.4). One 32-pixel candidate
beat is accepted per cycle, so a 16x16 candidate is taken every 8 cycles. The
block is hardened on ASAP7 as one flat level with nine SRAM macros. Release
1.1 synthesizes to about 52,000 standard cells, and layout brings the placed
count to about 60,000 (section 5.1); release 1.0 had 56,000 and 68,000.

The targets of the 1.0625 GHz grade are listed below with the check that
measures each one. Release 2.0, the 1.2 GHz grade, keeps them but for the
clocks, the macros' power in the IR drop analysis and the size (section
11).

=======================  ===============================================  ==============================
Target                   Value                                            Checked by
=======================  ===============================================  ==============================
Functional clock         ``core_clk``, 941 ps (1.0625 GHz) at SS,         sign-off timing
                         0.63 V, 100 C, with OCV
Hold                     also at the FF corner                            sign-off timing
Configuration clock      ``cfg_clk``, 1,882 ps (531.25 MHz), made         sign-off timing
                         inside from ``core_clk`` divided by 2
Modes                    functional, scan shift at 100 MHz, full scan     sign-off timing, scan check
                         and clock gating
Clock uncertainty        28 ps setup, 8 ps hold                           sign-off timing
Candidate port delay     376 ps                                           sign-off port budgets
Neighbour port delay     470 ps                                           sign-off port budgets
Result port delay        425 ps                                           sign-off port budgets
AXI4-Lite port delay     1,035 ps of the ``cfg_clk`` period               sign-off port budgets
Clock skew               80 ps                                            project clock script
Insertion delay          350 ps (``core_clk``), 420 ps (``cfg_clk``),     project clock script
                         from the southwest corner pin
SLVT cells               at most 25% of all cells                         project cell script
Starting utilization     at most 46%; 44.3% in release 1.1                floorplan check
Outline                  5:4 rectangle, fixed at RTL freeze               floorplan check
Routing layers           signals on M1 to M7, power on M8 and M9          sign-off routing, floorplan check
Static IR drop           3% of the supply on each rail, with 1.2 mW per   sign-off IR drop
                         64x64 macro and 0.6 mW for the 256x34 macro
Latency                  result within 24 cycles of the candidate's       testbench, all runs
                         last beat while the result port is not stalled
Throughput               32 pixels per cycle sustained, costs bit-exact   testbench, sustained run
Size                     about 52,000 cells from synthesis, about 60,000  synthesis, sign-off size
                         placed, and nine macros
Spare cells              groups within 15 um of every logic cell, 0.5%    project spare check
                         to 2% of the cell area (release 1.3)
=======================  ===============================================  ==============================

1.1 RTL freeze
--------------

The RTL was frozen at commit 8d6b0fb, after the first full pass from
synthesis to a streamed layout and a whole sign-off run. The outline was
fixed at the same point at 178.902 x 143.100 um (25,600.9 um2), which gives
46.0% starting utilization. A later change to the RTL needs a reason from a
report, a review or a failing test, and is made as an ECO patch on a copy, so
that the frozen sources still rebuild the frozen database. Release 1.0
(commit 1dab5c3) builds this RTL with the layout of run route-6 and passed
sign-off with the release bars (run release-1.0). Release 1.1 builds the same
RTL with the layout of run route-14: clock gates from 14 bits at synthesis,
hold repair of misses only, scan chains reordered by clock leaf net, the
macros clocked a level early and shared tie cells, for less area and power
in the same outline, pins and modes (runs/route-7-14.rst). The layout
figures in this document are those of release 1.1 unless a run is named.

2 Architecture and pipeline
===========================

2.1 Units
---------

The block is built from the units below. The cell counts are first estimates
for 32 lanes before scan, hold and clock buffers.

=================================  ==============================================  ============
Unit                               Function                                        Cells (est.)
=================================  ==============================================  ============
Neighbour buffers and sequencer    holding register, header queue, word writes     6,000
                                   and reads, left-prediction crossbar, edge
                                   walk and lane plan
Candidate input                    input register, beat count, credits, rate term  1,500
32-lane blend                      above blend, then left blend                    9,000
Residual and row transform         residual and 8-point Hadamard of each row of 8  6,000
Transpose and column transform     four 8x8 tiles in flops, read by column,        20,000
                                   8-point Hadamard
Reduction, cost and compare        absolute sum, saturating accumulate, running    6,000
                                   best, result queue
Control                            AXI4-Lite slave, ``CTRL``, ``LAMBDA``,          1,500
                                   status, counters
Wrappers                           clock gate, reset synchronizers, macros         small
=================================  ==============================================  ============

The two candidate delay stages of section 2.3 (E1 and E2, 1,280 flops) are
needed because the neighbour word is read with the beat (section 2.4), and
they are not in these estimates. Section 5.1 gives the measured cell and flop
counts.

2.2 Modules
-----------

The module hierarchy is listed below. Each module is in its own file.

====================  =====  ==================  =================================================
Module                Count  Parent              Contents
====================  =====  ==================  =================================================
``kingcup_obmc``      1      top                 ports, wrappers, both pipelines, cost stage
``clock_gate``        1      ``kingcup_obmc``    wrapper of the ICG cell (``ICGx1_ASAP7_75t_L``)
                                                 that makes ``cfg_clk``
``reset_sync``        2      ``kingcup_obmc``    two-flop reset synchronizer, one per domain
``axi_lite_regs``     1      ``kingcup_obmc``    AXI4-Lite slave, ``CTRL`` and ``LAMBDA`` on
                                                 ``cfg_clk``, status bits and counters on
                                                 ``core_clk``
``blend_pipeline``    1      ``kingcup_obmc``    E0 to E4, block headers and rate terms
``cand_input``        1      ``blend_pipeline``  input register, beat count, credits, size-change
                                                 hold
``nbr_buffer``        1      ``blend_pipeline``  neighbour port, header queue, word register,
                                                 left-prediction crossbar
``nbr_sequencer``     1      ``nbr_buffer``      edge walk, two-entry lane plan queue
``nbr_pred_ram``      8      ``nbr_buffer``      wrapper of ``fakeregfile_64x64``
``nbr_motion_ram``    1      ``nbr_buffer``      wrapper of ``fakeram7_256x34``
``blend_lane``        32     ``blend_pipeline``  above and left blend of one lane
``satd_pipeline``     1      ``kingcup_obmc``    E5 to E20
``row_transform``     4      ``satd_pipeline``   residual and row Hadamard of 8 lanes
``transpose_tile``    4      ``satd_pipeline``   one 8x8 sub-block, written by line, read by
                                                 column
``column_transform``  4      ``satd_pipeline``   column Hadamard of one tile
``satd_reduce``       1      ``satd_pipeline``   absolute values, tile sums, band sum
``cost_compare``      1      ``kingcup_obmc``    16-entry metadata queue, saturating accumulate,
                                                 running best
``result_fifo``       1      ``kingcup_obmc``    16-entry result queue and port register
====================  =====  ==================  =================================================

Row transform g, column transform g and tile g serve lanes 8g to 8g+7, and
prediction macros 2g and 2g+1 hold the above predictions of those lanes. One
such group of units forms a slice of the floorplan (section 5.2).

2.3 Pipeline
------------

Edges are counted from E0, the edge that accepts a candidate beat. All beats
take the same path, and nothing behind the input register stalls. The table
below gives what is registered at each edge.

===========  ========================  =======================================================
Edge         Module                    Registered at the edge
===========  ========================  =======================================================
E0           ``cand_input``            candidate beat, beat index, first and last flags, size
E1           ``nbr_buffer``            prediction macros sample the read address {slot, beat}
                                       while the beat waits in a delay stage
E2           ``nbr_buffer``            word register: above and left prediction of each lane,
                                       lane mask weights, and the beat in a second delay stage
E3           ``blend_lane``            above blend
E4           ``blend_lane``            left blend (output of ``blend_pipeline``)
E5           ``row_transform``         residual and first Hadamard level
E6           ``row_transform``         second and third levels (14-bit coefficients)
E7           ``transpose_tile``        line write
E8 to E15    ``transpose_tile``,       column t read at E8 + t after the tile's last line, with
             ``column_transform``      the first Hadamard level
E16          ``column_transform``      second and third levels (17-bit coefficients)
E17          ``satd_reduce``           absolute values
E18          ``satd_reduce``           sum of the 8 values of each tile column
E19          ``satd_reduce``           tile sum over its 8 columns
E20          ``satd_reduce``           band sum of the tiles that finished (output of
                                       ``satd_pipeline``)
E21          ``cost_compare``          32-bit saturating accumulate, seeded with the rate term
E22          ``cost_compare``,         compare with the running best, then port register or
             ``result_fifo``           queue
E23          port                      earliest result handshake
===========  ========================  =======================================================

The E1 address comes from the E0 register, so the macros' address pins do not
depend on ``cand_valid``, which arrives 376 ps into the cycle at the north
edge, 100 um from the macros. The left-prediction crossbar sits in front of
the E2 word register and selects, by block width, which left prediction each
lane takes (Kingcup-OBMC interface, section 3.3). The mask weights come from
the sequencer's lane plan, which is made from the block's edge entries before
the block becomes current.

The rate term is computed during a candidate's beats by a pipelined 32 x 16
multiplier from the block's copy of ``LAMBDA``. It is clamped to 0xFFFFFFFF
before it seeds the accumulator at E21. All addends are then non-negative, so
saturating the running sum gives the saturated total. ``LAMBDA``,
``CTRL.ABOVE_EN`` and ``CTRL.LEFT_EN`` are copied into the core on the first
accepted beat of each block. The index, tag, rate term and first-of-block flag
of each candidate reach ``cost_compare`` in candidate order ahead of its first
band sum.

Only control flops have a reset, and datapath values are qualified by valid
flags that are reset. The result port register is the one datapath register
with a reset, because ``res_data`` must read 0 after a core reset.

2.4 Latency budget
------------------

The worst case is the last band of a candidate, since its eight column reads
follow its last beat. The budget from the last beat to the result handshake is
listed below.

=====================================  ===========  ======
Stage                                  Edges        Cycles
=====================================  ===========  ======
Input register, macro read             E0 to E2     2
Above and left blend                   E3, E4       2
Residual and row transform             E5, E6       2
Line write                             E7           1
Column reads and first column level    E8 to E15    8
Column transform                       E16          1
Absolute values and sums               E17 to E20   4
Accumulate, compare, port register     E21, E22     2
Result handshake                       E23          1
Total                                               23
Limit                                               24
=====================================  ===========  ======

One cycle is left. The two cycles of the macro read could be saved by reading
each word one beat ahead, but then the read address would depend on
``cand_valid`` within the candidate port's 537 ps budget and would have to
cross 100 um to the south band in the same cycle. The transpose and reduction
cannot be spread over more stages, and the per-block accumulator (a 32-bit
saturating add, about 12 gates) closes in one cycle. Any stage added later
must be taken from this single spare cycle.

2.5 Transpose
-------------

Each row transform takes one 8-pixel row segment of one 8x8 sub-block per
beat, and tile g holds one sub-block, with the sub-block's rows as its lines.
How the four row transform groups write the tiles depends on the block size,
as listed below.

=======  ==================================================  =============  ==================
Block    Tile and line written by group g at beat b          Lines a beat   Tile reused after
=======  ==================================================  =============  ==================
32x32    tile g, line b mod 8                                1 per tile     8 beats
16x16    band b / 4 even: tiles 0 and 1, odd: tiles 2 and    2 per tile     8 beats
         3. Groups 0 and 2 go to the first tile of the pair
         and groups 1 and 3 to the second, at lines 2k and
         2k + 1 with k = b mod 4
8x8      one tile, line 4 (b mod 2) + g. The tile advances   4              8 beats
         0, 1, 2, 3 with each candidate, on a counter that
         only the core reset clears
=======  ==================================================  =============  ==================

A tile is read one column per cycle for 8 cycles, starting in the cycle after
its last line is written. The array works in place with alternating
orientation. A fill written as rows is read as columns, and the next fill of
that tile is written into the columns (line L into column L) and read as rows.

The scheme is safe only if line L of a new fill is written no earlier than the
cycle that reads column L of the old fill. A read and a write at the same edge
are safe, because the read takes the old value. For an unchanged block size
the rule holds with any gaps between beats. With no gaps, the last line of the
new fill lands on the edge that reads the old fill's last column in all three
sizes. Gaps between beats only move the new fill later against the old fill's
reads. A change of size can put an early line of the new pattern onto a column
that is still unread. The first beat of a block whose size differs from the
previous block's is therefore accepted no earlier than 8 cycles after the
previous block's last beat, when all tiles of the old block have been read
(Kingcup-OBMC interface, section 2.1). ``transpose_tile`` carries an immediate
assertion of the rule.

All four tiles of a 32x32 band finish together, the two tiles of a 16x16 band
finish together, and an 8x8 tile finishes alone. Two candidates never finish a
band in the same cycle, so ``satd_reduce`` gives one band sum a cycle at most.

2.6 Throughput
--------------

The block accepts one candidate beat per cycle, which is 32 pixels per cycle.
Between blocks the rate is kept when the next block is current by the edge
that accepts the block's last beat: its words stored and its header
sequenced, no earlier than the 11th edge (8x8) or the 17th (16x16) after its
above beat (Kingcup-OBMC interface, sections 2.1 and 2.2). The motion store
has one port. It takes bw / 4 writes on each edge of a block, and the
sequencer reads only the odd entries, which are the ones the edge walk uses,
so a block costs 3 bw / 4 accesses. The counts are listed below with the
candidate counts from which release 2.0 keeps the full rate over blocks of
one size and count (Kingcup-OBMC interface, section 2.2).

=======  ====================  ===================  ================  ==========================
Block    Beats per candidate   Neighbour beats      Motion accesses   Full rate from
                               per block            per block
=======  ====================  ===================  ================  ==========================
8x8      2                     4                    6                 4 candidates
16x16    8                     10                   12                2 candidates
32x32    32                    34                   24                2 candidates
=======  ====================  ===================  ================  ==========================

An 8x8 block's above beat follows the words of the block before it, which
wait for the slot freed by the block two before, so its 11 edges of
sequencing must fit within the candidate cycles of the two blocks before it.
Blocks of three 8x8 candidates lose cycles between blocks. The block after
an 8x8 block of one or two candidates keeps the rate only with seven or
more, and the block after one of three only with six or more: after a short
block the words of the block two later need not wait for their slot, so the
motion beats behind them are written before that block's walk reads its
entries. A 16x16 block of two candidates keeps the store busy in 12 of its
16 cycles, and motion beats may arrive up to 16 blocks ahead, which lets the
store work ahead on writes.

A candidate takes one of 16 credits at its first accepted beat and returns it
when its result is transferred. With a latency of 23 cycles a stream of 8x8
candidates, one every 2 cycles, holds at most 13 credits, so the credits cost
no throughput while ``res_ready`` stays 1. The result queue holds 16 entries,
so ``res_ready`` drives no pipeline enable. A change of block size costs up to
7 cycles (section 2.5).

The neighbour port holds one beat in its holding register. The queues behind
it are sized for the sender's rules in Kingcup-OBMC interface, section 3.1: 16
motion slots, a two-entry lane plan queue and a prediction buffer two blocks
deep. A motion beat waits in the holding register only for the motion store's
port, never for prediction words, so a full motion queue cannot block a word.

3 Memories
==========

3.1 Macros
----------

The nine macros are the ASAP7 kit's fakeram models, each behind a wrapper. The
kit's behavioural models are not used for simulation, because the fakeram
model ORs writes and the fakeregfile model has the pins of a single-port
memory, which do not match the macro's two-port abstract. The project's models
keep the kit's pin names. The macros are listed below.

==================  =====  ======================  ============  ===========  ==========================
Wrapper             Count  Macro                   Ports         Size (um)    Use
==================  =====  ======================  ============  ===========  ==========================
``nbr_pred_ram``    8      ``fakeregfile_64x64``   1 write,      8.36 x 28.0  one 64-bit group of each
                                                   1 read                     prediction word
``nbr_motion_ram``  1      ``fakeram7_256x34``     1 read/write  8.93 x 42.0  edge entries of 16 blocks
==================  =====  ======================  ============  ===========  ==========================

3.2 Addresses
-------------

The address fields are listed below.

==================  ============  ======================================================
Memory              Address bits  Fields, most significant first
==================  ============  ======================================================
``nbr_pred_ram``    6             block slot (1), beat (5)
``nbr_motion_ram``  8             queue slot (4), edge (1, 0 above and 1 left), unit (3)
==================  ============  ======================================================

Prediction macro m stores group m of each word, which holds the above
predictions of lanes 4m to 4m+3 and left predictions 2m and 2m+1. All eight
macros are written and read with one address. A block's words go into the slot
freed by the block two before it, and a slot is freed when the last beat of
its block's last candidate has read its word. A write and a read therefore
never meet on one slot.

The motion macro takes the first bw / 4 entries of each edge of a block, and
the sequencer reads the odd ones among them. Writes have priority on its
single port, and the sequencer reads a block's entries only after both of its
motion beats are written.

3.3 Timing
----------

The timing of both macros comes from one typical Liberty view, which gives the
same values at all corners. The values used are listed below, with the 10%
derate that the macros carry.

=======================  ===========  ===========
Arc                      Liberty      Derated
=======================  ===========  ===========
Clock to output          218 ps       240 ps
Setup                    50 ps        55 ps
Hold                     50 ps        55 ps
=======================  ===========  ===========

The timing figures of paths through a macro are estimates, and so are the
macro powers of section 6.5. The read path from the macros (E1 to E2) has
about 475 ps for the crossbar and wire after the derated clock-to-output
(section 6.1), so the E2 word register is placed in the north band beside the
blend lanes. The 100 um from the south band is then carried by this stage, and
the blend stages stay inside the north band.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

The two clocks are listed below. Both come from the ``core_clk`` pin at the
southwest corner.

=============  ==============================  =========  ==================  =========
Clock          Source                          Period     Edges of core_clk   Insertion
=============  ==============================  =========  ==================  =========
``core_clk``   input pin                       941 ps     all                 350 ps
``cfg_clk``    output of ``clock_gate``        1,882 ps   1, 2, 5             420 ps
=============  ==============================  =========  ==================  =========

The periods are those of the 1.0625 GHz grade. Release 2.0, the 1.2 GHz
grade, runs ``core_clk`` at 833 ps and ``cfg_clk`` at 1,666 ps with the same
edges and insertion targets, and the functional mode of section 4.2 with
them (section 11).

``cfg_clk`` is ``core_clk`` gated by the ICG in ``clock_gate``. Its enable is
``cfg_clk_en`` registered once on ``core_clk``, in a flop without reset so
that it keeps tracking the input through either reset. In the constraints
``cfg_clk`` is a generated clock at the ICG output with edges 1, 2 and 5 of
``core_clk``. It rises with one ``core_clk`` edge, falls half a core period
later and rises again two core periods after the first rise. The phase of
``cfg_clk`` against the AXI master's clock is fixed by the rule on
``cfg_clk_en`` in Kingcup-OBMC interface, section 7, under which ``cfg_clk``
rises together with the master's clock.

Static timing takes paths between the two clocks at one ``core_clk`` period,
which is their tightest pair of edges. They need no synchronizer and no
exception. The two reset inputs are the only asynchronous inputs of the block.

4.2 Modes
---------

The timing modes are listed below.

=========  ================  ===================================  ===========
Mode       ``core_clk``      ``cfg_clk``                          ``scan_en``
=========  ================  ===================================  ===========
``func``   941 ps            1,882 ps, generated                  0
``shift``  10 ns (100 MHz)   ``core_clk`` through the open gate   timed
                             (divided by 1)
=========  ================  ===================================  ===========

In scan shift ``scan_en`` drives the SE pin of each ICG, including any clock
gate that synthesis inserts on an enabled register bank, so both clocks run at
the shift clock. The functional mode holds ``scan_en`` at 0 by case analysis.
The shift mode times it as an input with 30% of the period outside the
block, like the other ports, so that its buffer tree to the SE pins has a
setup and hold check. The functional paths that this leaves timed in shift
mode have the whole 10 ns period.

4.3 Scan
--------

All flops are scan flops, and the chains are stitched by location after
global placement. Each core chain takes one horizontal band of flops and walks
the flops of one clock gate in turn, so that a shift link seldom joins two
gated branches, whose skew would need hold cells. Once the clock tree stands,
each chain is stitched again by leaf net: it keeps its flops, ports and
length, takes the flops of each leaf net in a row and orders the leaf groups
by distance and by the hold that a link between them would miss. The clock
tree stage writes the final chain list. The configuration domain's
flops are stitched into a chain of their own. No chain
then passes between the ``core_clk`` and ``cfg_clk`` trees, so no lockup latch
is needed. The chain figures are listed below.

=================================  ===============================================
Item                               Value
=================================  ===============================================
Chains                             25 (``scan_in[24:0]``, ``scan_out[24:0]``)
Longest chain                      650 flops
Configuration-domain chains        1, 126 flops
Core-domain chains                 24, holding up to 15,600 flops
Flops of the first synthesis       15,061
=================================  ===============================================

The plan counted about 11,500 flops and 20 chains. Synthesis gives more flops
than 20 chains of 650 can hold, for the reasons in section 5.1. The chain
length stays at 650 flops, so the chain count rose to 25, with 24 core chains
of at most 623 flops.

4.4 Resets
----------

Each reset is asserted asynchronously at its pin and acts synchronously after
a two-flop ``reset_sync`` clocked by its own domain, because no ASAP7 scan
flop has an asynchronous reset. The two resets are listed below. What each
reset does alone, and the rules for the senders, are given in Kingcup-OBMC
interface, section 8.

===============  ================  =====================================
Reset            Synchronizer      Registers reset
===============  ================  =====================================
``core_rst_n``   ``core_clk``      queues, pipeline control, credits,
                                   status, counters, running best, tile
                                   counter, result port register
``cfg_rst_n``    ``cfg_clk``       ``CTRL``, ``LAMBDA``, AXI4-Lite slave
===============  ================  =====================================

The minimum low time set in the interface keeps the synchronized reset active
for at least three edges, allowing one edge for a synchronizer flop that
resolves late. The ready outputs of each port fall within the synchronizer
delay, and the senders hold their valid inputs low while the reset is low, so
no transfer is accepted by logic that is about to be reset. The configuration
reset acts only while ``cfg_clk`` runs, which is why ``cfg_clk_en`` must keep
alternating through and after it.

5 Floorplan
===========

5.1 Size and outline
--------------------

The size is set by the synthesis of the frozen RTL with ``LANES`` at 32, and
layout adds hold, port, clock and repair cells to it. The cells of both are
listed below for both releases: release 1.0 from run route-6, which sign-off
judged as run signoff-3, and release 1.1 from run route-14. Areas are those
of the cell outlines in the kit's LEF; release 1.1's layout rows come from
the final netlist by cell name.

=============================================  ===================  ===================
Cells                                          Release 1.0          Release 1.1
                                               count / um2          count / um2
=============================================  ===================  ===================
Flops                                          15,061 / 4,392.4     15,061 / 4,392.1
Inverters and buffers                          15,207 / 679.5       11,386 / 506.7
Logic                                          25,639 / 3,790.7     24,990 / 3,493.5
Clock gates and tie cells                      144 / 37.4           332 / 86.7
Standard cells of synthesis                    56,051 / 8,899.9     51,769 / 8,479.0
Macros                                         9 / 2,247.7          9 / 2,247.7
Hold cells                                     6,841 / 463.5        3,956 / 278.8
Port buffers                                   1,378 / 93.6         1,281 / 93.6
Clock tree buffers                             735 / 150.2          977 / 209.3
Repair buffers                                 1,891 / 190.3        2,089 / 215.9
Scan enable and scan output buffers            554 / 56.0           183 / 22.3
Tie cells added by repair                      646 / 28.3           166 / 7.3
Scan flops in place of the synthesized flops   -- / 1,119.2         -- / 1,097.9
Synthesized cells removed, rebuilt or resized  -164 / 5.3           -319 / 19.4
Placed cells                                   67,932 / 11,006.2    60,102 / 10,423.5
Tap and end cells                              3,119 / 91.0         3,119 / 91.0
Fillers                                        368,677 / 10,456.7   387,149 / 11,039.5
=============================================  ===================  ===================

The placed count is the one that sign-off reports. It leaves out the macros,
the tap and end cells and the fillers. Nearly all hold cells are HB delay
cells. The scan flops that replace the synthesized flops at placement are a
quarter larger.

The plan counted about 50,000 cells and 11,500 flops. Release 1.0's
synthesis gave 12% more cells, with 15,061 flops, and most flops brought an
inverter. Synthesis keeps each register's polarity on a DFFHQN flop, which has
an inverted output only, like the SDFH scan flop that replaces it: 9,717 of
release 1.0's 15,145 inverters take a flop's output. A register may store its
complement only under a synthesis policy that loses register names, and the
sign-off RTL check does not follow a complemented register (run synth-2), so
those inverters stay. Release 1.1 gates every enable of 14 bits or more, with
at most 64 bits behind a gate: the transpose tiles' entries, written one
cycle in eight or so, are no longer clocked every cycle behind a multiplexer,
and with the multiplexers go 3,401 inverters that read the flops' outputs
(6,316 of 11,338 inverters remain behind flops, ``make flop-inverters``). The flops are listed below by unit, from the register
names of the synthesized netlist.

==================================  ======  ==================================================
Unit                                Flops   Largest registers
==================================  ======  ==================================================
Candidate input                     2,389   beat at E0, E1 and E2 (1,920), rate term
Neighbour buffer and sequencer      2,574   word register (960), header queue (528), holding
                                            register (512), motion beat stage (272)
32-lane blend                       1,776   E3 and E4 registers of the lanes
Row transforms                      896     E5 and E6 coefficients
Transpose tiles                     3,624   4 x 64 entries of 14 bits (3,584)
Column transforms                   1,072   column reads and E16 coefficients
SATD reduction                      261     column, tile and band sums
Cost and compare                    1,168   16-entry metadata queue (1,024)
Result queue                        1,102   16 entries of 64 bits (1,024), port register
Control and resets                  199     AXI4-Lite slave, ``CTRL``, ``LAMBDA``, counters
Total                               15,061
==================================  ======  ==================================================

Beyond the 11,500 of the plan, the E1 and E2 delay stages hold 1,280 flops,
the two 16-entry queues 2,048 and the four reduction stages 261. Together they
come to 3,589, against an excess of 3,561. No logic was added or removed to
reach a size.

The outline is a 5:4 rectangle with the long sides north and south, sized for
a starting utilization of 46% from the synthesized cells and the macros. The
derivation is listed below. The outline was fixed at RTL freeze.

===========================================  ==============================
Item                                         Value
===========================================  ==============================
Standard cells of synthesis                  8,899.9 um2
Prediction macros, 8 x 8.36 x 28.0 um        1,872.6 um2
Motion macro, 8.93 x 42.0 um                 375.1 um2
Total                                        11,147.6 um2
Core area at 46%                             24,233.9 um2
Core, whole rows and sites                   174.582 x 138.780 um, 46.01%
Die                                          178.902 x 143.100 um
===========================================  ==============================

The layout keeps the die at 5:4 with the core inset by 2.16 um on each side,
and solves the die so that the core alone gives 46%. The die therefore comes
out about 4 um larger than the core in each direction. Heights in the bands
below are measured from the south edge of the core.

5.2 Slices and placement
------------------------

The datapath is cut into four slices that hold lanes 0 to 7, 8 to 15, 16 to
23 and 24 to 31 from west to east. The floorplan fixes what belongs to a
slice at the die's edges: the candidate pins of its lanes on the north edge,
its pair of prediction macros and their channel on the south edge, and the
``nbr_data`` pins of that pair in the channel (sections 5.3 and 5.4). Between
the edges the cells are placed by timing-driven global placement at a target
density of 62%, with no region or band constraint. Only the macros' places
and keep-outs and the padding of the macros' drivers are fixed.

The bands of the first plan (south 0 to 30 um, lower middle 30 to 40 um,
centre 40 to 90 um, upper middle 90 to 105 um and north 105 um to the top
edge) are kept as a measure of the placement. Their cell utilization in the
final layout of run route-14 (release 1.1) is listed below, with the macros
counted as part of the band area; release 1.0's (route-6) is given beside it.

=============  ==========  ===========  ==========  =====  ===========
Band           y (um)      Cells (um2)  Band (um2)  Util.  Release 1.0
=============  ==========  ===========  ==========  =====  ===========
South          0 to 30     857.6        5,237.5     16.4%  18.0%
Lower middle   30 to 40    695.4        1,745.8     39.8%  48.1%
Centre         40 to 90    4,516.9      8,729.1     51.7%  52.8%
Upper middle   90 to 105   1,305.3      2,618.7     49.8%  57.6%
North          105 to 143  3,041.0      6,651.6     45.7%  46.3%
=============  ==========  ===========  ==========  =====  ===========

The placement does not follow the bands of the plan. The share of each unit's
flop area in each band, and the span in x that holds 80% of its flops, are
listed below for the same layout.

==================  =====  ======  ======  ======  ======  ========
Unit                South  Lower   Centre  Upper   North   x (um)
==================  =====  ======  ======  ======  ======  ========
Candidate input     0%     8%      46%     8%      38%     22-161
Neighbour buffer    52%    21%     19%     4%      4%      46-148
Blend lanes         0%     4%      62%     9%      24%     25-148
Row transforms      0%     0%      71%     3%      26%     32-131
Transpose tiles     0%     0%      23%     29%     48%     34-95
Column transforms   0%     0%      26%     15%     60%     20-113
Reduction           0%     0%      52%     29%     19%     20-128
Cost and compare    0%     16%     84%     0%      0%      137-155
Result queue        13%    22%     66%     0%      0%      151-170
Register file       0%     0%      100%    0%      0%      168-176
==================  =====  ======  ======  ======  ======  ========

The candidate input and the blend lanes spread over the whole width under
their pins. The transpose tiles, with the row and column transforms around
them, gather in the western half of the north and centre bands rather than in
four slices of the centre band. The neighbour buffer stays in the south band with
the macros. The cost and compare stage, the result queue and the register file
sit at the east edge between 40 and 90 um, beside the result and register
pins. No band exceeds 52% (58% in release 1.0), timing is met and the
routing is clean (run route-14), so no band is imposed on the placer. ``make bands`` prints both
tables for the placed design, and for another layout with ``BAND_DEF``.

5.3 Macros
----------

The south band holds, from west to east, the motion macro, a channel and the
four pairs of prediction macros, one pair for each slice. The pins of these
macros are on one edge, so the two macros of a pair face each other across a
shared channel. The west macro is placed FN, with its pins on its east edge,
and the east macro N, with its pins on its west edge. Neighbouring pairs stand
back to back, and the east macro of the last pair is flush with the east edge
of the core, so the five channels are equally wide. Each is a fifth of the
core width left beside the nine macros (75.81 um), about 17 um (estimate), and
holds the facing pins and the write registers of its slice. The motion macro
is 42 um tall, so it stands in a region 45 um tall at the west end and reaches
through the lower middle band. It is placed FN, with its pins facing east, and
the sequencer and header queue sit beside it in the lower middle band.

Each macro has a keep-out of 1.08 um. The drivers of the macros' inputs
keep four free sites on each side, so that the channels stay within 55%
density at placement and leave room for hold buffers at the macro pins,
which raise them afterwards. No constraint holds that figure, and section
13.2 gives the channels' figures before and after. The placements are listed
below.

==================  ======================  =====  ===========  ===================================
Instance            Macro                   Slice  Orientation  Place
==================  ======================  =====  ===========  ===================================
prediction m, even  ``fakeregfile_64x64``   m / 2  FN           west side of the pair's channel
prediction m, odd   ``fakeregfile_64x64``   m / 2  N            east side of the pair's channel
motion              ``fakeram7_256x34``     0      FN           west edge, y 0 to 45 um
==================  ======================  =====  ===========  ===================================

The macros block M1 to M4, so the neighbour pins and the read wires to the
north cross them on M5 to M7.

5.4 Pins
--------

The pins are placed by interface on the sides listed below, the north and
south pins on M5 and the east and west pins on M4, at a pitch of two tracks or
more.

==========  =======================================  =====  ================================================
Side        Ports                                    Pins   Order
==========  =======================================  =====  ================================================
North       ``cand_*``                               666    each lane's ``cand_pred`` and ``cand_src`` bits
                                                            above its own lane, with the handshake,
                                                            index, rate and block end at the centre
South       ``nbr_*``                                515    ``nbr_data`` group m (bits 64m to 64m+63) in
                                                            the channel of its pair, on macro m's side,
                                                            with ``nbr_valid``, ``nbr_ready`` and
                                                            ``nbr_motion`` in the channel nearest the
                                                            centre
East        ``res_*``, ``s_axi_*``                   172    result pins just above the macros, register
                                                            pins above them
West        ``cfg_clk_en``, ``core_rst_n``,          54     above the motion macro's region, the control
            ``cfg_rst_n``, ``scan_en``,                     pins first, then one ``scan_in`` and
            ``scan_in``, ``scan_out``                       ``scan_out`` pair for each chain
Southwest   ``core_clk``                             1      lowest track of the west edge, where the
                                                            encoder's clock spine ends
==========  =======================================  =====  ================================================

5.5 Clock tree
--------------

``core_clk`` enters at the southwest corner and runs on a trunk to the centre
of the die, on M7 for its vertical runs and M6 for its horizontal ones, with a
wide-spacing rule. The trunk buffers are SLVT. From the centre a balanced tree
feeds the four slices. The ICG of ``cfg_clk`` sits at the end of the trunk, so
its branch to the register file at the east edge starts at the centre. All
gated clock nets, including those of clock gates that synthesis inserts, are
given to the tree builder to be balanced with ``core_clk``. Up to release
1.2 the builder put a buffer behind each gate. A gate with that buffer needs
its edge one level before a register leaf does, and the builder clusters it
with the tops of nearby register subtrees, which then hang a level deeper
than their neighbours and launch late. From release 1.3 a gate of up to 39
flops drives its flops itself, as a leaf gate that the builder balances
beside the register leaves. It is sized by its flops (``ICGx5`` up to 20,
``ICGx6p67DC`` up to 39) and placed at their middle, which keeps the clock
pins' slew within sign-off's 60 ps at TT. The routed wires can still reach
far flops through long runs of the lower layers, so a stage between the
route and the ECO stage times the routed block at TT and gives each gate
whose worst flop is over 58 ps the smallest larger gate (up to ``ICGx8DC``)
that meets 58 ps on the same wires, and routes its nets again. The flow's
timer read 69.9 ps where sign-off read 66.4 ps on the one pin where this
was found (run signoff-13), so 58 ps there is about 54.5 ps at sign-off. In
release 2.0's layout no gate is over (worst 56.6 ps) and the stage passes
the routed database on unchanged. The 50 gates of 49 to 64 flops
keep a buffer behind them, because no gate of the kit drives so many flops
within that slew (runs route-15 to route-18). The macros are
taken off the tree before it is built and hung on it afterwards, each on a
buffer of its own beside its clock pins. That buffer is fed one level above
the leaf of the nearest ungated flops, so the macros take their edge a little
before the flops that drive them, which gives part of their 50 ps hold time.

5.6 Power grid
--------------

The power grid is a mesh of horizontal M8 and vertical M9 straps, joined to
the cell rails by via stacks. The macros' supply pins are stripes on M4, which
are reached from the mesh by via stacks through M5 to M7 over each macro. The
strap pitch is set in the power grid script and confirmed by the IR drop
check. The macros draw most of their current in the south band, so the drop is
largest there.

6 Budgets
=========

6.1 Register to register
------------------------

The time left for logic and wire in one stage is derived below at the SS
corner. The flop figures are estimates for an LVT scan flop.

================================================================  ========
Item                                                              ps
================================================================  ========
Period                                                            941
Setup uncertainty                                                 -28
Clock to output of the launching flop (estimate)                  -85
Setup of the capturing flop (estimate)                            -45
Left after the fixed terms                                        783
Derate of 5% on clock to output and data (5% of 868)              -43
Left for logic, wire and skew                                     740
================================================================  ========

The skew that a path sees depends on where its two registers are, which gives
the two stage plans listed below.

=========================  ==================================================  ==========
Path                       Skew allowance                                      Stage plan
=========================  ==================================================  ==========
Inside one slice           50 ps (estimate)                                    690 ps
Leaving its slice          80 ps, and about 30 ps of derate on the diverging   630 ps
                           clock branches
=========================  ==================================================  ==========

A path that starts at a macro has 240 - 85 = 155 ps less, which leaves about
475 ps for the E1 to E2 stage.

6.2 Ports
---------

Each port budget is the period less the external delay and the 28 ps setup
uncertainty. A budget holds for both directions of its interface and counts
from the mean clock arrival at the block's registers, so the skew of a port
register counts against it. ``cfg_clk_en`` and the scan ports, for which the
targets give no delay, take the candidate port's budget. The budgets are
listed below.

=============  ==============  ==========  ==========  =======================================
Interface      External delay  Period      Budget      Plan
=============  ==============  ==========  ==========  =======================================
``cand_*``     376 ps          941 ps      537 ps      input register within 30 um of the pins
``nbr_*``      470 ps          941 ps      443 ps      holding register beside the south pins
``res_*``      425 ps          941 ps      488 ps      port register beside the east pins
``s_axi_*``    1,035 ps        1,882 ps    819 ps      register file at the east edge
=============  ==============  ==========  ==========  =======================================

6.3 Clock
---------

The clock targets are 80 ps of skew and an insertion delay of 350 ps for
``core_clk`` and 420 ps for ``cfg_clk``, measured from the southwest pin. The
farthest registers, the north-east input registers, are about 165 + 132 = 297
um of wire from the pin. With LVT buffers that costs 300 to 370 ps (estimate),
which is at or over the 350 ps limit, so the trunk is buffered with SLVT cells
on M7 and M6. ``cfg_clk`` has 70 ps more for the ICG and its branch. The
project's clock script measures both clocks after the clock tree is built.

Hold is repaired to 12 ps of slack at FF, beyond the 8 ps uncertainty, at the
clock tree, at the global route and again on the extracted parasitics of the
routed block in the ECO stage, so that sign-off finds at least 10 ps in both
modes. A block inside a chip has read its internal hold 4 to 6 ps worse in
flat timing than alone, and the margin covers that. The global route and the
ECO stage repair the ends under the margin only; by default the repair also
pads ends that meet it narrowly, which took 1,417 cells for 55 ends in
release 1.0's ECO stage (runs/route-7-14.rst). Sign-off found +12.8 ps on
release 1.0's layout (run signoff-3) and +11.2 ps on release 1.1's (run
signoff-4).

6.4 Threshold voltage
---------------------

At most 25% of the cells are SLVT. Flops and leaf clock buffers are LVT. The
trunk buffers take about 1% of the cells (estimate), and the rest of the
allowance is kept for paths that fail at the SS corner.

6.5 Static IR drop
------------------

The drop on each rail is held to 3% of the supply. The block is one level, so
the whole limit belongs to the block's grid. The figures are listed below. The
power of the logic comes from the sustained run's activity at sign-off.

===============================  ======================
Item                             Value
===============================  ======================
Supply at the SS corner          0.63 V
Limit on each rail (3%)          18.9 mV
Prediction macros                8 x 1.2 mW = 9.6 mW
Motion macro                     0.6 mW
Macro power and current          10.2 mW, 16.2 mA at 0.63 V
===============================  ======================

7 Verification
==============

7.1 Reference model
-------------------

The reference model (``model/obmc_model.py``) is written in Python 3 with the
standard library only. It computes the results as Kingcup-OBMC interface,
section 5 gives them, including the edge walk, the rate-term clamp, the
saturation and the best flag. From fixed seeds it writes the vector sets into
``tests/cases/`` as hex files, which are generated and not edited. The
testbench reads them and compares each result word bit for bit.

7.2 Testbench runs
------------------

The self-checking testbench is written from this specification and the
interface, not by the authors of the RTL. Each run checks all result words
against the model and asserts that each result is transferred within 24 cycles
of its candidate's last beat under the condition of Kingcup-OBMC interface,
section 2.2. In all runs the AXI master runs on a divided clock of its own,
whose waveform drives ``cfg_clk_en``. The runs are listed below.

================  ============  ===============================================================
Run               Vector set    Covers
================  ============  ===============================================================
``sizes``         sizes         about 40 blocks of all three sizes with 1 to 5 candidates,
                                random edge entries, ``LAMBDA`` and enables per block
``edges``         edges         directed edge walks on 32x32 blocks of two candidates: four
                                8-wide inter neighbours of equal motion above, blended over
                                columns 0 to 23 (case a), one 16-wide and two 8-wide inter
                                neighbours on either edge, all blended (case b), four left
                                neighbours 32 wide and 8 high with the first inter, blended
                                over rows 0 to 7 (case c), one inter left neighbour 8 wide
                                and 32 high, blended over all rows (case d), and intra
                                neighbours and the neighbour limit on 16x16 and 8x8 blocks
``stalls``        sizes         random gaps on both input ports, random and long
                                ``res_ready`` stalls, the credit limit, a full result queue
``sustained``     sustained     64 blocks of 16x16 with two candidates each, no gaps, the
                                throughput figure and the activity for power
``saturate``      saturate      the rate-term clamp (``LAMBDA`` 0x02000000 with rate 0x8000
                                gives a cost of 0xFFFFFFFF), a term just below 2^32 plus SATD,
                                extreme residuals
``core_reset``    sizes         a core reset alone in mid-traffic, both senders restarting at
                                a block boundary, beats offered in the first cycle after the
                                reset rises, ``CTRL`` and ``LAMBDA`` kept
``cfg_reset``     sizes         a configuration reset alone in mid-traffic with no AXI
                                transaction outstanding, the core untouched, an AXI access in
                                the first cycle after the reset rises
``registers``     sizes         reset values, byte strobes, writes to read-only registers,
                                SLVERR, the same-edge cases of interface section 6.1,
                                ``LAMBDA`` and enable writes in mid-block, counters after
                                back-to-back 8x8 candidates and after a long result stall
``errors``        errors        a header of size code 3 scored as 32x32, a wrong
                                ``cand_block_end``, a word with no block waiting, clearing of
                                each status bit
``motion_ahead``  sizes         motion beats sent as far ahead as the sender's rules allow,
                                16 blocks queued and a 17th withheld, words accepted while
                                the motion queue is full
``widths``        widths        a size change at every block boundary, the 8-cycle hold,
                                runs of 8x8 blocks with 4 to 6 candidates
``cost_sat``      ceiling       from release 1.2: costs of 0xFFFFFFFE and exactly
                                0xFFFFFFFF, a clamped rate term with SATD 0 and above 0, a sum
                                across the ceiling, each with a ``STATUS`` read or clear on
                                its result's load edge or the master edge before, one result
                                loaded into the queue behind a waiting one, writes that must
                                leave ``COST_SAT``, a clear at the set edge, each reset alone
                                in mid-traffic with the bit set and a read in the first cycle
                                after it, and 0xFFFFFFFF with each single bit cleared
================  ============  ===============================================================

From release 1.2, every run takes bit 3 of each ``STATUS`` read from
the expected results since the last core reset or clear, so ``saturate``,
whose set holds 11 costs of 0xFFFFFFFF, ends with ``STATUS`` at 0x8. The
other runs' sets hold no such cost, and their expected values are
unchanged.

7.3 Sustained run
-----------------

The sustained run prints ``FIGURE pixels_per_cycle N``. N is the number of
candidate pixels accepted divided by the number of cycles from the edge that
accepts the first beat to the edge that accepts the last, both counted. It
must reach 32. The run's activity gives the power for the IR drop analysis.

7.4 Sign-off
------------

The sign-off command runs the testbench on the RTL and on the synthesized and
final netlists, and measures coverage of the RTL's lines and branches and the
share of mutants that the runs catch. It also covers equivalence checking, the
clock-domain crossings, timing in both modes at the slow and fast corners, the
port budgets, the layout, the power grid and static IR drop, and DRC and LVS.

7.5 Own checks
--------------

The checks that the sign-off command does not make are covered by the
project's scripts, listed below.

=============================  =========================================================  ===================
Check                          Measures                                                   Run on
=============================  =========================================================  ===================
Scan shift simulation          a pattern shifted through each of the 25 chains in the     final netlist
                               simulator, against the chain's length
Four-state reset simulation    no control output unknown after either reset               RTL and netlists
Configuration reset STATUS     the three error bits of ``STATUS``, set by the errors      RTL, CI
                               vectors, a wrong ``cand_block_end`` and a stray word,
                               kept through a configuration reset (interface, section
                               8), in a bench of its own
Clock skew and insertion       skew and insertion delay of both clocks                    clock tree, final
SLVT share                     SLVT cells as a share of all cells                         final netlist
Floorplan and scan             utilization, keep-outs, pin sides, macro orientation,      placed design, CI
                               chain count and length, routing layers
Cell count                     synthesized and placed cells against section 5.1           synthesis, layout
Spare cells                    group contents, ties, open outputs, flop clocks, distance  placed design (CI),
                               to every logic cell, area share, and no spare moved or     final layout
                               resized since placement (section 9)
Abstract outline and pins      the built LEF against release 1.0's                        hand-off views
Liberty views                  each corner's tables against release 1.2's                 hand-off views
=============================  =========================================================  ===================

The figures of sections 5 and 6 that are marked as estimates stay so until the
first synthesis and placement replace them. Release 1.2's ECO layout got the
same checks with its own chain list, and from release 1.2 the four-state
reset simulation also reads ``STATUS`` after both resets. The clock skew of
this table is the spread of the arrivals at every register, midway between
early and late timing, which is not the figure that sign-off reports as
its clock skew.

8 Release 1.2 ECO
=================

Release 1.2 adds bit 3 of ``STATUS``, ``COST_SAT``. A cost at the 32-bit
ceiling (0xFFFFFFFF) compares equal with every other cost at the ceiling, so
the lower index wins whatever the true costs were, and software that sets
``LAMBDA`` needs to know that this happened. The bit is delivered as a
functional ECO on the routed database of release 1.1, which has no spare
cells. The frozen RTL, scripts and constraints stay as they are, so that
they still rebuild that database, and the change is kept as patches in
``eco/`` that the Makefile applies to a copy of the sources. This section
describes that ECO as commit 1518435 holds it. From release 1.3 the RTL
holds the change itself, and the patches and their make targets are no
longer in the tree.

8.1 Function
------------

``COST_SAT`` is RW1C with reset value 0 and belongs to the core domain, like
bits 0 to 2. It is set when the cost field of a result is 0xFFFFFFFF,
whether the rate term was clamped, the sum saturated or the exact cost was
2^32-1. The set comes from ``u_cost.cost_final`` and the 32 bits of
``u_cost.cost``, the E22 registers that form the result word, so the bit
rises at the edge that loads the result into the result queue or the output
register. That is edge 22, counting the edge that accepts the candidate's
last beat as edge 0, since nothing behind the input register stalls and
``cost_final`` is high for one cycle a result. With an empty queue and a free
output register, ``res_valid`` rises at that same edge. A ``STATUS`` read
transferred at that edge already returns the bit as 1, because reads take
the registers' next value, as for bits 0 to 2.

The bit is cleared by a ``STATUS`` write with ``WDATA[3]`` at 1 and
``WSTRB[0]`` at 1, and by the core reset. The configuration reset leaves it.
The clear pulse is registered in the configuration domain and lasts two core
cycles, and only its first core edge clears, as for bits 0 to 2. A set at the
edge that clears leaves the bit at 1. The slave transfers writes at least two
``cfg_clk`` cycles apart, so each clear pulse is followed by a low cycle and
no clear is lost. Reads of ``STATUS`` return bits [3:0].

8.2 Registers and cones
-----------------------

The RTL change widens ``status``, ``status_clear`` and ``status_clear_seen``
in ``axi_lite_regs`` from 3 to 4 bits, adds the input ``cost_ceiling`` and
selects ``status_next[3]`` into bit 3 of the read data of word 3.
``cost_compare`` gains the output ``result_saturated``. The registers that
change are listed below.

=================================  ==========  ========  ==================================================
Register                           Domain      Change    Next-state cone
=================================  ==========  ========  ==================================================
``u_regs.status[3]``               core        new       ``u_cost.cost[31:0]`` all 1, ``u_cost.cost_final``,
                                                         the bit itself, ``status_clear[3]``,
                                                         ``status_clear_seen[3]``, the core reset
``u_regs.status_clear_seen[3]``    core        new       ``status_clear[3]``, the core reset
``u_regs.status_clear[3]``         cfg         new       write decode of bits 0 to 2 and ``write_data[3]``,
                                                         the configuration reset
``u_regs.s_axi_rdata[3]``          cfg         changed   read select of bit 3, now with the status next
                                                         state in word 3
=================================  ==========  ========  ==================================================

No other register changes. The changed registers' cones are taken from a
synthesis of the patched copy with the frozen synthesis script. Register
names match between that netlist and the database, while gate and net names
do not, so ``scripts/eco_cones.py`` matches the two netlists by function. A
net of the new cone whose function, in terms of registers, ports and macro
outputs, is already carried by a net of the database is taken from there, and
only the rest of the cone is built from new cells. Buffers, inverters, cell
sizes and swapped pins in the database do not hide a match. The old cone of
``s_axi_rdata[3]`` then loses its load, and the gates that drive nothing
else are removed.

8.3 Placement and clocks
------------------------

The ``u_regs`` status flops sit at the east edge beside the AXI4-Lite pins,
at x 170 to 174 um and y 51 to 55 um. The cost register lies 15 to 45 um to
the west (x 145 to 161 um, y 64 to 67 um). Each new cell is placed at the
centre of the cells that drive its inputs and load its output. No cell of
the start moves. A new cell takes the nearest run of fill cells in a row that
is wide enough, and only the fill under it is removed, so the fill is not
counted among the cells added or removed. The router's fill step closes the
gaps that are left.

Each new flop is an ``SDFHx1`` scan flop and is clocked from the leaf net of
its own clock whose driver is nearest to the flop. A leaf of ``core_clk``
is searched below the port and a leaf of ``cfg_clk`` below the clock gate,
through the buffers of the tree. The leaves gain one sink each and no buffer
of the tree changes.

8.4 Scan
--------

Each new flop follows, in its chain, the flop of the same register with the
next lower bit, which lies beside it and belongs to the same domain. Chain 6
(core) runs ``status[2]``, ``status_clear_seen[1]``, ``status_clear_seen[2]``,
``status[1]`` and takes ``status[3]`` after ``status[2]`` and
``status_clear_seen[3]`` after ``status_clear_seen[2]``, so it grows from 623
to 625 flops. Chain 9 (configuration) takes ``status_clear[3]`` after
``status_clear[2]`` and grows from 126 to 127 flops. Both stay under the
bound of 650. The six new shift links are each timed for hold in shift mode.
Each ``SDFHx1`` inverts, so chain 9's output polarity changes. The scan
shift simulation finds each chain's polarity and length from the shifted
pattern. The ECO writes its own chain list beside its database and leaves
release 1.1's as it is.

8.5 Timing
----------

The change touches the paths below. All are single-cycle paths of
``core_clk``, or of ``core_clk`` and ``cfg_clk``, whose edges coincide.

- ``u_cost.cost[*]`` and ``u_cost.cost_final`` through the 32-input AND to
  ``status[3]`` (core to core, about 25 um).
- The same cone through ``status_next[3]`` and the read select to
  ``s_axi_rdata[3]`` (core to configuration).
- ``status_clear[3]`` to ``status[3]`` and ``status_clear_seen[3]``
  (configuration to core). The second has no logic between the flops and is
  timed for hold between the two clocks, as for bits 0 to 2.
- The write decode to ``status_clear[3]``, a ``cfg_clk`` path of 1,882 ps.
- The six new shift links and their hold at FF.
- Paths through the 32 cost nets, which gain a load, and to the other sinks
  of the leaves that gain a sink. These move by a few picoseconds at most.

The release 1.1 figures leave 30.3 ps of setup and 11.2 ps of hold. Repair
after the change acts only at the ends of these paths. An end under the hold
margin of 12 ps at FF gets a hold cell at its pin.

8.6 Layers
----------

Release 1.1 has no spare cells, so the ECO adds cells and changes the base
layers where they go. The signal layers M1 to M7 and their vias change on the
rerouted nets. The power layers M8 and M9 and the power grid do not change.

8.7 Targets
-----------

The ECO's targets are listed below. The limits of release 1.1 hold as they
are.

=================================  ================================================
Item                               Target
=================================  ================================================
Cells moved                        0
Cells added                        at most 60
Cells removed                      at most 20
Nets rerouted                      at most 1,000
Setup at SS                        at least +25 ps, both modes
Hold at FF                         at least +10 ps, both modes
Power at TT, sustained workload    at most 97.9 mW (97.66 mW in release 1.1)
Cell area                          at most 10,450 um2
Placed cells                       at most 62,000
Abstract                           outline and pins of release 1.0, which release
                                   1.1's equal
=================================  ================================================

9 Release 1.3 spare cells
=========================

Release 1.3 holds release 1.2's function in the RTL and is laid out again from
synthesis on the same outline, macros and pins. It carries groups of spare
cells, so that the next fix to the block can be made in the metal layers
alone. The spares take no part in the function: every input is tied low and
every output is open.

9.1 Group
---------

A group holds the cells below, all LVT. The gates stand on one row, and the
flops above them on the next, each row with its own tie cell.

==============  ======  ========  ==========  ============================
Cell            Count   Row       Inputs      Use in an ECO
==============  ======  ========  ==========  ============================
``INVx1``       2       gates     1           inversion, short delay
``BUFx2``       2       gates     1           delay, small fanout
``NAND2xp33``   2       gates     2           any two-input function with
``NOR2xp33``    2       gates     2           the inverters
``AOI22xp33``   1       gates     4           and-or, mux with an inverter
``OAI22xp33``   1       gates     4           or-and
``XOR2xp5``     1       gates     2           compare, parity
``AO22x1``      1       gates     4           mux of two
``TIELOx1``     1       gates     --          drives the 26 gate inputs
``TIEHIx1``     1       gates     --          a logic 1 for the ECO, no load
``SDFHx1``      2       flops     4           register, scan flop
``TIELOx1``     1       flops     --          drives D, SE and SI of both
==============  ======  ========  ==========  ============================

The gate row is 3.672 um long and the flop row 2.862 um, so a group takes
1.764 um2 in 17 cells: 12 gates, 2 flops and 3 tie cells. Cell names start
with ``spare_gNN_``, where ``NN`` is the group, followed by the kind and a
copy number (``spare_g07_nand2_1``, ``spare_g07_flop_0``). The gates' tie
net is ``spare_gNN_tie_gates`` and the flops' ``spare_gNN_tie_flops``.

9.2 Grid
--------

The groups stand on a grid of 8 columns and 7 rows over the core, one at the
centre of each of its cells. The pitch is 21.82 um across and 19.83 um up,
so no point of the core is farther than 14.75 um in a straight line from a
grid point, within the 15 um that the next ECO may need to reach a spare.
Distances are measured between cell centres, in a straight line, and a
route to a spare is up to 1.4 times as long. The point is the middle of the
group's two rows. A point that falls on a tap or end cell moves along its
two rows to the nearest free place on the site grid. The lowest grid row
lies in the macro band, where the macros and their 1.08 um halos cut the
rows into five channels, and there one group stands at the middle of each
channel in place of the eight columns. A channel group sits beside the pin
edge of a register file, at least 1.08 um from it, and takes two rows of 3.7
um out of a channel 17.6 um wide, which leaves room for the hold buffers of
the macro inputs. That gives 53 groups. The project's own check measures the
distance from every logic cell to the middle of the nearest complete group on
the final layout.

9.3 Flow
--------

The groups are created by the placement stage after global placement and scan
stitching, before the database of global placement is written, so the netlist
of global placement holds them. They are placed as FIRM from the start. The
legalizer then moves logic out of their way, and no later stage moves them.
The gates, the tie cells and both tie nets are marked dont_touch, so that no
repair resizes, buffers or removes them. The flops are not, since the tree
builder must connect their clock pins, and a dont_touch flop stops it. Nothing
resizes them, because their data inputs are constant and their outputs drive
nothing. The sweeps of the flow that remove buffers and ties left driving
nothing skip names that start with ``spare_``. The project's check compares
the spare list of the placement stage with the final DEF: the same names,
cells, places and orientations.

9.4 Ties and clocks
-------------------

Every input except a flop's clock is on its row's ``TIELOx1``, and none goes
to a rail. With every input low, the inverters and the NAND, NOR, AOI22 and
OAI22 gates drive 1, and the buffers, the XOR2 and the AO22 drive 0. The flops' clock pins are on ``core_clk``
before the tree is built, so the tree builder hangs them on the nearest
leaf like any other flop. A flop whose clock is tied is an unclocked register
to the timer, and sign-off's constrained check fails on it, so tying the
clocks off is not an option. The flops then load the tree with 106 clock pins
among about 15,500, and cost the clock power of their pins, about 1.6 uW each
at TT before their wires (0.17 mW in all). Their data inputs are constant, so
they start and end no timed path.

9.5 Scan
--------

The spare flops are on no scan chain. Their SE and SI pins are tied low like
their D pins, and the chain list leaves them out, so the scan shift check and
the floorplan check's chain coverage do not count them. A spare flop that an
ECO puts to use must be stitched into a chain by that ECO, as release 1.2
did with its new flops.

9.6 Sign-off
------------

Sign-off sees the spares as ordinary cells of the netlist and the layout. The
timer finds them clocked with constant data inputs. The structure check finds
their inputs driven by tie cells and their outputs open. The spare flops lie
in no cone of a port or a register of the RTL. Their leakage and clock pins
count in the power check. The next job's ``[frozen]`` table can match them with
``except = ["spare_*"]``.

9.7 Metal-only ECO
------------------

The spare list, ``views/release-1.3/kingcup_obmc_spares.txt``, gives each
spare's name, cell, group, place and tie net, and is written by
``scripts/spare_check.py`` from the final DEF. An ECO picks the nearest group
that holds the cells it needs, and first clears dont_touch on the spares and
tie nets that it edits, since a pin of a dont_touch cell or net cannot be
connected. It runs no repair afterwards, so no cell is added or resized. For
a gate, it takes the gate's input pins off the tie net and connects them,
and its output, to the logic nets. The tie cell keeps driving the rest of
the group, so only the tie net and the nets that the ECO changes are routed
again. For a flop, it moves D, SE and SI off the tie net and, where the flop
must stand in a gated branch or on another leaf, moves its clock pin to the
leaf net of its neighbours in the logic. A spare flop has no reset and only
an inverted output, so a register that must be reset takes its reset on D
through a spare gate, and an inverter or inverted data gives it its
polarity. The ECO writes a register map (RTL name, spare, polarity) for the
equivalence check, since the spare keeps its own name. No cell moves or
changes size, so the base layers stay as they are.

A clock pin that moves from one leaf to another makes the first leaf a
little earlier and the second a little later, by about 1 ps at FF for 2 fF,
so the ECO times the paths of both leaves, not only the new ones. A hold
miss is repaired with the spare buffers and inverters of a nearby group,
which give about 40 ps a group at FF.

9.8 Figures
-----------

The figures of the spares in release 1.3 are listed below. The measured
figures are those of the project's spare check (``make spare-check``) on the
final layout of run route-18 and of sign-off's power check on it, at TT on
the sustained workload.

=================================  ====================================
Item                               Value
=================================  ====================================
Groups                             53
Cells                              901 (636 gates, 106 flops, 159 tie
                                   cells)
Area                               93.5 um2, 0.90% of the standard cells
Farthest logic cell from a group   14.78 um
Power                              0.142 mW, nearly all the flops'
                                   clock pins; leakage 0.6 uW
=================================  ====================================

10 Release 1.4 metal-only ECO
=============================

Release 1.4 adds bit 4 of ``STATUS``, ``RES_STALL`` (the Interface
Specification, section 6). The latency bound of 24 cycles holds only while
the result port is not stalled, and the bit tells software whether it was.
The change is made on the routed database of release 1.3 with its spare
cells alone: no cell is added, removed, resized or moved, so only metal and
via masks change. The RTL and testbench changes are patches in ``eco/``. On
the database that the frozen files rebuild, ``flow/eco_spares.tcl`` wires
the spares, ``flow/eco_hold.tcl`` routes the nets whose pins changed while
every other wire is held, and ``flow/eco_route.tcl`` puts those routes into
the patched layout and checks it. This section describes the ECO as commit e724134 holds it. From release
2.0 the RTL and testbench hold the change themselves, and the patches, the
ECO's scripts and their make targets are no longer in the tree.

10.1 Registers and cones
------------------------

The RTL patch widens ``status``, ``status_clear`` and ``status_clear_seen``
of ``axi_lite_regs`` from 4 to 5 bits, with ``res_valid & ~res_ready`` as the
set term of bit 4, and selects ``status_next[4]`` into bit 4 of the read
data of word 3. The registers that change are listed below, with their next
states in the names of the RTL.

.. list-table::
   :header-rows: 1

   * - Register
     - Domain
     - Change
     - Next state
   * - ``u_regs.status[4]``
     - core
     - new
     - ``~rst & (stall | status[4] & ~(clear[4] & ~seen[4]))``
   * - ``u_regs.status_clear_seen[4]``
     - core
     - new
     - ``~rst & clear[4]``
   * - ``u_regs.status_clear[4]``
     - cfg
     - new
     - ``~rst_cfg & status_write & write_data[4]``
   * - ``u_regs.s_axi_rdata[4]``
     - cfg
     - changed
     - release 1.3's next state, or ``status_next[4]`` in a transferred and mapped read of word 3

Here ``stall`` is ``res_valid & ~res_ready``, ``clear`` is
``status_clear``, ``seen`` is ``status_clear_seen`` and ``status_write`` is
a committed, mapped write of word 3 with ``WSTRB[0]`` at 1. Release 1.3's
database already carries every term that these cones read from the rest of
the design, each as one net: the stall term (the ``NOR2x1`` that the result
queue's pop logic uses), the inverted core reset, the configuration reset,
the write decode that clears bits 0 to 3, the inverted output of
``write_data[4]``, and two terms of the read select of bit 3, the inverse of
the read transfer and the inverse of a mapped read of word 3. Each of these
nets is a branch whose wires in release 1.3 stay on M5 and below (section
10.6). In a read of word 3 release 1.3 returns 0 in bit 4, so the new read
data is the old next state ORed with the read term, and one gate in front of
the flop's D pin makes it.

10.2 Spare cells
----------------

The cones take 12 gates and 3 flops from two groups at the east edge: group
20 (x 164.0 um, y 51.6 um), 9 um below the status registers, and group 28
(y 71.3 um), 9 um above them. Each flop has only QN, so the registers hold
their true value like every other flop of the block, and the gates read the
inverted outputs. The distance is from the spare's centre to the farthest
cell whose output it reads or whose input it drives.

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Function
     - Distance
   * - ``spare_g20_inv_0``
     - ``INVx1``
     - ``clear[4]`` from its QN
     - 20.0 um
   * - ``spare_g20_oai22_0``
     - ``OAI22xp33``
     - keep, ``status[4] & ~(clear & ~seen)``
     - 20.0 um
   * - ``spare_g20_nor2_0``
     - ``NOR2xp33``
     - inverse of ``status_next[4]``
     - 13.3 um
   * - ``spare_g20_inv_1``
     - ``INVx1``
     - ``status_next[4]``
     - 2.9 um
   * - ``spare_g20_nand2_0``
     - ``NAND2xp33``
     - inverse of D of ``status[4]``
     - 9.5 um
   * - ``spare_g20_nand2_1``
     - ``NAND2xp33``
     - D of ``status[4]``, both inputs on one net
     - 0.3 um
   * - ``spare_g20_aoi22_0``
     - ``AOI22xp33``
     - read term, NOR of its two inputs
     - 8.9 um
   * - ``spare_g20_ao22_0``
     - ``AO22x1``
     - D of ``s_axi_rdata[4]``
     - 9.1 um
   * - ``spare_g28_nor2_0``
     - ``NOR2xp33``
     - ``write_data[4] & ~rst_cfg``
     - 13.5 um
   * - ``spare_g28_ao22_0``
     - ``AO22x1``
     - D of ``status_clear[4]``, AND of two inputs
     - 15.4 um
   * - ``spare_g28_inv_0``
     - ``INVx1``
     - core reset, local copy
     - 10.5 um
   * - ``spare_g28_nor2_1``
     - ``NOR2xp33``
     - D of ``status_clear_seen[4]``
     - 1.5 um
   * - ``spare_g20_flop_0``
     - ``SDFHx1``
     - ``status[4]``
     - 14.5 um
   * - ``spare_g28_flop_0``
     - ``SDFHx1``
     - ``status_clear[4]``
     - 20.0 um
   * - ``spare_g28_flop_1``
     - ``SDFHx1``
     - ``status_clear_seen[4]``
     - 20.0 um

The AOI22 serves as a NOR of two signals with each signal on both pins of a
pair, and the second AO22 as an AND in the same way. The OAI22 forms the
keep term with ``status[4]``'s QN on A1 and B1, ``clear[4]`` on A2 and
``seen[4]``'s QN on B2, which gives ``~((~status | clear) & (~status |
~seen))``. The first AO22 is an OR of the old next state (both pins of one
pair) with the read term. Each flop takes its reset on D. ``status[4]``'s D
is the AND of the inverted core reset and ``status_next[4]``, made by two
NAND2 gates. ``status_clear_seen[4]``'s D is a NOR of the core reset, which
group 28's inverter makes from the same inverted reset net, and
``status_clear[4]``'s QN. ``status_clear[4]``'s D is the AND of the write
decode with a NOR of ``write_data[4]``'s QN and the configuration reset.
Each D is then 0 during a reset whatever its other inputs are, and the
register is 0 at the edge after the reset, as in the RTL. The 14.5 to 20.0
um reach of the flops and of the gates that read the other group is within
the 1.4 times 15 um that a route to a spare may take (section 9.2).

10.3 Clocks and scan
--------------------

Each used flop leaves the leaf that the tree builder gave it in its group
and moves to the leaf of the register beside it in function, so that its
paths to and from that register see the same clock.

.. list-table::
   :header-rows: 1

   * - Flop
     - Leaf before
     - Leaf after
     - Chain: before, new, after
   * - ``status[4]``
     - ``clknet_leaf_362_core_clk``
     - ``clknet_leaf_341_core_clk``
     - 9: ``cand_count[18]``, new, ``status[3]``
   * - ``status_clear_seen[4]``
     - ``clknet_leaf_341_core_clk``
     - ``clknet_leaf_343_core_clk``
     - 9: ``queue_data[0][4]``, new, ``status_clear_seen[3]``
   * - ``status_clear[4]``
     - ``clknet_leaf_341_core_clk``
     - ``clknet_leaf_4__015611_``
     - 10: ``status_clear[3]``, new, ``cfg_lambda[9]``

``status_clear[4]`` moves into the configuration branch, below the clock
gate ``u_cfg_clock_gate`` whose enable is the registered ``cfg_clk_en``
(section 4.1). Leaf 4 of that branch drives 26 flops, ``status_clear[0]`` to
``status_clear[3]``, bits of ``cfg_lambda`` and of ``s_axi_rdata``, and no
enable gate of synthesis stands between it and the branch's root, so the new
flop is clocked at every ``cfg_clk`` edge like the rest of
``status_clear``. Leaf 341 loses one sink net, leaves 343 and 4 gain one
each and leaf 362 loses one, with no tree buffer changed.

Each flop's SE joins the scan enable net of its neighbour
(``scan_en_0_196``). The two core flops go just ahead of their neighbour in
its chain: the link that fed the neighbour, with any hold cell on it, feeds
the new flop, the new flop feeds the neighbour on their shared leaf, and the
neighbour's own link to the next flop stays as release 1.3 has it.
``status_clear[4]`` goes after ``status_clear[3]`` instead, since the link
into ``status_clear[3]`` comes from ``s_axi_rdata[10]``, whose output drives
a port and would take 20 um more wire. Chain 9 grows from 622 to 624 flops
and chain 10 from 127 to 128, within the bound of 650. Each flop inverts, so
chain 10's output polarity changes, and the scan shift simulation takes each
chain's polarity and length from the shifted pattern. The ECO writes its own
chain list, a use list of the 15 spares with every pin's net, and a register
map (RTL name, spare, QN) beside its database. Equivalence matches registers
without their names, so the map is for the reader and for debug.

10.4 Ties
---------

Every input of a used spare leaves its tie net, and the pins of unused
spares stay on it. Group 20 keeps both tie cells, with the gates'
``TIELOx1`` driving the 2 BUF and the XOR2 that are left and the flops'
driving ``spare_g20_flop_1``. Group 28 keeps its gates' tie net with the
INV, 2 BUF, 2 NAND2, AOI22, OAI22 and XOR2 that are left, while its flops'
``TIELOx1`` loses both loads and stays in place with an open output. Both
``TIEHIx1`` stay unused. Tie nets and the unused spares keep dont_touch, and
the used cells lose it. Groups 20 and 28 are no longer complete, so the
project's spare check reports the farthest logic cell from a complete group
after the ECO, without holding it to 15 um.

10.5 Timing
-----------

The change reaches the endpoints below. All are single-cycle paths of
``core_clk`` or of ``core_clk`` and ``cfg_clk``, whose edges coincide.

- ``res_ready`` to ``status[4]``: the port's 425 ps outside budget leaves
  516 ps inside. The path runs through the input buffer, the existing stall
  ``NOR2x1``, a ``NOR2xp33``, an inverter and two ``NAND2xp33`` gates, about
  150 ps at SS with the 14 um wire to group 20. The same term reaches
  ``s_axi_rdata[4]`` through the inverter and the AO22.
- The read select of bit 3 and ``status_next[4]`` to ``s_axi_rdata[4]``
  (configuration and core to configuration).
- ``status_clear[4]`` to ``status_clear_seen[4]`` and ``status[4]``
  (configuration to core), with one NOR2 on the shortest path. The clear
  handshake flops of bits 0 to 3 have one AND2 there and meet hold at FF.
- The write decode to ``status_clear[4]``, a ``cfg_clk`` path.
- The three new shift links, each between flops on one leaf except the
  link out of ``status_clear[4]``, which keeps release 1.3's leaf pair, and
  the links into the two core flops, which keep release 1.3's capture leaf.
- Paths through the nets that gain a load: the stall ``NOR2x1``, which also
  feeds the result queue's pop logic, the inverted core reset, the
  configuration reset, the write decode, ``write_data[4]``'s QN, the two
  read select terms, the old next state of ``s_axi_rdata[4]``, the scan
  enable and the QN nets of the chain neighbours.
- Hold at FF on every path of the four leaves whose load changed, since a
  leaf that gains a sink arrives later (section 9.7).

The patch stage reports the ends that the change reaches, and sign-off
times every endpoint of the block in both modes at SS and FF. A hold miss is
repaired with the spare buffers and inverters of group 20 or 28, never with
a new cell.

10.6 Layers
-----------

No cell changes, so the base layers up to V0 and M1 inside the cells stay
as they are. The router moves sound wires of other nets to make way and
routes a net anew if it has wire above the top layer that it is given, so
the ECO's nets are routed in a session of their own. There every net that
the ECO did not touch becomes a special net whose shapes are fixed, and the
35 touched nets, clock leaves included, are routed on M2 to M5. Their
routes then replace the unrouted nets in the patched DEF, from which the
layout is read again and checked. Since no touched net has wire above M5 in
release 1.3, the masks of V5, M6, V6 and M7 keep their shapes with those of
V7, M8, V8 and M9, and only M1 to M5 and V1 to V4 change. ``make eco-masks``
lists the layers whose shapes differ between the two GDS files.

.. figure:: figures/kingcup_obmc_eco.png
   :width: 420px

   The east edge of the release 1.4 layout (run eco-5, ``make
   picture-eco`` at commit e724134), x 140 to 178.9 um and y 30 to 80 um: the 15 used spares of
   group 28 (top) and group 20 (middle) in green, and the 35 nets whose pins
   changed in yellow, the reset, scan enable and clock leaf branches among
   them.

11 Release 2.0 speed grade
==========================

Release 2.0 is the same block closed at 1.2 GHz: ``core_clk`` at 833 ps,
``cfg_clk`` at 1,666 ps divided 2:1 from it, and scan shift at 100 MHz. It
drops into the place of releases 1.0 to 1.4 on the chip, with the same
outline, pins, abstract, register map and function as release 1.4, the same
latency of 23 cycles and 32 pixels per cycle. Uncertainty, OCV, the port
delays in picoseconds, the clock, threshold voltage, IR drop, layer and scan
targets are those of section 1. Release 1.4's ``RES_STALL`` is part of the
RTL and testbench from this release on. The 1.0625 GHz grade stays at
release 1.4 and builds from its own checkout.

11.1 Release 1.4 at 833 ps
--------------------------

Release 1.4's final database and parasitics were timed with the 833 ps
constraints. Sign-off's slack check found -76.5 ps at SS in the functional
mode, with 453 of 30,996 endpoints failing and -15.49 ns in all. The flow's
timer found -84.1 ps, 517 endpoints and -20.17 ns, and its path classes are
listed below (``make report-final``, section "Setup at SS by path class").
A class is taken from the capturing register, or from the port or macro pin
at either end. Hold, scan shift and every ``cfg_clk`` path met.

======================================  =======  =======  =============================================
Class                                   Worst    Failing  Worst path
======================================  =======  =======  =============================================
Blend lane weighted sums                -84.1    208      13 full adders and a majority cell in series
                                                          into ``above_mix``
Column levels 2 and 3                   -80.2    104      13 full adders and 3 majority cells into
                                                          ``out_coef``
Column reads and level 1                -69.7    92       entry select of the transpose (6 cells), then
                                                          13 full adder and majority cells
SATD reduction                          -68.9    28       absolute value, then 9 full adders into
                                                          ``column_sum``
Row levels 2 and 3                      -66.5    53       13 full adders into ``out_coef``
Candidate input and blend setup         -59.6    23       rate term of ``meta_e1``, 6 AO21 cells and 6
                                                          full adders
Port paths                              -21.8    1        ``res_ready`` to the result queue count, 5
                                                          full adders
Registers and control                   -12.0    1        ``u_cost.cost`` compare into a clock gate
                                                          enable, 17 cells
Residual and row level 1                -11.4    6        blend output through the residual and level 1
Cost, accumulator and compare           -2.9     1        band sum into the 32-bit saturating add
Neighbour buffer, transpose writes,     met      0        --
result queue, macro paths
======================================  =======  =======  =============================================

Every failing class ends in a long carry chain. Release 1.4 was synthesized
for 941 ps, where a carry chain of FAx1 cells fits, and synthesis then spends
nothing on a faster carry. At SS a full adder costs 30 to 50 ps, so a chain
of 13 takes about 500 ps of the 637 ps that a stage has at 833 ps (section
11.3). Of the 200 worst paths, 12 have launch and capture clock paths one
level apart in depth. In release 1.3, five of the six tree clusters that
hang register subtrees a level deep held the buffered clock gates of 49 to
64 flops (section 11.4).

11.2 Fixes
----------

The fixes weighed for each class are listed below with the gain expected
before the layout and what was found in the layout of release 2.0 (run
route-20, section 11.6).

=====================================  ==========================================  ============  ===============
Fix                                    Classes                                     Expected      Found
=====================================  ==========================================  ============  ===============
Synthesis for 833 ps                   every adder class                           80 to 100 ps  every class met
Clock gates of at most 39 flops        paths behind the cascades                   5 to 10 ps    no gate cascade
SLVT on the worst cones                every class, by repair                      share < 25%   14.0%
Hand-built adder or multiplier         blend lanes, butterflies                    not needed    not made
Logic moved across a stage boundary    column reads, blend setup                   not needed    not made
The spare cycle of latency             candidate input, blend, row transform       not needed    kept
Useful skew in the tree builder        any stage                                   not needed    not used
=====================================  ==========================================  ============  ===============

Synthesized for 833 ps, the same RTL takes SLVT cells on the critical cones
and breaks the longest carry chains with AOI22, OA22 and majority cells. The
worst blend path of the estimate has 8 full adders in series, all but one
SLVT, where release 1.4's had 13, most of them LVT. Synthesis estimated the
worst register path at +5.6 ps at 833 ps, where release 1.4's netlist was
estimated at -5.9 ps at 941 ps. The netlist has 54,059 cells, 2,189 more
than release 1.4's, most of them in the blend lanes and the butterflies (run
synth-4). Placement at SS with scan flops, clock gates, OCV and uncertainty
met 833 ps by +14.4 ps (run place-4), so no RTL change was needed for
timing, and the RTL of release 2.0 is release 1.4's RTL with ``RES_STALL``
folded in (commit d569e42). The synthesis change and the gate split were
made together, so their gains show by class and by clock depth, not one by
one.

The hand-built structures, the stage moves and useful skew stay available
for a later change. The spare cycle of latency could go only to a stage
ahead of the transpose (the candidate input, the blend or the row
transform), because the transpose and the reduction cannot be spread over
more stages and the per-block SATD accumulator stays a one-cycle 32-bit
saturating add. Its class met by more than 50 ps.

11.3 Budgets
------------

The time left for logic and wire in one stage at 833 ps is derived below at
the SS corner, with the flop figures of section 6.1.

================================================================  ========
Item                                                              ps
================================================================  ========
Period                                                            833
Setup uncertainty                                                 -28
Clock to output of the launching flop (estimate)                  -85
Setup of the capturing flop (estimate)                            -45
Left after the fixed terms                                        675
Derate of 5% on clock to output and data (5% of 760)              -38
Left for logic, wire and skew                                     637
================================================================  ========

The port delays keep their values in picoseconds, since the logic beside
the block is not assumed to speed up, so the time left inside the block
shrinks by the whole 108 ps of the period (216 ps for ``s_axi_*``). A
budget is the period less the external delay and the 28 ps setup
uncertainty, and it counts from the mean clock arrival at the registers, as
in section 6.2. The budgets are listed below.

=============  ==============  ==========  ==========  ====================
Interface      External delay  Period      Budget      Budget in release
                                                       1.4
=============  ==============  ==========  ==========  ====================
``cand_*``     376 ps          833 ps      429 ps      537 ps (941 ps)
``nbr_*``      470 ps          833 ps      335 ps      443 ps (941 ps)
``res_*``      425 ps          833 ps      380 ps      488 ps (941 ps)
``s_axi_*``    1,035 ps        1,666 ps    603 ps      819 ps (1,882 ps)
=============  ==============  ==========  ==========  ====================

The worst port path is that of ``res_ready``, which reaches the result
queue's count and pop logic. It failed by 21.8 ps at 833 ps on release 1.4
and meets by +21.5 ps in release 2.0 (+21.6 ps by sign-off's timer).

11.4 Clock gates
----------------

Release 1.3 made every clock gate of up to 39 flops a leaf gate of the tree
that drives its flops without a tree buffer (section 5.5). The 50 gates of
49 to 64 flops (the result and cost queues' words, the neighbour buffer's
staging and hold words, the sequencer's plan entries and the candidate
block tag) kept a tree buffer under the gate for the 60 ps clock slew at
TT. In release 2.0 synthesis puts at most 39 flops behind one gate, so the
flops of each of these enables sit behind two or three gates (run synth-4).
The RTL is unchanged: each of these words has one enable signal, and the
synthesis limit splits its gates without a second copy of the enable logic
in the RTL. The layout has 373
inferred gates of 14 to 39 flops, every one a leaf gate with no other load
(``make gate-check``), besides the configuration clock's gate.

11.5 Power and hold
-------------------

Release 1.4 took 97.61 mW at 1.0625 GHz on the sustained workload at TT,
which is 110.2 mW at 1.2 GHz for the same energy per cycle. The target of
113 mW allows 2.5% more for the added cells and SLVT. Sign-off's power
check takes the macros' typical Liberty tables with the bench's activity and
adds the planned macro power of the limits, 1.36 mW for each
``fakeregfile_64x64`` and 0.68 mW for the ``fakeram7_256x34`` at 1.2 GHz, so
the macro figure is an estimate. Release 2.0's power is listed below by
group (run signoff-10).

=================  ===========
Group              mW
=================  ===========
Macros             68.21
Sequential         20.53
Combinational      15.27
Clock              7.81
Total              111.83
=================  ===========

Of the total, 81.72 mW is internal power, 17.24 mW switching power and
1.30 mW leakage. The SLVT cells, 14.0% of the cells, take
4.00 mW and the LVT cells 39.62 mW of what the cells' Liberty
tables give.

Hold was repaired to 12 ps at FF in release 1.4 (section 6.3), and sign-off
read +10.6 ps at FF on route-19 with the same margin, where the flow's timer
read +12.1 ps. Release 2.0 repairs to 14 ps at the clock tree, the global
route and the ECO stage, which costs 4,264 hold cells in all, 456 more than
release 1.4.

11.6 Results
------------

The figures of release 2.0 are listed below, from sign-off's run on route-20
(run signoff-10) and the project's own checks on the same layout. Slacks are
on the extracted parasitics of the routed block. The flow's own timer read
+17.2 ps of setup and +14.0 ps of hold on the same layout. Figures that
rest on the macros' timing or power are estimates.

=================================  =======================  ===================
Figure                             Target                   Release 2.0
=================================  =======================  ===================
Setup at SS, functional mode       at least +10 ps          +21.6 ps
Setup at SS, scan shift            at least +25 ps          +615.5 ps
Hold at FF, both modes             at least +10 ps          +12.2 ps
Power at TT, sustained workload    at most 113 mW           111.83 mW
Static IR drop                     3% per rail              2.70%
Cell area                          at most 11,200 um2       10,747.8 um2
Placed cells                       at most 66,000           63,477
SLVT share                         at most 25%              14.0%
Skew and insertion, ``core_clk``   80 ps, 350 ps            34.7, 240.4 ps
Skew and insertion, ``cfg_clk``    80 ps, 420 ps            5.0, 229.3 ps
Clock gates with a tree buffer     none                     none
Scan chains                        at most 650 flops        25, 128 to 623
Latency                            at most 24 cycles        23 cycles
Throughput, sustained              32 pixels per cycle      32
Bit-exact costs                    every result             12 runs, RTL and
                                                            netlists
Unknown control outputs after      none                     none, RTL and
either reset                                                final netlist
Equivalence with the RTL           proved                   proved (a)
=================================  =======================  ===================

(a) Sign-off proves the final netlist equal to the synthesized one, and
proves 45,721 of the RTL check's 46,506 compare points against the RTL. The
other 785, the bits of the blend lanes' ``above_mix`` registers, rest on
20,000 random cycles of that check, as 786 of 46,497 did in release 1.3.

The worst setup path of the functional mode ends at ``u_result.queue_count[4]``, from the ``res_ready`` port (+21.6 ps), and the
worst hold path at ``u_blend.u_input.e2_pred[38]`` from ``e1_pred[38]`` in both modes (+12.2 ps). The worst setup slack of each path class on
route-20 by the flow's timer is listed below, against release 1.4 at 833
ps. No class fails, and the cost, accumulator and compare class, the result
queue, the neighbour buffer, the transpose writes and the macro paths meet
by more than 50 ps.

=====================================  ===========  ===========
Class                                  Release 1.4  Release 2.0
=====================================  ===========  ===========
Blend lane weighted sums               -84.1        +18.8
Column levels 2 and 3                  -80.2        +17.2
Column reads and level 1               -69.7        +36.6
SATD reduction                         -68.9        +25.9
Row levels 2 and 3                     -66.5        +23.0
Candidate input and blend setup        -59.6        +30.0
Port paths (``res_ready``)             -21.8        +21.5
Residual and row level 1               -11.4        +39.6
=====================================  ===========  ===========

Of the 200 worst setup paths, 4 of the 198 between registers have launch and
capture clock paths of different depth, one level apart and none through a
clock gate, against 12 on release 1.4 at 833 ps.

12 Release 3.0 deep-buffer derivative
======================================

Release 3.0 adds a derivative of the 1.2 GHz grade for chips whose
prediction fetch unit sits behind a shared memory port that pauses. Its
neighbour-prediction buffer is four blocks deep, so the neighbour load can
run up to three blocks ahead of scoring, and a pause of the sender costs no
throughput while the words it has stored last. The derivative keeps release
1.0's outline, pins and pin order and release 2.0's register map, costs,
latency, 32 pixels per cycle, clocks, uncertainty, OCV and port budgets. Its
own limits differ from release 2.0's in the macros' power for the drop
analysis (1.64 mW a register file), the power target (116 mW) and a second
throughput figure on the fetch gap workload (section 12.3). Release 2.0
stays the design of the requirements and is built and signed off beside the
derivative from the same sources.

12.1 Configurations
-------------------

One RTL, model, testbench and set of scripts serve both configurations. The
derivative is the RTL built with the define ``KINGCUP_DEEP``, which its design
list sets for the RTL and the bench. The define gives the top its own cell
name, so that both blocks can sit in one chip library, and sets the values
below. Each configuration's layout values stand in its settings file
(config/fast.mk and config/deep.mk): the cell name, the prediction macro,
the height of the macro band and the build folder.

========================  =====================  =====================
Value                     Release 2.0            Derivative
========================  =====================  =====================
Top cell                  ``kingcup_obmc``       ``kingcup_obmc_deep``
Prediction buffer slots   2                      4
Slot pointers             1 bit                  2 bits
Prediction macro          ``fakeregfile_64x64``  ``fakeregfile_128x64``
Macro address             6 bits                 7 bits
Lane plan queue           2 entries              4 entries
Motion staging registers  1                      2
Motion store port         writes first           reads first
``ID`` register           0x4B434F31             0x4B434F44
Macro band height         30.0 um                35.6 um
========================  =====================  =====================

The depth is the parameter ``PRED_SLOTS`` of the buffer, the candidate
input and the sequencer, set at the top from the define. The buffer builds
the second staging register and the read priority only for more than two
slots (section 12.2). It must be a power of two, so that the slot pointers
wrap by themselves. With two slots the parameterized RTL synthesizes to the
netlist of release 2.0 byte for byte, because one-bit vectors keep the
names of the scalars they replace (run synth-5). Each unit is written once
(release 3.1): the define chooses only the top cell name, ``ID`` and the
slot count, and the prediction macro's master follows the slot count in
``nbr_pred_ram``. Release 3.0 had kept release 2.0's text beside the
parameterized one in four units, because with the parameterized text the
proof of one mutant of sign-off's draw (``cost_compare.sv`` line 82) ran
out of its CPU limit on the fast build; release 3.1 dropped that split, and
the fast configuration's mutant figure is 93.3% against its goal of 96.7%
(run mutants-5).

12.2 Prediction buffer
----------------------

The buffer has four slots of 32 words. Slot ``s`` takes addresses ``32 s``
to ``32 s + 31`` of each macro, with the address ``{slot, beat}``. A block's
words go into the slot freed by the block four before it. The write pointer
and the candidate input's read pointer step through the slots in the same
order, each by one at the end of a block, and each slot has a full flag.
When the pointers are equal, the flag tells a full buffer from an empty one.
A slot is freed at E1 of its block's last beat, as in release 2.0, so a word
is never written into the slot that is being read.

Words are matched to blocks by the word queue, which holds the size of each
block whose two motion beats are accepted and whose words are not all
accepted, 16 entries deep. A block enters it with its left motion beat and
leaves it with its last word, and the queue's head gives the word count of
the block being written. ``STATUS.ORPHAN_WORD`` is set, and the word
dropped, when a word arrives while this queue is empty, whatever the slots
and the motion store hold. Words carry no tag, so a sender that sends the
words of two blocks of one size in the wrong order is not detected.

The port takes its beats in order. ``nbr_ready`` is 0 while the holding
register holds a beat that cannot leave it at the next edge, whatever the
kind of the next beat, which the block cannot see. A word waits there while
its slot is full, which with four slots means that four blocks' words are
stored and the oldest of them is current. A motion beat waits there while
the motion store is full or both staging registers are busy. A beat behind
a waiting word waits with it.

The lane plan queue holds four plans, and the sequencer starts the edge walk
of a block only while the plans and walks in progress number fewer than
four. A block whose words are stored is at most three blocks after the
current one, so its walk never waits for room in the plan queue. It may
still be walking when its last word arrives (an 8x8 block's two words take
two cycles), and its motion store entry is then freed when the walk ends,
within 8 cycles plus the motion writes that take the store's port first.
The motion store therefore holds the blocks that rule 2 of Kingcup-OBMC
interface, section 3.1, counts and at most one block in its walk, and a
motion beat that the rules allow waits at most for that walk, never for the
candidate or result port. With a plan queue of two and four slots, a block
with all its words stored could wait for a plan entry, and a motion beat
behind it for a candidate to end.

The motion store's accesses are those of release 2.0: bw / 4 writes on each
edge of a block and the reads of the odd entries, 3 bw / 4 accesses a block
(section 2.6). Their order differs in two ways, both needed for the sender
to run ahead. In release 2.0 a motion beat is written from one staging
register, one entry a cycle, and the left beat waits in the holding register
while the above beat's entries are written, so a 16x16 block takes 13
cycles of the port in place of 10. The sender then gains only 3 cycles a
block on scoring and cannot hide a pause of 16 cycles after four blocks
(the testbench measured 30.22 pixels per cycle on the fetch gap workload
with that staging). The derivative adds a second register, which takes the
left beat at once and hands it to staging in the cycle of the above beat's
last write. Its staging writes then fill the port for longer, and in a
first trial the walks fell behind while the sender ran ahead, so that the
sustained run lost 4 cycles before the first plans were made. The
derivative's sequencer reads therefore go before the staging writes, which
wait for them. With two slots none of this is needed, and release 2.0's
staging is built unchanged.

A core reset clears the holding register, both slot pointers (back to slot
0), the slot flags, the word queue, the motion store's pointers and count,
the plan queue and the walk in progress. The senders restart at a block
boundary with the block's motion beats, as Kingcup-OBMC interface, section
8, requires.

12.3 Throughput
---------------

The latencies that set the rate are fixed. A block's first word can be
written two cycles after the edge that accepts the last beat of the block
four before it (two before it in release 2.0), one word a cycle at best. A
block can become current at the edge that accepts the previous block's last
beat if its last word was written at least one edge earlier and its header
has been sequenced by then, which ends no earlier than the 11th edge (8x8)
or the 17th edge (16x16) after the edge that accepts its above beat. In
release 2.0, whose motion writes go first on the motion store's port, each
entry that a later block writes before the block's walk has read its entries
adds one edge. In the derivative, whose walks' reads go first, the block's
entries wait while the previous block's walk reads, so its sequencing ends
no earlier than the 7th edge (8x8) or the 13th edge (16x16) after the
previous block's, or the 6th or the 12th where its above beat was accepted 7
or 9 edges or more before that (Kingcup-OBMC interface, section 2.1). A
32x32 block's words take longer than its sequencing.

A sender that offers its next beat in every cycle, except in the pauses it
takes, then keeps one candidate beat a cycle over blocks i to k when block
i's first word waits for its slot and, for every j and m with i <= j <= m <=
k, the cycles from block j's first word to the end of block m's load number
no more than the candidate cycles of blocks j-3 to m-1, less two. The count
takes every cycle, pauses included, except those before block m's last word
in which the port holds a beat back because a word waits for its slot, and
beats sent before block j's first word count at the cycles in which they
were sent. Block m's load ends at its last word or, where that is later, at
the end of its sequencing: the 8th cycle (8x8) or the 14th cycle (16x16)
after its left beat and, in the derivative, the 7th or the 13th cycle after
the end of block m-1's sequencing, whichever is later. Where the interface
gives 6 or 12, the rule takes 7 or 13, which only makes it stricter. In
release 2.0 the load's end moves a further bw / 4 cycles for each motion
beat of a later block sent before it, and each block's motion beats must
follow the previous block's last word, since a walk that starts earlier can
wait for the plan queue of two. The rule is sufficient, not necessary, and
holds for blocks of one size: a size change adds up to 7 cycles at the
candidate port (section 2.5). With two slots the window is blocks j-1 to
m-1.

The fetch gap workload shows the difference. It runs 64 blocks of 16x16
with two candidates each, back to back, with ``res_ready`` at 1. The
neighbour sender pauses for 16 cycles after every fourth block's last word
and otherwise sends whenever ``nbr_ready`` allows. Each block takes 16
cycles of candidate beats and 10 of neighbour load.

- Derivative: the worst window starts at the last block before a pause. Its
  words, the pause, the next block's two motion beats and the 14 cycles of
  its sequencing take 8 + 16 + 2 + 14 = 40 cycles against 4 x 16 - 2 = 62.
  Each further four blocks add 64 cycles of candidates and no more than 64
  of load: the sender's 56 and at most 2 a block in which a motion beat
  waits while the motion store, at 12 accesses a block, catches up. The
  sequencing's 13 cycles a block (Kingcup-OBMC interface, section 2.1) add
  52. So the rule holds for every window and the run must measure 32 pixels
  per cycle.
- Release 2.0: the same window takes at least 40 cycles against 2 x 16 - 2 =
  30, so the rule fails after each pause, and the block after the pause
  waits for its sequencing and its last word. The figure that the testbench
  measures is given in section 12.7. It is reported and not bounded.

The rule counts the cycles in which a motion beat waits at the port. In the
derivative the second staging register passes a block's two motion beats in
two cycles unless the store is still writing earlier blocks' entries
(section 12.2). In release 2.0 the left beat waits while the above beat's
entries are written, so its port takes bw / 4 + 1 cycles for the two beats,
5 for a 16x16 block.

One 8x8 block of one candidate followed by three 32x32 blocks of one
candidate each, after 16x16 blocks of two, shows the rule's limit. The
first 32x32 block's 32 words fit the 16 + 16 + 2 - 2 = 32 cycles exactly,
but the first two 32x32 blocks take 32 + 2 + 32 = 66 cycles against 16 + 16
+ 2 + 32 - 2 = 64, so ``cand_ready`` can fall for up to two cycles before
the second and third 32x32 blocks. The first 32x32 block follows a size
change, which holds ``cand_ready`` low for 7 cycles by itself (section 2.5).

The bench's ``size_step`` run sends six 16x16 blocks of two candidates, this
sequence and two 16x16 blocks, with both senders offering a beat in every
cycle, and counts the cycles of ``cand_ready`` low before each 32x32 block.
On the derivative it fails above two cycles before the second and third and
above seven before the first. The simulator and Verilator on the RTL measured:

==========================  ============  ============  ============
Design                      First 32x32   Second        Third
==========================  ============  ============  ============
Derivative                  7             0             0
Release 2.0                 25            9             9
==========================  ============  ============  ============

On the derivative only the size changes hold the port. By the rule's
count, the two size changes before the first 32x32 block (16x16 to 8x8,
then 8x8 to 32x32) hold the candidate port for 7 cycles each, which the
rule, written for blocks of one size, does not count, and that time covers
the two cycles that the rule lacks. Release 2.0's figures are reported and
not bounded: with two slots a block's words go into its slot only once the
block two before it has ended.

12.4 Floorplan
--------------

The eight register files stand in the south band in release 2.0's places and
orientations, and the motion macro at the south-west corner, since nothing
in the motion store changes. The register files are 8.36 x 33.6 um, 5.6 um
taller than release 2.0's, so they reach 35.76 um above the die's lower
edge, and the band check allows 35.6 um above the core's lower edge in place
of 30.0 um. With the 1.08 um halo, each macro's footprint takes 21 more rows
of 0.27 um over 10.52 um of width, 8 x 21 row pieces in all, and the
floorplan's utilization rises from 45.2% to 47.7% (47.74% measured by the
floorplan check). Utilization is the
derivative's own figure, since the outline is fixed.

The pins keep their places. The result port's lowest pins on the east edge
start 34.16 um above the die's lower edge, so about 14 of them lie beside
the last register file's upper 1.6 um and its halo. The register files
block M1 to M4 over their whole area, and these pins are reached on M4 and
M5 in the 2.16 um between the die edge and the core.

The 128x64 register file's M4 supply straps start 0.024 um beyond its pins,
against 0.072 um for the 64x64. A via on one of its pins then comes within
the end-of-line space of a strap, which the router left as nine spacing
faults and a short at one macro in a first layout (run route-21). The
floorplan finds this from the macro's own shapes and puts an M5 blockage
over each register file's pin edge, so that the router enters its pins on
M4 from the channel. Release 2.0's macros need none.

The power grid covers the taller macros in the same way, with the macro grid
found by the macros' master. The scan chains, spare groups, clock gates and
clock tree follow from the same scripts.

12.5 Power and IR drop
----------------------

The derivative's limits take 1.64 mW for each register file in the static
IR drop analysis, 1.36 mW scaled by the two macros' Liberty areas (1.632)
and rounded up. The eight macros take 2.24 mW more than release 2.0's,
which leaves 1.93 mW of the 116 mW target for the added logic: 107 flops
(98 of them plan queue entries written once a block), wider pointers and
four-way selects, about 500 cells, estimated at 0.3 to 0.5 mW from release
2.0's power per cell.

Static drop is local. In release 2.0 the worst drop was 2.70%, and the
macros' share of the current there is what the derivative's 20% more macro
power adds to. If the worst node were fed by the register files alone, the
drop would rise to 3.26%, so the drop is judged on the derivative's own
layout, with the flow's analysis at placement and sign-off's on the final
layout (section 12.8).

12.6 Timing
-----------

The macros' address and write paths start at registers (``write_slot``,
``write_beat``, ``e0_slot`` and ``e0_beat``) and end at macro pins, with
one more address bit and no more logic. The write enable and ``nbr_ready``
select one of four slot flags in place of one of two, which adds a level of
logic to paths that met by more than 50 ps in release 2.0. The kit's
Liberty views of the two register files differ only in the address width
and the area, so the read path from the macros keeps its budget of section
3.3, and its figures remain estimates from a typical view.

12.7 Verification
-----------------

The bench is the one of release 2.0, built for either configuration. Its
runs are listed below. Each design list holds twelve. Sign-off runs a list's
twelve on the RTL and on the synthesized and final netlists. The other
three of each configuration run on the RTL in both simulators (``make
outside-runs-rtl``, in CI), and ``make netlist-runs`` runs them on a netlist
in both simulators: on the synthesized one in CI and on the final one in
``make signoff``. Every run passes in both configurations, in both
simulators, on the RTL.

==================  ===========  ==========  ==================================================================
Run                 Release 2.0  Derivative  Checks beyond the costs
==================  ===========  ==========  ==================================================================
``sizes``           list         list        sizes and counts of the sizes set
``edges``           list         other       masks at the edges of the overlap
``stalls``          list         list        random gaps on all ports, ``res_ready`` stalls
``sustained``       list         list        32 pixels per cycle, power workload
``saturate``        list         other       saturating costs
``core_reset``      list         list        core reset mid-block, restart, first access
``cfg_reset``       list         list        configuration reset, first access
``registers``       list         list        register map and access rules
``errors``          list         list        status bits, orphan words
``motion_ahead``    list         list        motion beats 16 blocks ahead of words
``widths``          list         list        block sizes mixed
``cost_sat``        list         list        ``COST_SAT`` and the cost ceiling
``fetch_gap``       other        list        throughput with a 16-cycle pause after every fourth block
``buffer_full``     other        list        every slot full, the port held, both resets with the buffer full
``size_step``       other        other       ``cand_ready`` before 32x32 blocks after an 8x8 block (section 12.3)
==================  ===========  ==========  ==================================================================

The fetch gap workload gives 32.00 pixels per cycle on the derivative and
27.91 on release 2.0 (1,024 beats in 1,174 cycles). In release 2.0 block
N's words can go into their slot only once block N-2 has ended, so they are
complete about 8 cycles into block N-1. The pause of 16 cycles, the 13
cycles of port that block N+1 takes and about 5 cycles to make it current
then put its start 42 cycles after block N-1 starts, against the 32 cycles
of blocks N-1 and N, which costs 10 cycles at each of the 15 pauses in the
measured span. With the first staging of the derivative, which had one
staging register, the figure was 30.22.

``buffer_full`` stops the candidate sender until every slot holds a block's
words and one word of the next block waits in the holding register, and
checks that the port refuses the next beat for 48 cycles. During that hold
it resets the configuration domain, with an access in the first cycle after
the reset, and later resets the core with every slot full and a word held,
with both senders offering in the first cycle after the reset. Faults put
into copies of the RTL were caught: a write into a full slot (every run), a
lost slot flag reset (``core_reset``, ``stalls``, ``buffer_full``), a
buffer of three slots (``buffer_full``) and ``nbr_ready`` at 1 with every
slot full (every run but ``errors`` in the derivative). The four-entry plan
queue cannot be seen at the ports: the derivative with a plan queue of two
gives the same cycle counts in every run, so its depth rests on the
argument of section 12.2.

12.8 Results
------------

The derivative's layout of run route-28, signed off in run signoff-14, is
set beside release 2.0's below. Slacks are sign-off's, setup at SS and
hold at FF.

===============================  ======================  ======================  ==================
Figure                           Target                  Release 2.0             Derivative
===============================  ======================  ======================  ==================
Setup, functional mode           at least +10 ps         +21.6 ps                +23.8 ps
Setup, scan shift                at least +25 ps         +615.5 ps               +613.7 ps
Hold, both modes                 at least +10 ps         +12.2 ps                +12.3 ps
Power at TT, sustained           113 mW / 116 mW         111.83 mW               114.88 mW
Static IR drop                   3%                      2.70%                   2.18%
Cell area                        at most 11,200 um2      10,747.8 um2            11,052.2 um2
Placed cells                     at most 66,000          63,477                  65,148
Synthesized cells                --                      54,059                  55,499
SLVT share                       at most 25%             14.0%                   13.1%
Clock-pin slew at TT             60 ps                   --                      55.0 ps
Fetch gap workload               32 (derivative)         27.91                   32.00
Sustained workload               32 pixels per cycle     32.00                   32.00
===============================  ======================  ======================  ==================

The taller band costs the rows of section 12.4: 21 rows of 0.27 um over
10.52 um beside each of the eight register files, 5.6 um of each macro's
column, and the floorplan's utilization rose from 45.2% to 47.7%. The
added logic took 1,440 synthesized cells (+236.11 um2), 985 of them in the
prediction buffer. The worst setup path of the functional mode runs from a
column transform's ``level1`` register into ``out_coef``
(``u_satd.g_slice[0].u_col``), the class of release 2.0's second worst path
(+21.7 ps there, behind ``res_ready`` at +21.6 ps). The worst hold end is a
motion macro data input at FF (``u_blend.u_buffer.u_motion.u_macro/wd_in[18]``
from ``stage_data[222]``), whose 50 ps hold time the repair pads; in release
2.0 it was a candidate input register (``e1_pred`` to ``e2_pred``).

13 Release 4.0 compact outline
==============================

The chip that carries eight of these blocks gives each a slot 12.5% smaller
than release 2.0's 178.902 x 143.100 um. Release 4.0 lays out release 2.0's
design in that slot: the RTL as frozen at commit eecf4e3, two prediction
slots in eight ``fakeregfile_64x64``, the ``fakeram7_256x34`` motion macro,
the cell name ``kingcup_obmc``, its ``ID``, ports, pin sides and pin order,
clocks, port budgets and targets. Only the outline and what follows from it
change. Its limits are the 1.2 GHz grade's with the outline as goals: a die
of 22,300 to 22,400 um2 whose width over height lies within 1.245 to 1.255.
Release 2.0's design and the derivative stay as they are and are built
beside it from the same sources.

The configuration is config/compact.mk. It names the cell, the sign-off
configuration ``kingcup_obmc_compact``, the build folder build/compact/ and
the views release-4.0, and gives the outline and the floorplan check's
starting utilization. The layout scripts are those of the other two
configurations: a setting that the settings file does not give keeps
release 2.0's value. The synthesized netlist is release 2.0's byte for byte
(sha256 2bcd586a...), since synthesis reads the same RTL, constraints and
script.

Sections 13.1 to 13.6 are the plan, written before the release's layout
with the placed and globally routed figures of run compact-1, and reviewed
against the requirements (Kingcup-OBMC design review, section 8). Figures
marked as estimates are replaced by measured ones in section 13.8.

13.1 Outline
------------

The die stays on the site and row grid of the kit (0.054 um sites, 0.27 um
rows) with release 2.0's 2.16 um, 40 sites and 8 rows, between die and core
on every side. The derivation is listed below.

===========================================  ==============================
Item                                         Value
===========================================  ==============================
Die, 3,094 sites by 495 rows                 167.076 x 133.650 um
Die area                                     22,329.7 um2 (goal 22,300 to 22,400)
Width over height                            1.2501 (goal 1.245 to 1.255)
Core, 3,014 sites by 479 rows                162.756 x 129.330 um, 21,049.2 um2
Standard cells of synthesis                  8,708.3 um2
Macros                                       2,247.7 um2
Starting utilization                         52.05% (release 2.0: 45.22%)
Final utilization, estimate                  61.7% (release 2.0: 53.6%)
===========================================  ==============================

The starting utilization follows section 5.1's derivation on the smaller
core: the 833 ps netlist's cells and the nine macros over the core area. The
final estimate takes release 2.0's final cell area (10,747.8 um2) and the
macros over the same core. The requirements' starting utilization of 46%
cannot be met in this slot, because the cells and macros would need a core
of 23,817 um2, more than the whole die. Release 4.0 therefore starts at
52.05%, and the floorplan check holds it to this release's own target of
52.1% plus its margin of one point, as it holds the derivative to 47.5%.

13.2 South band
---------------

The macros keep their order, orientations, halos and band height of 30 um
(section 5.3). The five channels share what the nine macros leave of the
core width: (162.756 - 75.81) / 5 = 17.388 um on average, against 19.710 um
in release 2.0. The floorplan snaps each macro to a site and keeps
back-to-back macros 0.018 um apart, so the channels are 17.42, 17.40, 17.40,
17.40 and 17.13 um from west to east, and the narrowest holds 14.97 um of
rows between its keep-outs, above the floorplan check's 14 um. Only the ten
keep-outs that face a channel take rows from it. A pair's 128 ``nbr_data``
pins stand in its channel on M5 at 0.096 um, in two groups of 6.05 um at a
quarter and three quarters of the channel, 12.1 um in all, so each group
starts at least 1.26 um from a macro edge, outside the keep-out. The pins
need no other layer and no other macro order.

No placement constraint holds the channels' density. Global placement spreads
the cells at the target density, and the drivers of the macros' inputs keep
four free sites on each side, where the hold cells of the write pins go
later. The 55% of section 5.3 is the figure that the channels must stay
within at placement, to leave that room. ``make bands`` gives each channel's
cell utilization between its keep-outs, from the core's lower edge to the
keep-out above the lower macro. The figures of run compact-1 and of release
2.0 are listed below.

=======  ==================  ==================  ==================  ==================
Channel  Release 2.0 placed  Release 2.0 final   Compact-1 placed    Compact-1 final
=======  ==================  ==================  ==================  ==================
0        1.7%                2.1%                39.3%               41.3%
1        38.9%               49.1%               43.6%               52.9%
2        42.2%               50.0%               48.4%               58.2%
3        51.7%               63.4%               54.6%               66.6%
4        22.7%               31.2%               45.4%               58.5%
=======  ==================  ==================  ==================  ==================

At placement every channel stays within 55%. The hold cells of the clock tree
and route stages then raise them by up to 13 points, as in release 2.0,
whose third channel ended at 63.4%. The decision on the band was taken from
the final layout of compact-1: the detailed route left no violation at the
macro pins, and sign-off's hold at FF was met with the worst end at a
candidate input register, not at a macro pin. Had a channel failed to route,
the steps held in reserve were, in order, the ``nbr_data`` pins moved over
the macros on M5 or M7, then a taller band.

13.3 Pins
---------

The sides and the order along each side are those of section 5.4, and the
positions follow the same rules on the smaller die. They are listed below.

==========  =================================================================
Side        Positions in release 4.0
==========  =================================================================
North       each lane's 20 pins at 0.096 um centred above the lane; lanes
            5.086 um apart (release 2.0: 5.456 um), the handshake, index,
            rate and block end at the centre of the core
South       each ``nbr_data`` group at a quarter or three quarters of its
            pair's channel; ``nbr_valid``, ``nbr_ready`` and ``nbr_motion``
            at the middle of the channel nearest the centre
East        result pins from 34.24 um above the die's south edge at 0.192
            um, as in release 2.0, and the register pins 4 um above them
West        ``core_clk`` on the lowest track; control pins centred at
            48.16 um, above the motion macro's region; scan pairs 3.133 um
            apart (release 2.0: 3.511 um)
==========  =================================================================

``make CONFIG=compact views-pins`` holds the abstract's pins to release
2.0's sides, order, layers and shapes. The integration notes (Kingcup-OBMC
integration, section 15) give the outline and the pin positions.

13.4 Power grid
---------------

The grid is section 5.6's: M1 and M2 rails, M5 straps every 2.7 um, M6 every
5.4 um, M7, M8 and M9 every 10.8 um, and M5 straps over each macro. On the
narrower die each net has 15 M9 straps in place of 16. Sign-off feeds the
block through them and takes the limit as 3% of 0.7 V, 21 mV. In release
2.0 the worst node of both rails (2.70%) was the supply pin of the
easternmost register file, whose 1.36 mW enters through the M5 straps over
it. The macros' power and grid do not change with the outline, and the
cells' current per unit of area rises by 24,228.5 / 21,049.2 = 1.151. If
release 2.0's worst drop were all in the rails between M5 straps, it would
become 2.70 x 1.151 = 3.11%, and if it were all the macro's, it would stay
at 2.70%. The estimate for release 4.0 is therefore 2.70% to 3.11%. The
pitch of 2.7 um was kept for the first layout, and a finer M5 pitch of
2.16 um, which cuts the rail term to (2.16 / 2.7)^2 = 0.64 of its value
and takes about 17% of the M5 tracks in place of 13%, was held in reserve
for a sign-off figure over 3%. The flow's own analysis at placement, with
its default activity at 0.63 V, reads over 3% on both designs and cannot
decide this.

13.5 Centre
-----------

The same cells in the smaller core come to about 62% of the core after the
tree (run compact-1: 13,058 um2 of cells and macros at the clock tree
stage), around transpose tiles whose 896 entries are wire-bound. The rows
beside the macros and keep-outs hold 18,384.6 um2, and release 2.0's final
cell area fills 58.5% of them, against 49.8% in release 2.0, so the
placement target density of 62% leaves about 3.5 points of headroom where
release 2.0 had about 12. Global placement keeps the target of 62%, the
drivers of macro inputs keep their padding, and signals use M2 to M7.

Run compact-1's global route, after the clock tree stage's hold cells, had
no overflow on any layer and used 25.7% of the routing resource (release
2.0: 23.7%, with a total overflow of 51 and at most 3 on one edge, which
its detailed route cleared). The tightest 2.3 um tile was at 95% of what
detailed routing can fill, at (39.9, 82.1) um among the transpose tiles.
Placement density, padding and layers therefore stayed. The step held in
reserve for a detailed route that fails among the tiles was padding of the
transpose tiles' cells, with the outline unchanged.

13.6 Clock tree and spares
--------------------------

``core_clk`` enters at the lowest track of the west edge, as before, and the
tree follows section 5.5 with the same scripts. The targets stand: skew at
most 80 ps, insertion delay at most 350 ps for ``core_clk`` and 420 ps for
``cfg_clk``, from the project's clock report, and SLVT at most 25% of the
cells. The trunk ends near the die's centre, which moves 10.6 um closer to
the corner pin, and the farthest registers, at the north-east, come 21.3 um
closer (estimate: 5 to 10 ps less insertion at SS).

The spare grid of section 9.2 on the smaller core gives 8 columns 20.34 um
apart and rows 18.48 um apart. Its first two rows fall in the macro band,
so each holds one group in each of the five channels, and the spare script
adds a row of eight groups just above the band: 58 groups of 17 cells,
about 0.95% of the cell area, with every cell within about 13.7 um of a
group (estimate: half the diagonal of a grid cell).

13.7 Plan and layout runs
-------------------------

Run compact-1 laid out the outline with release 2.0's settings in every
other respect, before the review, to give the plan its placed figures. The
review then read the plan with compact-1's placed, routed and final
figures, and none of its findings called for a change to the layout's
settings (design review, section 8). Compact-1's layout, signed off in the
same run, is the layout of the release, which the release run rebuilds from
a clean checkout. Run compact-1 is recorded in runs/compact-1.rst.

13.8 Results
------------

The layout of run compact-1 is set beside release 2.0's below. Slacks are
sign-off's, setup at SS and hold at FF, and the clock figures are the
project's clock report at SS.

===============================  ======================  ======================  ======================
Figure                           Target                  Release 2.0             Release 4.0
===============================  ======================  ======================  ======================
Die                              22,300 to 22,400 um2    178.902 x 143.100 um    167.076 x 133.650 um,
                                                                                 22,329.7 um2
Width over height                1.245 to 1.255          1.2502                  1.2501
Starting utilization             --                      45.22%                  52.05%
Final utilization                --                      53.6%                   62.2%
Setup, functional mode           at least +10 ps         +21.6 ps                +22.9 ps
Setup, scan shift                at least +25 ps         +615.5 ps               +622.0 ps
Hold, both modes                 at least +10 ps         +12.2 ps                +12.3 ps
Power at TT, sustained           at most 113 mW          111.83 mW               111.09 mW
Static IR drop                   3% per rail             2.70%                   2.33% (VSS), 2.19% (VDD)
Cell area                        at most 11,200 um2      10,747.8 um2            10,760.0 um2
Placed cells                     at most 66,000          63,477                  63,915
Wire length                      --                      442,825 um              411,890 um
Skew, core / cfg                 80 ps                   34.7 / 5.0 ps           27.7 / 2.5 ps
Insertion, core / cfg            350 / 420 ps            240.4 / 229.3 ps        234.3 / 223.6 ps
SLVT share                       at most 25%             14.0%                   11.7%
Spare cells                      0.5% to 2%, 15 um       0.87%, 14.74 um         0.95%, 13.98 um
Scan chains                      650 flops               25, longest 623         25, longest 623
Sustained workload               32 pixels per cycle     32.00                   32.00
===============================  ======================  ======================  ======================

The worst setup path runs from a column transform's ``level1`` register into
``out_coef`` (``u_satd.g_slice[1].u_col``), the class of release 2.0's
second worst path. The worst hold end is the candidate input register
``e0_pred[130]`` from its port, as in release 2.0. The static drop stays at
register file 7 and falls to 2.33%, below both ends of the estimate. The one
difference found at that macro is where the M9 straps fall: in release 4.0
both nets' straps lie wholly over it, while in release 2.0 the VSS strap
straddles its west edge. No further analysis of the drop was made. The
wire length falls by 7%, since the same nets run across a smaller die.

.. figure:: figures/kingcup_obmc_compact_spares.png
   :width: 420px

   Cells of the release 4.0 layout (run compact-1) with the 58 spare groups
   in green, the eight prediction macros along the south edge and the motion
   macro at the south-west.
