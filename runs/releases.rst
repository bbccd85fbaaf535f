==============================
Kingcup-OBMC release history
==============================

This record holds what the README held up to release 3.0 and no longer
does: the release notes of releases 2.0 and 3.0, the targets and results
table with the 1.0625 GHz grade's columns and its notes, the list of what
each release closed and the open items as release 3.0 listed them. The text
is that of the README at commit 9668bd5 (release 3.0's records), with its
section numbers; the current figures and open items are in the README.

1 Release notes of releases 2.0 and 3.0
=======================================

Release 2.0 is the current release of the design of the requirements. It is the block of release 1.4, with
``RES_STALL`` in the RTL itself, closed at 1.2 GHz (``core_clk`` 833 ps) on
the same outline, pins, abstract and register map, with the same latency
of 23 cycles (Kingcup-OBMC specification, section 11). Synthesis for the
new clock and clock gates of at most 39 flops closed it without an RTL
change, so the RTL of release 2.0 was frozen at commit d569e42, where
release 1.4's patch was folded in. ``make signoff`` builds the layout to
GDS, runs the project's own checks and signs off
``signoff/kingcup_obmc_fast.toml``. Release 2.0 is commit 08f8e45: from a
clean checkout of it, sign-off gave SIGNOFF PASS with the release bars (run
release-2.0). The 1.0625 GHz grade stays at release 1.4, which builds from
its own checkout, as releases 1.0 to 1.3 do (the README's table of releases).

Release 3.0 adds the deep-buffer derivative ``kingcup_obmc_deep``
(Kingcup-OBMC specification, section 12) beside release 2.0, built from the
same RTL, bench and scripts with ``CONFIG=deep``. Its neighbour-prediction
buffer is four blocks deep in eight ``fakeregfile_128x64`` register files
in place of two blocks in eight ``fakeregfile_64x64``, so a prediction
fetch unit behind a shared memory port may run up to three blocks ahead of
scoring, and a sender that pauses for 16 cycles after every fourth block
costs no throughput: 32.00 pixels per cycle on that fetch gap workload,
against 27.91 for release 2.0. Its ports, pins, outline, register map
(``ID`` 0x4B434F44 tells it apart), costs, latency and clocks are release
2.0's. Its RTL was frozen at commit 87e302f; a later change needs a reason
from a report, a review or a failing test. Release 2.0's design is
unchanged by the derivative: its synthesized netlist and final DEF have the
sums of release 2.0's. The derivative's figures stand beside release 2.0's
in section 2, and what a chip sees differ in Kingcup-OBMC integration,
section 14. ``make signoff`` builds and signs off both configurations side
by side, with logs in ``build/`` and ``build/deep/``. Release 3.0 is commit
0e929af: from a clean checkout of it, sign-off gave SIGNOFF PASS with the
release bars on both configurations (run release-3.0).

2 Targets and results of releases 1.4, 2.0 and 3.0
==================================================

The targets of the two speed grades are listed below against the measured
figures of their last releases' final layouts (records in runs/). Slacks and
clock figures are on extracted parasitics. Two skew figures are given: the
project's clock report takes the spread of the arrivals at every register,
and sign-off's clock check reports its own. Release 1.4's column and the
figures of releases 1.0 to 1.3 are kept in runs/ and in the README's table of releases.

===========================  =================================  ===================  ==================  ====================  ======================
Target                       1.0625 GHz grade                   Release 1.4          1.2 GHz grade       Release 2.0           Derivative (3.0)
===========================  =================================  ===================  ==================  ====================  ======================
``core_clk`` / ``cfg_clk``   941 / 1,882 ps                     --                   833 / 1,666 ps      --                    --
Throughput, sustained 16x16  32 pixels per cycle                32.00                the same            32.00                 32.00; fetch gap 32.00
Result latency               24 cycles                          23 cycles            the same            23 cycles             23 cycles
Bit-exact costs              every result                       12 runs              the same            12 runs               12 runs
Setup at SS, func            at least +25 ps (1.1 to 1.4)       +31.5 ps             at least +10 ps     +21.6 ps              +23.8 ps
Setup at SS, shift (10 ns)   at least +25 ps (1.1 to 1.4)       +728.5 ps            at least +25 ps     +615.5 ps             +613.7 ps
Hold at FF (func and shift)  at least +10 ps (1.1 to 1.4)       +10.6 ps             at least +10 ps     +12.2 ps              +12.3 ps
Placed cells                 at most 62,000 (1.1 to 1.4)        60,306               at most 66,000      63,477                65,148
Cell area                    at most 10,600 um2 (1.3, 1.4)      10,434.5 um2         at most 11,200 um2  10,747.8 um2          11,052.2 um2
Power, sustained, TT         1.1: 96.7 mW; 1.2 to 1.4: 97.9 mW  97.6 mW (d)          at most 113 mW      111.8 mW              114.9 mW (116)
Spare cells                  0.5% to 2% of the area, within     15 used (c)          the same            0.87% of the area,    0.93% of the area,
                             15 um of every logic cell                                                   901 cells, 14.74 um   986 cells, 14.84 um
ECO cells added / removed    1.4: 0 / 0                         0 / 0                --                  --                    --
ECO nets rerouted            1.4: 200 at most                   35                   --                  --                    --
Skew, own report, core/cfg   80 ps                              33.4 / 3.5 ps        the same            34.7 / 5.0 ps         35.5 / 7.7 ps
Skew, sign-off's figure      --                                 32.7 ps              --                  33.6 ps               33.1 ps
Insertion, core / cfg        350 / 420 ps                       247.8 / 231.9        the same            240.4 / 229.3         246.1 / 235.4
Clock gates with a tree      --                                 50                   none                none (373 gates,      none (385 gates,
buffer                                                                                                   14 to 39 flops)       14 to 39 flops)
SLVT share                   at most 25% of cells               10.2%                the same            14.0%                 13.1%
Static IR drop               3% per rail                        2.39%                the same            2.70%                 2.18%
Outline                      25,600 to 25,601 um2, 5:4          178.902 x 143.1      the same            the same              the same
Abstract outline and pins    unchanged from 1.0                 equal                the same            equal                 equal
Layers                       signal M1-M7, power M8-M9          M1-M5, V1-V4         the same            M2-M7, M8-M9          M2-M7, M8-M9
                                                                changed
Scan                         chains of 650 flops                25, longest 624      the same            25, longest 623       25, longest 639
Synthesized cells            about 56,000 (1.0)                 51,870 (b)           --                  54,059                55,499
Coverage, lines / branches   at least 1.2's (1.3, 1.4)          99.19 / 98.82%       at least 1.4's      99.19 / 98.82%        99.21 / 98.87%
Mutants, all / control       at least 1.2's (1.3, 1.4)          96.7 / 100%          at least 1.4's      96.7 / 100%           96.7 / 100%
STATUS mutants caught        --                                 --                   all                 12 of 12              12 of 12
===========================  =================================  ===================  ==================  ====================  ======================

(b) The patched RTL's synthesis, with which equivalence compared the ECO
netlist; the layout kept release 1.3's cells.

(c) 12 gates and 3 flops of groups 20 and 28, 0.3 to 20.0 um from the
cells they read or drive. With those two groups no longer complete, the
farthest logic cell lay 31.4 um from a complete group.

(d) The power target of release 1.1 was missed by 0.96 mW in release 1.1
and by 0.91 mW in release 1.4, the last release of the 1.0625 GHz grade.
signoff/pending keeps it with its figures and what limits it (section 3).

The figures that rest on the SRAM macros' timing and power are estimates,
because the macros have a typical view only. The insertion and skew of the
project's report are taken midway between early and late timing at SS.

3 Closed and open at release 3.0
================================

Closed: the specification, interface and review documents, the reference
model, the RTL, the testbench with twelve runs in both simulators, coverage
and mutants, the STATUS mutants, the constraints of both modes with
``scan_en`` timed in shift mode, synthesis, floorplan, power grid, scan,
placement, clock tree, routing, the ECO stage, fill, extraction, the GDS,
the hand-off views (abstract LEF, Liberty at SS, TT and FF, netlist, SPEF,
constraints and the spare list), the whole sign-off with the release bars
and the project's own checks, and sign-off's plants of the project's own
faults (a cut scan link, a flop lost from a chain, a lost reset, a turned
macro, an SLVT-heavy layout, a lost clock tree, a spare input that lost its
tie and a clock gate over its planned flop count).

Release 2.0 closed the timing plan at 833 ps and its review (23 findings,
G-1 to G-23, in the design review), the path classes of release 1.4 at 833
ps and what fixed each (runs/route-19-20.rst), synthesis for the new clock
with clock gates of at most 39 flops, so that every gate is a leaf of the
tree, the scan-out buffers at their ports, release 1.4's function in the
RTL and bench with its twelve wrong variants as patches that CI runs, the
clock gate check and its fault, and release 2.0's views. Release 3.0
closed the deep-buffer derivative beside release 2.0 from one set of
sources: its specification, interface section and review (18 findings, H-1
to H-18), the buffer depth as a parameter, the fetch gap and full buffer
runs, one script set for both layouts with a settings file each, the clock
slew stage, the derivative's views and its fault of a macro of the other
configuration. Releases 1.1 to
1.4 closed the work listed in their records (runs/release-1.1.rst to
runs/release-1.4.rst).

Open:

- Power at TT on the sustained workload was 97.61 mW in release 1.4
  against release 1.1's target of 96.7 mW (runs/power-2.rst,
  runs/route-15-18.rst). The flops' clock pins take 18.07 mW in pipelines
  that have no enable. The 1.2 GHz grade takes 111.8 mW against its
  target of 113 mW.
- Hold at FF is +12.2 ps in both modes, with the flow's repair margin of 14
  ps. Sign-off reads about 1.5 ps less than the flow's timer.
- The configuration clock's gate is the root of ``cfg_clk`` and drives its
  128 flops through a tree of 13 cells, by design; the target of no tree
  buffer behind a gate holds for the 373 gates of register enables.
- Sign-off's RTL check proves 45,721 of 46,506 compare points of the final
  netlist against the RTL. The other 785, the bits of the blend lanes'
  ``above_mix`` registers, rest on 20,000 random cycles, and sign-off's
  equivalence check proves the final netlist equal to the synthesized one.
- The 106 spare flops are on no scan chain, so they are untested by
  scan until an ECO uses one and stitches it into a chain.
- Sign-off's mutant draw holds no mutant in the status logic, so its figure
  says nothing about ``RES_STALL``. Twelve wrong RTL variants of the bit and
  of ``COST_SAT`` are kept as patches in ``tests/cases/status_mutants``, and
  ``make status-mutants`` requires each to fail its listed bench runs with
  the listed message (run mutants-3). No bench can tell a
  ``status_clear_seen`` without reset from the RTL's, and equivalence
  proves the registers' resets instead.
- The flop output inverters stay where the logic needs the true value: the
  synthesis tool stores a complement only under a policy that loses register
  names, and the sign-off RTL check does not follow one (run synth-2).
- Useful skew, hand-built adders, logic moved across a stage boundary and the
  spare cycle of latency were weighed for release 2.0 and not needed, so
  none was tried (specification, section 11.2).
- The DRC deck of sign-off ran on a sample of the die's windows. The views
  were read back in a wrapper that was placed and timed but not routed (runs
  views-2 and views-3), and no flat timing of a chip with the block's
  netlist was run.
- Derivative: the reviewer's case of one 8x8 block followed by three 32x32
  blocks (up to two cycles of ``cand_ready`` low, specification, section
  12.3) rests on the arithmetic and the reviewer's own cycle model, and no
  bench run has it. The bench's two runs outside each design list run on
  the final netlist in one simulator only (``make netlist-runs``). The
  plan queue's depth of four cannot be seen at the ports and rests on the
  argument of section 12.2. The floorplan's starting utilization of 47.5%
  is the project's own figure, since the outline is fixed. The build logs
  of runs before route-27 were not kept. The derivative's views were not
  read back in a wrapper: ``make views-check`` holds a wrapper and its
  constraints for ``kingcup_obmc`` only, and with ``CONFIG=deep`` it stops
  for want of the derivative's wrapper; its views are checked by the
  abstract and Liberty comparisons and by sign-off's view rebuild.

