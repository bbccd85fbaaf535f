=================================
Run release-1.3: release sign-off
=================================

Release 1.3 is commit 7018c35. From a clean checkout of it, with an empty
build folder, ``make signoff SIGNOFF_FLAGS=--release`` synthesized the RTL,
laid out the block with its spare groups to GDS (run route-18's scripts),
passed the project's own checks (floorplan 33 of 33, scan shift, reset X on
RTL and netlist, SLVT share 10.2%, clock skew and insertion, the spare check,
the abstract's outline and pins against release 1.0's and the Liberty views
against release 1.2's), wrote the hand-off views and the spare list, and ran
the sign-off command with the release bars on 14 threads. The make run took
70 minutes, 58 of them in the sign-off command. Its last lines were::

  PASS  clocks       16 of 16 items passed, 3472 s
  PASS  sdc          20 of 20 items passed, 3475 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        14 of 14 items passed, 0 s
  PASS  faults       7 of 7 items passed, 117 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS kingcup_obmc: 31 passed; not applicable: frozen, antenna, levels

The final DEF has the sum of run route-18, so the figures below equal those
of signoff-7, and the record check compared the 17 recorded figures with
runs/signoff.csv and passed::

  1882044d405983e8553e8921d3c061f4833d99090de849f5881c60d420b5396b  build/pnr/6_final.def

``signoff lock`` passed, and the locked files are those that the first
commit of release 1.3 copied in. The CI script (``.ci/run``) ran on a clean
checkout of 7846f64, whose sources, scripts and views are those of the
release commit, with an empty home folder and passed its 17 steps in 14
minutes, beside signoff-7.

1 Figures against the targets of release 1.3
============================================

The figures of this run are listed below against release 1.2's and the
targets of release 1.3.

==================================  ===============  ===============  ==========================
Figure                              Release 1.3      Release 1.2      Target of 1.3
==================================  ===============  ===============  ==========================
Setup slack, SS, functional         +31.5 ps         +30.3 ps         at least +25; met
Setup slack, SS, shift              +728.5 ps        +713.0 ps        at least +25; met
Hold slack, FF, functional / shift  +10.4 / +10.4    +11.2 / +11.2    at least +10; met
Power, sustained workload, TT       97.72 mW         97.67 mW         at most 97.9; met
Cell area                           10,434.5 um2     10,426.2 um2     at most 10,600; met
Placed cells                        60,306           60,122           at most 62,000; met
Spare cells: area, placed cells     93.5 um2, 901    --               0.5% to 2% of the area;
                                    (0.90%, 1.49%)                    met
Farthest logic cell from a group    14.78 um         --               at most 15 um; met
Abstract outline and pins           equal to 1.0     equal to 1.0     unchanged; met
Clock skew, own report, SS          33.4 ps          44.3 ps          80 ps; met
Clock skew, sign-off's figure       32.7 ps          42.9 ps          --
Insertion, core_clk / cfg_clk       247.8 / 229.9    259.9 / 243.3    350 / 420 ps; met
SLVT share                          10.2%            10.1%            at most 25%; met
Static IR drop                      2.39%            2.39%            at most 3%; met
Longest scan chain                  623              625              at most 650; met
Lines, branches covered             99.19%, 98.82%   99.19%, 98.82%   at least 1.2's; met
Mutants caught, all / control       96.7%, 100%      96.7%, 100%      at least 1.2's; met
Synthesized cells                   51,691           51,691           --
Die area                            25,600.9 um2     25,600.9 um2     25,600 to 25,601
==================================  ===============  ===============  ==========================

The release 1.1 power target (96.7 mW) stays missed and listed in
signoff/pending as the project's own row, with release 1.3's figure.

2 Worst paths, functional mode
==============================

The worst setup path at SS and the worst hold path at FF of the functional
mode, from the sign-off timing reports of this run
(``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``), are below;
times in ns. The setup path's launch and capture clocks share the tree down
to ``clkbuf_3_7__f`` and then run through one register buffer and one leaf
each, so its slack is that of its adders. The hold path is an input port
captured behind ``clkbuf_leaf_5``, one of the six clusters that still hang a
register subtree a level deep (runs/route-15-18.rst, section 3): its flop
takes its edge 25 ps after the port register that the input delay counts
from, and the hold buffer in front of it leaves 10.4 ps.

Worst setup path, SS::

  Startpoint: u_blend.u_input.e2_pred[230]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
  Endpoint: u_blend.g_lane[23].u_lane.above_mix[9]$_DFF_P_
            (rising edge-triggered flip-flop clocked by core_clk)
  Path Group: core_clk
  Path Type: max

  Fanout       Cap      Slew     Delay      Time   Description
  -------------------------------------------------------------------------------------
                                0.0000    0.0000   clock core_clk (rise edge)
                                0.0000    0.0000   clock source latency
       1    7.6646    0.0310    0.0134    0.0134 ^ core_clk (in)
       1   17.3734    0.0179    0.0232    0.0366 ^ clkbuf_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
       6   32.6677    0.0341    0.0464    0.0830 ^ clkbuf_1_0__f_core_clk/Y (BUFx16f_ASAP7_75t_SL)
       5   27.5882    0.0328    0.0429    0.1259 ^ clkbuf_2_1_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
      11   29.4798    0.0339    0.0412    0.1672 ^ clkbuf_3_7__f_core_clk/Y (BUFx16f_ASAP7_75t_L)
       5    8.0876    0.0224    0.0361    0.2032 ^ clkbuf_6_30__f_core_clk/Y (BUFx6f_ASAP7_75t_L)
      24   14.2208    0.0342    0.0338    0.2370 ^ clkbuf_leaf_250_core_clk/Y (BUFx6f_ASAP7_75t_L)
                      0.0343    0.0014    0.2385 ^ u_blend.u_input.e2_pred[230]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
       3    3.7108    0.0424    0.0839    0.3224 v u_blend.u_input.e2_pred[230]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
       2    1.5810    0.0282    0.0196    0.3419 ^ _090791_/Y (INVx1_ASAP7_75t_SL)
       2    2.5323    0.0268    0.0157    0.3576 v _090792_/Y (NAND2x1_ASAP7_75t_SL)
       1    1.5229    0.0588    0.0301    0.3877 ^ _090793_/CON (FAx1_ASAP7_75t_SL)
       4    2.5865    0.0797    0.0812    0.4690 v _090794_/SN (FAx1_ASAP7_75t_SL)
       5    2.8873    0.0505    0.0338    0.5028 ^ _090796_/Y (INVx1_ASAP7_75t_SL)
       1    2.0170    0.0227    0.0353    0.5381 ^ _090854_/Y (OA22x2_ASAP7_75t_L)
       1    2.1148    0.0797    0.0810    0.6191 v _090855_/SN (FAx1_ASAP7_75t_L)
       1    1.4807    0.0740    0.0534    0.6724 ^ _090856_/CON (FAx1_ASAP7_75t_L)
       1    1.9097    0.0613    0.0424    0.7149 v _090862_/CON (FAx1_ASAP7_75t_L)
       1    0.6617    0.0542    0.0254    0.7403 ^ _090862_/SN (FAx1_ASAP7_75t_L)
       1    1.8045    0.0288    0.0221    0.7624 v _090863_/Y (INVx1_ASAP7_75t_L)
       1    1.5266    0.0644    0.0375    0.7999 ^ _090870_/CON (FAx1_ASAP7_75t_L)
       1    1.4868    0.0503    0.0368    0.8367 v _090882_/CON (FAx1_ASAP7_75t_L)
       1    1.8037    0.0749    0.0465    0.8833 ^ _090895_/CON (FAx1_ASAP7_75t_L)
       1    1.5322    0.0538    0.0342    0.9174 v _090904_/CON (FAx1_ASAP7_75t_L)
       2    1.5832    0.0696    0.0451    0.9625 ^ _090922_/CON (FAx1_ASAP7_75t_L)
       1    1.5790    0.0192    0.0317    0.9942 ^ _090923_/Y (MAJx2_ASAP7_75t_SL)
       1    1.4884    0.0538    0.0260    1.0202 v _090924_/CON (FAx1_ASAP7_75t_L)
       1    1.4955    0.0710    0.0441    1.0642 ^ _090932_/CON (FAx1_ASAP7_75t_L)
       1    0.5146    0.0251    0.0311    1.0953 ^ _090933_/Y (XOR2x1_ASAP7_75t_L)
                      0.0251    0.0000    1.0954 ^ u_blend.g_lane[23].u_lane.above_mix[9]$_DFF_P_/D (SDFHx2_ASAP7_75t_L)
                                          1.0954   data arrival time

                                0.9410    0.9410   clock core_clk (rise edge)
                                0.0000    0.9410   clock source latency
       1    7.0712    0.0292    0.0112    0.9522 ^ core_clk (in)
       1   16.7801    0.0176    0.0207    0.9729 ^ clkbuf_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
       6   29.4916    0.0314    0.0404    1.0133 ^ clkbuf_1_0__f_core_clk/Y (BUFx16f_ASAP7_75t_SL)
       5   24.8485    0.0302    0.0369    1.0501 ^ clkbuf_2_1_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
      11   26.2421    0.0308    0.0352    1.0854 ^ clkbuf_3_7__f_core_clk/Y (BUFx16f_ASAP7_75t_L)
       9   13.4423    0.0327    0.0342    1.1196 ^ clkbuf_6_28__f_core_clk/Y (BUFx6f_ASAP7_75t_L)
      23   10.4407    0.0250    0.0363    1.1559 ^ clkbuf_leaf_243_core_clk/Y (BUFx8_ASAP7_75t_L)
                      0.0250    0.0005    1.1564 ^ u_blend.g_lane[23].u_lane.above_mix[9]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
                               -0.0280    1.1284   clock uncertainty
                                0.0228    1.1512   clock reconvergence pessimism
                               -0.0244    1.1268   library setup time
                                          1.1268   data required time
  -------------------------------------------------------------------------------------
                                          1.1268   data required time
                                         -1.0954   data arrival time
  -------------------------------------------------------------------------------------
                                          0.0315   slack (MET)

Worst hold path, FF::

  Startpoint: cand_pred[140] (input port clocked by core_clk)
  Endpoint: u_blend.u_input.e0_pred[140]$_DFF_P_
            (rising edge-triggered flip-flop clocked by core_clk)
  Path Group: core_clk
  Path Type: min

  Fanout       Cap      Slew     Delay      Time   Description
  -------------------------------------------------------------------------------------
                                0.0000    0.0000   clock core_clk (rise edge)
                                0.0000    0.0000   clock source latency
       1    7.5618    0.0151    0.0061    0.0061 ^ core_clk (in)
       1   17.2706    0.0082    0.0120    0.0181 ^ clkbuf_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
       6   32.1221    0.0198    0.0299    0.0480 ^ clkbuf_1_0__f_core_clk/Y (BUFx16f_ASAP7_75t_SL)
       5   27.3575    0.0173    0.0234    0.0714 ^ clkbuf_2_1_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
       6   18.2042    0.0151    0.0243    0.0958 ^ clkbuf_3_3__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
       7   13.9636    0.0169    0.0195    0.1153 ^ clkbuf_6_15__f_core_clk/Y (BUFx6f_ASAP7_75t_L)
      26   14.3680    0.0169    0.0178    0.1332 ^ clkbuf_leaf_173_core_clk/Y (BUFx6f_ASAP7_75t_L)
                      0.0171    0.0009    0.1341 ^ u_blend.u_input.e1_pred[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                0.0000    0.1341 v input external delay
       1    4.6135    0.0105    0.0034    0.1375 v cand_pred[140] (in)
       1    0.4868    0.0063    0.0115    0.1490 v hold5223/Y (HB1xp67_ASAP7_75t_L)
       1   14.4769    0.0403    0.0182    0.1671 v input2917/Y (BUFx2_ASAP7_75t_L)
                      0.0579    0.0139    0.1810 v u_blend.u_input.e0_pred[140]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                          0.1810   data arrival time

                                0.0000    0.0000   clock core_clk (rise edge)
                                0.0000    0.0000   clock source latency
       1    8.1556    0.0161    0.0073    0.0073 ^ core_clk (in)
       1   17.8645    0.0082    0.0134    0.0207 ^ clkbuf_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
       6   35.1750    0.0212    0.0342    0.0549 ^ clkbuf_1_0__f_core_clk/Y (BUFx16f_ASAP7_75t_SL)
       4   23.5588    0.0160    0.0277    0.0826 ^ clkbuf_2_4__f_core_clk/Y (BUFx16f_ASAP7_75t_L)
       9   40.6642    0.0274    0.0191    0.1017 ^ clkbuf_leaf_5_core_clk/Y (BUFx12f_ASAP7_75t_L)
       6   12.3109    0.0117    0.0317    0.1334 ^ clkbuf_6_34__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
      32   21.1129    0.0212    0.0244    0.1578 ^ clkbuf_leaf_278_core_clk/Y (BUFx8_ASAP7_75t_L)
                      0.0217    0.0017    0.1595 ^ u_blend.u_input.e0_pred[140]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                0.0080    0.1675   clock uncertainty
                                0.0000    0.1675   clock reconvergence pessimism
                                0.0031    0.1706   library hold time
                                          0.1706   data required time
  -------------------------------------------------------------------------------------
                                          0.1706   data required time
                                         -0.1810   data arrival time
  -------------------------------------------------------------------------------------
                                          0.0104   slack (MET)
