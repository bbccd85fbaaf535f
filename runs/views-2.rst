==========================================
Run views-2: hand-off views of release 1.1
==========================================

``make handoff``, ``make views-pins``, ``make views-pins-bad``, ``make views``
and ``make views-check`` ran on the routed block of run route-14, the layout
of release 1.1, with the hand-off scripts of release 1.0. The figures of
release 1.0 are those of run views-1 (route-6).

1 Abstract
==========

The abstract is byte for byte the one of release 1.0. ``make views-pins``
compares its CLASS, SIZE and every PIN statement with release 1.0's
committed abstract (``git show 1dab5c3:views/kingcup_obmc.lef``): 1,410 pins
with 1,440 shapes, outline 178.902 x 143.1 um, no difference. On a copy with
one pin shape moved by a track (``views-pins-bad``) it reports that pin and
fails. A chip built on release 1.0 therefore takes release 1.1 without a
change to its floorplan, its pin access or its power grid.

2 Clock insertion
=================

The clock tree path of the views' ``core_clk`` pin, rising edge at 0 ps
slew, in ps (``make handoff``):

======  =============  =============
Corner  Release 1.0    Release 1.1
======  =============  =============
SS      189.8 - 232.2  169.9 - 250.4
TT      146.1 - 178.0  132.2 - 191.8
FF      122.1 - 148.0  111.8 - 160.2
======  =============  =============

The range is wider at both ends: the minimum is the macros, whose clock
buffers now take their edge a level above the flops' leaves, and the maximum
comes from the 330 gated branches. The registers' own arrivals are in
Kingcup-OBMC integration, section 2.2.

3 Port figures
==============

The worst port of each interface and figure as the wrapper read it from the
view, in ps; setup and hold are the window around a ``core_clk`` edge at the
block's pin, clock to output counts from that edge. Each view agreed with
the routed block within the difference given in section 4.

=========  ======================  ===================  =====  ======  ===================  =====  ======
Interface  Figure                  SS, 1.0 port         1.0    1.1     FF, 1.0 port         1.0    1.1
=========  ======================  ===================  =====  ======  ===================  =====  ======
cand_*     setup                   cand_valid           236.1  209.5   cand_valid           113.6  99.0
cand_*     hold                    cand_pred[91]        149.7  174.9   cand_pred[70]        101.7  111.8
cand_*     clock to output, late   cand_ready           457.1  431.4   cand_ready           260.2  256.6
cand_*     clock to output, early  cand_ready           380.9  369.3   cand_ready           222.7  218.7
nbr_*      setup                   nbr_motion           38.0   40.3    nbr_motion           -4.4   -5.7
nbr_*      hold                    nbr_data[234]        148.6  158.9   nbr_data[213]        100.9  110.8
nbr_*      clock to output, late   nbr_ready            353.7  369.9   nbr_ready            209.7  220.0
nbr_*      clock to output, early  nbr_ready            299.9  311.5   nbr_ready            180.4  188.0
res_*      setup                   res_ready            201.0  175.0   res_ready            93.4   77.1
res_*      hold                    res_ready            142.3  160.3   res_ready            99.5   109.3
res_*      clock to output, late   res_valid            398.5  384.1   res_valid            230.5  223.1
res_*      clock to output, early  res_data[57]         283.5  294.8   res_data[36]         172.4  175.9
s_axi_*    setup                   s_axi_wvalid         220.3  174.3   s_axi_wvalid         101.0  80.2
s_axi_*    hold                    s_axi_araddr[1]      157.1  166.8   s_axi_araddr[3]      107.0  113.3
s_axi_*    clock to output, late   s_axi_rdata[23]      384.2  393.9   s_axi_rdata[23]      222.1  230.9
s_axi_*    clock to output, early  s_axi_rresp[0]       289.7  300.5   s_axi_rresp[0]       173.0  180.3
=========  ======================  ===================  =====  ======  ===================  =====  ======

The worst port of release 1.1 is the same as release 1.0's for most rows;
where it is another, the figure is that of the new worst port (at SS:
cand_pred[51], nbr_data[237], res_data[40], s_axi_awvalid, s_axi_awaddr[1],
s_axi_wready, s_axi_bresp[0]; at FF: cand_pred[95], nbr_data[229],
res_data[40], s_axi_awvalid, s_axi_wdata[21], s_axi_wready, s_axi_bresp[0]).

Hold at the inputs asks 7 to 25 ps more than in release 1.0. The registers'
mean insertion rose by 7 ps at FF and 12 ps at SS, and fewer hold cells
stand behind the input ports (1,659 against 2,699). The block meets the
specification's port budgets, which count from the mean clock arrival, with
its own margin (runs/release-1.1.rst); a chip that balances its port
registers to the mean arrival, as Kingcup-OBMC integration, section 2.2,
asks, sees the same budgets as with release 1.0.

4 Views against the block
=========================

``make views-check`` compared 5,616 figures at each corner. The largest
differences, view less block, in ps:

======================  ============================  ============================
Figure                  SS                            FF
======================  ============================  ============================
setup                   -0.39, cand_rate[2] rise      -0.45, cand_rate[2] fall
hold                    +0.05, cand_rate[5] fall      +0.09, cand_rate[2] fall
clock to output, late   +0.22, scan_out[9] fall       +0.35, scan_out[9] rise
clock to output, early  -0.34, res_data[10] fall      -0.36, scan_out[9] fall
======================  ============================  ============================

The wrapper of the check, placed and timed but not routed, read its own
worst hold slack as -1.48 ps at SS and +6.92 ps at FF (release 1.0: -3.1 ps
at SS); that miss is the wrapper's, on its unrouted input registers, not the
block's.
