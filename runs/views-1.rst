=================================================
Run views-1: hand-off views of route-6, in use
=================================================

``make handoff`` and ``make views-check`` ran on the routed block of run
route-6 in ``build/pnr`` (6_final.odb with sha256 25b89d7b7900...), laid out
by the scripts of commit ba1466b, with the hand-off scripts and the wrapper
of commit 1bc8a56. Their outputs are in ``build/handoff`` and
``build/views-check``, and the layout and timing steps ran on 8 threads.
``make views`` copied the LEF and the three Liberty views into ``views/``,
where they were committed with 1bc8a56. The writers were then changed to
drop their own stamp line (commit 2f1a9c4), and ``make handoff`` wrote the
views again. The committed views differ from the checked ones in that line
alone. By the file times, the second writing took about a minute: 2 s for
the abstract LEF, 8 to 9 s for each Liberty view and 30 s for the
constraints of both modes, which time the block at three corners. Sign-off's
``rebuilt`` check passed all 4 items on the new views (run signoff-3).

The views' clock pin gives the insertion delays below, at the smallest
clock slew of the tables (0 ps). Each view was written with its own corner
alone, so the fast view keeps the fast corner's figures.

======  ===================  ===================
Corner  min_clock_tree_path  max_clock_tree_path
======  ===================  ===================
SS      189.8 ps             232.2 ps
TT      146.1 ps             178.0 ps
FF      122.1 ps             148.0 ps
======  ===================  ===================

``make views-check`` took about 12 s. The wrapper of
``tests/cases/kingcup_obmc_wrapper.sv`` puts a register on ``core_clk``
before each of the block's 1,273 inputs and after each of its 133 outputs,
``scan_en`` tied low. It was synthesized with the block as a black box from
the SS view (2,814 cells, 1,406 of them registers), placed in a ring of
10.8 um round the abstract (die 200.5 x 164.7 um), and given a clock tree by
the tree builder, which took the view's insertion delay: the block's clock
pin at 60 ps, the registers at up to 299 ps. It was timed on placement
parasitics at SS and at FF, each in a session with that corner's cells and
view alone. The routed block was then timed at the same corner, on its
extraction, from the constraints that the views were written from, with the
slew and load that the wrapper gave each of its pins. The tables below list,
for the worst port of each interface and figure, the routed block's own
figure beside the one that the wrapper read from the view, in ps. Setup and
hold are the time before and after a ``core_clk`` edge at the block's clock
pin within which the input must hold still. Clock to output counts from
that edge, late for setup and early for hold. The worst port is the one with
the largest figure, or the smallest for early clock to output.

1 SS
====

The worst ports at SS are listed below.

=========  ======================  ======================  ========  ========  ==========
Interface  Figure                  Worst port, edge        Block     View      Difference
=========  ======================  ======================  ========  ========  ==========
cand_*     setup                   cand_valid, rise        236.1     236.1     +0.02
cand_*     hold                    cand_pred[91], fall     149.8     149.7     -0.09
cand_*     clock to output, late   cand_ready, rise        457.0     457.1     +0.14
cand_*     clock to output, early  cand_ready, fall        381.3     380.9     -0.33
nbr_*      setup                   nbr_motion, rise        38.0      38.0      +0.03
nbr_*      hold                    nbr_data[234], rise     148.6     148.6     -0.08
nbr_*      clock to output, late   nbr_ready, rise         353.6     353.7     +0.17
nbr_*      clock to output, early  nbr_ready, fall         300.2     299.9     -0.33
res_*      setup                   res_ready, rise         201.0     201.0     +0.03
res_*      hold                    res_ready, rise         142.4     142.3     -0.10
res_*      clock to output, late   res_valid, rise         398.4     398.5     +0.11
res_*      clock to output, early  res_data[57], fall      283.8     283.5     -0.32
s_axi_*    setup                   s_axi_wvalid, fall      220.3     220.3     +0.03
s_axi_*    hold                    s_axi_araddr[1], rise   157.1     157.1     -0.09
s_axi_*    clock to output, late   s_axi_rdata[23], rise   384.0     384.2     +0.20
s_axi_*    clock to output, early  s_axi_rresp[0], fall    290.1     289.7     -0.32
=========  ======================  ======================  ========  ========  ==========

2 FF
====

The worst ports at FF are listed below.

=========  ======================  ======================  ========  ========  ==========
Interface  Figure                  Worst port, edge        Block     View      Difference
=========  ======================  ======================  ========  ========  ==========
cand_*     setup                   cand_valid, rise        113.7     113.6     -0.02
cand_*     hold                    cand_pred[70], fall     101.7     101.7     -0.02
cand_*     clock to output, late   cand_ready, fall        260.0     260.2     +0.15
cand_*     clock to output, early  cand_ready, rise        223.0     222.7     -0.30
nbr_*      setup                   nbr_motion, fall        -4.4      -4.4      -0.01
nbr_*      hold                    nbr_data[213], fall     100.9     100.9     -0.02
nbr_*      clock to output, late   nbr_ready, fall         209.6     209.7     +0.15
nbr_*      clock to output, early  nbr_ready, rise         180.6     180.4     -0.14
res_*      setup                   res_ready, rise         93.4      93.4      -0.03
res_*      hold                    res_ready, rise         99.5      99.5      -0.02
res_*      clock to output, late   res_valid, fall         230.4     230.5     +0.12
res_*      clock to output, early  res_data[36], rise      172.6     172.4     -0.13
s_axi_*    setup                   s_axi_wvalid, fall      101.0     101.0     -0.03
s_axi_*    hold                    s_axi_araddr[3], fall   107.0     107.0     -0.01
s_axi_*    clock to output, late   s_axi_rdata[23], fall   222.0     222.1     +0.10
s_axi_*    clock to output, early  s_axi_rresp[0], rise    173.1     173.0     -0.14
=========  ======================  ======================  ========  ========  ==========

3 All ports
===========

The check compares 5,616 figures at each corner, both edges of every port
but the two resets. The largest difference of each kind is listed below, in
ps, view less block.

======================  ============================  ============================
Figure                  SS                            FF
======================  ============================  ============================
setup                   +0.13, s_axi_araddr[3] rise   -0.08, nbr_data[351] fall
hold                    -0.11, cand_src[259] fall     -0.03, cand_pred[133] fall
clock to output, late   +0.29, scan_out[10] fall      +0.24, scan_out[10] rise
clock to output, early  -0.44, scan_out[10] rise      -0.35, scan_out[12] fall
======================  ============================  ============================

A first run on a copy of route-3, before the hand-off scripts were
committed, gave differences of the same size.

The differences come from reading the tables between their points. The
wrapper's data slews of 12 to 34 ps at SS and 6 to 16 ps at FF fall between
the points at 5, 10, 20 and 40 ps, and its loads of 0.9 to 1.5 fF between
the first point (0.16 to 0.37 fF) and 2.88 fF. Early clock to output reads
0.12 to 0.44 ps early at every port, on the safe side. Late clock to output
reads 0.01 to 0.29 ps late at every port except eight falling edges of
``scan_out`` at SS (bits 5, 7, 8, 9, 11, 13, 14 and 16), which read up to
0.11 ps early. Setup goes either way, by -0.08 to +0.13 ps. The view asks
0.08 to 0.11 ps less hold than the block at SS and 0 to 0.03 ps less at FF.

At the registers the block's clock arrives between 184.2 ps (earliest,
early) and 248.3 ps (latest, late) at SS, and between 117.8 and 157.6 ps at
FF, for the clock pin slew that the wrapper gives (17 to 18 ps at SS, 11 ps
at FF). The view's clock tree paths lie inside that spread, at 193.8 and
236.4 ps at SS and at 124.0 and 150.1 ps at FF for that slew.

4 Traps
=======

The views hold the block's derates in their setup and hold constraints but
not in their clock-to-output arcs, and they leave clock uncertainty out. A
top must therefore derate the block's arcs as any cell's, as the wrapper's
constraints do with 5% early and late. Spared from that derate, the arcs
would read about 5% on the unsafe side, 14 to 26 ps at SS for clock to
output of 283 to 512 ps. A first wrapper run that spared the block from the
derates found both clock-to-output figures off by that much. Each view was
written without the ``set_driving_cell`` line and with its corner alone,
which the writer otherwise counts into every arc (the slow corner's clock to
output in the fast view, or the clock port's driver in each arc).

The wrapper itself misses hold at SS, as its timing log shows.

::

  wrapper at ss, placement parasitics, clock tree propagated
  tns max 0.00
  tns min -14.72
  worst slack max 340.81
  worst slack min -3.09

The tree builder clocks the port registers as late as the view's insertion
delay, up to 299 ps, while the block's earliest outputs are those of
``res_data``, with 283.5 ps of early clock to output from a clock pin that
the timer puts at 55 ps. The failing endpoints are expected among the
registers after ``res_data``. A top needs hold repair on that side. At FF
the wrapper passes with +610.1 ps of setup and +5.2 ps of hold slack, and
its setup at SS has +340.8 ps.

5 Not run and not checked
=========================

The wrapper was neither routed nor checked for DRC, so access to the
abstract's pins and the obstructions were not tried in a route. The TT view
and the shift mode were not used in the wrapper, and the views model the
functional mode only. The resets, whose budgets are a ``set_max_delay``
that the view turns into setup constraints with no hold, were not compared.
The top's view of the block was not checked against flat timing of the
wrapper with the block's netlist and SPEF. The timing logs give only the
worst hold slack and its total, so the endpoints of the wrapper's hold miss
were not listed. ``make views-check`` was not run again on the views
written without the stamp line, since they differ from the checked ones in
a comment only. The views carry no power, and their area is the block's
cell area (13,206 um2), not its outline (25,601 um2). No sign-off check
other than ``rebuilt`` was run on the views.
