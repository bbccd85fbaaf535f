===================================================
Run signoff-5: whole sign-off of eco-1 and route-14
===================================================

``make signoff ECO_SIGNOFF_FLAGS=--record`` at commit 2229163, from an empty
build folder: the layout of release 1.1 (route-14's scripts) and the ECO
layout of run eco-1 to GDS, the project's own checks on both (floorplan,
scan shift, reset X on RTL and netlist, SLVT share, clock skew and
insertion, the hand-off views, the abstract against release 1.0's, and for
the ECO the rebuilt DEF's sum and the Liberty views against release 1.1's),
then the sign-off command on both configurations side by side with seven
threads each. The ECO's sign-off took 53 minutes and release 1.1's 59. It renewed
runs/signoff.csv with the 15 recorded figures of the ECO configuration,
``kingcup_obmc_eco``, beside those of release 1.1. The last lines of the
ECO's run::

  PASS  sdc          20 of 20 items passed, 3192 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        14 of 14 items passed, 0 s
  PASS  faults       7 of 7 items passed, 32 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS kingcup_obmc_eco: 31 passed; not applicable: antenna, levels, record

and of release 1.1's, which freezes nothing and was run without flags::

  PASS  sdc          20 of 20 items passed, 3460 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       6 of 6 items passed, 28 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS kingcup_obmc: 31 passed; not applicable: frozen, antenna, levels

Figures
=======

==================================  ==============  ===============
Figure                              Release 1.2     Release 1.1
                                    (eco-1)         (route-14)
==================================  ==============  ===============
Setup slack, SS, functional         +30.3 ps        +30.3 ps
Setup slack, SS, shift              +713.0 ps       +713.0 ps
Hold slack, FF, functional / shift  +11.2 / +11.2   +11.2 / +11.2 ps
Clock skew, sign-off's figure       42.9 ps         42.9 ps
Clock latency                       241.0 ps        241.2 ps
Port register spread, SS            23.6 ps         22.9 ps
Clock pin slew, TT                  32.9 ps         32.9 ps
Static IR drop                      2.39%, 16.7 mV  2.39%, 16.7 mV
Power, sustained workload, TT       97.67 mW        97.66 mW
Synthesized cells                   51,691          51,769
Placed cells                        60,122          60,102
Cell area                           10,426.2 um2    10,423.5 um2
Utilization                         52.7%           52.7%
Wire length                         438,052 um      437,794 um
Router markers, DRC violations      0, 0            0, 0
Mutants caught                      96.7%, 100%     93.3%, 100%
Cells added, removed                21, 1           --
Cells resized, moved                0, 0            --
Nets rerouted                       79              --
==================================  ==============  ===============

The release 1.1 column is that of signoff-4; this run's release 1.1
configuration gave the same figures, and its record check compared its 17
recorded figures with runs/signoff.csv and passed. The ECO's frozen
check compared its DEF with the rebuilt release 1.1 DEF: 0 changes to
ports, pins, pin order, outline, placement and clock tree outside the four
names its except list gives (the three new flops as new sinks, the removed
gate ``_059442_``). Its goals check passed all 14 goals: the ECO's seven
and the limits' three, with setup and hold in both modes and power, area
and placed cells.

The faults check planted seven faults in copies of the ECO configuration's
project and build, and each own check failed with its message: ``stuck
at``, ``flops and lists``, ``s_axi_bvalid``, ``FAIL  prediction macros``,
``FAIL  SLVT share``, ``straight from the port: no tree`` and, new in
release 1.2, ``follows scan_in[6] 624 cycles late`` (``status[3]`` taken out
of chain 6). The gatesim check ran all twelve bench runs, ``cost_sat``
among them, on the patched synthesis netlist and on the ECO's final netlist,
from four seeds each. The rtl check proved 14,279 of 15,064 registers' next states and
left 785 of 46,497 compare points to 64 random runs of 20,000 cycles, with no
difference. The mutant draw on the patched RTL caught 29 of 30 (three others
proved equivalent); the survivor is the blend subtraction bit of
``blend_lane.sv`` line 23, the one that run mutants-2 shows no input can
reach. DRC ran on 54 of the die's 270 windows; 58,609 markers in 13 rules
that stock blocks also break were not judged.
