===============================================
Runs cts-1 to cts-3: shape of the clock tree
===============================================

These runs built trees on the placed database of run place-3 (commit
8d6b0fb) and timed them on placement estimates, with clock wires priced as
M5 (19 ohm/um) in place of the platform's 51 ohm/um. The clock enters at the
lowest track of the west edge, beside the motion macro. The tree was to carry
an SLVT trunk with a wide rule from that pin to the middle of the die and a
balanced tree below it, with all 142 clock-gated nets balanced against the
free flops.

The latencies in sections 1 and 2 are those of ``report_clock_latency``, the
earliest early and the latest late arrival, so each spread holds about 25 ps
of the 5% derates. Those of later runs come from ``make clocks``, which takes
each register's arrival midway between early and late.

1 Hand trunk against the tree builder
=====================================

Three trees were compared. For the first two, two SLVT BUFx16f were placed by
hand, one beside the pin at (12.3, 2.2) and one at the middle of the die
(89.0, 71.3), and the tree builder got the net behind them and every gated
net (``-clk_nets``). The third is the builder's own tree from the port, with
an SLVT root cell and ``-max_skew 40``.

The latencies at SS are listed below.

========================================  ============  ============
Tree                                      core_clk      cfg_clk
========================================  ============  ============
Hand trunk, all nets in one call          233 to 443    388 to 452
Hand trunk, gated nets first, then trunk  252 to 315    413 to 482
Builder's tree from the port              212 to 265    219 to 265
========================================  ============  ============

Given the nets in one call, the builder balanced none of the gated branches
against the free flops (210 ps of spread). Built first, the gated trees were
balanced, but every register came about 50 ps later than with the builder's
own tree, and cfg_clk missed its 420 ps at SS. The builder's tree already
has the planned shape: its root stands beside the pin and its second buffer
at (75.6, 54.8), from where four branches go out, one of them to the
configuration gate. The flow keeps that tree, and marks its path from the
pin to the first branching buffer as the trunk, which keeps SLVT cells and
gets a rule of double spacing (run route-3), on M6 and M7 only.

The root cell also went to the root of each gated tree (142 SLVT BUFx16f).
Those are made LVT again after the tree is built, so only the two trunk
buffers are SLVT. Without a root cell, as in cts-1, the builder put its root
at (40.5, 14.6), and the port drove the 52 um up to it.

2 Macro clocks and hold
=======================

The macros' clock pins come off the port's net before the tree is built, and
are joined to the register tree afterwards. Each step of cts-1 to cts-3 is
listed below with its hold repair at FF.

=====  ================================================  ================  ============
Run    Macro clock                                       Hold cells        Hold margin
=====  ================================================  ================  ============
cts-1  pins on the output of the nearest leaf buffer     9,966 buffers     10 ps
cts-2  one BUFx4 a macro, fed like the nearest leaf      7,795 buffers     5 ps
cts-3  one BUFx16f a macro, delay cells allowed          3,665             5 ps
=====  ================================================  ================  ============

In cts-1 the register files took their edge up to 85 ps after the flops, as
these lines from the timing of a leaf and a macro pin at SS show:

::

  217.41         network latency u_blend.u_buffer.e2_above_pred[188]$_DFF_P_/CLK
          345.86 network latency u_blend.u_buffer.g_pred[6].u_pred.u_macro/rclk

The leaf's own 64 loads and up to 31 um of wire to the macro made that
edge slow, and each of the 512 write data pins of the register files, with
their 50 ps hold time, failed by up to 75 ps. In cts-2 each macro got a
buffer of its own, fed from the net that feeds the nearest leaf, but the
two clock pins of a register file load 50 fF, and the BUFx4 gave 161 ps of
slew. A BUFx16f brings the macros to within a few picoseconds of the flops.

Hold repair first used chains of BUFx2 and BUFx4 (five on a macro input).
The HB delay cells, which the platform bars with the other small cells, are
allowed for hold repair alone, and a 10 ps margin had padded 2,236 scan
inputs whose slack lay between 0 and 10 ps. With both changes the count fell
from 9,966 to 3,665. Most remaining hold cells sit on the 1,150 inputs that
go straight to a flop, whose zero minimum delay counts from the mean arrival
while their flops lie up to 25 ps later, and on the register files' inputs.

3 Result
========

The figures of cts-3 are listed below, on placement estimates.

=========================  ===============
Figure                     cts-3
=========================  ===============
Setup WNS at SS, func      +21.2 ps
Hold at FF / SS, func      +5.6 / +7.6 ps
Hold at FF, shift          +5.6 ps
Clock buffers              761 and 9 macro buffers
Utilization                54%
SLVT share                 6.7%
=========================  ===============

None of these runs buffered the ports, which the placement leaves bare.
That was found in run route-1.
