====================================================
Runs place-1 and place-2: first placements, power grid
====================================================

Both runs placed the netlist of run synth-1 on the floorplan of the
specification (178.2 x 142.56 um, 45.9% starting utilization), with scan flops
swapped in, 20 chains stitched by location and clock gates in, and timed
before the clock tree with ideal clocks, 5% OCV and the uncertainty.

1 Place-1
=========

Timing met (WNS +18.3 ps at SS), but the drop analysis warned that 15,610
cells drew no current. The scan swap makes new cells after the grid has
joined the supplies, so their supply pins were open. Supplies are now joined
again after the swap and after every repair.

Even with the pins joined, the static drop read 5.9%. Trial grids on the same
placement showed the drop in the M1 and M2 rails between the M5 straps:
halving the M5 pitch took the worst drop from 37.4 to 24.3 mV. The M5 pitch
went from 5.4 to 2.7 um, and the M8 and M9 pitch from 21.6 to 10.8 um. The
placer's repair had also turned some flops into SLVT cells, which the
equivalence check had no views for, so flops are held to LVT (about 5 ps).

2 Place-2
=========

WNS at SS was +13.2 ps with no failing endpoint. The worst stage is the left
blend of a lane (``above_mix`` to ``blend_pred``, a 5 x 11-bit product and an
add, about 17 cells). The worst setup slack by unit is listed below.

=====================  ===========
Unit                   Slack (ps)
=====================  ===========
Blend lane                    13.2
Column transform              18.7
SATD reduction                23.2
Row transform                 35.9
Candidate input               40.7
=====================  ===========

Hold at FF fails by up to 14.3 ps at 1,311 endpoints with ideal clocks: the
prediction macros' write pins (50 ps hold) and inputs with a zero minimum
delay. That is work for the clock-tree stage. A trial global route had no
overflow at 22.6% usage. The placer did not keep the planned north-to-south
bands (input registers sit near mid-height), but with timing met and no
overflow no region was added.

3 Before and after
==================

The figures of both runs are listed below. The drop figures rest on a
uniform switching estimate at SS and are estimates.

=======================  ====================  ==============
Figure                   place-1               place-2
=======================  ====================  ==============
Standard cells placed    about 58,000          58,023
WNS / TNS at SS (ps)     +18.3 / 0             +13.2 / 0
Hold at FF (ps)          -14.6 (1,340 ends)    -14.3 (1,311)
Drop VDD / VSS           5.49 / 5.55%          3.19 / 3.33%
Longest chain            787                   787
=======================  ====================  ==============

The longest chain of 787 flops missed the 650 target, which led to 25 chains
(run place-3). The grid's vias have not been through the DRC deck.
