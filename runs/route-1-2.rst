=========================================
Runs route-1 and route-2: first routes
=========================================

Both runs took the tree of run cts-3 through global route, repair on the
global routes, detailed route, fill and extraction, on the placement of run
place-3 (commit 8d6b0fb). The detailed route took 17 s in route-1 and 38 s in
route-2 on 8 threads, so routing time is no concern at this size.

1 Route-1
=========

Global routing with every layer derated by 25% left one gcell edge a track
over its derated capacity, with free tracks left, and after repair the
incremental route stored no congestion marker. Setup met by +30.2 ps and
hold by +4.9 ps at FF on the global routes.

On extracted parasitics one endpoint missed hold, by 8.6 ps at FF. These
lines are from the report:

::

  Startpoint: cand_rate[15] (input port clocked by core_clk)
  Endpoint: u_blend.u_input.e0_rate[15]$_DFF_P_
       1   17.6   27.4    7.8  138.4 v cand_rate[15] (in)
                  44.1   10.8  149.3 v u_blend.u_input.e0_rate[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                -8.6   slack (VIOLATED)

The input drove its flop with nothing between, and 1,339 ports did the same,
where sign-off's electrical check wants a buffer at every switching port. The
placement never buffered them. The clock-tree stage now puts a BUFx2 on
every port but the clock and ``scan_en``, which case analysis holds in both
modes. A first try with the command's default cell gave 1,363 SLVT BUFx3,
so the LVT cell is named.

The router left 9 markers, all of them the same fault at three places:

::

  violation type: Metal Spacing
    srcs: inst:u_blend.u_buffer.g_pred\[1\].u_pred.u_macro inst:u_blend.u_buffer.g_pred\[2\].u_pred.u_macro
    bbox = (67.2740, 2.1600) - (67.2840, 30.1600) on Layer M1

Neighbouring slices' prediction macros stand back to back, and snapping
each to the site grid left them 10 nm apart. Their obstructions cover M1 to
M3 up to the edge, and M1 to M3 need 18 nm. Sign-off's routing check passed
this layout (6 of 6 items), but the router's own count was not zero. The
floorplan now keeps the metal spacing between macros back to back, which
costs a site (64 nm in all).

2 Route-2
=========

Route-2 added the port buffers. They took 1,230 inputs and 133 outputs,
lengthened the short port paths and cut hold repair at the tree from 3,665
to 2,955 cells. Timing on extracted parasitics met in both modes, and the
router again left the 9 macro markers, since the floorplan was unchanged.

3 Before and after
==================

The figures of both runs are listed below. Slacks are on extracted
parasitics, and clock figures come from ``make clocks`` at SS.

===============================  ==============  ==============
Figure                           route-1         route-2
===============================  ==============  ==============
Setup WNS at SS, func            +32.5 ps        +18.9 ps
Hold at FF, func / shift         -8.6 / -9.5 ps  +5.5 / +5.5 ps
Hold at SS, func                 -5.5 ps         +19.3 ps
Failing endpoints                1               0
Overflow, first / final route    1 / 0           0 / 0
Router markers                   9               9
core_clk mean / max / skew       226 / 238 / 24  232 / 245 / 22
cfg_clk mean / max / skew        232 / 234 / 10  230 / 232 / 4
SLVT share                       8.1%            6.2%
===============================  ==============  ==============

Neither run went through sign-off's timing, and the GDS of route-1 was
streamed only to check the merge.
