==========================================
Run views-3: release 2.0's views read back
==========================================

``make views-check`` read the hand-off views of release 2.0 (run route-20,
the final DEF of run release-2.0) in a wrapper with a register at each port
of the block, synthesized with the block as a black box from its SS view,
placed round its abstract with a tree from the tree builder and timed at SS
and FF, each corner in a session of its own, at commit 4d014a2. Each
corner's port figures were compared with the routed block's own under the
same slews and loads, as in run views-2.

It compared 5,616 figures at each corner. The largest differences, view
less block, in ps:

======================  ============================  ============================
Figure                  SS                            FF
======================  ============================  ============================
setup                   -0.27, cand_rate[8] fall      -0.34, cand_rate[8] fall
hold                    -0.09, cand_index[3] fall     +0.05, cand_rate[8] fall
clock to output, late   +0.24, scan_out[5] fall       +0.19, cand_ready fall
clock to output, early  -0.48, scan_out[17] rise      -0.34, scan_out[10] fall
======================  ============================  ============================

The wrapper, placed and timed but not routed and with no hold repair of its
own, read its worst hold slack as -1.33 ps at SS and -2.38 ps at FF (views-2:
-1.48 and +6.92 ps). That miss is on the wrapper's unrouted input registers,
not in the block, and its setup met by +291.2 ps at SS. The check was not
part of the release run, and no flat timing of a chip with the block's
netlist was run.
