======================================================
Runs route-4 to route-6: hold margin and the ECO stage
======================================================

Run route-3 passed sign-off with +5.6 ps of hold slack at FF. The block needs
at least +10 ps beyond the 8 ps uncertainty, in both modes, because its hold
can read 4 to 6 ps worse in the flat timing of a chip. These runs built the
layout anew from the synthesized netlist of the frozen RTL (8d6b0fb), with
``make gds``, after the changes below. Each run took about 5 minutes from
floorplan to GDS on 8 threads, and a rebuild of the same scripts on 4
threads gave the same slacks to 0.1 ps.

1 Where the hold cells go
=========================

``make hold-census`` sorts every HB delay cell of a stage by the start and
the end of the path that it delays. On route-3 it found the shares below.

===================================  =====  =====
Path                                 Cells  Share
===================================  =====  =====
Input port to flop data              2,041  38.6%
Flop to scan input (shift link)      1,936  36.6%
Logic to macro input                 820    15.5%
Logic to flop data                   277    5.2%
Others                               218    4.1%
Total                                5,292
===================================  =====  =====

The shift links were then split by the clock branch of their two flops.

::

  shift link                 links  hold cells
  on one leaf net             8863           0
  across leaf nets            3423         462
  across clock gates          2749        1487

A link on one leaf net has the SDFH's 28 ps clock to QN at FF against a hold
time of 5 to 7 ps and the 8 ps uncertainty, so it never needs a cell. A link
between two gated branches sees their skew, 20 to 25 ps in the paths read,
and the chains of route-3, which walked each band by position alone, crossed
a clock gate on every fifth link. The chains now walk the flops of one clock
gate in turn, in four strips across the band, and the branches of a band
east by mean position and back west. The input ports need their cells because
their budget counts from the mean arrival of the tree with the early derate,
while a port register is captured on the late one, so a register on a late
leaf needs 30 to 40 ps against about 20 ps of port buffer. That budget is the
specification's, so those cells stay. The macro inputs carry the 50 ps hold
time of the macros' views.

2 Runs
======

Route-4 grouped each band's flops by clock gate, in position order across
the whole band, and repaired hold to 12 ps at the tree (5 before), at the
global route (2 before) and in the new ECO stage. Route-5 walked each gate's
flops in four strips and raised the global-route margin to 15 ps. Route-6
kept the strips and set the global-route margin back to 12 ps.

The figures of each run are listed below. Setup is at SS and hold at FF,
both modes alike. The ECO stage's figures are on the extracted parasitics of
the routed block before and after its repair.

===================================  ========  ========  ========  ========
Figure                               route-3   route-4   route-5   route-6
===================================  ========  ========  ========  ========
Shift links across clock gates       2,749     541       523       523
Hold cells after the tree            3,556     3,959     3,835     3,835
Hold cells added at global route     1,401     1,397     3,569     1,576
Hold at global route (estimate)      +5.5      +12.0     +15.0     +12.0
Hold before the ECO (extracted)      --        +10.6     +10.9     +7.4
Endpoints under 12 ps                --        56        2         55
Cells added by the ECO               --        1,419     1,379     1,420
Nets routed again by the ECO         --        2,836     2,740     2,837
Router markers after the ECO         --        0         0         0
Hold after the ECO (extracted)       +5.6      +13.3     +14.0     +13.2
Setup after the ECO (extracted)      +48.7     +34.4     +34.5     +33.4
Design area after the ECO (um2)      13,244    13,327    13,461    13,345
===================================  ========  ========  ========  ========

Route-5's margin of 15 ps reached the links on one leaf net, whose own slack
lies near 13 ps, and gave 1,246 of them a cell at the global route. It was
dropped for that. Route-6 is the layout that sign-off judged (run signoff-3).

The ECO stage adds about 1,400 cells whichever margin came before it, even
where only 2 endpoints were under 12 ps. The repair sizes its cells with
wires taken a little worse than extracted, so it sees more endpoints under
the margin than the timer does. The stage was kept as it is, since its cells
cost 0.6% of cell area and setup kept its slack.

3 Final layout
==============

The census of route-6 is listed below, after the tree, the global route and
the ECO stage.

===================================  =====  =====  =====
Path                                 Tree   Route  ECO
===================================  =====  =====  =====
Input port to flop data              1,153  2,587  2,699
Flop to scan input (shift link)      1,401  1,740  2,748
Logic to macro input                 893    1,050  1,059
Logic to flop data                   185    460    723
Others                               182    188    216
Total                                3,814  6,025  7,445
===================================  =====  =====  =====

::

  shift link                 links  hold cells
  on one leaf net            10972           9
  across leaf nets            3497        2168
  across clock gates           523         605

The final timing on the extracted parasitics (``make report-final``) is
listed below.

::

  mode   corner check        WNS         TNS  failing
  func   ss     setup       33.4         0.0        0
  func   ff     hold        13.2         0.0        0
  func   ss     hold        35.6         0.0        0
  shift  ss     setup      860.0         0.0        0
  shift  ff     hold        13.2         0.0        0
  shift  ss     hold        35.6         0.0        0

The worst ``scan_en`` paths in shift mode go through the three-level
``scan_en`` tree to the SE pin of the configuration clock gate (setup at SS)
and to a blend lane flop (hold at FF).

::

  Startpoint: scan_en (input port clocked by core_clk)
  Endpoint: u_cfg_clock_gate.u_icg (rising clock gating-check end-point clocked by core_clk)
                       3000.0 3241.4 ^ input external delay
      32   51.9  167.4  108.1 3573.3 ^ scan_en_0_110_buffer/Y (BUFx4_ASAP7_75t_L)
                 170.2   12.5 3585.7 ^ u_cfg_clock_gate.u_icg/SE (ICGx1_ASAP7_75t_L)
                              6433.3   slack (MET)

  Startpoint: scan_en (input port clocked by core_clk)
  Endpoint: u_blend.g_lane[8].u_lane.above_mix[8]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
                          0.0  130.5 v input external delay
                  47.5    3.2  261.7 v u_blend.g_lane[8].u_lane.above_mix[8]$_DFF_P_/SE (SDFHx3_ASAP7_75t_L)
                                96.1   slack (MET)

4 Not checked
=============

The links across leaf nets of one clock gate still take 2,168 cells. Ordering
each chain by leaf net once the tree stands would remove most of them, but
it changes the chains after placement and was not tried. The ECO stage's
over-repair was read from its log only. The hold slack inside a chip was not
timed, since the block's margin is what this run sets.
