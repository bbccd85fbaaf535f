============================================================
Runs signoff-6 and signoff-7: whole sign-off of release 1.3
============================================================

Both runs are ``signoff run signoff/kingcup_obmc.toml`` on the build folder
of the layout named, after the project's own checks on it (floorplan, scan
shift, reset X on RTL and netlist, SLVT share, clock skew and insertion, the
spare check, the hand-off views, the abstract against release 1.0's and the
Liberty views against release 1.2's).

Signoff-6: route-16, stopped
============================

Signoff-6 ran on route-16, whose clock gates all drive their flops
themselves. Its first 19 checks passed, slack among them (setup +31.1 ps at
SS, hold +10.5 ps at FF), and its power check read 97.73 mW. It was stopped
before the clocks check, once a timing of route-16's extraction at TT found
3,110 clock pins over the 60 ps that the clocks check allows on ASAP7, the
worst at 102.5 ps behind gates of 64 flops (runs/route-15-18.rst, section
4). Its figures were not recorded.

Signoff-7: route-18, with --record
==================================

Signoff-7 ran at commit 7846f64 with ``--record`` and 13 threads, in 50
minutes, and renewed runs/signoff.csv with its 15 recorded figures. The rows
of the retired ECO configuration, ``kingcup_obmc_eco``, were taken out of
that file; release 1.2's checkout keeps them. The last lines of the run::

  PASS  clocks       16 of 16 items passed, 2967 s
  PASS  sdc          20 of 20 items passed, 2969 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        14 of 14 items passed, 0 s
  PASS  faults       7 of 7 items passed, 30 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS kingcup_obmc: 30 passed; not applicable: frozen, antenna, levels, record

Figures
=======

The figures of signoff-7 are listed below against those of release 1.2
(signoff-5).

==================================  ==============  ===============
Figure                              Release 1.3     Release 1.2
                                    (route-18)      (eco-1)
==================================  ==============  ===============
Setup slack, SS, functional         +31.5 ps        +30.3 ps
Setup slack, SS, shift              +728.5 ps       +713.0 ps
Hold slack, FF, functional / shift  +10.4 / +10.4   +11.2 / +11.2 ps
Clock skew, sign-off's figure       32.7 ps         42.9 ps
Clock latency                       230.3 ps        241.0 ps
Port register spread, SS            17.4 ps         23.6 ps
Clock pin slew, TT                  51.4 ps         32.9 ps
Static IR drop                      2.39%, 16.8 mV  2.39%, 16.7 mV
Power, sustained workload, TT       97.72 mW        97.67 mW
Synthesized cells                   51,691          51,691
Placed cells                        60,306          60,122
Cell area                           10,434.5 um2    10,426.2 um2
Utilization                         52.7%           52.7%
Wire length                         441,886 um      438,052 um
Router markers, DRC violations      0, 0            0, 0
Coverage, lines / branches          99.19 / 98.82%  99.19 / 98.82%
Mutants caught, all / control       96.7%, 100%     96.7%, 100%
==================================  ==============  ===============

The goals check passed all 14 goals: the limits' three and the release's
eleven (setup and hold in both modes, power, cell area, placed cells,
coverage and mutants). The clocks check found the worst clock pin slew at TT
at 51.4 ps, under its 60 ps, at ``u_satd.g_slice[1].u_tile.entry[2][1][6]``
behind an ``ICGx5`` of 14 flops, and no pin over. The spares take 901 of the
60,306 placed cells (1.49%) and 93.5 um2 of the cell area (0.90%).

The faults check planted seven faults in copies of the project and its
build, and each own check failed with its message: ``stuck at``, ``flops
and lists``, ``s_axi_bvalid``, ``FAIL  prediction macros``, ``FAIL  SLVT
share``, ``straight from the port: no tree`` and, new in release 1.3,
``spare_g20_nand2_0/B is not tied``. The equiv, structure, rtl and gatesim
checks passed with the 106 spare flops in the final netlist and not in the
synthesized one. The rtl check proved 14,278 of 15,064 registers' next
states and left 786 of 46,497 compare points to 64 random runs of 20,000
cycles, with no difference. The mutant draw caught 29 of 30, and the
survivor is the one of release 1.2 (``blend_lane.sv:23``, shown unreachable
in run mutants-2).

Sign-off's power by kind of cell, from its table of instances, is listed
below in mW at TT against release 1.2's, the macros' planned 10.2 mW left
out.

===================  ===========  ===========
Cells                Release 1.2  Release 1.3
===================  ===========  ===========
Clock tree buffers   6.185        5.919
Clock gates          0.276        0.566
Flops                18.071       18.069
Hold buffers         0.619        0.653
Other logic          12.043       11.880
Spare cells          --           0.142
Macros               50.273       50.290
Total                87.467       87.518
===================  ===========  ===========

Not run
=======

DRC ran on sign-off's sample of the die's windows, as in earlier runs. The
antenna check has nothing to judge on ASAP7, and the frozen check nothing,
since release 1.3 is a new layout.
