===================================
Run signoff-1: first whole sign-off
===================================

The whole sign-off command ran on the layout of run route-3 (layout scripts
of commit 1091f0a, RTL of 8d6b0fb), in both modes, with ``--record``. It took
61 minutes on 8 cores, most of it in the timing audits of the SS corner
(``clocks``, ``constrained``, ``sdc`` and ``exceptions`` ended together at
3,680 s). The verdict was the last line below.

::

  PASS  slack        36 of 36 items passed, 682 s
  PASS  gatesim      22 of 22 items passed, 1764 s
  PASS  routing      6 of 6 items passed, 1946 s
  PASS  drc          3 of 3 items passed, 2112 s
  PASS  mutants      2 of 2 items passed, 2192 s
  PASS  clocks       16 of 16 items passed, 3680 s
  SIGNOFF PASS kingcup_obmc: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

1 Figures
=========

The main figures of the run are listed below. runs/signoff.csv holds the
recorded ones, which later runs are compared with.

==============================  ===================
Figure                          Value
==============================  ===================
Setup slack, SS                 +48.7 ps
Hold slack, FF                  +5.6 ps
Clock skew, sign-off's figure   28.6 ps
Clock latency                   226.0 ps
Clock pin slew at TT            27.2 ps
Port register spread            10.8 ps
Static IR drop                  2.38% (16.7 mV)
Power at the workload           98.5 mW
Placed cells                    65,959
Utilization after repair        54.7%
Die area                        25,600.9 um2
Router markers                  0
Mutants caught                  93.3%, control 100%
Line and branch coverage        99.2%, 98.8%
Sustained throughput            32 pixels per cycle
==============================  ===================

2 Notes and what was not judged
===============================

Paths that touch the nine macros rest on their typical-only timing views
with a 10% derate, so those figures are estimates. The kit has no antenna
rules and no LVS deck of its own: ``lvs`` traced the GDS's metal and vias to
the cells' pins and took the macros as black boxes by their LEF pins. The
``rtl`` check proved 45,703 of 46,488 compare points and left 785, among them the blend
lanes' products, to 20,000 random cycles. No ``[[fault]]`` is listed, and no
committed view is compared (``rebuilt``), because the hand-off views are not
built yet.

The project's own checks passed on the same layout: the scan shift through
all 25 chains of the routed netlist, the four-state reset check on the RTL
and the routed netlist, the SLVT share (8.6%), the clock report (core_clk
skew 28.0 ps and insertion 240.1 ps at SS, cfg_clk 5.6 ps and 229.9 ps) and
the floorplan check (33 items).

3 Run signoff-2
===============

``make signoff`` ran from a clean checkout of commit c0f852d: it built the
layout to GDS, passed the floorplan, scan shift, reset X, SLVT share and
clock checks on it, and then the whole sign-off command gave::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS kingcup_obmc: 28 passed; not applicable: lock, frozen,
  antenna, rebuilt, levels, faults

The recorded figures of signoff-1 held within 2%. The lock check had no
locked copy beside that checkout, so it was not applicable there; it passed
in signoff-1. Setup slack at SS was +48.7 ps and hold slack at FF +5.6 ps.
