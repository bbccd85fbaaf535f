==========================================================
Run compact-1: release 2.0's design in the compact outline
==========================================================

Run compact-1 laid out release 2.0's synthesized netlist (sha256 2bcd586a...,
byte-equal to release 2.0's) in the compact outline of 167.076 x 133.650 um
with release 2.0's settings in every other respect (commit ba9762e, the
layout scripts of release 3.1 with the outline taken from config/compact.mk).
It ran through to GDS in about ten minutes on 8 threads. Its placed, routed
and final figures were read for the plan of specification section 13 and
its review (design review, section 8), and sign-off judged the final layout
(``signoff run signoff/kingcup_obmc_compact.toml``, out folder compact-1,
without ``--record`` or ``--release``). Slacks are in ps.

1 Stage by stage
================

The flow's timer gave the figures below at each stage, setup at SS and hold
at FF, both modes. Release 2.0's layout on the same scripts (route-20,
rebuilt in this session with an unchanged final DEF) is given beside them.

==============  ====================  ====================  ========================
Stage           Compact-1 setup       Compact-1 hold        Release 2.0 setup / hold
==============  ====================  ====================  ========================
Placement       +11.9                 ideal clocks          --
Clock tree      +20.3                 +13.9                 --
Global route    +14.4                 +14.0                 +13.3 / +14.0
ECO stage       +19.3                 +14.0                 --
==============  ====================  ====================  ========================

The floorplan gave a core of 162.756 x 129.330 um at 52.05% utilization
and channels of 17.42, 17.40, 17.40, 17.40 and 17.13 um. The global route,
after the clock tree stage's hold cells, had no overflow:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  M3              669496        201704           30.13%             0 /  0 /  0
  M4              501326        154760           30.87%             0 /  0 /  0
  Total          2784851        714872           25.67%             0 /  0 /  0
  Tightest area (39.9, 82.1) (42.2, 84.4) um: 95% of what detailed routing can fill; 0.0% of the die is above 100%.

Release 2.0's global route on the same scripts used 23.67% with a total
overflow of 51, at most 3 on one edge, and its tightest tile at 108%. The
tightest compact tile lies among the transpose tiles, which the band report
puts 44% in the north band and 34% in the centre band. The detailed route
ended with 0 violations and 0 antenna violations, at 62% utilization of
the core by the flow's count.

2 Channels and bands
====================

``make bands`` on the placed and the final DEF gave the channels below
(utilization of the rows between each channel's keep-outs, up to the
keep-out above the lower macro).

=======  ==========  ==========  ==========================
Channel  Placed      Final       Release 2.0 placed / final
=======  ==========  ==========  ==========================
0        39.3%       41.3%       1.7% / 2.1%
1        43.6%       52.9%       38.9% / 49.1%
2        48.4%       58.2%       42.2% / 50.0%
3        54.6%       66.6%       51.7% / 63.4%
4        45.4%       58.5%       22.7% / 31.2%
=======  ==========  ==========  ==========================

The smaller die fills the west and east channels, which release 2.0 left
nearly empty, and the centre band rises from 49.2% to 58.4% at placement.
Every channel is within 55% at placement; the hold cells at the write pins
add up to 13 points.

3 Sign-off
==========

Sign-off passed 29 checks. Goals failed on the mutant figure alone, as in
release 3.1's fast configuration, and the record check stopped because
runs/signoff.csv had no row for the configuration yet:

::

  FAIL  goals        15 of 16 items passed, 0 s
          fail mutants_percent: 93.333 (at least 96.666)
  PASS  faults       8 of 8 items passed, 18 s
  ERROR record       0 of 1 items passed, 0 s
  PASS  ir           2 of 2 items passed, 928 s
  SIGNOFF FAIL kingcup_obmc_compact (not signed off): 29 passed; failed: goals, record; not applicable: frozen, antenna, levels

The survivors are #19 (``blend_lane.sv:23``, as in every release since
1.2, shown unreachable in run mutants-2) and #22 (``cost_compare.sv:82``),
whose proof stopped at frame 18 at its CPU limit of 20 s, as on the fast
configuration (runs/mutants-5.rst). The main figures are listed below with
release 2.0's.

=============================  ====================  ====================
Figure                         Release 2.0           Compact-1
=============================  ====================  ====================
Setup, func at SS              +21.6                 +22.9
Setup, shift at SS             +615.5                +622.0
Hold at FF                     +12.2                 +12.3
Power at TT, sustained         111.83 mW             111.09 mW
Static drop VDD / VSS          2.70%                 2.19% / 2.33%
Cell area                      10,747.8 um2          10,760.0 um2
Placed cells                   63,477                63,915
Utilization                    53.6%                 62.2%
Wire length                    442,825 um            411,890 um
Clock-pin slew at TT           54.0 ps               51.7 ps
DRC, router markers            0, 0                  0, 0
=============================  ====================  ====================

The worst setup path is ``u_satd.g_slice[1].u_col.level1[4][1]`` to
``out_coef[84]``, and the worst hold end ``cand_pred[130]`` into
``u_blend.u_input.e0_pred[130]``. The drop's worst node on both rails is
register file 7 at (160.726, 16.08) um, as in release 2.0.

The project's checks on the final layout all passed: floorplan (33 items,
shortest row 14.96 um, every cell within 30 um of a tap), scan shift
through 25 chains of 128 to 623 flops, the reset X check, 11.7% SLVT, 373
clock gates of 1 to 39 flops with no other load, 58 spare groups (986
spares, 0.95% of the cell area, farthest logic cell 13.98 um from a
complete group), the abstract's pin sides and order against release 2.0's,
and the clock report:

::

  clock     corner registers      mean       max       min      skew   target  insertion  verdict
  core_clk  ss         15055     218.0     234.3     206.6      27.7       80        350  pass
  cfg_clk   ss           128     222.0     223.6     221.1       2.5       80        420  pass

4 Views check
=============

``make CONFIG=compact views-check`` read the views back in the wrapper.
The wrapper met setup at both corners and hold at FF (+2.21 ps), and
missed hold at SS by 5.84 ps in its own unbalanced, unrepaired tree, as in
runs views-3 and views-4. Of 5,616 figures a corner, every FF figure was
within 0.45 ps of the routed block's own. At SS three were over 0.48 ps,
all early clock to output of scan outputs: ``scan_out[11]`` falling by
0.57 ps and rising by 0.55 ps, and ``scan_out[14]`` rising by 0.51 ps.
Their loads of 1.20 to 1.26 fF lie between the view's table points of 0.61
and 2.88 fF, where the view interpolates, as for ``scan_out[9]`` in run
views-4.

5 What followed
===============

None of the review's findings called for a change to the layout's
settings: the channels routed clean and met hold at their write pins, the
drop stayed below both ends of the estimate, and the centre routed with no
violation. The layout of compact-1 is therefore the release's, rebuilt from
a clean checkout in the release run. Its views were committed as
views/release-4.0/. The mutant goal is open in signoff/pending under the
same 'tool:' reason as the fast configuration's.

6 Record
========

Once the views, the run record and the open row were committed (commit
9bd235c), run signoff-15 signed off the same layout with ``--record``. It
wrote the configuration's 16 figures to runs/signoff.csv, and its verdict
was open on the mutant goal alone, as the row in signoff/pending allows:

::

  OPEN  goals        15 of 16 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN kingcup_obmc_compact (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record
