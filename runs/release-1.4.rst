=================================
Run release-1.4: release sign-off
=================================

Release 1.4 is commit e724134. From a clean checkout of it, with an empty
build folder, ``make signoff ECO_SIGNOFF_FLAGS=--release`` synthesized the
frozen RTL, laid out release 1.3 to GDS and checked its final DEF against
release 1.3's sum, passed release 1.3's own checks (floorplan 33 of 33,
scan shift, reset X on RTL and netlist, SLVT share 10.2%, clock skew and
insertion, the spare check, the abstract against release 1.0's and the
Liberty views against release 1.2's), then ran the ECO to GDS, synthesized
the patched RTL, passed the ECO's own checks (floorplan 33 of 33, scan shift
through the 25 chains of the ECO's list, reset X on the patched RTL and the
ECO netlist, SLVT share 10.2%, clock skew and insertion, the spare check
with the use list, the abstract against release 1.0's, the Liberty views
against release 1.3's, the mask list and the timing of the changed ends),
wrote both releases' views and ran both sign-off configurations side by
side on 7 threads each, release 1.4's with the release bars. The make run took 87 minutes, 72 of them in the two sign-off runs.

::

  1882044d405983e8553e8921d3c061f4833d99090de849f5881c60d420b5396b  build/pnr/6_final.def
  0787770769e4fedf2472ca4b68b01e0f24a7cc8eb495ed3d9945109fa3849aff  build/eco/pnr/8_final.def

The ECO's final DEF has the sum of run eco-5, so its figures equal those of
signoff-8, and the record check compared them with runs/signoff.csv. The
last lines of the two sign-off runs::

  release 1.3 (signoff/kingcup_obmc.toml):
  PASS  goals        14 of 14 items passed, 0 s
  PASS  faults       7 of 7 items passed, 31 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS kingcup_obmc: 31 passed; not applicable: frozen, antenna, levels
  
  release 1.4 (signoff/kingcup_obmc_eco.toml, --release):
  PASS  sdc          20 of 20 items passed, 4286 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        21 of 21 items passed, 0 s
  PASS  faults       9 of 9 items passed, 39 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS kingcup_obmc_eco: 32 passed; not applicable: antenna, levels

Two earlier release runs failed. The first, from a clean checkout of
ebdb7c6, built the same two layouts (the same sums). Release 1.4's
configuration passed 28 checks and failed gatesim, size, equiv and record:
``make signoff`` did not synthesize the patched RTL, whose netlist is the
configuration's ``files.synth``, and the build that signoff-8 used had it
from an earlier ``make eco-synth``. Release 1.3's configuration passed 30
checks and failed rebuilt: the spare list's header had gained the columns of
used spares, so release 1.3's list no longer equalled its committed view.
Commit dbb4542 adds the netlist to ``make signoff``, and commit e724134 writes
the old header when no spare is used. A second run, from dbb4542, was
stopped in its layout build once the first run's rebuilt failure was read.

``signoff lock`` passed, and the locked files are those that release 1.3's
first commit copied in. The CI script (``.ci/run``) ran on a clean checkout
of ebdb7c6, whose sources and scripts are those of the release commit but
for the two fixes above, with an empty home folder and passed its 18 steps
in 12.5 minutes, beside the first release run's layout build.

1 Figures against the targets of release 1.4
============================================

The figures of this run are listed below against release 1.3's and the
targets of release 1.4.

==================================  ===============  ===============  ==========================
Figure                              Release 1.4      Release 1.3      Target of 1.4
==================================  ===============  ===============  ==========================
Cells added, removed                0, 0             --               none; met
Cells resized, moved                0, 0             --               none; met
Nets rerouted                       35               --               at most 200; met
Setup slack, SS, functional         +31.5 ps         +31.5 ps         at least +25; met
Setup slack, SS, shift              +728.5 ps        +728.5 ps        at least +25; met
Hold slack, FF, functional / shift  +10.6 / +10.6    +10.4 / +10.4    at least +10; met
Power, sustained workload, TT       97.61 mW         97.72 mW         at most 97.9; met
Cell area                           10,434.5 um2     10,434.5 um2     release 1.3's; met
Placed cells                        60,306           60,306           release 1.3's; met
Abstract outline and pins           equal to 1.0     equal to 1.0     unchanged; met
Clock skew, own report, SS          33.4 ps          33.4 ps          80 ps; met
Clock skew, sign-off's figure       32.7 ps          32.7 ps          --
Insertion, core_clk / cfg_clk       247.8 / 231.9    247.8 / 229.9    350 / 420 ps; met
SLVT share                          10.2%            10.2%            at most 25%; met
Static IR drop                      2.39%            2.39%            at most 3%; met
Longest scan chain                  624              623              at most 650; met
Lines, branches covered             99.19%, 98.82%   99.19%, 98.82%   at least 1.3's; met
Mutants caught, all / control       96.7%, 100%      96.7%, 100%      at least 1.3's; met
Masks changed                       M1-M5, V1-V4     --               recorded; narrowed once
Spares used, farthest logic cell    15; 31.4 um      901 unused;      reported after use
from a complete group                                14.78 um
==================================  ===============  ===============  ==========================

The release 1.1 power target (96.7 mW) stays missed and listed in
signoff/pending as the project's own row, with release 1.4's figure.

2 Worst paths of the changed ends
=================================

The worst setup path at SS and the worst hold path at FF of the four ends
that the ECO changed (the D pins of the three used spare flops and of
``s_axi_rdata[4]``), from ``make eco-ends`` in this run (the flow's timer on
the ECO's final extraction, functional mode, times in ps), are below.

==========================  ==============  =============
End                         Setup, SS (ps)  Hold, FF (ps)
==========================  ==============  =============
``status[4]`` D             +259.6          +23.3
``status_clear[4]`` D       +504.4          +45.8
``status_clear_seen[4]`` D  +472.3          +22.8
``s_axi_rdata[4]`` D        +260.6          +33.8
==========================  ==============  =============

The worst setup path of these ends runs from ``res_ready`` through its input
buffer, the stall ``NOR2x1`` and four spare gates of group 20 into
``status[4]``. Its input delay of 425 ps counts from the port register
nearest the mean clock arrival::

  Startpoint: res_ready (input port clocked by core_clk)
  Endpoint: spare_g20_flop_0 (rising edge-triggered flip-flop clocked by core_clk)
  Path Group: core_clk
  Path Type: max
  Mode: func
  Corner: ss
  
  Fanout    Cap   Slew  Delay   Time   Description
  -------------------------------------------------------------------------
                          0.0    0.0   clock core_clk (rise edge)
                          0.0    0.0   clock source latency
       1    7.7   31.0   12.6   12.6 ^ core_clk (in)
       1   17.5   19.4   24.1   36.7 ^ clkbuf_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
       6   32.8   34.0   45.9   82.5 ^ clkbuf_1_0__f_core_clk/Y (BUFx16f_ASAP7_75t_SL)
       4   24.0   29.3   40.7  123.2 ^ clkbuf_2_0__f_core_clk/Y (BUFx16f_ASAP7_75t_L)
      13   37.3   40.8   46.6  169.8 ^ clkbuf_3_2__f_core_clk/Y (BUFx16f_ASAP7_75t_L)
       6   16.8   25.0   36.4  206.2 ^ clkbuf_leaf_31_core_clk/Y (BUFx12f_ASAP7_75t_L)
      14   13.5   41.3   41.1  247.3 ^ clockgate$_181/GCLK (ICGx5_ASAP7_75t_L)
                  41.5    1.9  249.2 ^ u_satd.g_slice[3].u_tile.entry[0][2][2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                        425.0  674.2 v input external delay
       1    5.4   22.1    8.6  682.8 v res_ready (in)
       2    7.9   17.5   23.0  705.8 v input4017/Y (BUFx6f_ASAP7_75t_SL)
       4    4.8   53.8   30.4  736.2 ^ _058640_/Y (NOR2x1_ASAP7_75t_SL)
       1    0.9   38.2   32.6  768.8 v spare_g20_nor2_0/Y (NOR2xp33_ASAP7_75t_L)
       2    1.4   27.1   21.2  790.0 ^ spare_g20_inv_1/Y (INVx1_ASAP7_75t_L)
       2    0.7   34.9   18.5  808.5 v spare_g20_nand2_0/Y (NAND2xp33_ASAP7_75t_L)
       1    0.7   37.8   29.5  838.0 ^ spare_g20_nand2_1/Y (NAND2xp33_ASAP7_75t_L)
                  37.8    0.0  838.1 ^ spare_g20_flop_0/D (SDFHx1_ASAP7_75t_L)
                               838.1   data arrival time
  
                        941.0  941.0   clock core_clk (rise edge)
                          0.0  941.0   clock source latency
       1    7.1   29.2   10.6  951.6 ^ core_clk (in)
       1   17.0   19.0   21.3  972.9 ^ clkbuf_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
       6   29.6   31.4   39.9 1012.9 ^ clkbuf_1_0__f_core_clk/Y (BUFx16f_ASAP7_75t_SL)
       4   18.9   24.9   36.0 1048.9 ^ clkbuf_2_4__f_core_clk/Y (BUFx16f_ASAP7_75t_L)
      13   25.1   29.3   33.4 1082.2 ^ clkbuf_leaf_7_core_clk/Y (BUFx16f_ASAP7_75t_L)
       7   19.6   28.1   30.7 1112.9 ^ clkbuf_leaf_91_core_clk/Y (BUFx12f_ASAP7_75t_L)
      21   13.9   30.5   36.9 1149.8 ^ clkbuf_leaf_341_core_clk/Y (BUFx8_ASAP7_75t_L)
                  31.5    2.7 1152.5 ^ spare_g20_flop_0/CLK (SDFHx1_ASAP7_75t_L)
                        -28.0 1124.5   clock uncertainty
                          0.0 1124.5   clock reconvergence pessimism
                        -26.8 1097.7   library setup time
                              1097.7   data required time
  -------------------------------------------------------------------------
                              1097.7   data required time
                              -838.1   data arrival time
  -------------------------------------------------------------------------
                               259.6   slack (MET)

The worst hold path runs from ``status_clear[4]`` on leaf 4 of the
configuration clock through one ``NOR2xp33`` into ``status_clear_seen[4]``
on leaf 343 of the core clock::

  Startpoint: spare_g28_flop_0
              (rising edge-triggered flip-flop clocked by cfg_clk)
  Endpoint: spare_g28_flop_1 (rising edge-triggered flip-flop clocked by core_clk)
  Path Group: core_clk
  Path Type: min
  Mode: func
  Corner: ff
  
  Fanout    Cap   Slew  Delay   Time   Description
  -------------------------------------------------------------------------
                          0.0    0.0   clock cfg_clk (rise edge)
                          0.0    0.0   clock source latency
       1    7.6   15.2    5.4    5.4 ^ core_clk (in)
       1   17.4    8.2   12.7   18.1 ^ clkbuf_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
       6   32.3   19.9   29.5   47.5 ^ clkbuf_1_0__f_core_clk/Y (BUFx16f_ASAP7_75t_SL)
       1    4.8    8.7   17.7   65.2 ^ clkbuf_leaf_0_core_clk/Y (BUFx6f_ASAP7_75t_L)
       1    2.1   13.6   13.2   78.4 ^ u_cfg_clock_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
       2   22.5   15.2   14.3   92.7 ^ clkbuf_0__015611_/Y (BUFx16f_ASAP7_75t_L)
       5    8.0   11.4   20.6  113.4 ^ clkbuf_2_1__f__015611_/Y (BUFx6f_ASAP7_75t_L)
      27   17.5   20.0   16.4  129.7 ^ clkbuf_leaf_4__015611_/Y (BUFx6f_ASAP7_75t_L)
                  20.6    1.7  131.4 ^ spare_g28_flop_0/CLK (SDFHx1_ASAP7_75t_L)
       3    5.5   37.9   43.2  174.6 ^ spare_g28_flop_0/QN (SDFHx1_ASAP7_75t_L)
       1    0.7   14.5   12.8  187.4 v spare_g28_nor2_1/Y (NOR2xp33_ASAP7_75t_L)
                  14.5    0.0  187.5 v spare_g28_flop_1/D (SDFHx1_ASAP7_75t_L)
                               187.5   data arrival time
  
                          0.0    0.0   clock core_clk (rise edge)
                          0.0    0.0   clock source latency
       1    8.2   16.1    6.3    6.3 ^ core_clk (in)
       1   18.0    8.3   14.4   20.7 ^ clkbuf_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
       6   35.3   21.3   33.8   54.4 ^ clkbuf_1_0__f_core_clk/Y (BUFx16f_ASAP7_75t_SL)
       4   23.1   15.8   27.5   81.9 ^ clkbuf_2_4__f_core_clk/Y (BUFx16f_ASAP7_75t_L)
      13   38.0   23.0   25.0  107.0 ^ clkbuf_leaf_7_core_clk/Y (BUFx16f_ASAP7_75t_L)
       7   30.9   21.9   23.5  130.4 ^ clkbuf_leaf_91_core_clk/Y (BUFx12f_ASAP7_75t_L)
      23   20.0   23.0   24.3  154.7 ^ clkbuf_leaf_343_core_clk/Y (BUFx6f_ASAP7_75t_L)
                  24.0    2.8  157.5 ^ spare_g28_flop_1/CLK (SDFHx1_ASAP7_75t_L)
                          8.0  165.5   clock uncertainty
                         -6.9  158.6   clock reconvergence pessimism
                          6.1  164.7   library hold time
                               164.7   data required time
  -------------------------------------------------------------------------
                               164.7   data required time
                              -187.5   data arrival time
  -------------------------------------------------------------------------
                                22.8   slack (MET)

3 Worst paths of the block, functional mode
===========================================

The worst setup path at SS and the worst hold path at FF of the block in the
functional mode, from the sign-off timing reports of release 1.4's
configuration in this run (``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt``), are below; times in ns. Both are release
1.3's: the ECO did not touch them, and the hold path gained 0.2 ps because
the input delay counts from the mean clock arrival of the registers, which
moved with the three flops.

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
      14   23.4905    0.0178    0.0222    0.0937 ^ clkbuf_3_5__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
       3    5.4135    0.0085    0.0168    0.1105 ^ clkbuf_leaf_50_core_clk/Y (BUFx6f_ASAP7_75t_L)
      14   21.3327    0.0298    0.0210    0.1315 ^ clockgate$_153/GCLK (ICGx5_ASAP7_75t_L)
                      0.0307    0.0027    0.1343 ^ u_satd.g_slice[0].u_tile.entry[6][6][11]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                0.0000    0.1343 v input external delay
       1    4.6135    0.0105    0.0034    0.1377 v cand_pred[140] (in)
       1    0.4868    0.0063    0.0115    0.1491 v hold5223/Y (HB1xp67_ASAP7_75t_L)
       1   14.4769    0.0403    0.0182    0.1673 v input2917/Y (BUFx2_ASAP7_75t_L)
                      0.0579    0.0139    0.1812 v u_blend.u_input.e0_pred[140]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                          0.1812   data arrival time
  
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
                                         -0.1812   data arrival time
  -------------------------------------------------------------------------------------
                                          0.0106   slack (MET)
