=================================
Run release-4.1: release sign-off
=================================

Release 4.1 is commit f47f6dd. It changes only the flow's own static drop
analysis, which now takes the macro power of the 1.2 GHz limits in every
configuration (commit ce2a230, run power-3), and corrects documents. The
RTL, constraints, layout scripts and sign-off configurations are those of
release 4.0. From a clean clone of f47f6dd beside the locked folder, with
an empty build folder, ``make signoff SIGNOFF_FLAGS=--release`` made the
Liberty copies, built release 2.0's design and the derivative side by side
to GDS, passed the project's own checks on each and signed both off with
the release bars, then did the same for the compact configuration. The
make run took 72 minutes (4,349 s) and ended with status 2, since two of
the three verdicts are FAIL (below). CI (``.ci/run``) on a clean clone of
d277665, which adds only document changes to f47f6dd, passed in 884 s with
an empty HOME, all three configurations.

The last lines of the three sign-off runs::

  PASS  lock         3 of 3 items passed, 0 s
  FAIL  goals        13 of 14 items passed, 0 s
          fail mutants_percent: 93.333 (at least 96.666) [open: tool: ...]
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL kingcup_obmc_fast (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, levels

  PASS  lock         3 of 3 items passed, 2 s
  PASS  goals        15 of 15 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS kingcup_obmc_deep: 31 passed; not applicable: frozen, antenna, levels

  PASS  lock         3 of 3 items passed, 3 s
  FAIL  goals        15 of 16 items passed, 0 s
          fail mutants_percent: 93.333 (at least 96.666) [open: tool: ...]
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF FAIL kingcup_obmc_compact (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, levels

The verdicts are those of release 4.0's second run. The two open 'tool:'
rows of signoff/pending were tried again in this run: the mutant check
(sign-off 1.6d) again left mutant #22 (``rtl/cost_compare.sv:82``,
``write_pointer == next_pointer`` stuck at 1) as survived in both the fast
and the compact configuration, and #19 survived as in every release since
1.2, so both rows stay open. The record check passed on all three against
runs/signoff.csv.

1 Netlists and layouts
======================

::

  2bcd586ab3622934c130e5204a9594eb85cc585f9676a8c4d89344b6f9c84211  build/synth/kingcup_obmc.v
  3a5b9ae31275a9ee941fcc52c5eeb64366089ea51b12cdf4dc9ab17d0397c65f  build/pnr/6_final.def
  a302f45bcd750d9dc712696fb74f49fbba046c2475066f4cfac377506bf2e908  build/deep/synth/kingcup_obmc_deep.v
  f599c31ee03b8dde7351466a97f6de17e7f8cad4aa1bec5fbababa3569f1e96a  build/deep/pnr/6_final.def
  2bcd586ab3622934c130e5204a9594eb85cc585f9676a8c4d89344b6f9c84211  build/compact/synth/kingcup_obmc.v
  37cc733c1252d6e5e6d10d6511087eee0d656f5ea86b3f08af076a422078250e  build/compact/pnr/6_final.def

All six sums are release 4.0's: no layout moved, so the views of releases
2.0, 3.0 and 4.0 stand, and no ECO script or patch was retired.

2 Sign-off figures
==================

From each configuration's report.json, equal to release 4.0's:

=====================  ==================  ==================  ==================
Figure                 Release 2.0         Derivative          Compact
=====================  ==================  ==================  ==================
Setup, functional SS   +21.6 ps            +23.8 ps            +22.9 ps
Setup, scan shift SS   +615.5 ps           +613.7 ps           +622.0 ps
Hold, FF               +12.2 ps            +12.3 ps            +12.3 ps
Power, TT              111.83 mW           114.88 mW           111.09 mW
Static IR drop         2.70%               2.18%               2.33%
Cell area              10,747.8 um2        11,052.2 um2        10,760.0 um2
Placed cells           63,477              65,148              63,915
Mutants                93.3% (open)        96.7%               93.3% (open)
DRC                    0                   0                   0
=====================  ==================  ==================  ==================

Sign-off's drop takes the limits' macro power itself, so the flow change
leaves it as it was. The flow's own drop figures before and after the
change are in run power-3.

3 What changed since release 4.0
================================

- Flow: each settings file sets the drop analysis' power of the prediction
  and the motion macro at the limits' figures (ce2a230); run power-3.
- Documents: the interface's and the specification's throughput rules
  count a block's header sequencing, and the interface states when
  ``nbr_ready`` is 1, when a register write is taken and takes effect, the
  set edges of three status bits, the slave's handling of a waiting
  response and that ``cfg_clk_en`` may stop (fc9afbf, and d277665 after
  the release commit, wording only); documents and a run record name the
  simulator by role (baadb4e).
