==========================================
Run signoff-3: whole sign-off of route-6
==========================================

``make signoff SIGNOFF_FLAGS=--record`` ran on the layout of run route-6
(layout scripts of commit ba1466b, RTL of 8d6b0fb, hand-off views of
1bc8a56). The project's own checks passed first, then the whole sign-off
command ran in both modes for 62 minutes on 8 cores. Its verdict was the
last line below.

::

  FAIL  crossings    4 of 5 items passed, 442 s
          fail unlisted/shift: 2 crossings with no [[crossing]] entry:
          cfg_rst_n (asynchronous) to u_cfg_reset_sync.rst_meta (core_clk),
          core_rst_n (asynchronous) to u_core_reset_sync.rst_meta (core_clk).
  PASS  slack        36 of 36 items passed, 567 s
  PASS  rebuilt      4 of 4 items passed, 7 s
  PASS  ir           2 of 2 items passed, 2234 s
  PASS  clocks       16 of 16 items passed, 3720 s
  SIGNOFF FAIL kingcup_obmc (not signed off): 28 passed; failed: crossings;
  not applicable: frozen, antenna, levels, faults, record

1 Cause and fix
===============

Shift mode held ``scan_en`` at 1 by case analysis until this layout, and the
crossings check then found no path from the reset pins in that mode. With
``scan_en`` timed as an input, the reset pins reach their synchronizers in
shift mode too, and the configuration listed the reset scheme for the
functional mode only. Shift mode got a reset entry of its own (commit
824db65). A run of the two changed checks on the same layout then passed::

  signoff run signoff/kingcup_obmc.toml --only crossings,rebuilt -j 8 --out build/signoff/check
  SIGNOFF PARTIAL kingcup_obmc (not signed off): 2 passed; not run: ...

The views were written again between the two runs without the writer's
stamp line, and ``rebuilt`` compared the new ones.

2 Figures
=========

The main figures are listed below against those of signoff-1. runs/signoff.csv
holds the recorded ones of this run. Power and drop are now taken on the
sustained workload run, where signoff-1 took the first run of the testbench.

==============================  ===================  ===================
Figure                          signoff-1            signoff-3
==============================  ===================  ===================
Setup slack, SS                 +48.7 ps             +38.2 ps
Hold slack, FF, both modes      +5.6 ps              +12.8 ps
Hold slack, TT / SS             --                   +20.3 / +35.4 ps
Setup slack in shift mode, SS   --                   +724.6 ps
Clock skew, sign-off's figure   28.6 ps              28.2 ps
Clock latency                   226.0 ps             230.3 ps
Port register spread            10.8 ps              18.2 ps
Static IR drop                  2.38% (16.7 mV)      2.39% (16.8 mV)
Power at the workload           98.5 mW              101.8 mW
Placed cells                    65,959               67,932
Cell area                       10,905.3 um2         11,006.2 um2
Utilization                     54.7%                55.1%
Die area                        25,600.9 um2         25,600.9 um2
Router markers                  0                    0
Wire length                     433,471 um           446,107 um
Timed endpoints                 61,858               77,061
==============================  ===================  ===================

The timed endpoints rose because the functional paths are now timed in shift
mode as well. The die area meets the outline goal of 25,600 to 25,601 um2.

3 Notes and what was not judged
===============================

Paths that touch the nine macros rest on their typical-only timing views
with a 10% derate. The kit has no antenna rules and no LVS deck of its own,
so ``lvs`` traced the GDS's metal and vias to the cells' pins. The ``rtl``
check proved 45,703 of 46,488 compare points and left 785, the blend lanes'
products among them, to 20,000 random cycles. The DRC deck ran on 54 of the
die's 270 windows, as sign-off draws them. No ``[[fault]]`` is listed.

The project's own checks passed on the same layout: the floorplan check, the
scan shift through all 25 chains of the routed netlist, the four-state reset
check on the RTL and the routed netlist, the SLVT share (7.5% of 67,932
cells) and the clock report (core_clk skew 28.3 ps and insertion 242.1 ps
at SS, cfg_clk 7.0 ps and 230.5 ps).
