================================================
Run power-1: where the power of release 1.0 goes
================================================

What was run
============

``make power-breakdown`` (scripts/power_breakdown.py) on the table of
instances that the sign-off power check wrote in run signoff-3, with the
final netlist of route-6. Route-6 is the layout that release-1.0 rebuilt byte
for byte, and signoff-3 gave the same power figures as release-1.0: 101.82
mW at TT on the sustained workload. The table holds every instance's
internal, switching and leakage power with the activity of the sustained
bench run. The sign-off figure adds 10.20 mW outside the table, the macros'
power of the specification's limits (``[power] macro_mw``); that share is
fixed for this release.

Cells are sorted into the timer's groups: clock network (cells that the
clock passes through from a clock port to the register clock pins, clock
gates among them), registers, combinational, macros. The script's groups
equal the sign-off figures to the microwatt (clock 7.429, registers 20.994,
combinational 12.925 mW). Inside each group it splits by class. A flop
output inverter is an inverter whose input is a flop's QN. Units are the
hierarchical names of registers and macros; every other cell takes the unit
of the nearest register, macro or output port that its output reaches.

By group and class
==================

Power in mW; share of the table's 91.62 mW.

======================================  ======  ========  =========  =======  ======  =====
Group and class                         Cells   Internal  Switching  Leakage  Total   Share
======================================  ======  ========  =========  =======  ======  =====
**Macros** (table only)                 9       48.614    0.498      1.160    50.272  54.9%
**Registers**                           15,061  18.877    2.076      0.041    20.994  22.9%
  flops x1 (SDFHx1)                     14,865  18.501    1.967      0.040    20.508  22.4%
  flops x2, x3, x4                      196     0.376     0.109      0.000    0.486   0.5%
**Combinational**                       51,994  4.493     8.363      0.070    12.925  14.1%
  logic                                 25,716  3.089     3.734      0.047    6.870   7.5%
  other buffers and inverters (a)       7,813   0.519     2.040      0.015    2.574   2.8%
  flop output inverters                 9,711   0.280     1.596      0.005    1.881   2.1%
  hold delay cells                      7,445   0.502     0.542      0.002    1.045   1.1%
  port buffers                          661     0.103     0.451      0.001    0.555   0.6%
  tie cells (b)                         648     0         0          0        0       0
**Clock network**                       877     2.539     4.886      0.003    7.429   8.1%
  leaf buffers (level 6)                491     1.828     3.848      0.001    5.677   6.2%
  buffers below clock gates (level 7)   161     0.134     0.161      0.001    0.296   0.3%
  trunk and branches (levels 1 to 5)    83      0.497     0.858      0.000    1.355   1.5%
  clock gates                           142     0.081     0.020      0.000    0.101   0.1%
======================================  ======  ========  =========  =======  ======  =====

(a) Of these, 5,449 inverters come from synthesis (1.06 mW) and 1,675
buffers and inverters from setup and slew repair (1.45 mW); the 529 cells of
the scan enable tree draw nothing, since scan_en stays low.

(b) Synthesis leaves two tie cells. Placement's repair gives each load its
own (4_place.log: RSZ-9912, 646 added): 512 TIEHI cells on the write masks of
the eight register files, one per pin, and 135 TIELO cells on flops.

Hold cells, flop output inverters and the clock tree together take 10.36 mW,
11.3% of the table and 10.2% of the sign-off figure.

By unit
=======

===========================  ======  ======  =====
Unit                         Cells   mW      Share
===========================  ======  ======  =====
u_blend.u_buffer (a)         8,425   53.966  58.9%
u_satd.g_slice[0..3]         27,451  16.206  17.7%
clock network                877     7.429   8.1%
u_blend.g_lane[0..31]        14,222  6.192   6.8%
u_blend.u_input              8,362   6.147   6.7%
u_satd.u_reduce              2,339   1.041   1.1%
u_cost                       2,787   0.319   0.3%
u_regs                       962     0.162   0.2%
u_result                     2,213   0.104   0.1%
others                       303     0.055   0.1%
===========================  ======  ======  =====

(a) With the nine macros, 50.272 mW of it.

How the flops are clocked
=========================

Flop internal power is almost all clock pin power: the kit's SDFHx1 takes
0.52 fJ a falling clock edge with the data still, nearly flat from 5 to 40 ps
of clock slew, so sharper leaves would save nothing there. Counted from the
activity of the same run:

==================  =====  ===========  ===========  ===========  ======
Unit                Flops  Every cycle  Idle output  Internal mW  Output
==================  =====  ===========  ===========  ===========  ======
u_satd.g_slice      5,592  5,592        70           8.256        0.079
u_blend.u_input     2,390  2,306        84           4.107        0.171
u_blend.g_lane      1,760  1,760        320          3.096        0.163
u_blend.u_buffer    2,574  1,085        397          2.561        0.073
u_satd.u_reduce     261    261          62           0.411        0.094
u_cost              1,168  41           19           0.201        0.003
u_regs              194    38           35           0.142        0.006
u_result            1,102  14           13           0.073        0.002
==================  =====  ===========  ===========  ===========  ======

Every cycle: the clock pin switches at the clock's rate, so no gate shuts
it. Idle output: such a flop whose output switches on under 1% of clock
edges. Output: mean output edges per clock edge. The SATD slices, the
input stage and the blend lanes are pipelines that take a new word every
cycle of the sustained workload; they have no enable to gate. The queues
of u_cost and u_result are already gated and draw little. The idle flops
that are clocked every cycle number 1,149 (7.6%), at most about 1.4 mW of
clock pin power, and most of them sit in pipelines without an enable.

Lines that later fixes act on
=============================

- Flop output inverters, 9,711 cells, 1.881 mW: synthesis polarity.
- Hold delay cells, 7,445 cells, 1.045 mW, by class in the hold census of
  route-6 (``make hold-census``): flop to scan input 2,748, input port to
  flop data 2,699, logic to macro input 1,059, logic to flop data 723,
  others 216.
- Tie cells, 648 cells: ties shared by neighbouring loads.
- Leaf buffers, 5.677 mW, and the 1,149 idle flops clocked every cycle:
  clock gating and leaf fanout.
- Other buffers and inverters from repair, 1,675 cells, 1.45 mW: repair
  settings.

The macros take 60.47 mW of the 101.82 mW and stay as they are. The target
of 96.7 mW asks for 5.1 mW of the other 41.35 mW (12%); the classes that the
fixes above act on hold about 11.4 mW.
