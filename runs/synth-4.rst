================================================
Run synth-4: synthesis of release 2.0 for 833 ps
================================================

Aim
===

Release 2.0 runs ``core_clk`` at 833 ps. The run synthesizes release 1.4's
RTL, with ``RES_STALL`` folded into ``rtl/`` (commit d569e42), for the new
clock and with at most 39 flops behind a clock gate, and compares the
netlist with release 1.4's by unit.

What was run
============

``make synth`` (8 threads) at commit 014003a, which sets the functional
constraints to 833 ps and the clock gate limit to 39 bits, and ``make
cells-by-unit`` with ``CELLS_BEFORE`` naming release 1.4's synthesized
netlist (the patched RTL's netlist of the release 1.4 run, from a clean
build of e724134). The same netlist came out of every later synthesis of
this RTL, at commits up to the release.

Result
======

Synthesis's estimate put the worst register path at +5.6 ps at 833 ps
(``u_blend.u_input.e2_pred[0]`` to ``above_mix[9]`` of lane 0). Release
1.4's netlist had -5.9 ps at 941 ps in the same report. The new path has 8
full adders in series, all but one SLVT, with AOI22, OA22 and majority cells
between them, where the same path of release 1.4's layout had 13 full adders,
most of them LVT. The figures are listed below.

=================================  =============  ============
Item                               Release 1.4    synth-4
=================================  =============  ============
Period of the constraints          941 ps         833 ps
Standard cells                     51,870         54,059
Cell area                          8,490.9 um2    8,708.3 um2
Flops                              15,067         15,067
Clock gates                        330            374
Largest gate                       64 flops       39 flops
SLVT share                         9.0%           15.9%
Netlist sum (sha256)               --             2bcd586a...
=================================  =============  ============

The cells of each unit are listed below. A logic cell is counted with the
register, clock gate or macro input nearest to it by logic depth.

=========================  =======  =======  =======
Unit                       1.4      2.0      Change
=========================  =======  =======  =======
Blend lanes                12,664   13,678   +1,014
Column transforms          7,310    7,977    +667
SATD reduction             2,177    2,466    +289
Row transforms             3,939    4,159    +220
Neighbour buffer           4,630    4,711    +81
Candidate input            5,271    5,345    +74
Result queue               1,770    1,786    +16
Cost and compare           2,276    2,273    -3
Registers                  763      755      -8
Transpose tiles            10,936   10,775   -161
Top, blend glue, ports     134      134      0
=========================  =======  =======  =======

The added cells are the faster adders of the blend lanes, the butterflies
and the reduction. The flops are the same. Every flop that sat behind one of
release 1.4's 50 gates of 49 to 64 flops is now behind a gate of at most 39:
33 of those groups split into two gates of 32 flops, and the other 17 into
two or three gates, some of which they share with other registers. In all
the netlist has 374 gates, 44 more than release 1.4's.
