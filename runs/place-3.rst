=======================================
Run place-3: 25 chains, corrected netlist
=======================================

Run place-3 (commit 8d6b0fb) placed the netlist synthesized after the
sequencer fix of run mutants-1, with 25 scan chains. The outline follows the
synthesized area at 46% and 5:4.

1 Result
========

The floorplan check passed all 33 items. The main figures are listed below.

==========================  ===========================
Figure                      Value
==========================  ===========================
Die                         178.902 x 143.100 um
Core                        174.582 x 138.780 um
Standard cells (synthesis)  56,051, 8,899.9 um2
Placed instances            58,913 (with taps and repair)
Starting utilization        46.01%
Utilization after repair    52.1%
WNS / TNS at SS, func       +17.2 / 0 ps
Hold at FF, func            -14.2 ps (1,318 endpoints)
WNS at SS, shift            +878.4 ps
Longest scan chain          623 flops (25 chains)
Static drop, VDD            2.94% (estimate)
==========================  ===========================

The port groups meet their budgets at SS. The tightest are the candidate
inputs (+77.3 ps) and ``res_ready`` (+64.5 ps). Hold misses at FF are all
under 15 ps and are left for the clock-tree stage, where the tree's latency
moves every port path.

The equivalence check proved the scan-stitched netlist of global placement
equal to the RTL with ``scan_en`` held at 0 (exit 0).

2 Not checked
=============

No clock tree, routing or extraction yet. The drop figure rests on a
uniform switching estimate and the macros' typical view, so it is an
estimate.
