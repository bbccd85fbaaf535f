====================================================================
Runs signoff-9 and signoff-10: whole sign-off of the 1.2 GHz grade
====================================================================

Both runs are ``signoff run signoff/kingcup_obmc_fast.toml -j 7`` on the
build folder of the layout named, after the project's own checks on it
(floorplan, scan shift, reset X on RTL and netlist, SLVT share, clock skew
and insertion, the spare check, the clock gate check, the hand-off views,
the abstract against release 1.0's and the Liberty views against release
1.4's). The configuration includes the locked limits of the 1.2 GHz grade
(``core_clk`` 833 ps, the macros at 1.36 and 0.68 mW).

1 Signoff-9: route-19
=====================

Signoff-9 ran on route-19 at commit e63d19d, before the views of release
2.0 were committed, and without ``--record``. Every check passed but the
record, which failed for want of a row of the new configuration in
runs/signoff.csv. Its figures are listed in section 3. Two of them led to
route-20: hold at FF read +10.6 ps in both modes, 1.5 ps under the flow's
own figure, and the Liberty comparison of the project's own checks showed
a 161 ps edge on ``scan_out[9]`` (runs/route-19-20.rst, section 4).

A first run on route-19 was stopped after its slack check, because the own
checks beside it rebuilt the layout under it (runs/route-19-20.rst, section
6). Its figures were not kept.

2 Signoff-10: route-20, with --record
=====================================

Signoff-10 ran at commit 4c53745 with ``--record`` in 65 minutes and wrote
the 15 recorded figures of ``kingcup_obmc_fast`` into runs/signoff.csv. The
rows of the retired configurations, ``kingcup_obmc`` and
``kingcup_obmc_eco``, were taken out of that file, and release 1.4's
checkout keeps them. The last lines of the run::

  PASS  sdc          20 of 20 items passed, 3873 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        14 of 14 items passed, 0 s
  PASS  faults       8 of 8 items passed, 35 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS kingcup_obmc_fast: 30 passed; not applicable: frozen, antenna, levels, record

3 Figures
=========

The figures of both runs are listed below against those of release 1.4
(signoff-8, at 941 ps).

==================================  ==============  ==============  ===============
Figure                              signoff-10      signoff-9       Release 1.4
                                    (route-20)      (route-19)      (eco-5, 941 ps)
==================================  ==============  ==============  ===============
Setup slack, SS, functional         +21.6 ps        +23.0 ps        +31.5 ps
Setup slack, SS, shift              +615.5 ps       +616.8 ps       +728.5 ps
Hold slack, FF, functional / shift  +12.2 / +12.2   +10.6 / +10.6   +10.6 / +10.6
Clock skew, sign-off's figure       33.6 ps         31.7 ps         32.7 ps
Port register spread, SS            19.6 ps         19.8 ps         --
Clock pin slew, TT                  54.0 ps         --              --
Static IR drop                      2.70%, 18.9 mV  2.70%, 18.9 mV  2.39%
Power, sustained workload, TT       111.83 mW       111.49 mW       97.61 mW
Synthesized cells                   54,059          54,059          51,870
Placed cells                        63,477          62,731          60,306
Cell area                           10,747.8 um2    10,686.1 um2    10,434.5 um2
Wire length                         442,825 um      442,850 um      442,160 um
Router markers, DRC violations      0, 0            0, 0            0, 0
Coverage, lines / branches          99.19 / 98.82%  99.19 / 98.82%  99.19 / 98.82%
Mutants caught, all / control       96.7%, 100%     96.7%, 100%     96.7%, 100%
==================================  ==============  ==============  ===============

The worst setup path of signoff-10 runs from the ``res_ready`` port to
``u_result.queue_count[4]``, and the next from a column transform's
``level1`` register, at +21.7 ps. The worst hold path runs from
``u_blend.u_input.e1_pred[38]`` to ``e2_pred[38]`` at +12.2 ps in both
modes. The worst setup end of the shift mode is the configuration reset's
bound of one core period. The power of signoff-10 holds 68.21 mW of macros,
20.53 mW sequential, 15.27 mW combinational and 7.81 mW clock power; 81.72
mW is internal power, 17.24 mW switching power and 1.30 mW leakage. The
goals check passed all 14 items: the limits' three (the die area's two
bounds and the throughput) and the release's eleven (setup and hold in both
modes, power, cell area, placed cells, coverage and mutants).

The faults check planted eight faults in copies of the project and its
build, and each own check failed with its message, among them, new in
release 2.0, ``clockgate$_11 drives 64 flops on 2 nets, more than 39``. The
rtl check left 785 of 46,506 compare points, the bits of the blend lanes'
``above_mix`` registers, to 20,000 random cycles with no difference. The
mutant draw caught 29 of 30, and the survivor is the one of release 1.2
(``blend_lane.sv:23``).

4 Not run
=========

Sign-off's antenna check is not applicable on ASAP7, and its DRC deck ran
on a sample of the die's windows. The views were compared with release
1.4's by the project's own check; they were read back in a wrapper after
the release run (run views-3).
