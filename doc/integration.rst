========================
Kingcup-OBMC integration
========================

Kingcup-OBMC is the overlapped-block motion compensation cost unit of the
AV1 encoder, and the chip holds eight instances of it, one in each encoder
pipeline. The block is hardened on ASAP7 as one flat level of 178.902 x
143.100 um with nine SRAM macros (167.076 x 133.650 um in release 4.0,
section 15), and it runs ``core_clk`` at 833 ps at the
SS corner in release 2.0, the 1.2 GHz grade (941 ps in releases 1.0 to 1.4,
the 1.0625 GHz grade). It is handed to the chip as a hard macro. The ports, words,
registers and ordering rules are given in Kingcup-OBMC interface, and the
implementation in Kingcup-OBMC specification. This document gives what the
chip needs to place, clock, time, power and test the block.

1 Hand-off views
================

The views are written from the routed block by ``make handoff`` into
``build/handoff/``, and ``make views`` copies the abstract, the Liberty
views and the spare list into ``views/release-2.0/``, where they are
committed. ``make CONFIG=compact views`` writes release 4.0's into
``views/release-4.0/`` from ``build/compact/handoff/``, with the same file
names. The views of releases 1.1 to 1.4 stay in ``views/release-1.1/``
to ``views/release-1.4/``, and are built from the checkouts of those
releases. Release 1.4's views came from the final stage of its ECO, and its
spare list marks each used spare with its function and nets. The views are
listed below.

=============  ============================  ==============================================
View           File                          Content
=============  ============================  ==============================================
Layout         ``kingcup_obmc.gds``          the routed block with the cell layouts
                                             merged and the nine macros as empty cells
Abstract       ``kingcup_obmc.lef``          CLASS BLOCK of the die size, signal pins on
                                             M4 (east and west) and M5 (north and south),
                                             obstructions over the whole die on M1 to M8,
                                             VDD and VSS pins on the M9 straps
Timing         ``kingcup_obmc_ss.lib``,      functional mode, one corner each, from the
               ``kingcup_obmc_tt.lib``,      routed block with its extracted parasitics
               ``kingcup_obmc_ff.lib``       and the clocks propagated through the tree
Netlist        ``kingcup_obmc.v``            final netlist of the routed block
Parasitics     ``kingcup_obmc_ss.spef``,     one extraction, under the name of each corner
               ``kingcup_obmc_tt.spef``,
               ``kingcup_obmc_ff.spef``
Constraints    ``kingcup_obmc_func.sdc``,    both modes as the timer read them on the
               ``kingcup_obmc_shift.sdc``    routed block
Spare cells    ``kingcup_obmc_spares.txt``   each spare's name, cell, group, place and
                                             tie net, for a metal-only ECO (release 1.3)
=============  ============================  ==============================================

Each Liberty view is written in a timing session that holds its corner
alone. With several corners loaded, each view would take the slow
clock-to-output delays. The constraints used for the views leave out the
driving cell of the inputs, because a timing model would count the driver of
each port, the clock pin's included, into its arcs. The chip is timed
against these views, so its timing covers the paths up to the block's pins,
and the block's sign-off covers the paths inside it.

The setup and hold constraints of the views contain the block's derates,
but the clock-to-output arcs do not, and the views leave clock uncertainty
out. The chip must therefore apply its own derates and uncertainty to the
block's arcs as it does to those of any cell.

Each view carries the insertion delay of ``core_clk`` as the clock tree path
of its clock pin. The paths of the views of run route-20 (release 2.0) are
listed below in ps, with those of run route-18 (release 1.3, the same in
release 1.4) beside them. The minimum is the macros' clock, which is taken a
level above the flops' leaves.

======  =====  =====  =============
Corner  Min    Max    Release 1.3
======  =====  =====  =============
SS      172.1  228.7  179.9 - 237.9
TT      134.1  175.0  140.7 - 181.7
FF      113.5  145.6  118.1 - 152.0
======  =====  =====  =============

The kit has one set of extraction rules, so one extraction serves all three
corners and the corners differ in their cells only. The hand-off
constraints stand alone. Each port delay names the register nearest the
mean clock arrival as its reference, so they need none of the procedures
that the project's constraints source.

Some figures rest on estimates. The eight ``fakeregfile_64x64`` macros and
the ``fakeram7_256x34`` macro have a typical timing view only, which serves
all corners. The constraints therefore derate the delays of the macros by
10% in place of the 5% of the other cells, and the timing of paths that
touch a macro is an estimate. So is the macro power of section 6. The kit
has no antenna rules and no layout of the macros, so the GDS holds them as
empty cells, and DRC and layout versus schematic take them as black boxes by
their abstract pins. The kit has no LVS deck either. Layout versus schematic
therefore traced the metal to the cells' pins and extracted no devices, and
DRC ran on 54 of the die's 270 windows (runs signoff-3 and signoff-4).

2 Clocks
========

2.1 Entry and tree
------------------

``core_clk`` enters on M4 at the lowest track of the west edge, 1.068 um
above the southwest corner, where the encoder's clock spine ends. The root
buffer stands on the legal site nearest the pin, and an SLVT trunk with
double spacing runs on M6 and M7 to a buffer near the centre of the die,
from which a balanced tree feeds the four slices. The clock gate that makes
``cfg_clk`` hangs on the end of the trunk behind a single buffer. The macros
take their clock from dedicated buffers, hung on the register tree beside
them. ``cfg_clk`` has no pin.

2.2 Insertion delay
-------------------

The arrivals of the rising edge at the register clock pins, counted from
the ``core_clk`` pin, are listed below in ps. They are the figures of run
route-20 (release 2.0), on extracted parasitics, taken midway between early
and late timing so that the derates count in neither the insertion nor the
skew, with the mean of release 1.3 (run route-18) beside them. The skew is
the spread of these arrivals over every register of the clock
(``make clocks``), which is not the figure that sign-off reports under
that name. The macro clock pins are not among them, and the registers
include the 106 spare flops.

==========  ======  =========  =====  =====  =====  =====  ===========
Clock       Corner  Registers  Min    Mean   Max    Skew   1.3 mean
==========  ======  =========  =====  =====  =====  =====  ===========
core_clk    SS      15,045     205.6  219.7  240.4  34.7   230.6
core_clk    TT      15,045     155.2  167.2  182.5  27.3   175.3
core_clk    FF      15,045     126.6  138.3  150.6  24.0   144.9
cfg_clk     SS      128        224.3  228.1  229.3  5.0    229.1
cfg_clk     TT      128        169.8  172.7  173.9  4.1    172.4
cfg_clk     FF      128        139.4  141.9  143.1  3.7    140.9
==========  ======  =========  =====  =====  =====  =====  ===========

The mean insertion of ``core_clk`` is 6.6 to 10.9 ps earlier than in
releases 1.3 and 1.4, and that of ``cfg_clk`` within 1 ps of theirs, so a
chip that moves to release 2.0 moves its ``core_clk`` balance points by that
much (section 13).

The chip must bring ``core_clk`` to the pin earlier than to the chip
registers that exchange data with the block, by the mean insertion of
``core_clk`` at each corner. The registers on both sides of the ports then
take the edge together, and the port budgets of section 3 count from that
point. The divided clock of the AXI master is balanced in the same way to
the mean of ``cfg_clk``. The block holds its insertion under 350 ps for
``core_clk`` and 420 ps for ``cfg_clk``, and its skew under 80 ps, at all
three corners, so the chip can plan on these bounds.

2.3 Configuration clock
-----------------------

``cfg_clk`` is ``core_clk`` behind a clock gate whose enable is
``cfg_clk_en``, registered once on ``core_clk`` in a flop without reset.
``cfg_clk_en`` must be 1 in the core cycle that starts at each rising edge
of the AXI master's clock and 0 in the next cycle, so that ``cfg_clk`` rises
with the master's clock. A divided clock of the chip, sampled by
``core_clk``, serves as ``cfg_clk_en`` (Kingcup-OBMC interface, section
7). The signal must keep alternating through both resets (section 4).

2.4 Uncertainty
---------------

The constraints put 28 ps of setup and 8 ps of hold uncertainty on both
clocks in both modes. The port budgets of section 3 already take out the
setup uncertainty.

3 Port budgets
==============

Each interface's external delay is the part of the period left to the
chip. It counts from the mean clock arrival at the block's registers and
holds for both directions of the interface. The block's part is the period
less the external delay and the setup uncertainty. The budgets of the
functional mode are listed below, in ps.

=================================  ======  ========  ======  ========  ======
Ports                              Side    Clock     Period  External  Block
=================================  ======  ========  ======  ========  ======
``cand_*``                         north   core_clk  833     376       429
``nbr_*``                          south   core_clk  833     470       335
``res_*``                          east    core_clk  833     425       380
``s_axi_*``                        east    cfg_clk   1,666   1,035     603
``cfg_clk_en``, ``scan_in``,       west    core_clk  833     376       429
``scan_out``
=================================  ======  ========  ======  ========  ======

The external delays are those of the 1.0625 GHz grade in picoseconds, so
the block's part of each period is 108 ps smaller than in releases 1.0 to
1.4 (216 ps for ``s_axi_*``).

The minimum external delay is 0 ps on all ports. The two resets are
asynchronous and have no budget. Their wire and buffer delay from the pin
to the synchronizer is bounded to one ``core_clk`` period with the clock
latency ignored, and they have no hold check.

The constraints refer each delay to a port register whose clock arrives at
the mean, so the spread of the port registers about the mean counts against
the block's part. In run signoff-4 (release 1.1) the port registers lay
within 22.9 ps of the mean for ``core_clk`` and 4.7 ps for ``cfg_clk`` at SS,
against a window of 47.1 ps; release 1.0 had 10.3 and 5.2 ps. In run
signoff-10 (release 2.0) sign-off's port register figure was 19.6 ps. Sign-off found
the same means as section 2.2 to within 2.3 ps.

With its tree balanced as section 2.2 asks, the chip has the external delay
for the clock-to-output delay of its launching register and the wire to an
input pin, at SS. For an output it has the same figure for the wire from the
pin and the setup time of its capturing register. Because the minimum delays
are 0 ps, the shortest path from a chip register to an input must not arrive
before the block's mean clock edge. The block keeps +14.2 ps of hold at FF
on its worst group of inputs (``cand_*``, run route-20; release 1.1 kept
+12.2 ps on the same group). A chip register clocked earlier than the
balance point must make up the difference, less those 14.2 ps, with its own
clock-to-output and wire delay at FF.

The inputs were timed as driven by a ``BUFx4_ASAP7_75t_L``, and all pins
carry a load of 4 fF. Each input that reaches logic meets one port buffer
inside the block, and each output is driven by one, so the chip sees a
single buffer pin at each port. ``core_clk`` drives the root buffer of the
tree directly, and ``scan_en`` has no port buffer (section 5). The chip
should drive each input with at least the strength of the assumed buffer and
keep the load on each output near 4 fF, for example with a buffer beside the
pin. The Liberty views give each arc against slew and load, so chip timing
uses the real drivers and loads, and a heavier load on an output comes out
of the external delay.

4 Resets
========

The two resets are listed below. What each does, and the rules for the
senders, are given in Kingcup-OBMC interface, section 8.

===============  ==============  ============  =========================  ==================================
Reset            Domain          Synchronizer  Minimum low time           Valid inputs held at 0 while low
===============  ==============  ============  =========================  ==================================
``core_rst_n``   core            two flops on  4 ``core_clk`` cycles      ``cand_valid``, ``nbr_valid``
                                 ``core_clk``
``cfg_rst_n``    configuration   two flops on  4 ``cfg_clk`` cycles       ``s_axi_awvalid``,
                                 ``cfg_clk``   (8 ``core_clk`` cycles)    ``s_axi_wvalid``,
                                                                          ``s_axi_arvalid``
===============  ==============  ============  =========================  ==================================

Each reset is asserted asynchronously at its pin and acts synchronously
after the synchronizer of its domain, because no ASAP7 scan flop has an
asynchronous reset. The chip may assert and release either reset with no
timing relation to the clocks.

The interface sets no order between the two resets. The core reset leaves
``CTRL`` and ``LAMBDA`` as they are, and the configuration reset leaves the
core domain untouched, so both must be applied after power-up. The
configuration reset is allowed only while no AXI transaction is
outstanding. ``cfg_clk_en`` must keep alternating through either reset and
for at least three ``cfg_clk`` cycles after ``cfg_rst_n`` rises, because
the configuration reset acts only while ``cfg_clk`` runs. After a core
reset the senders and the result consumer restart at a block boundary, with
a block's motion beats first.

5 Scan
======

All 15,067 flops of the function are scan flops, stitched into 25 chains on
``scan_in[24:0]`` and ``scan_out[24:0]``. Each core chain takes one
horizontal band of flops and walks the flops of one clock gate in turn, to
keep shift links between gated branches few; once the clock tree stands,
each chain is stitched again in the same band, with the flops of each leaf
net in a row. The configuration domain's
flops form a chain of their own, so no chain passes between the
``core_clk`` and ``cfg_clk`` trees and no lockup latch is needed. The 106
spare flops are on no chain. The chains of run route-20 (release 2.0) are
listed below. They take their port numbers in order of their mean height, so
the numbering follows that run's placement; the flops of each chain are
listed in the clock tree stage's chain list, ``build/pnr/scan_chains_cts.txt``.

=====================  =============  ===============================================
Chains                 Domain         Flops
=====================  =============  ===============================================
0 to 8, 10 to 24       core           622, or 623 on chains 2, 4, 6, 8, 11, 14, 16,
                                      18, 20, 22 and 24
9                      configuration  128
=====================  =============  ===============================================

In release 1.1 the configuration chain is chain 9 with 126 flops, in
release 1.2 chain 6 holds 625 flops and chain 9 127, in release 1.3 the
configuration chain is chain 10 with 127 flops, and release 1.4's ECO added
a flop each to chains 9 and 10.

Shift is timed as a separate mode with ``core_clk`` at 10 ns (100 MHz).
``scan_en`` at 1 selects the scan input of each flop and forces all 374
clock gates on, so ``cfg_clk`` follows ``core_clk`` edge for edge. Every
port but the two resets takes 3,000 ps outside the block, which is 30% of
the shift period, counted from the mean clock arrival as in section 3. This
holds for ``scan_en``, the scan ports, the functional ports and the AXI
ports alike. The resets keep the bound of section 3. Because ``scan_en``
reaches every flop, all flops are port registers in shift, and in run
signoff-3 their clocks arrived within 18.2 ps of the mean at SS.

``scan_en`` has no port buffer. It drives a buffer tree to the SE pins of
the 15,067 flops of the function and the 374 clock gates. The functional mode holds ``scan_en`` at 0 by case analysis, and the
chip must hold it at 0 in functional operation. The shift mode times it as
an input with the budget above, so its tree to the SE pins has setup and
hold checks like the other inputs. In run route-20 its worst setup slack was
+6,512.7 ps at SS, at the SE pin of a clock gate, and its worst hold slack
+50.8 ps at FF (release 1.1: +6,482 and +33.4 ps).

6 Supplies
==========

6.1 Pins
--------

The block has one supply, VDD, and one ground, VSS. Their pins are the
north-south straps of the top layer of its grid, listed below from the
routed layout of run route-6, unchanged in release 1.1.

=====  =====  ======  =========  ================================  ==================
Net    Layer  Straps  Width      Strap centres, x                  Extent, y
=====  =====  ======  =========  ================================  ==================
VDD    M9     16      1.6 um     9.36 to 171.36 um, 10.8 um pitch  2.151 to 140.949 um
VSS    M9     16      1.6 um     6.16 to 168.16 um, 10.8 um pitch  2.151 to 140.949 um
=====  =====  ======  =========  ================================  ==================

Below the pins, horizontal M8 straps of the same width and pitch, a mesh
on M7 to M5 and the rails on M1 and M2 complete the grid. The macros'
supply pins on M4 are reached by M5 straps over each macro.

6.2 Power
---------

Run signoff-10 measured the power of release 2.0's final netlist with
extracted parasitics at TT, in the functional mode with ``core_clk`` at 833
ps, as runs signoff-4 and signoff-3 did for releases 1.1 and 1.0 at 941 ps.
The activity came from the testbench run ``sustained``, which sends 64
blocks of 16x16 with two candidates each back to back at the full rate
(968 ns at 833 ps, 1,088 ns at 941 ps). The sign-off configuration names
this run as the power workload. The figures are listed below in mW.

=================  ===========  ===========  ===========
Group              Release 2.0  Release 1.1  Release 1.0
=================  ===========  ===========  ===========
Macros             68.2         60.5         60.5
Sequential         20.5         18.1         21.0
Combinational      15.3         12.7         12.9
Clock              7.8          6.5          7.4
Total              111.8        97.7         101.8
=================  ===========  ===========  ===========

Of release 2.0's total, 81.7 mW is internal power, 17.2 mW switching power
and 1.3 mW leakage. The other 11.56 mW was added for the macros, 1.36 mW for
each ``fakeregfile_64x64`` and 0.68 mW for the ``fakeram7_256x34`` at 1.2
GHz (1.2 and 0.6 mW at 1.0625 GHz), on top of what their typical Liberty
view gives, so the macro power is an estimate. Glitch
power is not counted, because the activity comes from a run without cell
delays.

6.3 Static IR drop
------------------

The drop inside the block was analysed in run signoff-10 at the power of
section 6.2 and a supply of 0.7 V, as run signoff-4 did for release 1.1.
The analysis fed each net over its 16 M9 pin straps, held ideal along their
whole length, and took no other source. The results are listed below.

=====  ==============  ==============
Net    Release 2.0     Release 1.1
=====  ==============  ==============
VDD    2.56%, 18.0 mV  2.27%, 15.9 mV
VSS    2.70%, 18.9 mV  2.39%, 16.7 mV
=====  ==============  ==============

In release 1.1 the worst place of both nets was prediction macro 7, at
(172.552, 16.08) um.

The estimate of the layout flow in run route-6, at SS (0.63 V) with
153 mW and the planned macro power, gave 2.42% on VDD and 2.79% on VSS.
The macros draw most of their current in the south band, where the worst
drop lies.

The chip must connect all 16 straps of each net. The limit of 3% on each
rail was set for the block's grid alone (Kingcup-OBMC specification,
section 6.5), so the drop of the chip grid up to the straps comes on top
of these figures and must be budgeted by the chip for each of the eight
instances.

7 Routing over the block
========================

Inside the block, signals are routed on M2 to M7 and the clock on M4 to
M7. Runs signoff-3 and signoff-4 found no signal wire on M1, M8 or M9. M8 and M9 carry
the power grid and nothing else, with the M8 straps running across the
whole die.

The abstract obstructs M1 to M8 over the whole die, so no chip wire may
cross the block on these layers. M9 holds the supply pins alone and stays
open. The chip may cross the block on M9 in the 6.0 um lanes between the
strap pairs, keeping the M9 spacing to the pin straps.

8 Pins and keep-outs
====================

The pins are placed by interface on the sides listed below, for the block
in orientation N. Positions are those of the routed layout of run route-6,
the same in release 1.1 (run views-2),
and the abstract holds the position of each pin.

==========  =====  ===================================  ====  ==============================================
Side        Layer  Ports                                Pins  Place
==========  =====  ===================================  ====  ==============================================
North       M5     ``cand_*``                           666   each lane's ``cand_pred`` and ``cand_src``
                                                              bits above its lane, the handshake, index,
                                                              rate and block end at x 88.2 to 90.6 um
South       M5     ``nbr_*``                            515   ``nbr_data`` group m in the channel of its
                                                              macro pair (x 41.1 to 166.5 um), the
                                                              handshake and ``nbr_motion`` at x 85.5 to
                                                              85.6 um
East        M4     ``res_*``                            66    y 34.2 to 46.7 um
East        M4     ``s_axi_*``                          106   y 50.9 to 71.1 um
West        M4     ``cfg_clk_en``, ``core_rst_n``,      4     y 47.9 to 48.4 um
                   ``cfg_rst_n``, ``scan_en``
West        M4     ``scan_in``, ``scan_out``            50    one pair for each chain, chain 0 lowest,
                                                              y 52.8 to 137.3 um
Southwest   M4     ``core_clk``                         1     west edge, y 1.068 um
==========  =====  ===================================  ====  ==============================================

North and south pins stand at a pitch of 0.096 um, east and west pins at
0.192 um. An instance placed mirrored moves ``core_clk`` to the mirrored
corner, where the clock spine of the chip must then end.

The core is inset by 2.16 um from the die edge on all four sides, and that
margin holds no standard cell, only the pins and the wires that reach them.
Inside the core each macro carries a keep-out of 1.08 um on each side,
which the placement, the taps and the power grid respect. The spacing
between the block and the cells of the chip around it is left to the
chip floorplan.

9 Release 1.1 against release 1.0
=================================

Release 1.1 (run release-1.1) builds the same RTL in the same outline with
less area and power (Kingcup-OBMC specification, section 1.1). What changes
for a chip that takes it in place of release 1.0 is listed below.

=================================  ========================  ========================  ===============================
Item                               Release 1.0               Release 1.1               For the chip
=================================  ========================  ========================  ===============================
Outline, pins, pin layers,         178.902 x 143.100 um,     the same, abstract byte   nothing
supply straps                      1,410 pins                for byte (views-2)
Port budgets and modes             section 3                 the same                  nothing
``core_clk`` mean insertion,       223.8 / 170.5 / 140.8 ps  235.9 / 179.0 / 147.6 ps  move the balance point later by
SS / TT / FF                                                                           12 / 9 / 7 ps (section 2.2)
``cfg_clk`` mean insertion,        229.6 / 173.5 / 142.4 ps  238.9 / 181.4 / 149.5 ps  the same for the AXI clock
SS / TT / FF
``core_clk`` skew at SS            28.3 ps                   44.3 ps                   nothing; inside the block
Views' ``core_clk`` insertion,     189.8 - 232.2 ps          169.9 - 250.4 ps          read the new Liberty views
SS
Worst input hold at the pins,      149.7 ps (SS),            174.9 ps (SS),            time the chip with the new
views                              101.7 ps (FF)             111.8 ps (FF)             views (runs/views-2.rst)
Scan chains                        25, same ports and        flops of each chain in    take the chain order from the
                                   lengths                   another order             new chain list
Clock gates that ``scan_en``       142                       330                       nothing
forces on
Power at TT, sustained workload    101.8 mW                  97.7 mW                   budget the chip grid for it
Static IR drop, worst rail         2.39%                     2.39%                     nothing
=================================  ========================  ========================  ===============================

10 Release 1.2 against release 1.1
==================================

Release 1.2 adds bit 3 of ``STATUS``, ``COST_SAT`` (Kingcup-OBMC interface,
section 6), as a functional ECO on the routed database of release 1.1: 18
gates and three scan flops were added, one gate was removed, and no cell of
release 1.1 moved. Release 1.1 has no spare cells, so the ECO changes base
layers where the new cells stand, besides the wires of the changed nets. What
changes for a chip that takes release 1.2 in place of release 1.1 is listed
below. The ``eco-`` make targets named in it are those of release 1.2's
checkout (commit 1518435).

=================================  ========================  ========================  ===============================
Item                               Release 1.1               Release 1.2               For the chip
=================================  ========================  ========================  ===============================
Register map                       ``STATUS`` bits [2:0]     ``STATUS`` bits [3:0],    software may read and clear
                                                             bit 3 ``COST_SAT``        ``COST_SAT``; other registers
                                                                                       the same
Outline, pins, pin layers,         178.902 x 143.100 um,     the same (abstract        nothing
supply straps                      1,410 pins                compared by make
                                                             eco-views-pins)
Liberty views                      ``views/release-1.1/``    ``views/release-1.2/``,   read the new views; no table
                                                             no table moved by more    moved enough to change a
                                                             than 3.3 ps               budget
Clock insertion and skew           235.9 ps mean, 44.3 ps    the same to 0.1 ps        nothing
                                   skew (``core_clk``, SS)
Scan chains                        chain 6: 623 flops,       chain 6: 625, chain 9:    take the chain list of the
                                   chain 9: 126              127                       ECO
Layers changed                     --                        base layers under the     a full mask set, not a metal-
                                                             new cells, M1 to M7 and   only change
                                                             their vias on 79 nets;
                                                             M8, M9 and the grid not
=================================  ========================  ========================  ===============================

11 Release 1.3 against release 1.2
==================================

Release 1.3 holds the function of release 1.2 in its RTL and is laid out
anew from synthesis on the same outline, macro places and pins, with 53
groups of spare cells for a metal-only ECO (Kingcup-OBMC specification,
section 9). What changes for a chip that takes release 1.3 in place of
release 1.2 is listed below.

=================================  ========================  ========================  ===============================
Item                               Release 1.2               Release 1.3               For the chip
=================================  ========================  ========================  ===============================
Masks                              --                        every layer, from a new   a full mask set
                                                             placement
Register map and function          ``STATUS`` bits [3:0]     the same                  nothing
Outline, pins, pin layers,         178.902 x 143.100 um,     the same (abstract        nothing
supply straps                      1,410 pins                compared by make
                                                             views-pins)
Liberty views                      ``views/release-1.2/``    ``views/release-1.3/``;   read the new views and time the
                                                             tables moved by up to     ports again; every port met its
                                                             99.5 ps at SS (shift      budget in sign-off
                                                             outputs), 80.8 ps on a
                                                             functional input
Clock insertion, ``core_clk``      235.9 ps mean at SS       230.6 ps mean at SS       move the balance point by 5 ps
                                                                                       at SS (section 2.2)
Scan chains                        configuration chain 9     configuration chain 10,   take the new chain list
                                                             other lengths changed
Spare list                         --                        ``kingcup_obmc_``         keep it with the views for the
                                                             ``spares.txt``            next ECO
=================================  ========================  ========================  ===============================

12 Release 1.4 against release 1.3
==================================

Release 1.4 adds bit 4 of ``STATUS``, ``RES_STALL`` (Kingcup-OBMC interface,
section 6), as a metal-only ECO on the routed database of release 1.3: 12
spare gates and 3 spare flops of two groups were wired, and no cell was
added, removed, resized or moved (Kingcup-OBMC specification, section 10).
What changes for a chip that takes release 1.4 in place of release 1.3 is
listed below. The ``eco-`` make targets named in it are those of release
1.4's checkout (commit e724134).

.. list-table::
   :header-rows: 1
   :widths: 20 20 34 26

   * - Item
     - Release 1.3
     - Release 1.4
     - For the chip
   * - Masks
     - --
     - V1 to V4 and M1 to M5 on 35 nets; base layers, V5 to V8, M6 to M9 and the grid unchanged (make eco-masks)
     - a metal-only mask change of nine layers
   * - Register map and function
     - ``STATUS`` bits [3:0]
     - ``STATUS`` bits [4:0], bit 4 ``RES_STALL``
     - software may read and clear ``RES_STALL``; other registers the same
   * - Outline, pins, pin layers, supply straps
     - 178.902 x 143.100 um, 1,410 pins
     - the same (abstract compared by make eco-views-pins)
     - nothing
   * - Liberty views
     - ``views/release-1.3/``
     - ``views/release-1.4/``; at SS the setup of ``s_axi_arvalid`` grows by 51.4 ps and that of ``res_ready`` by 15.8 ps, the hold of ``res_ready`` by 7.6 ps, and no output moves by more than 3.5 ps (``s_axi_rdata[8]`` and ``[9]``)
     - read the new views and time the AXI4-Lite and result ports again
   * - Clock insertion and skew at SS
     - ``core_clk`` 230.6 ps mean, 33.4 ps skew; ``cfg_clk`` 229.1 ps
       mean, 1.5 ps skew
     - ``core_clk`` the same to 0.1 ps; ``cfg_clk`` 229.6 ps mean, 3.5 ps
       skew, with the new flop on leaf 4
     - nothing
   * - Scan chains
     - chain 9: 622 flops, chain 10: 127
     - chain 9: 624, chain 10: 128, whose output polarity flips
     - take the chain list of the ECO
   * - Spare list
     - ``views/release-1.3/``
     - ``views/release-1.4/``, with the 15 used spares and their nets
     - keep it with the views for the next ECO

13 Release 2.0 against release 1.4
==================================

Release 2.0 is the 1.2 GHz grade of the block: the function, register map,
latency in cycles, outline and pins of release 1.4, closed at 833 ps on a
new layout (Kingcup-OBMC specification, section 11). What changes for a
chip that takes release 2.0 in place of release 1.4 is listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 22 32 26

   * - Item
     - Release 1.4
     - Release 2.0
     - For the chip
   * - Clocks
     - ``core_clk`` 941 ps, ``cfg_clk`` 1,882 ps
     - ``core_clk`` 833 ps, ``cfg_clk`` 1,666 ps, scan shift at 10 ns as
       before
     - run the block's clock and its ``cfg_clk_en`` divider at the new
       rates
   * - Port budgets
     - external delays in ps as section 3 gives them
     - the same external delays, so the block's part of each period is
       108 ps smaller (216 ps for ``s_axi_*``)
     - nothing, if the chip's side keeps its delays
   * - Liberty views
     - ``views/release-1.4/``
     - ``views/release-2.0/``; at SS the largest change of a setup or hold
       constraint is 106.2 ps (``s_axi_araddr[4]``), of a clock to output
       84.2 ps (``scan_out[10]``), and the minimum period of ``core_clk``
       falls by 101.3 ps; no pin is lost or new (``make views-compare``)
     - read the new views and time every port again
   * - Clock insertion at SS
     - ``core_clk`` 230.6 ps mean, ``cfg_clk`` 229.6 ps mean
     - ``core_clk`` 219.7 ps mean, 34.7 ps skew; ``cfg_clk`` 228.1 ps mean
     - move the ``core_clk`` balance point (section 2.2)
   * - Power at TT, sustained workload
     - 97.61 mW at 1.0625 GHz
     - 111.83 mW at 1.2 GHz
     - budget the supply and the chip grid's drop for the new figure
   * - Static IR drop inside the block
     - 2.39%
     - 2.70%
     - add the chip grid's drop on top (section 6.3)
   * - Scan chains
     - 25 chains; chain 9: 624 flops, chain 10 (configuration): 128
     - 25 chains of 622 or 623 flops; chain 9 is the configuration chain
       with 128 flops (section 5)
     - take the new chain list with the netlist; each chain's polarity
       follows its length
   * - Clock gates
     - 330 inferred gates, 50 of them with a tree buffer
     - 373 inferred gates of 14 to 39 flops, none with a tree buffer
     - nothing
   * - Outline, pins, pin layers, supply straps, register map
     - 178.902 x 143.100 um, 1,410 pins
     - the same (abstract compared by ``make views-pins``; ``STATUS``
       bits [4:0] as in release 1.4)
     - nothing
   * - Spare list
     - ``views/release-1.4/``, 15 spares used
     - ``views/release-2.0/``, 901 spares, none used
     - keep it with the views for the next ECO

14 The deep-buffer derivative against release 2.0
=================================================

Release 3.0 adds the derivative ``kingcup_obmc_deep`` beside release 2.0
(Kingcup-OBMC specification, section 12). It has release 2.0's ports, pins
and pin order, outline, abstract, register map, costs, latency, clocks and
port budgets. What a chip sees differ between the two is listed below, with
the derivative's figures from runs route-28 and signoff-14 and release
2.0's from its release run.

.. list-table::
   :header-rows: 1
   :widths: 20 26 30 24

   * - Item
     - Release 2.0
     - Derivative
     - For the chip
   * - Cell name
     - ``kingcup_obmc``
     - ``kingcup_obmc_deep``; both can sit in one chip library
     - instantiate the cell of the chosen configuration
   * - Macros inside
     - eight ``fakeregfile_64x64``, one ``fakeram7_256x34``
     - eight ``fakeregfile_128x64`` (8.36 x 33.6 um) in the south band,
       one ``fakeram7_256x34`` where it was
     - nothing outside the outline; the band is inside it
   * - ``ID`` register (0x000)
     - 0x4B434F31
     - 0x4B434F44
     - software tells the two apart by it
   * - Neighbour buffering and ``nbr_ready``
     - two blocks; a word waits, with ``nbr_ready`` at 0, while the slot
       of the block two before is full
     - four blocks; a word waits while the slot of the block four before
       is full, so the sender may run up to three blocks ahead of scoring
     - a fetch unit behind a shared port may pause without a loss
       (Kingcup-OBMC interface, section 9)
   * - Throughput rule
     - the next block current by the current block's last beat, with its
       words stored and its header sequenced (interface, section 2.2)
     - a window of blocks: the sender's cycles from block j's first word to
       the end of block m's load, its sequencing included, within the
       candidate cycles of blocks j-3 to m-1 (specification, section 12.3)
     - on the fetch gap workload (a 16-cycle pause after every fourth
       block), 32.00 pixels per cycle against 27.91
   * - Liberty views
     - ``views/release-2.0/``
     - ``views/release-3.0/``: the same 1,408 pins and 6,160 tables; the
       largest change of a constraint is 93.89 ps at SS (setup of
       ``s_axi_wvalid``), 69.44 ps at TT and 53.30 ps at FF; pin
       capacitances change by up to 22.4 fF (``make CONFIG=deep
       views-compare``)
     - time every port again with the derivative's views
   * - Clock insertion at SS (``core_clk``)
     - 219.7 ps mean, 34.7 ps skew
     - 224.6 ps mean, 35.5 ps skew; ``cfg_clk`` 234.5 ps mean
     - move the ``core_clk`` balance point by 4.9 ps
   * - Power at TT, sustained workload
     - 111.83 mW
     - 114.88 mW, of which the macros 70.46 mW
     - budget 3.05 mW more for each instance
   * - Static IR drop inside the block
     - 2.70%
     - 2.18% (VSS, beside register file 7)
     - add the chip grid's drop on top (section 6.3)
   * - Scan chain list
     - 25 chains of 622 or 623 flops; chain 9 is the configuration chain
       with 128 flops
     - 25 chains of 638 or 639 flops (15,455 flops in all); chain 9 is the
       configuration chain with 128 flops; the flops of each chain are
       listed in ``build/deep/pnr/scan_chains_cts.txt``
     - take the derivative's chain list with its netlist
   * - Clock gates
     - 373 gates of 14 to 39 flops, none with a tree buffer
     - 385 gates of 14 to 39 flops, none with a tree buffer; one gate
       resized to ``ICGx8DC`` for its routed slew
     - nothing
   * - Spare list
     - ``views/release-2.0/``, 901 spares
     - ``views/release-3.0/``, 58 groups, 986 spares, none used
     - keep it with the derivative's views for an ECO

15 Release 4.0 against release 2.0
==================================

Release 4.0 lays out release 2.0's design in a slot of the chip 12.5%
smaller (Kingcup-OBMC specification, section 13). The cell keeps its name
``kingcup_obmc``, its function, ports, ``ID`` (0x4B434F31), register map,
clocks, port budgets and scan chains, and only its abstract, its timing
views and its spare list change. A chip therefore takes the views of one
release, ``views/release-2.0/`` or ``views/release-4.0/``, and never mixes
them. What a chip sees differ is listed below, with release 4.0's figures
from run compact-1.

.. list-table::
   :header-rows: 1
   :widths: 20 26 30 24

   * - Item
     - Release 2.0
     - Release 4.0
     - For the chip
   * - Outline
     - 178.902 x 143.100 um, 25,600.9 um2
     - 167.076 x 133.650 um, 22,329.7 um2, core inset 2.16 um as before
     - a slot of the new size; the block's origin stays at its south-west
       corner
   * - Pin sides and order
     - section 8
     - the same sides, order, layers and shapes; ``make CONFIG=compact
       views-pins`` holds them to release 2.0's abstract
     - the chip's pin planning keeps its order
   * - North pins (``cand_*``)
     - lanes 5.456 um apart, handshake at x 88.2 to 90.6 um
     - lanes 5.086 um apart from x 3.8 to 163.3 um, handshake, index, rate
       and block end at x 82.3 to 84.7 um
     - route the lanes to the new positions
   * - South pins (``nbr_*``)
     - ``nbr_data`` at x 41.1 to 166.5 um, handshake at x 85.5 to 85.6 um
     - ``nbr_data`` at x 38.2 to 155.3 um, ``nbr_valid``, ``nbr_ready``
       and ``nbr_motion`` at x 79.6 to 79.8 um
     - as above
   * - East pins
     - ``res_*`` y 34.2 to 46.7 um, ``s_axi_*`` y 50.9 to 71.1 um
     - the same heights, at x 167.076 um
     - none beyond the edge's position
   * - West pins
     - control y 47.9 to 48.4 um, scan pairs y 52.8 to 137.3 um,
       ``core_clk`` y 1.068 um
     - control y 47.9 to 48.4 um, scan pairs y 52.6 to 128.0 um,
       ``core_clk`` y 1.068 um
     - the clock spine ends at the same corner
   * - Supply pins
     - 16 M9 straps a net (section 6.1)
     - 15 M9 straps a net, 1.6 um wide at 10.8 um: VDD centres x 9.36 to
       160.56 um, VSS 6.16 to 157.36 um, y 2.151 to 131.499 um
     - each strap carries a fifteenth of the block's current
   * - Liberty views
     - ``views/release-2.0/``
     - ``views/release-4.0/``: the same 1,408 pins and 6,160 tables; the
       largest change of a constraint is 100.91 ps at SS (setup of
       ``s_axi_araddr[4]``), 72.21 ps at TT and 54.88 ps at FF; pin
       capacitances change by up to 15.1 fF (``make CONFIG=compact
       views-compare``)
     - time every port again with release 4.0's views
   * - Clock insertion at SS (``core_clk``)
     - 219.7 ps mean, 34.7 ps skew
     - 218.0 ps mean, 27.7 ps skew; ``cfg_clk`` 222.0 ps mean
     - move the ``core_clk`` balance point by 1.7 ps
   * - Power at TT, sustained workload
     - 111.83 mW
     - 111.09 mW
     - none
   * - Static IR drop inside the block
     - 2.70%
     - 2.33% (VSS, beside register file 7)
     - add the chip grid's drop on top (section 6.3)
   * - Scan chain list
     - 25 chains of 622 or 623 flops, chain 9 the configuration chain of
       128 flops
     - 25 chains of 622 or 623 flops; chain 11 is the configuration chain
       of 128 flops, and each chain's flops follow the clock tree's leaves
       of this layout (``build/compact/pnr/scan_chains_cts.txt``)
     - take release 4.0's chain list with its netlist
   * - Spare list
     - ``views/release-2.0/``, 53 groups
     - ``views/release-4.0/``, 58 groups, 986 spares, none used
     - keep it with release 4.0's views for an ECO
