=================================================================
Runs route-7 to route-14: hold cells at their causes, clock gates
=================================================================

These runs start from route-6, the layout of release 1.0, and act on the
lines of runs power-1 (power by class) and of the hold census of route-6
(``make hold-census``). Each run built the layout from the floorplan or the
stage that changed, with ``make final`` on 8 threads, in about 5 to 8
minutes. Slacks are the flow's own, on the ECO stage's extraction: setup at
SS and hold at FF in the functional mode, with the shift mode's hold equal
unless given. Cells are the standard cells of the ECO stage without ties and
physical cells; area is the design area that the stage reports, macros and
tap cells included (route-6: 13,345 um2, of which 11,006.2 um2 are standard
cells by sign-off's count).

1 Summary
=========

========  =======  ======  =====  ======  ======  ==========  ========================================
Run       Commit   Setup   Hold   Cells   Area    Hold cells  Change
========  =======  ======  =====  ======  ======  ==========  ========================================
route-6   ba1466b  +33.4   +13.2  67,284  13,345  7,445       release 1.0
route-7   0d6529a  +23.9   +12.0  63,976  13,121  3,656       hold repair pads misses only, macros
                                                              clocked a level early, shared ties
route-8   a04bf1e  +23.3   +12.0  60,765  12,828  4,822       clock gates from 14 bits
route-9   eaa36a0  +26.0   +12.0  59,934  12,762  3,956       scan chains reordered by leaf net
route-10  (a)      +16.5   +12.0  60,508  12,777  --          scan flops kept at synthesis size
route-11  (a)      +19.7   +12.1  61,197  12,879  --          and the tree's skew limit at 25 ps
route-12  (a)      +6.0    +12.1  60,224  12,762  --          scan flops kept small in placement only
route-13  (a)      +25.6   +12.1  60,099  12,760  4,118       port registers on early leaves
route-14  f505ee1  +26.0   +12.0  59,934  12,762  3,956       route-9 again; the layout of release 1.1
========  =======  ======  =====  ======  ======  ==========  ========================================

(a) Trials on top of route-9's scripts, not committed; each was dropped for
the reason given below. A fourth trial (skew limit 25 ps with only the
largest scan flops barred, on 4 threads) gave +19.5 ps and was dropped too.

2 ECO stage: over-repair of hold
================================

Route-6's ECO stage added 1,420 cells although the timer found 55 ends under
the 12 ps margin at FF (6_eco.log: ``RSZ-0046 Found 55 endpoints``). A trial
session on route-6's routed database, with the ECO stage's steps and the
same parasitics, read the same 55 ends before the repair, so the repair and
the timer agree on what misses. Its table shows the cause: the worst end was
over 12 ps after 743 cells, and the repair went on to 1,417 cells, since by
default it also pads ends that meet the margin by a little.

==================================  ====  =====  ==========  ===========
Hold repair of route-6's ECO stage  Ends  Cells  Hold at FF  Ends under
                                                             12 ps after
==================================  ====  =====  ==========  ===========
default                             55    1,417  +13.8       0
misses only (-hold_missed_only)     55    59     +12.1       0
==================================  ====  =====  ==========  ===========

Global route repaired the same way: route-6 added 1,460 hold cells for 430
ends there. With the misses alone, route-7's global route added 294 cells
for its 430 ends and its ECO stage 107; route-14's global route added 217
for 308 ends and its ECO stage 53 for 47. The clock tree stage keeps the default,
since it is followed by two stages that mend what routing moves.

3 Hold cells by class
=====================

``make hold-census`` on the final stage of each run.

===================================  =======  =======  =======  ========
Path (start to end)                  route-6  route-7  route-8  route-14
===================================  =======  =======  =======  ========
Flop to scan input (shift link)      2,748    1,478    2,122    1,267
Input port to flop data              2,699    1,175    1,686    1,659
Logic to macro input                 1,059    532      488      495
Logic to flop data                   723      249      258      299
Others                               216      222      268      236
Total                                7,445    3,656    4,822    3,956
===================================  =======  =======  =======  ========

===================  ===============  ===============  ===============
Shift links          route-6          route-8          route-14
                     links / cells    links / cells    links / cells
===================  ===============  ===============  ===============
On one leaf net      10,972 / 9       9,940 / 6        11,884 / 7
Across leaf nets     3,497 / 2,168    2,826 / 955      803 / 210
Across clock gates   523 / 605        2,180 / 1,198    2,309 / 1,063
===================  ===============  ===============  ===============

Shift links. The chains are now stitched again once the tree stands
(flow/scan_reorder.tcl, route-9): each chain keeps its flops, ports, domain
and length, takes each leaf net's flops in a row, and orders the leaf groups
by distance and by the hold that a link between two groups is likely to
miss, from a model of the two clock paths below their common point. Links
across leaf nets fell from 2,860 to 817 in route-9's tree, and the SI wire
from 60,861 to 39,427 um. Links across clock gates stay: route-8's 330 clock
gates hold 3,584 flops in groups of 14, so most chains cross a gate every
few links, and the model finds no order that makes those links safe. The
scan shift simulation passed on route-14's routed netlist with the new list.

Input ports. The budget counts from the mean clock arrival; a port register
on a late leaf needs 30 to 40 ps of delay. Route-13 hung the input port
registers on leaves of their own, fed from the net above their old leaf
where that was earlier (flow/port_clock.tcl, not committed). Arrival of the
1,247 port registers of core_clk, less the mean, in ps:

=======  ==========================  ==========================
Corner   before (min / mean / max)   after (min / mean / max)
=======  ==========================  ==========================
SS       -16.5 / -0.0 / +21.6        -21.3 / -4.2 / +14.9
FF       -8.3 / +0.3 / +12.4         -10.6 / -0.9 / +10.4
=======  ==========================  ==========================

Hold cells on input paths fell from 1,659 to 1,566, but those on paths from
flops to flop data rose from 299 to 533, and the total from 3,956 to 4,118. A
trial of the same script on release 1.0's flow, which moved the port
registers to -5.0 ps at FF on average, gave the same trade: input paths
2,699 to 2,098 cells, flop to flop 723 to 1,310. A port register's clock
launches its own outgoing paths too, mostly short pipeline steps, so an
earlier edge moves the hold cells from its input to its output. The same
trial also built the early arrivals by the tree builder's pin latencies
(``-latency_as_skew`` with -15 ps on the port registers' clock pins): it hit
-17 to -4 ps at SS, but built 1,222 tree buffers in place of 726 and added
about 60 ps of insertion. Dropped.

Macro inputs. The macros' clock buffers now take their edge one level above
the leaf that feeds the flops beside them (``macro_clock_lead`` in
flow/cts.tcl), which gives the macros' 50 ps hold time part of what the
skew of about 20 ps at FF can give. Logic to macro input fell from 1,059 to
532 cells in route-7, with no macro path among the worst setup paths.

4 Clock gates and flop sizes
============================

Power-1 found the transpose tiles' 3,584 entry flops clocked every cycle
behind a multiplexer, 4.68 mW of clock pin power, since each 14-bit entry
has an enable of its own and synthesis gated only enables of 32 bits and
more. Route-8 gates enables from 14 bits, with at most 64 behind a gate:
330 clock gates in place of 142, 51,778 synthesized cells in place of
56,060, and 3,401 fewer inverters behind flops, since the gated registers
lost the multiplexers that read their outputs. The sign-off power check on
route-8 (``signoff run --only power,slack,electrical``, the power part of
which took 15 minutes) read 97.97 mW, 3.85 mW below release 1.0: registers
20.99 to 18.20 mW, clock network 7.43 to 6.48 mW. Its slack and electrical
checks passed.

The gated branches widen the tree's skew at SS from 28 to 45 ps, and setup
repair answers with larger scan flops on the paths that start late: 832 of
them are x2 to x4 in route-8, which draw 2.2 mW where x1 flops would draw
about 0.9. Three runs tried to take that back:

- route-10 barred the larger flops in every stage: setup fell to +16.5 ps.
- route-11 also tightened the tree's skew limit from 40 to 25 ps: skew fell
  to 27 ps at SS, but the tree doubled its wire (21,387 to 41,576 um) and
  its insertion delay rose by 40 ps, and setup was +19.7 ps.
- route-12 barred the larger flops in placement only: the clock tree stage
  upsized 584 of them anyway, and setup fell to +6.0 ps, since placement had
  been built around the smaller flops.

The worst setup path of route-10 starts at a tile's read counter whose clock
arrives 36 ps later than that of its capture flop. The flop sizes therefore stay as
repair chooses them.

5 Result
========

Route-14 rebuilt route-9's scripts and gave the same database figures. Its
hand-off views and the sign-off run of this layout are recorded in
runs/release-1.1.rst.
