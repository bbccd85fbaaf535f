========================================================
Runs route-28 and signoff-14: clock gates sized at TT
========================================================

Signoff-13 failed the derivative's clock-pin slew at TT: 66.4 ps against
the limit of 60 ps at 6 of 15,571 clock pins, all behind one clock gate
(runs/route-21-27.rst, section 4). These runs find the cause, add a stage
to the flow that removes it, and sign off the derivative's new layout with
``--record``. Slacks are in ps, from the flow's timer on the ECO stage's
extraction unless sign-off is named.

1 The cause
===========

The pins were those of ``clockgate$_199``, an ``ICGx5`` that drives the 14
flops of ``u_satd.g_slice[0].u_tile.entry[7][2]`` without a tree buffer.
Timed by the flow's timer at TT on route-27's final database and SPEF, its
flops ranged from 48.0 ps beside the gate to 69.9 ps at the west ones,
with 18.3 fF of wire and 5.3 to 6.9 fF of pins. Its neighbours of the same
count and size (``clockgate$_96``: 30.8 fF, 57.3 ps) carried more load and
less slew. The routed net reaches its west flops through a string of M3
and M4 runs, from the gate down to y 109.5 um and back up to 133 um, so the
drop is along the wire, not at the driver. The gate is sized by its count
of flops on placement estimates in the clock tree stage, and no estimate
there sees the route.

On the same wires, the flow's timer gave the far flops 61.2 ps behind an
``ICGx6p67DC`` and 58.0 ps behind an ``ICGx8DC`` (LVT); SLVT gates took
2 to 3 ps more off.

2 The change (commit 57a02a1)
=============================

A stage between the detailed route and the ECO stage (flow/clock_slew.tcl,
database ``6_clock``) times the routed block at TT and gives each clock gate
whose worst flop is over 58 ps the smallest larger gate of ``ICGx5``,
``ICGx6p67DC`` and ``ICGx8DC`` that meets 58 ps on its routed wires. The
resized gates are legalised with every other cell locked and their nets
routed again. The flow's timer read 69.9 ps where sign-off read 66.4 ps,
so 58 ps is about 54.5 ps at sign-off. Where no gate is over, the stage
passes the routed database on as it is.

=========  ==========================  ===================================  ============
Config     Before (flow's timer, TT)   Resized                              After route
=========  ==========================  ===================================  ============
deep       69.9 ps, 1 gate over        ``clockgate$_199`` to ``ICGx8DC``,   57.3 ps
                                       4 nets routed again
fast       56.6 ps, none over          none; database passed on             --
=========  ==========================  ===================================  ============

3 Route-28
==========

Both configurations built with the new stage. The fast final DEF is
unchanged (sha256 3a5b9ae3..., release 2.0's). The deep layout's ECO stage
gave setup +18.9, hold +14.0 and shift setup +764.6 ps, 167 cells added and
0 markers, as route-27; every project check passed (385 clock gates of 14 to
39 flops with no other load, 13.1% SLVT, ``core_clk`` skew 35.5 ps and
insertion 246.1 ps at SS, 58 spare groups at 0.93% with the farthest logic
cell 14.84 um from a complete group, 25 chains of 128 to 639 flops all
shifted, abstract and pins equal to release 1.0's, Liberty views with the
same pins and tables as release 2.0's).

.. figure:: ../doc/figures/kingcup_obmc_deep_spares.png
   :width: 420px

   Cells of the derivative's layout (run route-28, commit 57a02a1), with its
   58 spare groups in green: the eight taller register files along the
   south edge, the motion macro at the south-west.

4 Signoff-14
============

``make CONFIG=deep signoff-config SIGNOFF_FLAGS=--record`` on route-28
(report excerpt of the deep run):

::

    PASS  clocks       16 of 16 items passed
    clocks slew/func/TT 55.045 ps (at most 60), u_satd.g_slice[1].u_tile.entry[1][1][0]$_DFFE_PP_/CLK; 0 of 15571 pins over
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  faults       9 of 9 items passed
    FAIL  rebuilt      2 of 5 items passed
    SIGNOFF FAIL kingcup_obmc_deep (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, record

Every group passed but ``rebuilt``: the run compared the committed Liberty
views of route-27 with those of route-28, because the renewed views were
committed (9e3ab28) while it ran. A run of that check alone on 9e3ab28
passed 5 of 5. The fault ``floorplan_other_macro``, fixed in 7b40d56, was
caught. Figures: setup +23.8 ps at SS and shift setup +613.7 ps, hold
+12.3 ps at FF in both modes, clock slew 55.0 ps at TT, skew 33.1 ps,
power 114.88 mW at TT on the sustained workload (macros 70.46 mW), static
IR drop 2.18% (VSS, beside register file 7), cell area 11,052.2 um2,
65,148 placed cells, lines 99.21% and branches 98.87% covered, mutants
96.7% (control 100%), 32 pixels per cycle on the sustained and the fetch
gap workloads. The record was written to runs/signoff.csv (commit 9da2038).

The fast configuration was not recorded again: its layout is the one that
signoff-12 recorded.
