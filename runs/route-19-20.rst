=========================================================
Runs timing-1, place-4, route-19 and route-20: 1.2 GHz
=========================================================

Release 2.0 closes the block at 833 ps. Run timing-1 times release 1.4's
final layout with the 833 ps constraints, place-4 judges the new netlist
(run synth-4) at placement, and route-19 and route-20 take it to GDS. Each
layout was built with ``make gds`` on 8 threads in about 5 minutes from the
synthesized netlist. Slacks are the flow's own unless sign-off is named:
after placement with ideal clocks, after routing on the ECO stage's
extraction, setup at SS and hold at FF in the functional mode.

1 Summary
=========

The runs are listed below. Area is the design area that the last stage
reports, macros and tap cells included, and cells are the placed standard
cells.

==========  =========  ======  ======  ======  ======  =====  =========================================
Run         Stage      Setup   Hold    Area    Cells   SLVT   Change
==========  =========  ======  ======  ======  ======  =====  =========================================
timing-1    timing     -84.1   +11.9   --      60,306  10.2%  release 1.4's layout timed at 833 ps
place-4     placement  +14.4   --      12,504  --      --     synth-4 on release 1.3's floorplan and
                                                              scripts
route-19    GDS        +16.7   +12.1   13,025  62,731  11.9%  place-4 routed
route-20    GDS        +17.2   +14.0   13,086  63,150  14.0%  scan-out buffers at their ports, hold
                                                              margin 14 ps
==========  =========  ======  ======  ======  ======  =====  =========================================

Every routed run ended with no router violation. The global routes left 26
(route-19) and 28 (route-20) gcell edges over the adjusted capacity, each
with free tracks, and none over the real one. Route-20 is the layout of
release 2.0.

2 Release 1.4 at 833 ps
=======================

Timing-1 read release 1.4's final database and parasitics (run eco-5, from
a clean build of e724134) with the 833 ps constraints of commit 58c2070, by
the flow's timer (``flow/report_timing.tcl``) and by sign-off's slack check
on a configuration with the 1.2 GHz limits. The flow's timer found -84.1 ps,
517 failing endpoints and -20.17 ns in all; sign-off found -76.5 ps, 453 of
30,996 endpoints and -15.49 ns. Hold and scan shift met. The classes and
their causes are in Kingcup-OBMC specification, section 11.1.

3 Classes before and after
==========================

The worst slack of each path class by the flow's timer is listed below,
with the number of endpoints below 0 and below 50 ps. The classes are those
of ``make report-final``.

=====================================  ==================  =================
Class                                  timing-1            route-20
=====================================  ==================  =================
Blend lane weighted sums               -84.1 (208, 325)    +18.8 (0, 131)
Column levels 2 and 3                  -80.2 (104, 152)    +17.2 (0, 67)
Column reads and level 1               -69.7 (92, 141)     +36.6 (0, 16)
SATD reduction                         -68.9 (28, 51)      +25.9 (0, 18)
Row levels 2 and 3                     -66.5 (53, 110)     +23.0 (0, 36)
Candidate input and blend setup        -59.6 (23, 53)      +30.0 (0, 9)
Port paths                             -21.8 (1, 6)        +21.5 (0, 4)
Registers and control                  -12.0 (1, 4)        over 50
Residual and row level 1               -11.4 (6, 79)       +39.6 (0, 5)
Cost, accumulator and compare          -2.9 (1, 4)         over 50
Neighbour buffer                       +25.9 (0, 5)        over 50
Result queue                           +21.7 (0, 1)        over 50
Transpose writes, macro paths          over 50             over 50
=====================================  ==================  =================

Of the 200 worst setup paths, 12 had launch and capture clock paths of
different depth in timing-1, and 4 of the 198 between registers in route-20,
one level apart each, none of them through a clock gate.

4 Route-19
==========

Route-19 met every timing target by the flow's timer, and a whole sign-off
run on it (run signoff-9) passed every check but the record, which had no
row for the new configuration yet. Two things in it called for route-20:

- Hold. Sign-off read +10.6 ps at FF in both modes, where the flow's timer
  read +12.1 ps. Its worst ends were the motion macro's write data and the
  blend lanes' ``left_pred_e3`` registers. The hold margin of the clock tree, global
  route and ECO stages went from 12 to 14 ps (commit c61f28c).
- Scan outputs. The Liberty comparison with release 1.4 (``make
  views-compare``) showed ``scan_out[9]`` with a 161 ps edge at SS, against
  10 ps before. Timing repair at 833 ps had replaced chain 9's port buffer
  in placement, which the clock tree stage's reorder then could not find.
  Kept from repair, the buffer stood at the chain's last flop, 150 um from
  its port on the west edge, and drove the whole wire. The buffers now
  stand at their ports in placement and after the reorder (commit d407ac3),
  and the largest change of a scan output against release 1.4 is 84 ps of
  clock to output on ``scan_out[10]`` at SS. Every output's edge at the
  smallest load of the tables is now under 19 ps.

5 Route-20
==========

Route-20's placement met by +15.7 ps. The layout has 456 more hold cells than release 1.4 (4,264 ``HB*xp67``
cells against 3,808), and 4.7% more placed cells. Its own checks passed:
floorplan, scan shift through all 25 chains (128 to 623 flops), reset X on
the RTL and the final netlist, SLVT share 14.0%, clock skew 34.7 ps and
insertion 240.4 ps at SS (``cfg_clk`` 5.0 and 229.3 ps), the spare groups
(farthest logic cell 14.74 um from a complete group), the abstract's pins
against release 1.0's, and 373 clock gates of 14 to 39 flops with no other
load. Sign-off read setup +21.6 ps at SS and hold +12.2 ps at FF on it,
in both modes (run signoff-10).

6 Not done
==========

The own checks of route-19 were first started with a thread count other
than the Makefile's, which rebuilt its layout at 4 threads under a sign-off
run that was then stopped. The layout came out the same, since the clock
tree database was byte for byte equal at 4 and 8 threads, and route-19 was
signed off (signoff-9) after a clean rebuild at 8 threads. Useful skew,
hand-built adders and stage moves were not tried (specification, section
11.2).
