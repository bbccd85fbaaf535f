==================================================================
Run power-3: the flow's drop analysis with the limits' macro power
==================================================================

The placement stage and the final stage end with the flow's own static drop
analysis (``analyze_power_grid`` on VDD and VSS, reports
``reports/ir_drop.rpt`` and ``reports/ir_drop_6_final.rpt``), to which each
macro is given a fixed power. Up to commit 1e1a0b6 that power was 1.2 mW for
each ``fakeregfile_64x64`` of release 2.0's configuration and 0.6 mW for the
``fakeram7_256x34`` in all three configurations, the 1.0625 GHz grade's
figures, written into flow/common.tcl. The 1.2 GHz limits, which sign-off
reads, take 1.36 mW for each ``fakeregfile_64x64``, 1.64 mW for each
``fakeregfile_128x64`` and 0.68 mW for the ``fakeram7_256x34``. Commit
ce2a230 sets both powers in each settings file (``PRED_MACRO_W`` and
``MOTION_MACRO_W``) at the limits' figures, and flow/common.tcl reads them
from there.

What was run
============

- Before: a clean clone of 1e1a0b6 with an empty build folder, ``make
  CONFIG=fast final``, ``CONFIG=deep final`` and ``CONFIG=compact final``
  (synthesis through the final stage).
- After: the same clone moved to ce2a230 and the same three commands. The
  settings file and flow/common.tcl are inputs of every layout stage, so
  every stage from the floorplan on ran again.
- Probe: a scratch session on each final database (not part of the flow and
  not committed) that repeated the final stage's analysis with the old and
  the new powers and wrote the voltage of each instance's supply terminal,
  to read the drop at the macros.

The layout did not change: the databases and DEFs of every stage and the
final netlist have the same sums before and after, in all three
configurations (final DEFs 3a5b9ae3..., f599c31e... and 37cc733c..., those
of release 4.0). Both stages write their database before the analysis. No
ECO, patch or metal change was made or retired.

Flow's figures
==============

The flow's analysis runs at the SS corner (0.63 V) with the timer's default
activity, so its power and drop are not sign-off's (TT, the sustained
workload's activity; run release-4.0). Worst drop in percent of the
supply, VDD / VSS, and the total power of the analysis:

=============  ============  =========================  =========================
Configuration  Stage         Before                     After
=============  ============  =========================  =========================
fast           placement     4.12 / 4.17%, 158 mW       4.12 / 4.17%, 160 mW
fast           final         2.91 / 2.80%, 161 mW       2.91 / 2.80%, 163 mW
deep           placement     4.14 / 4.21%, 159 mW       4.14 / 4.21%, 160 mW
deep           final         2.97 / 3.02%, 167 mW       2.97 / 3.02%, 167 mW
compact        placement     3.61 / 3.98%, 154 mW       3.61 / 3.98%, 154 mW
compact        final         2.88 / 2.94%, 164 mW       2.88 / 2.94%, 164 mW
=============  ============  =========================  =========================

The total power rises by the added macro power: 1.36 mW in release 2.0's
configuration (8 x 0.16 + 0.08 mW) and 0.08 mW in the other two; the
reports give the power to three figures. The worst drop does not move, since in
the flow's analysis the worst node of each rail is a standard cell's supply
pin, away from the macros.

Drop at the macros, from the probe on the final databases (worst terminal
of each kind, VDD / VSS, percent of 0.63 V):

=============  ============================  ============================
Configuration  Register files, before/after  Motion macro, before/after
=============  ============================  ============================
fast           0.508 / 0.525 to              0.110 / 0.110 to
               0.571 / 0.592                 0.120 / 0.120
deep           0.525 / 0.573, unchanged      0.162 / 0.162 to
                                             0.171 / 0.171
compact        0.499 / 0.524, unchanged      0.282 / 0.259 to
                                             0.290 / 0.266
=============  ============================  ============================

The worst register file is register file 7 in every case, the one at which
sign-off finds its worst node. In release 2.0's configuration the drop
there rises by 12%, the ratio of the powers (1.36 / 1.2 = 1.13); the
derivative's and the compact configuration's register files took the
limits' figure already and do not change. The motion macro's drop rises
by 3 to 9% in all three.

Sign-off's drop reads the limits file and is not affected: release 4.0's
figures stand (2.70% on release 2.0's design, 2.18% on the derivative,
2.33% on the compact configuration). The sign-off run of this commit's
tree is run release-4.1.
