==============================================================
Runs synth-5 to signoff-13: the deep derivative beside 2.0
==============================================================

These runs build the deep-buffer derivative (Kingcup-OBMC specification,
section 12) beside release 2.0 from one set of sources. Slacks are in ps,
setup at SS and hold at FF in the functional mode, from the flow's timer on
the ECO stage's extraction unless sign-off is named. The build logs of the
runs before route-27 were not kept; their figures are those read from the
stage reports when each run ended.

1 Summary
=========

==========  ==========  =========  ======  ======  ======  =====  ==============================================
Run         Config      Stage      Setup   Hold    Cells   SLVT   Change or finding
==========  ==========  =========  ======  ======  ======  =====  ==============================================
synth-5     both        synthesis  --      --      --      --     fast netlist byte-equal to release 2.0's
place-5     deep        placement  +9.5    --      --      --     taller band, within 5% of 833 ps
route-21    deep        GDS        --      --      --      --     9 spacing faults and a short at macro 7's pins
route-22    deep        GDS        +31.0   --      --      --     M5 pin-edge blockage; spare coverage 18.17 um
route-23    deep        GDS        +11.4   --      --      --     spare row moved; coverage 15.13 um
signoff-11  deep        sign-off   +17.4   +12.3   63,973  --     timing and layout groups only, on route-23
route-24    deep        GDS        +15.2   --      --      --     spare row above the band; fetch gap 30.22
route-25    deep        GDS        +18.9   +14.0   65,147  13.1%  second motion staging register
route-26    fast        GDS        +17.2   +14.0   63,477  14.0%  new scripts; final DEF equal to route-20's
mutants-4   both        mutants    --      --      --      --     fast mutant #22 undecided, ifdef text split
route-27    both        GDS        (a)     (a)     (a)     (a)    clean build of commit 4a2c1f6
signoff-12  fast        sign-off   +21.6   +12.2   63,477  14.0%  --record on route-27: SIGNOFF PASS
signoff-13  deep        sign-off   +23.8   +12.3   65,147  13.1%  --record on route-27: SIGNOFF FAIL (b)
==========  ==========  =========  ======  ======  ======  =====  ==============================================

(a) As route-26 (fast: synthesized netlist sha256 2bcd586a..., final DEF
sha256 3a5b9ae3..., both equal to release 2.0's) and route-25 (deep: flow
setup +18.9, hold +14.0, shift setup +764.6, 65,147 cells, 13.1% SLVT).

(b) Two checks failed, described in section 4.

2 Route-27, the clean build of 4a2c1f6
======================================

``make signoff`` from a clean clone of 4a2c1f6 built both configurations to
GDS and passed every project check of both (floorplan, scan shift, reset X,
SLVT share, clocks, clock gates, spare groups, timing report, hand-off
views, abstract against release 1.0's, Liberty against release 2.0's). Its
sign-off step stopped at once, because sign-off takes ``--release`` and
``--record`` only in separate runs; signoff-12 and signoff-13 are the record
runs on its layouts. Deep figures from the project's checks:

- clock tree at SS: ``core_clk`` mean 224.6, skew 36.4, insertion 247.0 ps;
  ``cfg_clk`` skew 7.7, insertion 235.4 ps;
- 385 clock gates of 14 to 39 flops, no other load;
- 58 spare groups, 986 cells, 0.93% of 11,051.8 um2, farthest logic cell
  14.84 um from a complete group;
- 25 chains, 128 to 639 flops, 15,455 flops in all, every chain shifted;
- abstract outline and 1,410 pins equal to release 1.0's; Liberty views
  with the same 1,408 pins and 6,160 tables as release 2.0's, the largest
  change 93.89 ps (setup of ``s_axi_wvalid`` at SS).

The synthesized cells by unit (``make CONFIG=deep cells-by-unit
CELLS_BEFORE=build/synth/kingcup_obmc.v``, excerpt):

=======================  ======  ======  ======  ==========
Unit                     Fast    Deep    Change  Area change
=======================  ======  ======  ======  ==========
u_blend.u_buffer         4,711   5,696   +985    +163.11
u_blend.u_input          5,345   5,457   +112    +9.70
u_cost                   2,273   2,459   +186    +30.57
u_blend.g_lane.u_lane    13,678  13,510  -168    -7.61
all standard cells       54,059  55,499  +1,440  +236.11
macros                   9       9       +0      +366.91
=======================  ======  ======  ======  ==========

3 Signoff-12 and signoff-13
===========================

Both ran with ``--record -j 7`` side by side, each on its own output folder.
Signoff-12 (fast) passed every group: setup +21.6 ps, shift +615.5 ps (as
release 2.0), hold +12.2 ps, 111.83 mW, figures equal to the record of
release 2.0. Signoff-13 (deep) wrote its figures to the record: setup
+23.8 ps, shift setup +613.7 ps, hold +12.3 ps at FF in both modes, power
114.88 mW at TT on the sustained workload (macros 70.46 mW), static IR drop
2.18%, cell area 11,051.8 um2, lines 99.21% and branches 98.87% covered,
mutants 96.7% (control 100%), 32 pixels per cycle on the sustained and the
fetch gap workloads.

4 What signoff-13 failed
========================

- Clock slew at TT: 66.4 ps against the limit of 60 ps at 6 of 15,571 clock
  pins, the worst at ``u_satd.g_slice[0].u_tile.entry[7][2][3]``, in both
  modes. Signoff-11 on route-23 had passed this check; route-25's tree is
  different. The fix is not made: it needs the leaf net's driver resized or
  split in the layout and a new sign-off.
- The fault ``floorplan_other_macro``: the planted 64x64 register file kept
  the nets of the seventh address bits, so the placed design did not read
  (ODB-0421) and the floorplan check stopped before printing its message.
  The fault's edit (tests/cases/floorplan_other_macro.sed) now takes those
  pins off the nets; rerun by hand on a copy of route-27's placed design,
  the check then failed with ``macros of no place in this configuration``.
  The fault is not yet rerun by sign-off.

5 Mutants-4
===========

With the parameterized text of the buffer, candidate input, sequencer and
blend pipeline, sign-off's mutant check on the fast configuration left
mutant #22 (``rtl/cost_compare.sv`` line 82, proven equivalent on release
2.0's text in run mutants-2) undecided within its CPU limit, and the fast
figure fell to 93.3%. Copies with one file at a time back at release 2.0's
text, and with the solver's patience raised, were run on scratch copies;
only release 2.0's text in all four files let the fast proof end, and the
same split kept the deep proof. The split landed in 87e302f (specification,
section 12.1). Signoff-12 and signoff-13 then gave 96.7% on both, control
100%. The scratch logs were not kept.
