=====================================================================
Runs eco-2 to eco-5 and signoff-8: release 1.4's metal-only ECO
=====================================================================

Each run took release 1.3's final database (run route-18, DEF sha256
1882044d...396b, checked by ``make eco-start``) through the ECO stages in
``build/eco/pnr`` on 8 threads, and the patched RTL through the frozen
synthesis script. The stages take 2 to 4 minutes in all. The cones, the
spares and the clock and chain moves are those of the Kingcup-OBMC
specification, section 10. No run added, removed, resized or moved a cell.

Eco-2: first wiring
===================

The first script wired 10 gates and 3 flops of groups 20 and 28, took the
core reset from ``net1524`` and the inverse of the configuration reset from
``net670``, put each new flop after its neighbour in the chain, and rerouted
the 33 touched nets with the incremental global route and the detailed
router. Routing ended with 0 markers. A partial sign-off
(``--only equiv,rtl`` and a second run of the layout and timing checks) gave:

==================================  ==============  ===============
Figure                              Release 1.3     Eco-2
==================================  ==============  ===============
Setup slack, SS, functional         +31.5 ps        +31.5 ps
Hold slack, FF, functional / shift  +10.4 / +10.4   +10.4 / +10.4 ps
Equivalence with the patched RTL    --              pass
RTL check                           --              pass, 785 of 46,506
                                                    points on random
                                                    cycles as before
==================================  ==============  ===============

Its frozen check failed on every layer from M1 to M7, because the
configuration listed the signal layers under ``[frozen] layers``, which
names the layers that must not change. The table now lists V7, M8, V8 and
M9. The leaf that takes ``status_clear[4]`` arrives 1.5 ps later, and
``s_axi_rdata[5]``'s scan input, on that leaf, fell from +13.2 to +11.7 ps
of hold in the flow's timing (+11.4 ps in sign-off's), as section 9.7 of the
specification foresaw; the block's worst hold path lies elsewhere.

Eco-3: chain places after the review
====================================

The review of the plan (design review, section 5, E-4) moved each new flop
ahead of its neighbour in the chain, so that the neighbour's link out keeps
its leaves and any hold cell on the link in serves the new flop. With
``status_clear[4]`` ahead of ``status_clear[3]``, the SS Liberty view showed
``s_axi_rdata[10]``'s clock to output 23.1 ps later than release 1.3's,
since that register's QN then also drove 20 um of wire to group 28. The
script now puts ``status_clear[4]`` after its neighbour, and no output of the
views moved by more than 3.2 ps. This is commit e3767ca. Its masks, from
``make eco-masks``:

::

  mask_diff: 13 layers changed: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

Eco-4: a global route held to M5, dropped
=========================================

A first try to narrow the masks limited the incremental global route to M2
to M5 and kept the touched nets' old wires (scratch runs on eco-3's
scripts, not committed). The masks changed as before, 13 layers with the
same added and removed pieces in both variants: the detailed router rewired
every touched net whole and used M6 or M7 for a dozen of them, and two touched
nets, ``net1524`` and ``net670``, had wire on M6 and M7 in release 1.3, so
their old routes came off those masks anyway.

Eco-5: held wires, masks M1 to M5
=================================

The second try follows the route that sign-off's closing notes describe. A
session of its own (``flow/eco_hold.tcl``) reads the patched DEF, turns
each of the 66,732 untouched routed nets into a special net with its
1,246,341 shapes fixed, and routes the touched nets on M2 to M5 with the
detailed router's top layer at M5. ``scripts/def_splice.py`` puts their
routes into the patched DEF, and ``flow/eco_route.tcl`` reads the design
again from it and checks it. The resets now come from ``net1528`` (the
inverted core reset) and ``_017674_`` (the configuration reset), whose
release 1.3 wires stay on M4 and below, which takes 12 gates in place of
10. The router's check of the spliced layout found 0 markers. This is
commit 3b8e7ba; the figures are sign-off's (signoff-8).

::

  eco: 66732 nets held with 1246341 shapes, 35 nets to route
  eco: 0 markers left after detailed route
  eco: 0 markers in the spliced layout
  mask_diff: 9 layers changed: M1 V1 M2 V2 M3 V3 M4 V4 M5

The changed shapes by layer (``make eco-masks``; V1 and M1 change only by
the placements of the VIA12 cells, whose M1 pads belong to M1):

=====  ==========================  ==============
Layer  Wire pieces added, removed  Via placements
=====  ==========================  ==============
M1     0, 0                        226
M2     143, 125                    595
M3     141, 90                     573
M4     82, 25                      271
M5     24, 3                       67
V5-M9  none                        none
=====  ==========================  ==============

The ends that the change reached, in the flow's timing of the final
database with its extraction (``make eco-ends``, functional mode):

=================================  ==============  ============
End                                Setup, SS (ps)  Hold, FF (ps)
=================================  ==============  ============
``status[4]`` D                    +259.6          +23.3
``status_clear[4]`` D              +504.4          +45.8
``status_clear_seen[4]`` D         +472.3          +22.8
``s_axi_rdata[4]`` D               +260.6          +33.8
=================================  ==============  ============

Signoff-8: eco-5, with --record
===============================

Signoff-8 is ``signoff run signoff/kingcup_obmc_eco.toml -j 14 --record``
on eco-5's build (layout scripts of commit 3b8e7ba, bench patch of 432b448),
after the project's own checks on it
(floorplan 33 of 33, scan shift through all 25 chains, reset X on the
patched RTL and the ECO netlist, SLVT 10.2%, clock skew and insertion, the
spare check with the use list, the abstract against release 1.0's and the
Liberty views against release 1.3's). It took 52 minutes and wrote 15
figures of ``kingcup_obmc_eco`` into runs/signoff.csv. Its last lines::

  PASS  frozen       12 of 12 items passed, 630 s
  PASS  goals        21 of 21 items passed, 0 s
  PASS  faults       9 of 9 items passed, 45 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS kingcup_obmc_eco: 31 passed; not applicable: antenna, levels, record

==================================  ==============  ===============
Figure                              Release 1.3     Release 1.4
                                    (signoff-7)     (signoff-8)
==================================  ==============  ===============
Cells added, removed, resized,      --              0, 0, 0, 0
moved
Nets rerouted                       --              35 (at most 200)
Setup slack, SS, functional         +31.5 ps        +31.5 ps
Setup slack, SS, shift              +728.5 ps       +728.5 ps
Hold slack, FF, functional / shift  +10.4 / +10.4   +10.6 / +10.6 ps
Clock skew, sign-off's figure       32.7 ps         32.7 ps
Clock pin slew, TT                  51.4 ps         51.4 ps
Static IR drop                      2.39%, 16.8 mV  2.39%, 16.8 mV
Power, sustained workload, TT       97.72 mW        97.61 mW
Placed cells                        60,306          60,306
Cell area                           10,434.5 um2    10,434.5 um2
Wire length                         441,886 um      442,160 um
Synthesized cells (files.synth)     51,691          51,870
Lines / branches covered            99.19 / 98.82%  99.19 / 98.82%
Mutants, all / control              96.7 / 100%     96.7 / 100%
==================================  ==============  ===============

The worst setup and hold paths of the block are release 1.3's (an adder
path in the blend at SS, and the input ``cand_pred[140]`` to its port
register at FF). Hold gained 0.2 ps because the port budgets count from the
mean clock arrival of the registers, which moved with the three flops. The
power fell by 0.11 mW: the bench's sustained run now ends with a ``STATUS``
read and runs 1,162 cycles in place of 1,156, and the workload's activity
changes with it. The patched RTL synthesizes to 179 cells more than release
1.3's, although only four registers differ; equivalence compares the ECO
netlist with that synthesis, and the layout's cells are release 1.3's.

Not checked or not met: the mutant draw holds no mutant in the status logic,
so the mutant figure says nothing about bit 4. Twelve wrong RTL variants of
the bit, run by hand on scratch copies, each failed the bench (the stalls
run on eleven of them). The spare check
reports the farthest logic cell from a complete group after use as 31.4 um,
with 1,908 cells beyond 15 um, since groups 20 and 28 are no longer
complete.
