=========================================
Run signoff-4: whole sign-off of route-14
=========================================

``make signoff SIGNOFF_FLAGS=--record`` on the build of route-14 (layout
scripts of f505ee1, views of a8fc611): the project's own checks
(floorplan, scan shift through the clock tree stage's chain list, reset X
on RTL and netlist, SLVT share, clock skew and insertion, the abstract
against release 1.0's), the hand-off views, then the whole sign-off command
with -j 8, which took 72 minutes, 66 of them in the timing audits while the
CI ran beside it. It renewed runs/signoff.csv. The last lines::

  PASS  clocks       16 of 16 items passed, 4296 s
  PASS  sdc          20 of 20 items passed, 4299 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       6 of 6 items passed, 38 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS kingcup_obmc: 30 passed; not applicable: frozen, antenna, levels, record

Figures
=======

==================================  ==============  ===============
Figure                              Release 1.1     Release 1.0
                                    (signoff-4)     (signoff-3)
==================================  ==============  ===============
Setup slack, SS, functional         +30.3 ps        +38.2 ps
Setup slack, SS, shift              +713.0 ps       +724.6 ps
Hold slack, FF, functional / shift  +11.2 / +11.2   +12.8 / +12.8 ps
Clock skew, sign-off's figure       42.9 ps         28.2 ps
Clock latency                       241.2 ps        230.3 ps
Port register spread, SS            22.9 ps         18.2 ps
Clock pin slew, TT                  32.9 ps         27.3 ps
Static IR drop                      2.39%, 16.7 mV  2.39%, 16.8 mV
Power, sustained workload, TT       97.66 mW        101.82 mW
Synthesized cells                   51,769          56,051
Placed cells                        60,102          67,932
Cell area                           10,423.5 um2    11,006.2 um2
Utilization                         52.7%           55.1%
Wire length                         437,794 um      446,107 um
Router markers, DRC violations      0, 0            0, 0
Mutants caught                      93.3%, 100%     93.3%, 100%
==================================  ==============  ===============

The faults check planted the project's six faults in copies of the project
and its build, and each own check failed with its message: ``stuck at``,
``flops and lists``, ``s_axi_bvalid``, ``FAIL  prediction macros``,
``FAIL  SLVT share`` and ``straight from the port: no tree``. The rtl check
proved 14,276 of 15,061 registers' next states and left 785 of 46,488
compare points to 64 random runs of 20,000 cycles, with no difference, as
in release 1.0. DRC ran on 54 of the die's 270 windows; 58,608 markers in
13 rules that stock blocks also break were not judged. The two mutant
survivors are those of run mutants-2.
