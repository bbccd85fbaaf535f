=========================================================
Run eco-1: functional ECO of release 1.2 on release 1.1
=========================================================

``make eco-gds`` at commit 2229163 (ECO scripts of d9a1c0e, patches of
940c9fa and ff7e328), from an empty build folder on 8 threads. It rebuilt
release 1.1's layout from the frozen sources, then took that final database
through the three ECO stages. The layout stages took about five minutes in
all; the sign-off of the result is run signoff-5.

Start
=====

``make eco-start`` compared the sha256 of the rebuilt final DEF with that of
the release 1.1 build (run release-1.1), and they are equal::

  54cce49d6c8199493889b44b5bf0c0a4ff9d7307927df20a151f2d49734cf82c  build/pnr/6_final.def

Patch (stage 7_patch)
=====================

The patched copy (``make eco-src``, the patches in ``eco/``) was synthesized
with the frozen synthesis script: 15,064 registers, three more than release
1.1. ``scripts/eco_cones.py`` compared the two netlists register by
register. The registers that differ are the three new ones,
``u_regs.status[3]``, ``u_regs.status_clear[3]`` and
``u_regs.status_clear_seen[3]``, and one changed one,
``u_regs.s_axi_rdata[3]``. Its cone matching took every net of the new
cones that the database already carries, and built 18 gates (1.78 um2) and
the three ``SDFHx1`` flops from new cells. One gate of the database,
``_059442_`` (``AO32x1``), drove only the old next state of
``s_axi_rdata[3]`` and was removed. The script also found 3,897 registers
whose cones differ in structure between the two netlists but agreed in 1,024
random patterns; it left them unchanged, and sign-off's equivalence check
proved the ECO netlist equal to the patched RTL (run signoff-5).

Each new cell went on the nearest free run of fill cells to the centre of
the cells that drive and load it, 0.03 to 1.91 um from that point, with
every cell of the start locked. 104 fill cells made way. The new flops and
their leaves (distance from the flop to the leaf driver):

=================================  ========================  =======  ================================================
Flop                               Leaf net                  Dist.    Chain link
=================================  ========================  =======  ================================================
``u_regs.status[3]``               clknet_leaf_381_core_clk  8.4 um   6: ``status[2]``, new, ``status_clear_seen[1]``
``u_regs.status_clear_seen[3]``    clknet_leaf_380_core_clk  11.5 um  6: ``status_clear_seen[2]``, new, ``status[1]``
``u_regs.status_clear[3]``         clknet_leaf_3__015608_    4.4 um   9: ``status_clear[2]``, new, ``status_clear[1]``
=================================  ========================  =======  ================================================

Chain 6 grew from 623 to 625 flops and chain 9 from 126 to 127. The stage
timed the 14 endpoints that the change reaches at SS (setup) and FF (hold),
on estimated wires: the least setup slack was +441.7 ps (``s_axi_rdata[3]``
D) and the least hold slack +15.5 ps (``s_axi_rdata[3]`` SI), so no hold
cell was added.

Route (stage 7_route)
=====================

The 73 nets whose pins changed lost their wires. Incremental global routing
and detailed routing on the locked placement ended with 0 markers after
four iterations (5 s). The figures at the same 14 endpoints after global
routing moved by at most 16 ps from those after placement.

Final (stage 8_final)
=====================

Fill closed the gaps, the antenna check found 0 net and 0 pin violations,
and extraction wrote the SPEF. The final DEF::

  6d4f2d6422f68d45de0b79417ca616da85992b9823d88ff7b22b5b82f37ae71e  build/eco/pnr/8_final.def

Figures
=======

Sign-off's frozen check (run signoff-5) compared this DEF with the start. Fill cells are not counted.

==================================  ==============  ================
Figure                              Before          After
                                    (route-14)      (eco-1)
==================================  ==============  ================
Cells added, removed                --              21, 1
Cells resized, moved                --              0, 0
Nets rerouted                       --              79
Setup slack, SS, func / shift       +30.3 / +713.0  +30.3 / +713.0 ps
Hold slack, FF, func / shift        +11.2 / +11.2   +11.2 / +11.2 ps
Power, sustained workload, TT       97.66 mW        97.67 mW
Cell area                           10,423.5 um2    10,426.2 um2
Placed cells                        60,102          60,122
Wire length                         437,794 um      438,052 um
Static IR drop                      2.39%           2.39%
==================================  ==============  ================

Sign-off counts 79 nets rerouted. A comparison of the two DEFs' NETS
sections by net name gives the same 79: the 73 nets whose wires the patch
stage took away (52 of the start whose pins changed, the three clock leaves
among them, and the 21 new nets), five more nets of the start that the
detailed router rewired beside them (``_016714_``, ``_016718_``,
``_017648_``, ``_017775_``, ``net4446``), and the removed gate's output net
``_017513_``. Setup and hold are sign-off's, both before (signoff-4)
and after (signoff-5), and the worst paths of both modes lie elsewhere in
the block, so the ECO left them as they were.

The endpoints that the change reaches, from sign-off's timing of
signoff-5 (slack in ps, setup at SS and hold at FF, functional mode; shift
mode gives the same hold figures):

======================================  ========  ======  ================================
Endpoint                                Setup     Hold    Startpoint of the hold path
======================================  ========  ======  ================================
``u_regs.s_axi_rdata[3]`` D             +453.6    +34.7   ``s_axi_arvalid``
``u_regs.status[3]`` D                  +482.9    +43.3   ``u_regs.status_clear[3]``
``u_regs.status_clear[3]`` D            +550.4    +35.5   ``u_regs.write_data[3]``
``u_regs.status_clear_seen[3]`` D       +557.1    +32.7   ``u_regs.status_clear[3]``
``u_regs.status[3]`` SI                 +798.4    +22.2   ``u_regs.status[2]``
``u_regs.status_clear_seen[1]`` SI      +795.8    +18.8   ``u_regs.status[3]``
``u_regs.status_clear_seen[3]`` SI      +807.1    +20.5   ``u_regs.status_clear_seen[2]``
``u_regs.status[1]`` SI                 +805.6    +22.3   ``u_regs.status_clear_seen[3]``
``u_regs.status_clear[3]`` SI           +1,759.1  +16.9   ``u_regs.status_clear[2]``
``u_regs.status_clear[1]`` SI           +1,751.7  +19.9   ``u_regs.status_clear[3]``
``u_regs.write_address_held`` SI        +1,763.9  +15.0   ``u_regs.s_axi_rdata[3]``
======================================  ========  ======  ================================

The worst of them lie 423 ps (setup) and 3.8 ps (hold) above the block's
worst paths, which are release 1.1's, in the transform (runs/release-1.2.rst).

.. figure:: ../doc/figures/kingcup_obmc_eco.png
   :width: 420px

   East edge of the eco-1 layout (``make picture-eco`` on the DEF above),
   with the 21 new cells in green.

Own checks on the ECO layout (``make signoff``, run signoff-5): floorplan 33
passed and 0 failed; scan shift through all 25 chains of the ECO's chain
list, the new flops included; reset X on the patched RTL and the ECO netlist
with ``STATUS`` read after each reset; SLVT share 10.1%; core_clk skew 44.3
ps and the cfg tree of 127 registers; the abstract's outline and pins equal
to release 1.0's; the Liberty views against release 1.1's at SS, TT and FF.
