======================================================================
Runs route-15 to route-18 and cts-4 to cts-10: the release 1.3 layout
======================================================================

Release 1.3 is laid out anew from the netlist of run synth-3 on the outline,
macro places and pins of release 1.1. Each run built the layout from the
stage that changed, on 8 threads with ``make final`` or on 6 threads with
the same stage scripts in a scratch folder: a whole layout takes about 5
minutes. Slacks are the flow's own, after the clock tree on the placement's
estimates and after routing on the ECO stage's extraction, setup at SS and
hold at FF in the functional mode. Area is the design area that the stage
reports, macros and tap cells included. The cts runs start from the
placement of cts-4, which route-16 to route-18 share.

1 Summary
=========

==========  =======  ======  =====  ======  =====  =====  ==========================================
Run         Stage    Setup   Hold   Area    Tree   Hold   Change
                                            bufs   bufs
==========  =======  ======  =====  ======  =====  =====  ==========================================
route-15    GDS      +25.7   +12.1  12,756  941    3,705  release 1.1's scripts on synth-3
cts-4       tree     +23.5   +11.8  12,824  898    3,678  53 spare groups from placement on
cts-5       tree     --      --     --      --     --     gates drive their flops, their nets left
                                                          out of the builder's: dropped
cts-6       tree     +21.5   +11.2  12,721  647    3,319  gates of up to 40 flops as leaf gates
cts-7       tree     +21.7   +12.0  12,689  467    3,014  every gate as a leaf gate, up to 64 flops
route-16    GDS      +22.8   +12.1  12,708  467    3,014  cts-7 routed; clock pins up to 102.5 ps
                                                          at TT
cts-8       tree     --      --     --      --     --     gates on a net and tree of their own:
                                                          dropped
route-17    GDS      +14.1   +12.0  12,847  898    3,678  cts-4 routed
cts-9       tree     +21.4   +11.0  12,849  863    --     leaf gates under the tool's sign-off aim
cts-10      GDS      +20.0   +12.1  12,755  602    3,141  as cts-9, with a leaf slew aim of 70 ps
route-18    GDS      +23.9   +12.1  12,773  700    3,327  gates of up to 39 flops as leaf gates,
                                                          larger ones with their buffer
==========  =======  ======  =====  ======  =====  =====  ==========================================

Tree buffers count every buffer of the ``core_clk`` tree below the port but
the macros' clock buffers. Hold buffers are those of the clock tree stage's
repair. Every routed run ended with no router violation, and its ECO stage
added 67 to 102 hold buffers. Route-18 is the layout of release 1.3.

2 Stages against release 1.1
============================

The floorplan, the power grid, global routing, detailed routing, the ECO
stage and the final stage are release 1.1's. Placement creates the spare
groups (Kingcup-OBMC specification, section 9) after global placement and
scan stitching, so that the legalizer moves logic out of their way and the
netlist of global placement holds them. Its design area grows by 93 um2, the
spares' own, against route-15 (12,302 against 12,209 um2). The clock tree
stage makes the clock gates of up to 39 flops drive their flops as leaf gates
(specification, section 5.5), for the reasons of sections 3 and 4.

3 Tree cascade
==============

The worst setup path of releases 1.1 and 1.2 launches through
``clkbuf_leaf_1`` and then ``clkbuf_5_2__f``, a buffer of the register tree
one level above its leaves, and is captured through ``clkbuf_4_0__f``, a
buffer of fanout 1. Cts-4 makes the same shape (clock paths of its worst
setup path at SS, arrivals in ps)::

  launch   clkbuf_leaf_0    fanout 4    126.7
           clkbuf_3_5__f    fanout 1    157.0
           clkbuf_leaf_40   fanout 8    186.7
           clkbuf_5_1__f    fanout 14   227.5
           clkbuf_leaf_240  fanout 28   274.6  -> level1[2][1]/CLK 275.3
  capture  clkbuf_leaf_0    fanout 4    110.5
           clkbuf_3_6__f    fanout 5    140.3
           clkbuf_leaf_46   fanout 24   180.2
           clkbuf_leaf_201  fanout 26   225.2  -> out_coef[12]/CLK 225.4

The launch flop takes its edge 50 ps after the capture flop. The builder
builds the register tree first and then clusters its top buffers together
with the other sinks of ``core_clk``, which are the clock gates, each with a
tree buffer behind it. A gate with that buffer needs its edge one level
before a register leaf does. In a cluster that holds gates (``clkbuf_leaf_0``
to ``clkbuf_leaf_60`` in cts-4, named as the leaves of that second pass),
the register subtrees beside them therefore hang one buffer deeper than
their neighbours, and the builder pads the subtrees around them with
buffers of fanout 1 (``clkbuf_3_5__f``). The two sides of a path then run
through different buffers, wires and derates from the second level of the
tree on. Routed, the tree of cts-4 leaves route-17 with +14.1 ps, its worst
path launched through ``clkbuf_leaf_18`` and ``clkbuf_leaf_75``, 33 ps after
its capture.

A clock gate that drives its flops itself needs its edge when a register
leaf does, and the tool's leaf gate setting has the builder balance it
beside the register leaves. Cts-6 did that for gates of up to 40 flops and
left the 50 gates of 49 to 64 flops with their buffers. Its worst path still
launched through a cluster of six of those gates (``clkbuf_leaf_2`` over
``clkbuf_5_18__f``), 41 ps after its capture. Cts-7 took every gate but the
configuration clock's, and its worst paths shared their clock path down to
a level-6 buffer. Route-18 keeps the leaf gates of cts-6 (up to 39 flops,
section 4). Of its six clusters that still drive buffers of the register
tree, five hold buffered gates of 49 to 64 flops. Among the 200 worst setup
paths, the launch and capture clock paths differ in depth on 12 in route-18
(6 launched deeper) against 34 in route-17 (15 launched deeper), and the
worst path of route-18 runs through the same number of buffers on both
sides.

4 Clock gate buffers
====================

The power row of release 1.1 (signoff/pending) names the BUFx16f behind each
of the 330 clock gates, 1.04 mW, as a cause that no run had tried. Cts-5 took
the buffers out by leaving the gated nets out of the nets that the builder
works on. The builder then did not balance the gated branches: the skew of
``core_clk`` at SS, early against late as the stage reports it, rose from 94
to 188 ps, and the latest flop took its edge at 399 ps, over the 350 ps
insertion target. It was dropped at the clock tree stage. Cts-6 and cts-7
give the gates to the builder as leaf gates instead, sized by their flops
(cts-7: ``ICGx2`` up to 8, ``ICGx4`` up to 20 and ``ICGx5`` up to 64).
Cts-7 left 467 tree buffers of 898 and 586 fewer hold buffers, and route-16
met setup and hold by sign-off's own timing (+31.1 and +10.5 ps) at 97.73 mW.
Its clock pins, timed at TT on its extraction, reach 102.5 ps, and 3,110 of
them lie over the 60 ps that sign-off's clocks check allows on ASAP7. The
clock gates are listed below with the span of their flops (half the
perimeter of the box around them) and the worst slew at their flops, timed
the same way.

==========  =====  =====  ==================  =============
Gate        Flops  Gates  Span of flops (um)  Slew at TT
==========  =====  =====  ==================  =============
``ICGx4``   14     256    32 to 60            30.6 to 65.0
``ICGx5``   32-39  23     14 to 78            38.1 to 59.5
``ICGx5``   49-64  50     12 to 90            61.4 to 102.3
==========  =====  =====  ==================  =============

A gate's flops are spread over 30 to 60 um, where a register leaf's are
clustered, and no gate of the kit drives 64 flops over that span within 60
ps: ``ICGx8DC`` needs 64 ps for 65 fF by its TT tables, and its clock pin
takes 6.2 fF against 2.3. Three further attempts followed. Cts-8 hung the
gates on a net of their own, from a buffer off the trunk, and let the
builder build that net's tree: it did not balance the two, and setup at SS
was -207.6 ps before repair. Cts-9 and cts-10 kept every gate as a leaf gate
under the tool's sign-off aim, which buffers leaf gates whose edges are too
slow: at its own leaf aim of 32.6 ps it buffered all 329 (cts-9), and with
an aim of 70 ps it buffered 174, and the routed cts-10 came out at +20.0 ps.
Route-18 keeps leaf gates where the kit can drive them, the gates of up to 20
flops as ``ICGx5`` and those of 21 to 39 as ``ICGx6p67DC``, and leaves the 50
gates of 49 to 64 flops with their buffers. Its clock pins reach 54.1 ps at
TT, with none over 60 ps.

The sign-off power of route-18 against release 1.2 is given in run
signoff-7 by kind of cell.

5 Not run
=========

Cts-5, cts-6, cts-8 and cts-9 were not routed. No run split the gates of 49
to 64 flops into copies: a copy adds a clock pin of 2.3 fF that switches on
every edge, about 1.2 uW at TT, and the hundred or so copies would take most
of the power margin of release 1.3.
