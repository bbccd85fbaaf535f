=================================
Run release-1.0: release sign-off
=================================

Release 1.0 is commit 1dab5c3. From a clean checkout of it, with an empty
build folder, ``make signoff SIGNOFF_FLAGS=--release`` synthesized the RTL,
built the layout to GDS (run route-6's scripts), passed the project's own
checks, wrote the hand-off views and ran the whole sign-off command with the
release bars. The make run took 73 minutes on 8 threads, 64 of them in the
sign-off command. Its last lines were::

  PASS  rebuilt      4 of 4 items passed, 8 s
  PASS  crossings    6 of 6 items passed, 490 s
  PASS  slack        36 of 36 items passed, 757 s
  PASS  clocks       16 of 16 items passed, 3831 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS kingcup_obmc: 30 passed; not applicable: frozen, antenna, levels, faults

The final DEF of this run equals that of route-6 byte for byte, and the SS
Liberty view equals the committed one, so the figures below are those of
signoff-3 exactly.

1 Figures
=========

The main figures of the release are listed below.

==================================  ===============================
Figure                              Value
==================================  ===============================
Setup slack, SS, functional         +38.2 ps
Setup slack, SS, shift              +724.6 ps
Hold slack, FF, functional / shift  +12.8 / +12.8 ps
Clock skew, sign-off's figure       28.2 ps
Clock latency                       230.3 ps
Port register spread                18.2 ps
Static IR drop                      2.39% (16.8 mV)
Power, sustained workload, TT       101.8 mW
Synthesized cells                   56,051
Placed cells                        67,932
Cell area                           11,006.2 um2
Utilization                         55.1%
Die area                            25,600.9 um2
Router markers                      0
Mutants caught                      93.3%, control 100%
Line and branch coverage            99.2%, 98.8%
Sustained throughput                32 pixels per cycle
==================================  ===============================

The project's own clock report on the same layout is listed below.

::

  clock     corner registers      mean       max       min      skew   target  insertion  verdict
  core_clk  ss         14935     223.8     242.1     213.8      28.3       80        350  pass
  core_clk  ff         14935     140.8     152.3     133.7      18.6       80        350  pass
  cfg_clk   ss           126     229.6     230.5     223.5       7.0       80        420  pass
  cfg_clk   ff           126     142.4     143.8     137.3       6.5       80        420  pass

The hand-off views were built in the same run. The clock tree paths of the
Liberty views (rising edge, 0 ps clock slew) are 189.8 to 232.2 ps at SS,
146.1 to 178.0 ps at TT and 122.1 to 148.0 ps at FF. The abstract has 666
signal pins north and 515 south on M5, 172 east and 55 west on M4, and 16
M9 supply pins each for VDD and VSS.

2 Not run or not judged
=======================

No ``[[fault]]`` of the project's own is listed, so the faults check had
nothing to plant. The kit has no antenna rules. The DRC deck ran on 54 of
the die's 270 windows, as sign-off draws them, and 59,481 markers in 13 rules
that stock blocks also break were not judged. The kit has no LVS deck, so
``lvs`` traced the GDS's metal and vias to the cells' pins and extracted no
devices, and the macros are black boxes by their LEF pins. The ``rtl`` check
left 785 of 46,488 compare points, the blend lanes' products among them, to
20,000 random cycles. Paths and power that touch the macros rest on their
typical-only views. Two mutants survived, the same two that run mutants-2
shows no input can catch. The views check (``make views-check``) was not
part of this run; run views-1 read the same views back on route-6.
