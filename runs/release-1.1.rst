=================================
Run release-1.1: release sign-off
=================================

Release 1.1 is commit 0ec1538. From a clean checkout of it, with an empty
build folder, ``make signoff SIGNOFF_FLAGS=--release`` synthesized the RTL,
built the layout to GDS (run route-14's scripts), passed the project's own
checks, wrote the hand-off views, compared the abstract's outline and pins
with release 1.0's and ran the whole sign-off command with the release bars.
The make run took 64 minutes on 8 threads, 55 of them in the sign-off
command. Its last lines were::

  PASS  exceptions   3 of 3 items passed, 3214 s
  PASS  clocks       16 of 16 items passed, 3216 s
  PASS  constrained  19 of 19 items passed, 3216 s
  PASS  sdc          20 of 20 items passed, 3217 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       6 of 6 items passed, 86 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS kingcup_obmc: 31 passed; not applicable: frozen, antenna, levels

The final DEF of this run equals that of route-14 byte for byte, and its
SS Liberty view equals the committed one, so the figures below are those of
signoff-4.

A first release run, from commit 4b5db4f, built the same DEF and passed 30
checks, but failed the faults check on one item::

  FAIL  faults       5 of 6 items passed, 85 s
          fail floorplan_rotated_macro: the command exited with 0 and did not print 'FAIL  prediction macros'

The floorplan check reads the clock tree stage's design once that stage has
written its chain list. The copy of that run held 5_cts.def, which the fault
had left whole, so the check passed; in the copies of signoff-4 that file
was left out for size, and the check read the damaged 4_place.def. Commit
0ec1538 turns the macro in both placed designs and lists both under needs;
the faults check then passed 6 of 6 on both builds, and this run was made
from it. Nothing else changed between the two commits.

1 Figures against the targets of release 1.1
=============================================

==================================  ===============  ===============  ====================
Figure                              Release 1.1      Release 1.0      Target of 1.1
==================================  ===============  ===============  ====================
Placed cells                        60,102           67,932           at most 62,000, met
Cell area                           10,423.5 um2     11,006.2 um2     at most 10,450, met
Power, sustained workload, TT       97.66 mW         101.82 mW        at most 96.7, missed
Setup slack, SS, functional         +30.3 ps         +38.2 ps         at least +25, met
Setup slack, SS, shift              +713.0 ps        +724.6 ps        --
Hold slack, FF, functional / shift  +11.2 / +11.2    +12.8 / +12.8    at least +10, met
Abstract outline and pins           equal to 1.0     --               unchanged, met
Clock skew, sign-off's figure       42.9 ps          28.2 ps          80 ps
Static IR drop                      2.39%            2.39%            3%
Synthesized cells                   51,769           56,051           --
Utilization                         52.7%            55.1%            --
Die area                            25,600.9 um2     25,600.9 um2     25,600 to 25,601
==================================  ===============  ===============  ====================

The power target is missed by 0.96 mW and stays as the project's own row in
signoff/pending; runs/power-2.rst says what limits it. The lock, the locked
testbench and the bench vectors are those of release 1.0, unchanged.

2 Worst paths, functional mode
==============================

Release 1.0's record showed only the ``scan_en`` paths. The worst setup path
at SS and the worst hold path at FF of the functional mode, from the
sign-off timing reports of this run (``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt``), are below; times in ns.

Worst setup path, SS::

  Startpoint: u_satd.g_slice[2].u_col.level1[6][1]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
  Endpoint: u_satd.g_slice[2].u_col.out_coef[100]$_DFF_P_
            (rising edge-triggered flip-flop clocked by core_clk)
  Path Group: core_clk
  Path Type: max

  Fanout       Cap      Slew     Delay      Time   Description
  -------------------------------------------------------------------------------------
                                0.0000    0.0000   clock core_clk (rise edge)
                                0.0000    0.0000   clock source latency
       1    7.6646    0.0310    0.0134    0.0134 ^ core_clk (in)
       1   17.0252    0.0181    0.0232    0.0367 ^ clkbuf_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
       5   32.6248    0.0338    0.0440    0.0807 ^ clkbuf_1_0__f_core_clk/Y (BUFx16f_ASAP7_75t_SL)
       9   34.2918    0.0467    0.0495    0.1302 ^ clkbuf_2_0__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
       8   21.0947    0.0310    0.0447    0.1749 ^ clkbuf_leaf_1_core_clk/Y (BUFx12f_ASAP7_75t_L)
      14   25.6551    0.0348    0.0383    0.2132 ^ clkbuf_5_2__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
      20   13.0344    0.0324    0.0360    0.2492 ^ clkbuf_leaf_124_core_clk/Y (BUFx6f_ASAP7_75t_L)
                      0.0334    0.0032    0.2524 ^ u_satd.g_slice[2].u_col.level1[6][1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       2    1.8456    0.0357    0.0716    0.3240 v u_satd.g_slice[2].u_col.level1[6][1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       2    3.6485    0.0280    0.0189    0.3429 ^ _066216_/Y (INVx2_ASAP7_75t_SL)
       2    3.4336    0.1027    0.0904    0.4333 v _066217_/SN (FAx1_ASAP7_75t_SL)
       1    1.4699    0.0796    0.0574    0.4907 ^ _066306_/CON (FAx1_ASAP7_75t_L)
       1    1.5823    0.0643    0.0407    0.5314 v _066308_/CON (FAx1_ASAP7_75t_L)
       1    1.4827    0.0834    0.0466    0.5780 ^ _066311_/CON (FAx1_ASAP7_75t_L)
       1    1.8532    0.0679    0.0437    0.6217 v _066313_/CON (FAx1_ASAP7_75t_L)
       1    1.2602    0.0771    0.0417    0.6633 ^ _066316_/CON (FAx1_ASAP7_75t_L)
       1    1.8504    0.0257    0.0114    0.6747 v _066317_/Y (INVx2_ASAP7_75t_SL)
       1    0.6796    0.0671    0.0282    0.7029 ^ _066319_/CON (FAx1_ASAP7_75t_L)
       1    1.5498    0.0290    0.0162    0.7190 v _066321_/Y (INVx1_ASAP7_75t_SL)
       1    1.8877    0.0859    0.0416    0.7606 ^ _066322_/CON (FAx1_ASAP7_75t_L)
       1    1.4955    0.0654    0.0351    0.7957 v _066324_/CON (FAx1_ASAP7_75t_L)
       1    1.8916    0.0898    0.0514    0.8471 ^ _066327_/CON (FAx1_ASAP7_75t_L)
       2    2.0097    0.0738    0.0398    0.8869 v _066328_/CON (FAx1_ASAP7_75t_L)
       2    2.6049    0.0231    0.0397    0.9266 v _066331_/Y (MAJx2_ASAP7_75t_SL)
       2    2.1983    0.0215    0.0388    0.9654 v _066333_/Y (MAJx2_ASAP7_75t_L)
       2    2.4709    0.0236    0.0382    1.0035 v _066335_/Y (MAJx2_ASAP7_75t_L)
       1    1.5774    0.0169    0.0369    1.0404 v _066337_/Y (MAJx2_ASAP7_75t_L)
       1    0.5483    0.0472    0.0397    1.0801 ^ _093591_/SN (FAx1_ASAP7_75t_L)
                      0.0472    0.0000    1.0801 ^ u_satd.g_slice[2].u_col.out_coef[100]$_DFF_P_/D (SDFHx2_ASAP7_75t_L)
                                          1.0801   data arrival time

                                0.9410    0.9410   clock core_clk (rise edge)
                                0.0000    0.9410   clock source latency
       1    7.0712    0.0292    0.0112    0.9522 ^ core_clk (in)
       1   16.4318    0.0177    0.0207    0.9729 ^ clkbuf_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
       5   30.0602    0.0316    0.0386    1.0115 ^ clkbuf_1_0__f_core_clk/Y (BUFx16f_ASAP7_75t_SL)
       9   30.9761    0.0427    0.0424    1.0539 ^ clkbuf_2_0__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
       1    2.9348    0.0133    0.0351    1.0890 ^ clkbuf_4_0__f_core_clk/Y (BUFx6f_ASAP7_75t_L)
      17   29.5821    0.0394    0.0275    1.1166 ^ clkbuf_leaf_8_core_clk/Y (BUFx12f_ASAP7_75t_L)
      23   10.5940    0.0273    0.0306    1.1472 ^ clkbuf_leaf_75_core_clk/Y (BUFx6f_ASAP7_75t_L)
                      0.0273    0.0006    1.1478 ^ u_satd.g_slice[2].u_col.out_coef[100]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
                               -0.0280    1.1198   clock uncertainty
                                0.0172    1.1370   clock reconvergence pessimism
                               -0.0265    1.1105   library setup time
                                          1.1105   data required time
  -------------------------------------------------------------------------------------
                                          1.1105   data required time
                                         -1.0801   data arrival time
  -------------------------------------------------------------------------------------
                                          0.0303   slack (MET)

Worst hold path, FF::

  Startpoint: u_satd.g_slice[1].u_tile.entry[1][0][0]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by core_clk)
  Endpoint: u_satd.g_slice[1].u_tile.entry[0][0][0]$_DFFE_PP_
            (rising edge-triggered flip-flop clocked by core_clk)
  Path Group: core_clk
  Path Type: min

  Fanout       Cap      Slew     Delay      Time   Description
  -------------------------------------------------------------------------------------
                                0.0000    0.0000   clock core_clk (rise edge)
                                0.0000    0.0000   clock source latency
       1    7.5618    0.0151    0.0061    0.0061 ^ core_clk (in)
       1   16.9223    0.0082    0.0120    0.0181 ^ clkbuf_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
       5   32.0723    0.0189    0.0284    0.0464 ^ clkbuf_1_0__f_core_clk/Y (BUFx16f_ASAP7_75t_SL)
       9   33.9137    0.0242    0.0275    0.0740 ^ clkbuf_2_0__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
       1    2.2500    0.0060    0.0190    0.0929 ^ clkbuf_4_4__f_core_clk/Y (BUFx6f_ASAP7_75t_L)
      11   20.7408    0.0152    0.0133    0.1062 ^ clkbuf_leaf_17_core_clk/Y (BUFx12f_ASAP7_75t_L)
       1    2.1016    0.0137    0.0132    0.1194 ^ clockgate$_63/GCLK (ICGx1_ASAP7_75t_L)
      14   15.7266    0.0120    0.0142    0.1336 ^ clkbuf_0__015671_/Y (BUFx16f_ASAP7_75t_L)
                      0.0130    0.0017    0.1353 ^ u_satd.g_slice[1].u_tile.entry[1][0][0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       3    3.5114    0.0256    0.0356    0.1710 v u_satd.g_slice[1].u_tile.entry[1][0][0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
       1    0.6234    0.0055    0.0144    0.1853 v hold5425/Y (BUFx2_ASAP7_75t_L)
                      0.0055    0.0000    0.1854 v u_satd.g_slice[1].u_tile.entry[0][0][0]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                                          0.1854   data arrival time

                                0.0000    0.0000   clock core_clk (rise edge)
                                0.0000    0.0000   clock source latency
       1    8.1556    0.0161    0.0073    0.0073 ^ core_clk (in)
       1   17.5162    0.0083    0.0134    0.0207 ^ clkbuf_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
       5   34.6013    0.0201    0.0323    0.0530 ^ clkbuf_1_0__f_core_clk/Y (BUFx16f_ASAP7_75t_SL)
       9   36.9509    0.0261    0.0319    0.0849 ^ clkbuf_2_0__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
       6   22.9902    0.0177    0.0272    0.1121 ^ clkbuf_4_7__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
       9   23.6091    0.0171    0.0231    0.1353 ^ clkbuf_leaf_24_core_clk/Y (BUFx12f_ASAP7_75t_L)
       1    2.8882    0.0180    0.0179    0.1532 ^ clockgate$_55/GCLK (ICGx1_ASAP7_75t_L)
      14   17.4562    0.0131    0.0171    0.1702 ^ clkbuf_0__015663_/Y (BUFx16f_ASAP7_75t_L)
                      0.0135    0.0013    0.1716 ^ u_satd.g_slice[1].u_tile.entry[0][0][0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                0.0080    0.1796   clock uncertainty
                               -0.0109    0.1686   clock reconvergence pessimism
                                0.0056    0.1742   library hold time
                                          0.1742   data required time
  -------------------------------------------------------------------------------------
                                          0.1742   data required time
                                         -0.1854   data arrival time
  -------------------------------------------------------------------------------------
                                          0.0112   slack (MET)

The worst setup path runs through the carry chain of a column transform's
adder, captured by one of the scan flops that repair upsized. The worst hold
path is a shift link between two transpose tile entries behind different
clock gates, with one hold cell: the timer checks the scan input's hold in
the functional mode too.

3 Not run or not judged
=======================

The kit has no antenna rules. The DRC deck ran on 54 of the die's 270
windows, as sign-off draws them, and 58,608 markers in 13 rules that stock
blocks also break were not judged. The kit has no LVS deck, so ``lvs``
traced the GDS's metal and vias to the cells' pins and extracted no devices,
and the macros are black boxes by their LEF pins. The ``rtl`` check left 785
of 46,488 compare points to 20,000 random cycles. Paths and power that touch
the macros rest on their typical-only views. Two mutants survived, the same
two as in release 1.0. ``make views-check`` was not part of this run; run
views-2 read the same views back on route-14.
