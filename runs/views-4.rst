================================================
Run views-4: the derivative's views read back
================================================

``make CONFIG=deep views-check`` read the hand-off views of the derivative
in the wrapper of runs views-2 and views-3, from the same wrapper text,
constraints and scripts: the Makefile writes a copy of
``tests/cases/kingcup_obmc_wrapper.sv`` that instantiates the cell named in
``config/deep.mk``, ``kingcup_obmc_deep``. The wrapper puts a register at
each port of the block, was synthesized with the block as a black box from
its SS view, placed round its abstract with a tree from the tree builder
and timed at SS and FF, each corner in a session of its own. Each corner's
port figures were compared with the routed block's own under the same
slews and loads. The run built the derivative from the working tree on
2c3b7a0 (the RTL of bd8bcdb, the layout scripts of release 3.0): its
synthesized netlist (a302f45b...) and final DEF (f599c31e...) have the
sums of release 3.0's, so the views are those of route-28.

It compared 5,616 figures at each corner. The largest differences, view
less block, in ps, beside release 2.0's of run views-3:

======================  ==========================  ============================  ===========================
Figure                  Derivative, SS              Derivative, FF                Release 2.0 (views-3), SS/FF
======================  ==========================  ============================  ===========================
setup                   -0.17, cand_rate[13] fall   -0.25, cand_rate[13] fall     -0.27 / -0.34
hold                    -0.08, cand_pred[126] fall  -0.04, nbr_data[155] fall     -0.09 / +0.05
clock to output, late   +0.27, cand_ready fall      +0.22, cand_ready rise        +0.24 / +0.19
clock to output, early  -0.64, scan_out[9] rise     -0.33, s_axi_rdata[29] fall   -0.48 / -0.34
======================  ==========================  ============================  ===========================

Every figure agrees within 0.48 ps, release 2.0's largest difference,
except one: the early clock to output of ``scan_out[9]`` rising at SS,
382.58 ps in the view against 383.22 ps in the block, 0.64 ps apart, 0.16
ps more than views-3's largest. Its load is the wrapper register's input,
1.29 fF, which lies between the view's table points of 0.61 and 2.88 fF;
the view interpolates linearly there, and the block's own figure is timed
at the load itself. Release 2.0's largest difference was the same kind of
figure on another scan output.

The wrapper, placed and timed but not routed and with no hold repair of its
own, read its worst hold slack as -11.69 ps at SS and -0.21 ps at FF. The
worst end is the wrapper's register on ``res_data[55]``: the wrapper's tree
reaches the block's clock pin at 54.3 ps and that register at 319.5 ps, so
the block's clock to output (281.7 ps) arrives 11.7 ps short of the
register's hold. That miss is in the wrapper's own tree, not in the block
or its views, and its setup met by +323.1 ps at SS. No flat timing of a
chip with the derivative's netlist was run.
