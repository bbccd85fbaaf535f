=================================
Run release-3.0: release sign-off
=================================

Release 3.0 is commit 0e929af: release 2.0's design and the deep-buffer
derivative ``kingcup_obmc_deep``, built from one set of sources. From a
clean clone of it, with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--release`` made the Liberty copies, then built both
configurations side by side to GDS, passed the project's own checks on each
(floorplan, scan shift through all 25 chains, reset X on the RTL and the
final netlist, SLVT share, clock skew and insertion, the clock gates, the
spare groups, the timing report, the abstract against release 1.0's and the
Liberty views against release 1.4's for release 2.0 and release 2.0's for
the derivative), wrote the views and ran sign-off with the release bars on
7 threads for each. The make run took 32 minutes, 28 of them in sign-off.

A first attempt on commit c7b9d1e stopped in its first minute: the two
configurations' makes copied the shared Liberty folder at the same time,
one copy failed on a file the other had just written, make deleted that
file, and the fast floorplan then found no SLVT flavour. Commit 0e929af
makes the copies once before the two builds start; nothing else changed.

::

  3a5b9ae31275a9ee941fcc52c5eeb64366089ea51b12cdf4dc9ab17d0397c65f  build/pnr/6_final.def
  2bcd586ab3622934c130e5204a9594eb85cc585f9676a8c4d89344b6f9c84211  build/synth/kingcup_obmc.v
  f599c31ee03b8dde7351466a97f6de17e7f8cad4aa1bec5fbababa3569f1e96a  build/deep/pnr/6_final.def
  a302f45bcd750d9dc712696fb74f49fbba046c2475066f4cfac377506bf2e908  build/deep/synth/kingcup_obmc_deep.v

The last lines of the two sign-off runs::

  PASS  goals        14 of 14 items passed, 0 s
  PASS  faults       8 of 8 items passed, 33 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS kingcup_obmc_fast: 31 passed; not applicable: frozen, antenna, levels

  PASS  goals        15 of 15 items passed, 0 s
  PASS  faults       9 of 9 items passed, 26 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS kingcup_obmc_deep: 31 passed; not applicable: frozen, antenna, levels

The record check compared each configuration's figures with
runs/signoff.csv: release 2.0's with the rows of signoff-12 and the
derivative's with those of signoff-14.

1 Release 2.0 unchanged
=======================

- The synthesized netlist of the fast configuration has the sha256 of the
  one that 08f8e45 builds (2bcd586a...), and its final DEF that of run
  route-20, release 2.0's layout (3a5b9ae3...), so no equivalence run was
  needed for moved names.
- ``views/release-2.0/``, ``views/release-1.4/``,
  ``signoff/kingcup_obmc_fast.toml`` and its limits are unchanged since
  08f8e45 (``git diff 08f8e45 0e929af`` on them is empty), and sign-off's
  view rebuild passed on both configurations.
- The fast sign-off figures equal release 2.0's: setup +21.6 ps, shift
  +615.5 ps, hold +12.2 ps, 111.83 mW, IR drop 2.70%, 10,747.8 um2, 63,477
  placed cells, 54,059 synthesized cells, coverage 99.19% and 98.82%,
  mutants 96.7% and control 100%.
- The bench of release 2.0's design list runs its twelve runs as before.
  Its diff against 08f8e45 (``git diff 08f8e45 0e929af -- tb/``) is: the
  ``ID`` value and the slot count set by the configuration's define; the
  top cell chosen by the define in the main, reset X and scan shift benches;
  the neighbour sender's pause after every fourth block's last word, used
  only by ``fetch_gap``; a count of cycles in which a full buffer refuses a
  word, used only by ``buffer_full``; the rate figure split out of
  ``run_sustained`` into a task that prints a named figure, with the
  sustained run's check unchanged; the two new runs and their entries in the
  run table; and the derivative's register file model. No check was
  removed.

2 Worst paths
=============

The worst path of each mode and check, from sign-off's timing reports, is
listed below for both configurations.

=====  =============  ======  ========================================================  =========
Cfg    Mode, corner   Check   Path                                                      Slack
=====  =============  ======  ========================================================  =========
fast   func, SS       setup   ``res_ready`` to ``u_result.queue_count[4]``              +21.6 ps
fast   func, FF       hold    ``u_blend.u_input.e1_pred[38]`` to ``e2_pred[38]``        +12.2 ps
fast   shift, SS      setup   ``cfg_rst_n`` to ``u_cfg_reset_sync.rst_meta``            +615.5 ps
fast   shift, FF      hold    ``u_blend.u_input.e1_pred[38]`` to ``e2_pred[38]``        +12.2 ps
deep   func, SS       setup   ``u_satd.g_slice[0].u_col.level1[6][0]`` to               +23.8 ps
                              ``out_coef[83]``
deep   func, FF       hold    ``u_blend.u_buffer.stage_data[222]`` to the motion        +12.3 ps
                              macro's ``wd_in[18]``
deep   shift, SS      setup   ``cfg_rst_n`` to ``u_cfg_reset_sync.rst_meta``            +613.7 ps
deep   shift, FF      hold    ``u_blend.u_buffer.stage_data[222]`` to the motion        +12.3 ps
                              macro's ``wd_in[18]``
=====  =============  ======  ========================================================  =========

Path classes: release 2.0's functional setup path is a port path, from
``res_ready`` through its port buffer and the carry chain of the result
queue's count (runs/release-2.0.rst, section 1). The derivative's is a
column transform path of the SATD, from a ``level1`` register through a
chain of ten full adders and four majority gates into ``out_coef``, the
class of release 2.0's second worst path (+21.7 ps); its ``res_ready``
paths have more slack. The shift mode's worst setup end in both is the
configuration reset's bound of one core period (833 ps). Hold at FF binds at
a candidate input register in release 2.0 and at a motion macro data
input in the derivative, whose 50 ps hold time the repair pads; at SS the
derivative's worst hold end is a scan link into a SATD tile entry
(+29.6 ps).

The derivative's setup path at SS (sign-off's report, delay and arrival in
ns, clock tree rows left out)::

            0.2389 ^ u_satd.g_slice[0].u_col.level1[6][0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  0.0740    0.3129 ^ u_satd.g_slice[0].u_col.level1[6][0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
  0.0240    0.3369 v _065366_/Y (NOR2x1_ASAP7_75t_SL)
  0.0904    0.4274 v _074160_/SN (FAx1_ASAP7_75t_SL)
  0.0593    0.4867 ^ _086874_/CON (FAx1_ASAP7_75t_L)
  ...       (seven more full adders and an AO21)
  0.0320    0.8805 ^ _097017_/Y (MAJx2_ASAP7_75t_SL)
  0.0288    0.9598 ^ _097028_/Y (MAJx2_ASAP7_75t_SL)
  0.0249    0.9848 ^ _097035_/Y (XNOR2x1_ASAP7_75t_L)
            0.9848   data arrival time

3 Figures
=========

=================================  ==================  ==================
Figure                             Release 2.0         Derivative
=================================  ==================  ==================
Power at TT, sustained workload    111.83 mW           114.88 mW
Static IR drop                     2.70%               2.18%
Cell area                          10,747.8 um2        11,052.2 um2
Placed cells                       63,477              65,148
Synthesized cells                  54,059              55,499
Clock-pin slew at TT               54.0 ps             55.0 ps
Clock skew, sign-off's figure      33.6 ps             33.1 ps
Lines / branches covered           99.19 / 98.82%      99.21 / 98.87%
Mutants, all / control             96.7 / 100%         96.7 / 100%
Fetch gap workload                 27.91 (a)           32.00
=================================  ==================  ==================

(a) Run outside release 2.0's design list (specification, section 12.7);
not a sign-off figure.

Sign-off's ``lock`` group passed in both runs. The CI script
(``.ci/run``) ran on a clean clone of 0e929af with an empty home folder,
after the release run, and passed its steps of both configurations (17 each,
side by side) in 361 s.
