=================================
Run release-3.1: release sign-off
=================================

Release 3.1 is commit b0a2c75: release 2.0's design and the deep-buffer
derivative from one RTL text, with the ``size_step`` run, the runs outside
each design list in both simulators and the derivative's views read back.
From a clean clone of it, with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--release`` made the Liberty copies, built both
configurations side by side to GDS, passed the project's own checks on each
(those of release 3.0, and the runs outside the design list on the final
netlist in the simulator and in Verilator from two random starts and all ones) and
ran sign-off with the release bars on 7 threads for each. The make run took
38 minutes. CI (``.ci/run``) on another clean clone of b0a2c75 with an
empty HOME passed in 728 s; it ran ``size_step`` on the RTL in the simulator and
Verilator and on each synthesized netlist in both.

The last lines of the two sign-off runs::

  FAIL  goals        13 of 14 items passed, 0 s
          fail mutants_percent: 93.333 (at least 96.666) [open: tool: ...]
  PASS  faults       8 of 8 items passed, 25 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL kingcup_obmc_fast (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, levels

  PASS  goals        15 of 15 items passed, 0 s
  PASS  faults       9 of 9 items passed, 26 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS kingcup_obmc_deep: 31 passed; not applicable: frozen, antenna, levels

The derivative is signed off at release 3.1. The fast configuration passed
every check but one item of ``goals``, the mutant figure, which stands
open in signoff/pending with a reason that starts with 'tool:' (run
mutants-5); the release bars allow nothing open, so its verdict is FAIL,
and release 3.0 (commit 0e929af) stays the fast configuration's signed-off
commit. The record check passed on both with runs/signoff.csv unchanged:
no figure that it holds moved, so no ``--record`` run was made.

1 Netlists and layouts against release 3.0
==========================================

::

  2bcd586ab3622934c130e5204a9594eb85cc585f9676a8c4d89344b6f9c84211  build/synth/kingcup_obmc.v
  3a5b9ae31275a9ee941fcc52c5eeb64366089ea51b12cdf4dc9ab17d0397c65f  build/pnr/6_final.def
  a302f45bcd750d9dc712696fb74f49fbba046c2475066f4cfac377506bf2e908  build/deep/synth/kingcup_obmc_deep.v
  f599c31ee03b8dde7351466a97f6de17e7f8cad4aa1bec5fbababa3569f1e96a  build/deep/pnr/6_final.def

All four equal release 3.0's (runs/release-3.0.rst), so no name moved, no
equivalence run against release 3.0 was needed and neither layout was
redone. Every timing, power, area, clock and layout figure of both
configurations equals release 3.0's: setup +21.6 / +23.8 ps, shift +615.5 /
+613.7 ps, hold +12.2 / +12.3 ps, 111.83 / 114.88 mW, IR drop 2.70 / 2.18%,
10,747.8 / 11,052.2 um2, 63,477 / 65,148 placed cells, clock-pin slew 54.0
/ 55.0 ps (release 2.0's design / derivative). The worst paths are those of
runs/release-3.0.rst, section 2.

2 Function figures
==================

=================================  ==================  ==================
Figure                             Release 2.0         Derivative
=================================  ==================  ==================
Lines / branches covered           99.19 / 98.82%      99.21 / 98.88%
Mutants, all / control             93.3 / 100%         96.7 / 100%
Mutant #22                         undecided           equivalent
size_step, cand_ready low before   25, 9, 9            7, 0, 0
the three 32x32 blocks (cycles)
Fetch gap workload                 27.91               32.00
=================================  ==================  ==================

The derivative's branch figure rose from 98.87% to 98.88%. The
``size_step`` figures are the same on the RTL (the simulator and Verilator) and on
the final netlist (the simulator, and Verilator from each start); the derivative's
run checks its bound of two cycles before the second and third 32x32
blocks and passes. The fast configuration's mutant #19 survived as in
release 3.0 (a blend lane's sum bit 4 stuck at 1), and #22 is left
undecided by the proof within its limit (run mutants-5). The same command
on the one text's model of #22 without a CPU limit (section 2 of that
record) was still undecided when it was stopped at one hour, at frame 24.

3 What changed since release 3.0
================================

- RTL: each unit written once (bd8bcdb); the assertion that a candidate's
  first band never follows another's last band in the next cycle
  (eecf4e3). The RTL is frozen at eecf4e3.
- Bench: the ``size_step`` run and its vector set (2c3b7a0), with
  ``+size_step_bound`` for the check of its bound. No check was removed.
- Checks: the runs outside each design list on the RTL and on a netlist in
  both simulators, in CI and in ``make signoff``; ``size-step-bad``; the
  ``band_echo`` variant in the STATUS mutant list.
- Views: ``make views-check`` from one wrapper text for either
  configuration (run views-4: 0.64 ps largest difference, at one early
  clock to output of a scan output).
- Documents: the README shortened to 157 lines, with the release history
  in runs/releases.rst and the make targets in doc/build.rst.

Tried and dropped: two other single texts for the fast configuration's
mutant #22, each of which changed both netlists and left #22 undecided in
one configuration or the other (run mutants-5, section 3).
