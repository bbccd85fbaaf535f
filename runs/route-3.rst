=================================================
Run route-3: floorplan spacing, layout to GDS
=================================================

Run route-3 built the whole layout with ``make gds`` from the synthesized
netlist of run place-3, after three changes: the floorplan keeps 18 nm of
metal spacing between prediction macros back to back (run route-1), the
clock tree's root is moved to the legal site nearest the clock pin, and the
trunk's rule doubles the spacing alone. The make run took 4 min 55 s from
floorplan to GDS on 8 threads, 17 s of it in detailed routing. A repeated
make run from unchanged sources wrote the same DEF files, byte for byte.

1 Cause and fix
===============

The floorplan change moved the third to seventh prediction macros east by
54 to 162 nm, and global placement came out otherwise. WNS before the tree
rose from +17.2 to +52.6 ps, and the drop estimate of the placement from
3.01 to 3.64% on VSS.

In this placement the tree builder put its root at (42.1, 32.7), 73 um from
the pin, so that the port drove the trunk's first 73 um itself. The root now
goes to the legal site nearest the pin, (12.3, 2.2), beside the motion
macro, and the mean latency at SS moved by under 1 ps.

A first build gave the trunk a rule of double width and spacing, and the
router dropped it:

::

  [WARNING DRT-9919] 287.3 um of wire of 3 nets could not keep their non-default rule away from pins and are written as taper.
  [WARNING DRT-9973] Wires of wide rules on M2 M3 M4 M5 M6 M7 keep the least width and are written as taper, without the rule's spacing, ...

No layer's table of widths holds twice the least width, so the rule keeps
the least width and doubles the spacing only. The trunk now runs from the
root with that rule, 74 um on M6 and 55 um on M7, to the second SLVT
buffer at (87.2, 57.5), from where five branches go out. That first build
passed the same seven sign-off checks, with +49.5 ps of setup at SS and
+4.9 ps of hold at FF.

The first global route again left one gcell edge a track over its capacity
derated by 25%, with free tracks, as the router's table shows:

::

  [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
  Total          3244200        750331           23.13%             0 /  1 /  1

After repair the incremental route stored no congestion marker, and the
detailed route closed with none:

::

  route: 0 markers left after detailed route

2 Result
========

Sign-off ran ``slack``, ``clocks``, ``electrical``, ``routing``,
``placement``, ``macros`` and ``grid`` on the final DEF. All 7 checks passed
(93 items) in 49 minutes, of which the clocks check took 49 and the routing
check 20, side by side. The figures are listed below beside the flow's own,
which come from its extracted parasitics.

==========================================  =====================  =====================
Figure                                      Flow (``make``)        Sign-off
==========================================  =====================  =====================
Setup WNS / TNS at SS, func                 +43.8 / 0 ps           +48.7 ps
Hold at FF, func and shift                  +5.6 ps                +5.6 ps
Hold at SS, func and shift                  +19.8 ps               +19.7 ps
Overflow, first / final global route        1 / 0 tracks           --
Router markers                              0                      0 (6 of 6 items)
Clock pin slew at TT                        --                     27.2 ps (limit 60)
Port registers from the mean, core_clk SS   --                     10.8 ps (limit 47.1)
Ports without a buffer                      --                     0
SLVT share                                  8.6%                   --
Static drop VDD / VSS, SS                   2.38 / 2.61%           not run
Placed cells (fill and taps aside)          --                     65,959
Utilization                                 --                     54.7%
==========================================  =====================  =====================

The worst hold path at FF runs from ``cand_rate[0]`` through its port buffer
to ``u_blend.u_input.e0_rate[0]``, and the worst setup path at SS from
``left_pred_e3[0]`` to ``blend_pred[9]`` in blend lane 11. Sign-off's mean
arrivals of core_clk (223.8, 170.6 and 141.2 ps at SS, TT and FF) agree
with those of ``make clocks`` below within 1 ps.

The clock figures of ``make clocks`` on the extracted parasitics are listed
below, in ps.

========  ======  =====  =====  =====  =========  ==============
Clock     Corner  Mean   Max    Min    Skew       Target
========  ======  =====  =====  =====  =========  ==============
core_clk  SS      223.5  240.1  212.1  28.0       80, 350
core_clk  TT      169.9  181.3  161.2  20.2       80, 350
core_clk  FF      140.5  148.8  132.6  16.2       80, 350
cfg_clk   SS      225.2  229.9  224.3  5.6        80, 420
cfg_clk   TT      169.8  173.0  169.0  4.0        80, 420
cfg_clk   FF      139.0  140.8  138.1  2.8        80, 420
========  ======  =====  =====  =====  =========  ==============

``make clocks-bad`` takes the ungated tree out of the final database (571
buffers), and the report then fails as it must, with 11,124 register clock
pins on the port's net.

Hold repair added 3,556 cells at the tree and 1,401 on the global routes,
most of them HB delay cells, and the ports took 1,245 input and 133 output
buffers. The project's own checks pass on the routed netlist: the scan shift
(``make scan-sim``), the four-state reset (``make xcheck-netlist``) and the
equivalence check against the RTL with ``scan_en`` held at 0 (exit 0 in
42 s, with EQUIV_NETLIST set to build/pnr/6_final.v and a folder of its
own).

3 Not checked
=============

The whole sign-off, with drc, lvs, antenna, power, ir and the sign-off's own
equivalence and netlist simulations, was not run. The drop figures are the
flow's own estimate at SS with the planned macro power, not sign-off's at
the workload's power.

Hold at FF keeps about 5 ps. A later change that moves the tree should add a
round of hold repair on the extracted parasitics.

4 Floorplan bands
=================

``make bands`` measured the standard-cell utilization of the
specification's bands on the placement of this run. Band areas include the
macros, so the south band reads low.

::

  south      0.0 to   30.0 um  cells    718.8 um2  band   5237.5 um2   13.7 %
  lower     30.0 to   40.0 um  cells    784.5 um2  band   1745.8 um2   44.9 %
  centre    40.0 to   90.0 um  cells   4413.1 um2  band   8729.1 um2   50.6 %
  upper     90.0 to  105.0 um  cells   1473.8 um2  band   2618.7 um2   56.3 %
  north    105.0 to  143.1 um  cells   2902.0 um2  band   6651.6 um2   43.6 %
  transpose tile flops   1322.3 um2,  30.0 % in the centre band

No band exceeds 57%, so the overfull centre band of review finding DR-10
did not occur. The placer did not keep the transpose tiles in the centre
band, though: only 30% of their flops sit there, the rest spread north and
south along their slices. With timing met and no overflow, no region
constraint was added.
