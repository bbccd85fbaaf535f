==========================
Kingcup-OBMC design review
==========================

The architecture plan was reviewed against the requirements before design
work began. The review worked concrete cases through the plan step by step,
recomputed its area, timing, clock, power and scan budgets, and kept only
faults that a failing case shows (DR-1 to DR-14). A second review of the plan
found five more cases (SR-1 to SR-5). The fixes are part of the Kingcup-OBMC
specification and the Kingcup-OBMC interface.

1 Plan review
=============

The findings are listed below with their severity, the fix and the test or
run that covers each one. A later review of the implementation, after the
first sign-off, is in section 2.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Above a 32x32 block lie four inter neighbours, each 8 wide, with one
       vector and one reference. Forming segments from runs of equal motion
       blended all 32 columns, while AV1 counts each neighbour and stops after
       three (columns 0 to 23).
     - High
     - Each edge entry carries the neighbour's size, and the sequencer steps
       by it and counts each inter neighbour.
     - ``edges``
   * - DR-2
     - Back-to-back 16x16 blocks of two candidates. The next block's first word
       must be addressed before its first beat, but ``cand_block_end`` comes
       with the last beat, so either wrong words are blended or the port loses
       two cycles a block (28.4 pixels per cycle).
     - High
     - The header carries the candidate count. ``cand_block_end`` is only
       checked against it and sets ``STATUS.BLOCK_END`` on a mismatch.
     - ``sustained``, ``errors``
   * - DR-3
     - In a 32-wide beat the left predictions of lanes 0 to 15 come from
       macros of other slices, at least 80 bits whatever the packing.
     - Medium
     - A crossbar selected by block width in front of the word register, with
       the packing that keeps each left prediction in the nearest slice.
     - first placement: congestion map and timing of the crossbar paths
   * - DR-4
     - The candidate budget was taken as 941 - 376 = 565 ps, leaving out the
       28 ps setup uncertainty.
     - Low
     - Port budgets of 537, 443, 488 and 819 ps.
     - first placement: timing of each port group at SS
   * - DR-5
     - The enclosing design stops ``cfg_clk_en`` during reset. The synchronous
       configuration reset then sees no clock edge, and ``CTRL``, ``LAMBDA``
       and the AXI response flags stay unknown.
     - High
     - ``cfg_clk_en`` keeps alternating through either reset and for three
       ``cfg_clk`` cycles after ``cfg_rst_n`` rises. Its register has no
       reset.
     - ``cfg_reset``, four-state reset simulation
   * - DR-6
     - ``LAMBDA`` = 0x02000000 and rate 0x8000 give a rate term of 2^32, which
       wraps to 0 in a 32-bit seed, so the candidate costs its bare SATD and
       wins.
     - High
     - The rate term is clamped to 0xFFFFFFFF before it seeds the
       accumulator.
     - ``saturate``
   * - DR-7
     - A core reset with several headers queued and one block half loaded
       emptied the queues while both senders carried on. From then on each
       block's candidates were scored against another block's neighbours.
     - High
     - A core reset drops all queued headers, words, candidates and results,
       and both senders and the result consumer restart at a block boundary.
       A word that arrives with no block waiting sets
       ``STATUS.ORPHAN_WORD``.
     - ``core_reset``, ``errors``
   * - DR-8
     - A ``LAMBDA`` write during a block of four 16x16 candidates scored the
       block with two values, and an enable change during a candidate split
       its beats between two settings.
     - Medium
     - ``LAMBDA`` and the enables are copied into the core on each block's
       first accepted beat. A configuration reset is allowed only while no
       AXI transaction is outstanding.
     - ``registers``
   * - DR-9
     - Counters on ``cfg_clk`` see every second core edge, so 8x8 candidates
       accepted every 2 cycles, or results leaving on consecutive cycles after
       a stall, were miscounted.
     - Medium
     - The counters run on ``core_clk``, are cleared by the core reset and are
       read over the one-period path.
     - ``registers``
   * - DR-10
     - The transpose and column transform hold about 20,000 of 49,000 cells.
       In a 30 um centre band that is 63% local utilization at synthesis and
       over 76% after scan and repair, while the bands beside it sit near
       19%.
     - High
     - Bands sized from unit area at no more than 50%, which makes the centre
       band 50 um tall (40 to 90 um).
     - placement: density map and band utilization (``make bands``, run
       route-3)
   * - DR-11
     - 941 - 28 - 85 - 45 = 783 ps per stage left nothing for the 5% derate
       (about 43 ps) or for skew of up to 80 ps.
     - Medium
     - Stages planned at about 690 ps, and 630 ps where a path leaves its
       slice.
     - first placement: timing at SS with OCV and uncertainty
   * - DR-12
     - The farthest registers are about 300 um of wire from the southwest pin,
       which costs 300 to 370 ps in LVT against 350 ps (395 to 420 ps against
       420 ps for ``cfg_clk``). A hand-built trunk with gated branches came to
       84 ps of skew against 80 ps.
     - Medium
     - An M7 trunk with SLVT buffers and a wide-spacing rule, and all gated
       nets balanced by the tree builder.
     - clock tree: own skew and insertion script
   * - DR-13
     - 16 chains of at most 700 flops hold 11,200 flops, and the registers of
       the plan come to 11,100 to 11,600.
     - Medium
     - Chains of at most 650 flops, as many as the flop count needs, with the
       configuration domain's flops on a chain of their own so that no lockup
       latch is needed. The first synthesis counted 15,061 flops, so there are
       25 chains (24 core chains of at most 623 flops).
     - scan check: chain count and length, and the shift simulation
   * - DR-14
     - The 256x34 macro is 42 um tall in a 30 um south band, and beside the
       west slice's macro pair only 2 to 4 um remained for the sequencer and
       header queue.
     - Medium
     - A region 45 um tall at the west end for the motion macro, placed FN
       with its pins facing east, and the sequencer and header queue in the
       lower middle band beside it.
     - first placement: floorplan check
   * - SR-1
     - A 32x32 block whose left neighbours are four blocks 32 wide and 8 high,
       the first inter. AV1 blends rows 0 to 7 only, but an entry coded with
       the width stepped 32 rows and blended all. With one inter left
       neighbour 8 wide and 32 high, AV1 blends all 32 rows, but the width
       code stepped 8 rows at a time, reached the limit of three and left
       rows 24 to 31 unblended.
     - High
     - ``nb_size`` is the neighbour's size along the edge, its width in an
       above entry and its height in a left entry.
     - ``edges`` (cases c and d)
   * - SR-2
     - The phase of ``cfg_clk`` against ``cfg_clk_en`` was not defined. An
       AXI master on the other phase of the divided clock ran one core cycle
       out of step with ``cfg_clk`` and could lose a read.
     - High
     - ``cfg_clk_en`` must be 1 in the core cycle that starts at each rising
       edge of the master's clock, so ``cfg_clk`` rises with it. The divided
       clock's waveform serves as ``cfg_clk_en``.
     - all bench runs, whose AXI master runs on a divided clock of its own
       with that waveform as ``cfg_clk_en``
   * - SR-3
     - With the motion of 16 blocks queued, a 17th motion beat waited at the
       port for a free slot, while the words that would free one waited
       behind it.
     - High
     - The sender withholds a 17th block's motion until the oldest such
       block's words are all accepted, and a one-beat holding register at the
       port keeps a full motion queue from blocking a word (16 motion slots,
       two-entry plan queue, prediction buffer two blocks deep).
     - ``motion_ahead``
   * - SR-4
     - After a reset was asserted, the ports went on accepting transfers for
       the synchronizer's delay, and those transfers were then lost.
     - High
     - A reset is held low for at least four cycles of its domain's clock,
       the senders hold their valid inputs low meanwhile, and the ready
       outputs fall within the synchronizer delay.
     - ``core_reset``, ``cfg_reset`` (a transfer offered in the first cycle
       after the reset rises)
   * - SR-5
     - Cutting ``LANES`` to 16 to reach the cell count doubles the column
       reads of a 32x32 candidate's last band to 16 cycles, which puts the
       handshake at edge 28 of the plan's pipeline against the limit of 24.
     - Medium
     - ``LANES`` is fixed at 32, and the cell count is met within the units.
     - first synthesis: cell count

2 Implementation review
=======================

The layout that first passed sign-off (runs route-3 and signoff-1) was read
against the specification and the constraints, and six findings came out of
it. They are listed below in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - ``scan_en`` was held at 0 in functional mode and at 1 in shift mode by
       case analysis, so its tree to 15,203 SE pins and the clock gates' test
       enables had no delay check in any mode.
     - High
     - Shift mode times ``scan_en`` as an input with 30% of the 10 ns period
       outside the block and no case analysis. The functional paths that this
       leaves timed in shift mode have the whole period.
     - route-6: worst ``scan_en`` setup +6,433 ps at SS (clock gate enable),
       hold +96.1 ps at FF
   * - R-2
     - The specification and the README still planned about 50,000 placed
       cells, while synthesis gives 56,051 and the layout about 66,000.
     - Low
     - Specification sections 1 and 5.1 give the synthesized and placed
       counts with their breakdown, and the README the corrected plan.
     - synthesis, sign-off size
   * - R-3
     - Specification section 5.2 gave band heights from a core estimate of
       132 um and units by band, but the placement follows neither (30% of
       the transpose tile flops in the centre band).
     - Low
     - Section 5.2 now gives the placement as built: band utilization and
       the position of each unit, measured on the final layout, and what the
       floorplan does fix.
     - ``make bands`` on route-6
   * - R-4
     - The reason of the scan entry in the sign-off configuration named 20
       chains, while the layout has 25.
     - Low
     - The reason names 25 chains.
     - sign-off configuration
   * - R-5
     - Hold at FF kept 5.6 ps. The hold of a block inside a chip can read
       4 to 6 ps worse in flat timing, and any later change to the tree
       reopens it.
     - High
     - Scan chains keep the flops of one clock gate together, which cut the
       shift links between gated branches from 2,749 to 523. Hold is repaired
       to 12 ps at the tree and the global route, and a scripted ECO stage
       repairs it again on the extracted parasitics of the routed block.
     - route-6 and signoff-3: hold +13.2 ps at FF in both modes
   * - R-6
     - The run table gave the synthesized cell area for every run, the
       routed ones too.
     - Low
     - Each run gives the cell area and utilization of its own stage, or
       says that the figure was not recorded.
     - run table

3 Release 1.2 ECO review
========================

The ECO plan (Kingcup-OBMC specification, section 8) was reviewed before the
patch, with only the requirements and that section to hand. The review
worked the same-edge set and clear, each reset alone in mid-traffic, scan
shift through the new flops, hold on the new links, the new flops' clock
arrival and the new paths at SS. Its findings are listed below with the
answer to each. The ``eco-`` make targets named below are those of release
1.2's checkout (commit 1518435).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - Two ``STATUS`` writes in consecutive ``cfg_clk`` cycles. The second
       pulse follows the first with no low cycle between, the seen register
       is still 1, and the second clear is lost.
     - Medium
     - No change. The slave raises ``AWREADY`` and ``WREADY`` one cycle
       before a transfer and never in the cycle of a response, so two
       writes are at least two ``cfg_clk`` cycles apart and each clear pulse
       is followed by a low cycle. Section 8.1 now says so.
     - ``cost_sat`` (clears at the fastest write rate), ``registers``
   * - E-2
     - Each ``SDFHx1`` inverts the chain, so chain 9 goes from an even to an
       odd count and its output polarity flips.
     - Medium
     - No change to the design. The scan shift simulation measures each
       chain's polarity and length from the shifted pattern and compares
       the length with the chain list, which the ECO writes anew.
     - ``make eco-scan-sim``
   * - E-3
     - Rewriting the clock tree stage's chain list would break the shift
       check of the frozen release 1.1 build.
     - Medium
     - The ECO writes its own list beside its own database
       (``build/eco/pnr/scan_chains_eco.txt``) and leaves release 1.1's as
       it is.
     - ``make scan-sim``, ``make eco-scan-sim``
   * - E-4
     - The plan counted three new shift links. Placing each new flop after
       its sibling makes six: four in chain 6 and two in chain 9.
     - Low
     - Section 8.4 lists all six with their leaves, and each is timed for
       hold in shift mode.
     - ECO patch stage report, sign-off timing
   * - E-5
     - "No other path changes" does not hold. The two ``core_clk`` leaves
       gain a sink each, and the 32 cost nets gain a pin, so paths through
       them move by a few picoseconds, while the plan allowed repair only at
       the new ends.
     - Medium
     - Section 8.5 now counts these among the paths that the change reaches.
       The sign-off timing covers every path, and the ECO's repair may act
       at the ends of all of them.
     - sign-off timing of the ECO configuration
   * - E-6
     - ``status_clear[3]`` (``cfg_clk``) to ``status_clear_seen[3]``
       (``core_clk``) has no logic between the flops. A late core leaf would
       let the pulse in one edge early and lose the clear.
     - Medium
     - The link is timed for hold as a path between the two related
       clocks, like bits 0 to 2. The patch stage reports its slack at FF
       (35.5 ps at placement).
     - ECO patch stage report, sign-off timing at FF
   * - E-7
     - The set edge was given by an internal register. With a queue, the
       bit can rise several results before ``res_valid``, and the plan did
       not say whether ``cost_final`` can hold during a stall.
     - Medium
     - Section 8.1 and the interface give the set edge at the ports: edge 22
       counted from the edge that accepts the candidate's last beat, which
       holds whether or not the result waits. ``cost_final`` is a one-cycle
       strobe per result, since nothing behind the input register stalls.
     - ``cost_sat`` (set edge at last beat + 22 and a read at that edge,
       one result held in the queue)
   * - E-8
     - A read at the first edge of a core reset, a write on the edge that
       starts a configuration reset and a write during a core reset were
       undefined.
     - Low
     - The interface now gives the outcome. A read at the first core reset
       edge returns the bits without the reset, as for bits 0 to 2. The
       configuration reset is allowed only with no transaction outstanding.
       A clear during a core reset has no effect after it.
     - ``cost_sat`` (each reset in mid-traffic with the bit set and a read
       in the first cycle after it), ``core_reset``
   * - E-9
     - The abstract target named release 1.0, fill removal looked like
       moved and removed cells, the write decode to ``status_clear[3]`` was
       called a ``core_clk`` path, and the distance from the cost register
       was given as 25 um for 18 to 45 um.
     - Low
     - Section 8 now says that release 1.1's abstract equals release 1.0's,
       that fill is not counted among the cells, that the decode is a
       ``cfg_clk`` path, and gives the distance as 15 to 45 um.
     - text

4 Release 1.3 spare cell review
===============================

The spare cell plan (Kingcup-OBMC specification, section 9) was reviewed
before the release 1.3 layout, with only the requirements and that section to
hand. The review worked a spare flop through the tree builder, a spare on a
hold repair path, a shared tie cut by an ECO, the equivalence, rtl, scan
shift and reset X checks with spare flops present, leakage and clock power at
TT, a group beside the macros' pin edge, and the plan's own figures, which it
recomputed from the kit's views (1.764 um2 and 17 cells a group, 14.74 um to
the farthest point, 11.8 nW of leakage a group). Its findings are listed
below with the answer to each.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1
     - The spare flops' clock pins were not in the power budget. At TT each
       ``SDFHx1`` clock pin takes about 1.6 uW at 1.0625 GHz before its
       wire, 0.18 mW for 112 flops, and release 1.2 left 0.23 mW below the
       97.9 mW target.
     - High
     - Section 9.4 gives the figure. The flops stay on the core clock,
       since a tied clock fails sign-off's constrained check, and the
       sign-off power check measures the whole against the 97.9 mW target.
     - Sign-off power, runs signoff-7 and release-1.3
   * - S-2
     - The 15 um reach holds in a straight line only. A route to a grid
       point is up to 20.8 um, and a group moved off its point by a tap
       breaks the bound where only one group covers a corner.
     - Medium
     - Section 9.2 states that distances are straight lines between
       centres, as the target gives them, and that a route is up to 1.4
       times as long. The check measures every logic cell on the final
       layout.
     - ``make spare-check`` (coverage)
   * - S-3
     - A clock pin that an ECO moves from one leaf to another makes both
       leaves move by about 1 ps at FF, so paths that the ECO does not
       touch can lose their last picosecond of hold.
     - Medium
     - Section 9.7 has the ECO time the paths of both leaves, and repair a
       miss with spare buffers and inverters of a nearby group. Release
       1.3 keeps the sign-off hold target of +10 ps at FF.
     - Sign-off timing of the next ECO
   * - S-4
     - A pin of a dont_touch cell or net cannot be connected, so an ECO
       could not take a spare gate's input off its tie.
     - Low
     - Section 9.7 has the ECO clear dont_touch on the spares and tie nets
       that it edits, and run no repair after that.
     - Text
   * - S-5
     - With every input low, ``AOI22xp33`` and ``OAI22xp33`` drive 1, not
       0 as the plan said.
     - Low
     - Section 9.4 corrected.
     - Text
   * - S-6
     - A spare flop has no reset and only ``QN``, so a register built from
       it stays unknown after reset until it loads, and the reset X check
       fails on a control output behind it.
     - Low
     - Section 9.7 has the ECO give such a register its reset on D
       through a spare gate, and its polarity by an inverter or inverted
       data.
     - ``make xcheck`` on the next ECO's netlist
   * - S-7
     - A spare flop that an ECO turns into a new register keeps its spare
       name, so a check that pairs registers by name finds one unmatched
       register on each side.
     - Low
     - Section 9.7 has the ECO write a register map for the equivalence
       check. Release 1.3 is not affected, since its spare flops drive
       nothing.
     - Sign-off equiv and rtl on release 1.3

5 Release 1.4 ECO review
========================

The plan of the release 1.4 ECO (Kingcup-OBMC specification, section 10)
was reviewed before the layout was judged, with only the requirements and
that section to hand. The review worked through a core reset alone in
mid-stall, the clear handshake at the set edge, the spare flop moved into the
configuration branch, hold at FF after the clock pin moves with only spare
buffers to repair, the scan links in shift mode, the reset X check on the ECO
netlist, the spare check after use and equivalence with spare names, and
recomputed the plan's counts, budgets and chain lengths. The reset, clear and
read cases passed in its walk. Its findings are listed below with the answer
to each.

The ``eco-`` make targets named below are those of release 1.4's checkout
(commit e724134).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - ``status_clear[4]`` goes onto a gated branch whose enable synthesis
       built for four bits. A write of 0x10 would set the flop, the gate
       would then stay shut, the pulse would never fall and the next clear
       of bit 4 alone would do nothing.
     - High
     - Not a fault of this design, the text was unclear. Leaf 4 is a plain
       leaf of ``cfg_clk``'s tree below ``u_cfg_clock_gate``, whose enable
       is the registered ``cfg_clk_en``, and drives 26 flops
       (``status_clear``, ``cfg_lambda``, ``s_axi_rdata``). No enable gate of
       synthesis stands on the path, since ``status_clear`` loads every
       cycle. Section 10.3 now says so.
     - Sign-off equiv (clock source and edge of every register) and the
       stalls run's clear by a write, on the patched RTL and ECO netlist
   * - E-2
     - The plan named the NAND2 of ``status_clear[4]`` "write of bit 4,
       inverted" and put the reset into the NOR. Wired from the nets that
       exist (the inverse of the configuration reset, ``write_data[4]``'s
       QN), that reading gives ``rst_cfg & decode & ~write_data[4]``, and
       the clear never pulses.
     - Medium
     - Section 10.2 gives the wiring that the script makes. In its final
       form the ECO takes the configuration reset itself from a branch
       below M6 (section 10.6): ``NOR(write_data[4].QN, rst_cfg)`` and an
       AND of that with the decode, which is
       ``~rst_cfg & decode & write_data[4]`` and 0 during reset.
     - Sign-off equiv and rtl; ``make eco-xcheck``
   * - E-3
     - An OAI22 with each signal on both pins of a pair is a NAND, not a
       NOR, and the keep term has three inputs.
     - Low
     - Section 10.2 gives the OAI22's pin map (``status[4]``'s QN on A1 and
       B1, ``clear[4]`` on A2, ``seen[4]``'s QN on B2). Only the AOI22
       serves as a NOR.
     - Sign-off equiv
   * - E-4
     - Inserted after its neighbour, ``status[4]`` takes over the neighbour's
       link to the next flop on another leaf, launched 9 um away from a
       leaf that has lost a sink, and a hold cell on the old link would end
       up on the new flop's same-leaf input. Chain 10's new link also
       crosses leaves. Group 20 keeps only 2 BUF for repair.
     - Medium
     - Each new flop goes just ahead of its neighbour, so the link into the
       neighbour (with any hold cell) feeds the new flop, the new flop feeds
       the neighbour on their shared leaf, and the neighbour's link out
       stays as it was (section 10.3). The stage times every end that the
       change reaches in shift mode at FF.
     - Stage 7_patch report; sign-off hold at FF in both modes
   * - E-5
     - The timing list left out the existing endpoints behind nets that gain
       a load: the stall ``NOR2x1`` of the queue's pop logic, the core reset,
       the write decode, ``write_data[4]``'s QN, the read select terms, the
       old next state of ``s_axi_rdata[4]`` and the chain neighbours' QN.
     - Medium
     - Section 10.5 lists them. Sign-off times every endpoint of the block
       in both modes at SS and FF.
     - Sign-off slack
   * - E-6
     - The ECO wrote only a register map, so the ten used gates had no list
       for the spare check, and the plan did not say what coverage remains
       after two groups give up cells.
     - Low
     - The ECO writes a use list of all 13 spares with every pin's net,
       which the spare check compares with the layout. The check reports the
       farthest logic cell from a complete group after use (section 10.4).
     - ``make eco-spare-check``; fault ``eco_spare_left_tied``
   * - E-7
     - Each ``SDFHx1`` inverts, so chain 10's output polarity flips at 128
       flops.
     - Low
     - The scan shift simulation takes each chain's polarity and length
       from the shifted pattern, and the ECO's chain list holds the new
       flops.
     - ``make eco-scan-sim``; fault ``eco_flop_unchained``
   * - E-8
     - The 20 um reach of the gates that read the other group is a centre to
       centre figure, while 1.4 times 15 um is a route length.
     - Low
     - The route stage reports the routed length of every net whose pins
       changed. The two nets between the groups are multi-pin nets of
       24.8 and 22.7 um in all.
     - Stage 7_route log

6 Release 2.0 timing plan review
================================

The timing plan of release 2.0 (Kingcup-OBMC specification, section 11) was
reviewed with only the requirements, the targets of the 1.2 GHz grade and
that section to hand, after the first layout (run route-19) and before the
sign-off runs. The review worked through the latency after a moved stage,
back-pressure from ``res_ready`` with a stage added, the neighbour buffer's
hand-over and the motion macro's read with a stage moved, the reset, clock
gate and scan chain of every new register, power and hold at the new clock
and the port budgets at 833 ps, and recomputed the section's tables. No
stage was moved or added, so the first three cases held by construction, and
most findings asked for a figure or a run that the section did not yet give.
The findings are listed below with the answer to each.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Item
     - Finding
     - Severity
     - Answer
     - Covered by
   * - G-1
     - No run of release 2.0 measured the latency, the throughput or the
       costs, although each is a target.
     - Medium
     - Every testbench run checks each result's transfer within 24 cycles
       of its candidate's last beat and every cost against the model, on
       the RTL and on the final netlist. Section 11.6 gives the figures.
     - Sign-off bench and gatesim; goal ``bench_pixels_per_cycle``
   * - G-2
     - "The spare cycle of latency, any stage" is wrong: the transpose and
       the reduction cannot take another stage (requirements, known risks).
     - Low
     - Section 11.2 now names the stages ahead of the transpose (candidate
       input, blend and row transform) as the only ones that could take it.
       It was not spent.
     - Text; latency in every bench run
   * - G-3
     - The section did not say whether synthesis retimed or copied
       registers, which would change cycles, resets, scan and equivalence.
     - Medium
     - Synthesis keeps every register of the RTL under its own name
       (register policy keep, no retiming): 15,067 flops in both releases
       (run synth-4). The final netlist is proved equal to the synthesized
       one register by register and matched against the RTL.
     - Sign-off equiv and rtl; ``make equiv`` in CI
   * - G-4
     - Back-pressure from ``res_ready`` was given only as a timing figure,
       with no queue depth or stall test for a stage added later.
     - Low
     - No stage was added, so the result queue and the credit limit are
       those of release 1.4 (section 2.6). The ``stalls`` run fills the
       result queue with long ``res_ready`` stalls and random gaps, and
       checks that no result is lost, duplicated or late.
     - ``stalls`` run in sign-off bench and gatesim
   * - G-5
     - The section applied each interface's delay to both directions,
       including ``res_ready`` and the ready outputs, without saying so.
     - Low
     - Section 6.2 states it: a budget holds for both directions of its
       interface, as the sign-off limits give it. Sign-off's port check
       times every port against the limits.
     - Sign-off slack and sdc (port budgets)
   * - G-6
     - The macro reads into the blend lanes and the sequencer and the
       ``nbr_*`` inputs had no figure of their own in release 2.0.
     - Medium
     - Section 11.6 gives the class table of release 2.0's layout, in
       which the macro paths and the neighbour buffer meet by more than
       50 ps, and the ``nbr_*`` inputs meet by +98.8 ps. No
       stage moved, so the bank hand-over is that of release 1.4, which the
       ``edges``, ``widths`` and ``motion_ahead`` runs cover.
     - ``make report-final``; bench runs
   * - G-7
     - The section did not say which SRAM models the macro figures rest on.
     - Low
     - The macros have a typical view only, taken at every corner with a
       derate of 10% (section 3.3), so their paths and their power are
       estimates, as section 11.6 now says.
     - Sign-off slack note
   * - G-8
     - The reset, clock gate and scan chain of new registers and gates were
       not followed, and the chain lengths were not reported.
     - Medium
     - No register is new. The ``RES_STALL`` registers of release 1.4 keep
       their resets (core reset for ``status`` and ``status_clear_seen``,
       configuration reset for ``status_clear``). Every inferred gate has
       its SE on ``scan_en``. The 25 chains hold 128 to 623 flops, and every
       chain is shifted in the scan shift simulation of the final netlist.
     - ``make scan-sim``, ``make xcheck``; sign-off equiv
   * - G-9
     - Each split enable now drives two gates whose clock pins are earlier
       than the flops', so enable paths have less time, and a compare into
       a gate enable failed at 833 ps on release 1.4.
     - Medium
     - Sign-off times the clock gating checks of every gate with the setup
       checks. The "registers and control" class, which holds the gate
       enables, is in section 11.6's table.
     - Sign-off slack (gating)
   * - G-10
     - "No clock gate with a tree buffer" may leave out the configuration
       clock's gate.
     - Low
     - That gate makes ``cfg_clk`` and is the root of its tree of 128
       flops, which no single gate drives within the clock slew. It is
       listed apart by the gate check, with its tree of 13 cells, and the
       target applies to the 373 gates of register enables.
     - ``make gate-check``; fault ``clock_gate_over_count``
   * - G-11
     - No power figure, and leakage does not scale with the clock. 97.61 mW
       times 1.2 / 1.0625 is 110.2 mW, not 110.3.
     - Medium
     - Corrected to 110.2 mW. Sign-off's power check gives the figure of
       each run, with the split between macros, LVT and SLVT cells in
       section 11.5.
     - Sign-off power and goal ``power_mw``
   * - G-12
     - The macro power of run power-1 (60.47 mW) does not agree with the
       1.2 and 0.6 mW per macro that the IR drop analysis takes.
     - Low
     - The power check takes the macros' typical Liberty tables with the
       bench's activity and adds the planned macro power of the limits, and
       the IR drop analysis takes the same sum. Run power-1's 60.47 mW was
       that sum at 1.0625 GHz. Section 11.5 gives the parts at 1.2 GHz.
     - Sign-off power and ir
   * - G-13
     - No static IR drop figure at 1.2 GHz.
     - Medium
     - Sign-off's IR check takes the macros at 1.36 and 0.68 mW and the
       logic at the sustained workload's power. Section 11.6 gives the
       drop of each rail.
     - Sign-off ir
   * - G-14
     - The hold answer was a procedure only, with no hold cell count and no
       check of hold cells on setup-critical paths.
     - Low
     - Sign-off read +10.6 ps on route-19, 1.5 ps below the flow's timer,
       so the repair margin went from 12 to 14 ps (route-20, 4,264 hold
       cells, 456 more than release 1.4). Sign-off times setup at SS on the
       same netlist, so a hold cell that slows a setup path shows there.
     - Sign-off slack; ``make hold-census``
   * - G-15
     - The minimum port delays were not stated.
     - Low
     - The constraints set every minimum input and output delay to 0 ps
       from the mean clock arrival, as in release 1.4 (Kingcup-OBMC
       integration, section 3).
     - Sign-off slack and sdc
   * - G-16
     - The "share at 941 ps" column of the port table held the budgets, and
       the ``s_axi_*`` one is at 1,882 ps. The text said the share grows.
     - Low
     - The column is now "budget in release 1.4" with each period, and the
       text says the time inside the block shrinks by 108 ps (216 ps for
       ``s_axi_*``).
     - Text
   * - G-17
     - The results table did not name its timer. On release 1.4 at 833 ps
       the two timers differed by 7.6 ps.
     - Medium
     - Section 11.6 gives sign-off's slacks beside the flow's. On route-19
       sign-off read setup 6.3 ps above the flow's timer and hold 1.5 ps
       below it. The flow's timer applies the derates without removing the
       common clock path's pessimism, as its own log says, and each of the
       two extracts its own parasitics from the layout. The hold margin takes the difference
       (G-14).
     - Sign-off slack
   * - G-18
     - The fixes table set expected gains against final slacks, so no fix's
       own gain was shown.
     - Low
     - The synthesis change and the gate split were made together, so their
       gains are shown by class and by clock depth (the 200 worst paths),
       not one by one.
     - ``make report-final`` (path classes, clock depth)
   * - G-19
     - Overflow, DRC count and utilization at 833 ps were not given, and
       the wire-bound classes were not re-checked.
     - Low
     - The runs table gives them for every run. Route-19's global route
       left 26 gcell edges over the adjusted capacity with free tracks, and
       the detailed route ended with no violation.
     - runs/runs.rst; sign-off routing and drc
   * - G-20
     - Cell area, IR drop, chain length, unknown outputs after reset,
       equivalence and latency were not reported for release 2.0.
     - Medium
     - Section 11.6 lists every target of the grade with its figure and
       the check that measures it.
     - Sign-off run; own checks
   * - G-21
     - The stage budget left out the clock path derate and counted skew
       inside the 637 ps.
     - Low
     - The budget is the planning figure of section 6.1 at the new period.
       Sign-off times every path with the derate on both clock paths.
     - Sign-off slack
   * - G-22
     - The scan shift slack of +760 ps in a 10 ns period names no path.
     - Low
     - The worst shift-mode setup end is the reset inputs' bound of one
       core period (833 ps, section 4.4), not a scan link, which has over
       9 ns.
     - ``make report-final``
   * - G-23
     - The section does not describe ``RES_STALL``.
     - Low
     - ``RES_STALL`` is described in Kingcup-OBMC interface, section 6,
       and its ECO in specification section 10. The register map is that of
       release 1.4, and the bench checks the bit in every ``STATUS`` read.
     - Bench; ``make status-mutants``

7 Release 3.0 deep-buffer derivative review
===========================================

The derivative's plan (Kingcup-OBMC specification, section 12, and
interface, section 9) was reviewed with only the requirements and those
sections to hand, after the RTL was first parameterized and before any
layout of the derivative. The review worked through the slot pointer wrap,
one 8x8 block followed by three 32x32 blocks, a core reset with four blocks
stored and a word held, ``ORPHAN_WORD``, the 16-block motion rule against
four slots, a size change with blocks queued, the first access after each
reset, the taller macros against the channels, rows and pins, IR drop at
1.64 mW a macro, the 7-bit address paths at 833 ps and power against 116 mW.
It backed cases 2 and 12.3 with a small cycle model of its own. The
findings are listed below with the answer to each.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Item
     - Finding
     - Severity
     - Answer
     - Covered by
   * - H-1
     - The slot pointers wrap by themselves only for a power of two.
     - Low
     - Section 12.1 requires ``PRED_SLOTS`` to be a power of two.
     - Every run of more than four blocks wraps the pointers
   * - H-2
     - The throughput rule gave no latencies, held at exact equality for an
       8x8 block followed by 32x32 blocks, and fails for two of them, so
       "one beat every cycle" was not true as stated.
     - Medium
     - Section 12.3 gives the latencies (first word two cycles after the
       last beat of the block four before, start one edge after the last
       word), states the rule as sufficient, not necessary, and works this
       case: ``cand_ready`` can fall for up to two cycles before the second
       and third 32x32 blocks.
     - ``size_step`` (release 3.1), outside both design lists: 7, 0 and 0
       cycles on the derivative, 25, 9 and 9 on release 2.0's design
   * - H-3
     - The core reset listed only the words and the held beat, not the
       pointers, flags, plan queue, walk and motion store.
     - Medium
     - Section 12.2 lists every state that the reset clears, both pointers
       back to slot 0, and the senders' restart.
     - ``core_reset`` (reset a third of the way into the set, mid-block,
       costs exact after the restart); ``buffer_full`` (reset with every
       slot full and a word held, senders offering in the first cycle
       after it)
   * - H-4
     - ``ORPHAN_WORD`` was not defined for four slots, and words of two
       blocks of one size sent in the wrong order go undetected.
     - Medium
     - Section 12.2 defines an orphan by the 16-entry word queue, apart
       from the motion store, and states that such misordering is not
       detected.
     - ``errors`` run in both design lists
   * - H-5
     - Interface section 9 said ``nbr_ready`` is 0 while a word is held,
       and section 12.2 that a motion beat waits only for the motion store:
       a motion beat behind a held word cannot do both.
     - Medium
     - The port is in order. Section 12.2 now says that ``nbr_ready`` does
       not depend on the kind of the next beat and that a beat behind a
       waiting word waits with it.
     - ``buffer_full`` (the port refuses the next beat for 48 cycles with
       every slot full)
   * - H-6
     - A block with all its words stored can still be in its walk (an 8x8
       block's two words), so the motion store can hold a 17th block, and
       "every stored block has its plan" is false.
     - Medium
     - Section 12.2: such a block is at most three after the current one,
       so its walk never waits for plan space, and a motion beat waits at
       most for that walk, never for the candidate or result port.
     - ``motion_ahead`` (motion 16 blocks ahead) in both design lists
   * - H-7
     - The structure that matches words to blocks was not named.
     - Low
     - Section 12.2 names the word queue of 16 entries.
     - Text
   * - H-8
     - A size change with blocks queued: where each block's size is kept,
       and the rule ignores the 7-cycle drain.
     - Medium
     - Section 12.3 excludes size changes from the rule and points to the
       drain of section 2.5. Each block's size travels in its plan entry and
       its word queue entry.
     - ``sizes`` and ``widths`` in both design lists
   * - H-9
     - The first access after each reset works; both should be tested,
       with an ``ID`` read in the first configuration cycle.
     - --
     - The bench reads ``ID`` in the first cycle after the configuration
       reset and offers on both core ports in the first cycle after the
       core reset.
     - ``cfg_reset``, ``core_reset``, ``buffer_full``
   * - H-10
     - The fixed outline and the taller macros cannot keep a starting
       utilization of 46%; the band height is off the row grid; the result
       pins beside the last macro need access.
     - Medium
     - Section 12.4 gives the derivative's 47.2% and its own target (46%
       plus the 1.55% that the taller macros take), explains that 35.6 um
       is a bound of the check and not a row edge, and gives the pins'
       access on M4 and M5 beside the macro.
     - ``make CONFIG=deep check-floorplan``; sign-off routing and DRC
   * - H-11
     - Static drop is local: if the worst node is fed by the register files,
       2.70% becomes 3.26%, over the limit.
     - High
     - Section 12.5 no longer argues from the block's total current, and
       the drop is judged on the derivative's layout.
     - Sign-off ``ir`` on the derivative (section 12.8)
   * - H-12
     - The 128x64 macro's timing views were not named; figures from a
       typical view are estimates.
     - Medium
     - Section 12.6: the kit's two views differ only in the address width
       and the area. Paths through the macros are marked as estimates.
     - Sign-off ``slack`` (its note on typical-only views)
   * - H-13
     - Only 1.93 mW of the 116 mW target is left for the added logic, which
       was not estimated.
     - Low
     - Section 12.5 estimates it; sign-off measures it.
     - Sign-off ``power`` and the goal of 116 mW
   * - H-14
     - The requirements ask for one design, and the plan builds two top
       cells.
     - Medium
     - The derivative is the customer's release 3.0 request. Release 2.0
       stays the design of the requirements, and both build from one set of
       sources. The fetch gap figure of release 2.0 is reported because the
       request asks for it, not as a study.
     - --
   * - H-15
     - The outline was called release 1.0's in one place and release 2.0's
       in another; section 12.7 was cited but missing; the window of the
       fetch gap arithmetic was wrong; the oldest stored block may be
       waiting rather than scored.
     - Low
     - Corrected in sections 12 and 12.3, and section 12.7 added.
     - Text
   * - H-16
     - "Byte for byte" for two slots depends on how one-bit vectors are
       named.
     - Low
     - The synthesized netlist of release 2.0's configuration has the
       sha256 of 08f8e45's, and its final DEF that of route-20 (runs
       synth-5 and route-26).
     - ``make synth`` and ``make gds``; runs/release-3.0.rst

Two faults were found after the review, in the derivative's sign-off, and
are listed with their fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Item
     - Finding
     - Severity
     - Answer
     - Covered by
   * - H-17
     - The routed wires of a leaf clock gate of 14 flops reached its far
       flops through long M3 runs, and their clock pins had 66.4 ps of slew
       at TT against sign-off's 60 ps; the gate is sized by its count of
       flops before the route.
     - High
     - A stage between the route and the ECO stage sizes each gate by its
       routed slew at TT (specification, section 5.5); the gate became an
       ``ICGx8DC`` and its worst pin 55.0 ps at sign-off.
     - Sign-off ``clocks``; runs signoff-13 and route-28
   * - H-18
     - The planted fault of a 64x64 register file in the derivative's
       floorplan left the nets of the seventh address bit on the file, so
       the planted design did not read and the floorplan check stopped
       before its message.
     - Low
     - The fault's edit takes those pins off their nets; the check then
       fails with its own message.
     - Sign-off ``faults`` (run signoff-14)

8 Release 4.0 compact outline review
====================================

The plan of the compact outline (Kingcup-OBMC specification, sections 13.1
to 13.6) was read against the requirements and the release 4.0 targets,
with sections 5, 6, 11 and 12 of the specification, the integration notes,
the layout scripts and config/compact.mk beside it. Every derived number was
recomputed from the kit's grid and the scripts, and the figures that the
plan takes from run compact-1 were compared with that run's logs and DEF
files. Channel and band densities were computed from the DEF files by cell
centre, leaving out taps, fillers and macros, for compact-1 and for release
2.0's layout. The review was made after compact-1 had been laid out and
before the release's own layout, so it could read compact-1's final
figures. The findings are listed below with the answer to each.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Item
     - Finding
     - Severity
     - Answer
     - Covered by
   * - J-1
     - The release's estimate of about 13.5 um a channel takes all
       eighteen keep-outs out of the channels: (162.756 - 75.81 - 18 x
       1.08) / 5 = 13.50 um. Only ten face a channel. The mean of 17.388 um
       is right, but the floorplan's snapping leaves the channels at 17.42,
       17.40, 17.40, 17.40 and 17.13 um, and the two ``nbr_data`` groups
       span 2 x 63 x 0.096 = 12.10 um, not 12.2 um.
     - Low
     - Section 13.2 gives the five widths, the narrowest's 14.97 um of rows
       and 12.1 um of pins.
     - ``make CONFIG=compact check-floorplan`` (macro channels, row
       length): 14.96 um shortest row
   * - J-2
     - No script sets or measures the 55% channel limit of sections 5.2
       and 5.3. Compact-1's channels measure 39% to 55% at placement and
       41% to 67% in the final layout, with 301 to 457 hold cells in each
       pair's channel. Release 2.0's third channel ends at 63.5%, so the
       statement that release 2.0 kept the channels below 55% does not
       hold.
     - High
     - ``make bands`` now gives each channel's utilization. Sections 5.2,
       5.3 and 13.2 state that 55% is a figure of the placement, held by no
       constraint, and give both layouts' channels before and after the
       hold cells. The band stays, because compact-1 routed with no
       violation at the macro pins and met hold at FF with its worst end
       away from them; the steps held in reserve are named.
     - ``make bands`` on the placed and final layouts; sign-off
       ``routing`` and ``slack`` (run compact-1)
   * - J-3
     - Section 13.2 set compact-1's placed band figures against release
       1.1's final ones, presented as release 2.0's at the same stage.
     - Medium
     - Section 13.2 compares channel by channel, placed with placed and
       final with final, for release 2.0 and compact-1.
     - ``make bands`` on both configurations
   * - J-4
     - Section 13.4 gave no figure for the static drop. Its own argument
       puts it between 2.70% (all macro current) and 3.11% (all rail
       drop, scaled by the 15.1% rise in the cells' current per area), and
       the flow's placement analysis it cited reads over 3% on both designs
       at 0.63 V and default activity, so it cannot decide.
     - High
     - Section 13.4 gives the estimate of 2.70% to 3.11% and the reserve
       step, an M5 pitch of 2.16 um, for a sign-off figure over 3%.
       Sign-off read 2.33% on compact-1, so the pitch of 2.7 um stays.
     - Sign-off ``ir`` (run compact-1): 2.33% VSS, 2.19% VDD at register
       file 7
   * - J-5
     - Release 2.0's final cell area fills 58.5% of the compact rows left
       beside the macros, against 49.8% in release 2.0, so the placement
       target of 62% leaves about 3.5 points of headroom where release 2.0
       had about 12. The plan judged the centre at global route alone and
       named no step for a failing detailed route among the transpose
       tiles.
     - Medium
     - Section 13.5 states the headroom and the reserve step (padding of
       the tiles' cells). Compact-1's detailed route ended with no
       violation, so the step was not needed.
     - Global route congestion report and router violations of run
       compact-1; sign-off ``routing``
   * - J-6
     - "Three overflowed edges" for release 2.0 read the congestion
       report's largest overflow on one edge as a count. The present
       build's global route gives a total overflow of 51.
     - Low
     - Section 13.5 gives the total and the largest on one edge.
     - Global route congestion report
   * - J-7
     - Compact-1 had no run record, and section 13.7 named a record and a
       review section that did not yet exist.
     - Medium
     - runs/compact-1.rst records the run, and this section holds the
       review.
     - runs/compact-1.rst, runs/runs.rst
   * - J-8
     - The requirements set a starting utilization of 46%. In this slot it
       cannot be met, because the cells and macros (10,956.0 um2) would need
       23,817 um2 of core at 46%, more than the whole die, and the plan did
       not say so.
     - Medium
     - Section 13.1 states it, the floorplan check's 52.1% is this
       release's own target, and the README lists the 46% as not met by
       release 4.0, with the reason.
     - ``make CONFIG=compact check-floorplan`` (utilization 52.05%);
       README, section 2
   * - J-9
     - Section 13.3 pointed to the wrong integration section, no section
       gave release 4.0's outline, and the compact die has 15 M9 straps a
       net in place of 16. No check holding the pin sides and order was
       named.
     - Medium
     - Integration section 15 gives the outline, the straps and the pin
       ranges of the release's abstract, and states that the cell name,
       function and ``ID`` are release 2.0's. Section 13.3 names the pin
       check.
     - ``make CONFIG=compact views-pins`` and ``views-pins-bad``; ``make
       CONFIG=compact views-check``
   * - J-10
     - Spare cells were not planned.
     - Low
     - Section 13.6 gives the grid, the 58 groups, 0.95% of the cell area
       and about 13.7 um to the farthest cell.
     - ``make CONFIG=compact spare-check``: 13.98 um, 0.95%
   * - J-11
     - The trunk was said to be shorter by the die's 11.8 and 9.5 um. The
       trunk's end moves 10.6 um closer to the pin, and the farthest
       registers 21.3 um.
     - Low
     - Section 13.6 gives both distances.
     - ``make CONFIG=compact clocks``: 234.3 ps latest at SS against 240.4
       ps in release 2.0
   * - J-12
     - The control pins are centred at 48.16 um, not 47.16 um, the freeze
       commit was not named, and the drop limit was given at 0.7 V in
       section 13.4 while section 6.5 gives it at 0.63 V.
     - Low
     - Corrected in sections 13 and 13.3. Section 13.4 states that
       sign-off takes 3% of 0.7 V.
     - Text
