=================================
Run release-1.2: release sign-off
=================================

Release 1.2 is commit 1518435. From a clean checkout of it, with an empty
build folder, ``make signoff ECO_SIGNOFF_FLAGS=--release`` synthesized the
frozen RTL, rebuilt release 1.1's layout to GDS, checked that its final DEF
is release 1.1's by its sum, applied the patches in ``eco/`` to a copy of the
sources, synthesized that copy with the frozen synthesis script, took the ECO
through its three stages to GDS (run eco-1's scripts), passed the project's
own checks on both layouts, wrote both sets of hand-off views, compared both
abstracts' outline and pins with release 1.0's and release 1.2's Liberty
views with release 1.1's, and ran the sign-off command on both
configurations side by side: release 1.2's (``signoff/kingcup_obmc_eco.toml``)
with the release bars, release 1.1's as it stands. The make run took 78
minutes; the two sign-off runs took 62 minutes each, side by side at seven
threads. The last lines of release 1.2's run were::

  PASS  sdc          20 of 20 items passed, 3678 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        14 of 14 items passed, 0 s
  PASS  faults       7 of 7 items passed, 51 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS kingcup_obmc_eco: 32 passed; not applicable: antenna, levels

and of release 1.1's::

  PASS  sdc          20 of 20 items passed, 3688 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       6 of 6 items passed, 41 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS kingcup_obmc: 31 passed; not applicable: frozen, antenna, levels

The rebuilt release 1.1 DEF has the sum of the release 1.1 build, and the
ECO's final DEF that of run eco-1, so the figures below equal those of
signoff-5; the record check compared the 17 recorded figures of each
configuration with runs/signoff.csv and passed::

  54cce49d6c8199493889b44b5bf0c0a4ff9d7307927df20a151f2d49734cf82c  build/pnr/6_final.def
  6d4f2d6422f68d45de0b79417ca616da85992b9823d88ff7b22b5b82f37ae71e  build/eco/pnr/8_final.def

The CI script (``.ci/run``) ran on another clean checkout of the same commit
with an empty home folder and passed its 17 steps in 10 minutes, before
this run.

1 Figures against the targets of release 1.2
=============================================

==================================  ===============  ===============  ======================
Figure                              Release 1.2      Release 1.1      Target of 1.2
==================================  ===============  ===============  ======================
Cells added, removed                21, 1            --               at most 60, 20; met
Cells resized, moved                0, 0             --               moved: none; met
Nets rerouted                       79               --               at most 1,000; met
Placed cells                        60,122           60,102           at most 62,000; met
Cell area                           10,426.2 um2     10,423.5 um2     at most 10,450; met
Power, sustained workload, TT       97.67 mW         97.66 mW         at most 97.9; met
Setup slack, SS, functional         +30.3 ps         +30.3 ps         at least +25; met
Setup slack, SS, shift              +713.0 ps        +713.0 ps        at least +25; met
Hold slack, FF, functional / shift  +11.2 / +11.2    +11.2 / +11.2    at least +10; met
Abstract outline and pins           equal to 1.0     equal to 1.0     unchanged; met
Clock skew, sign-off's figure       42.9 ps          42.9 ps          80 ps
Static IR drop                      2.39%            2.39%            3%
Synthesized cells                   51,691           51,769           --
Lines, branches covered             99.2%, 98.8%     99.2%, 98.8%     at least 1.1's; met
Mutants caught                      96.7%            93.3%            at least 93.3%; met
Die area                            25,600.9 um2     25,600.9 um2     25,600 to 25,601
==================================  ===============  ===============  ======================

The lock, the locked testbench and the bench vectors are those of release
1.1, unchanged; ``signoff lock`` passed in both runs. The release 1.1 power
target (96.7 mW) stays missed and listed in signoff/pending as the
project's own row; release 1.2's power target of 97.9 mW is met.

2 Worst paths, functional mode
==============================

The worst setup path at SS and the worst hold path at FF of the functional
mode of release 1.2, from the sign-off timing reports of this run
(``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt`` of the ECO
configuration), are below; times in ns. Both are the worst paths of release 1.1 (run
release-1.1), line for line: no cell of either path is one of the ECO's,
and every delay and slack is the same.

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

The worst path through the ECO's cells is the read of ``STATUS`` bit 3,
from ``u_cost.cost[27]`` to ``u_regs.s_axi_rdata[3]``, with +453.6 ps of
setup at SS, and its least hold slack is +15.0 ps on the shift link from
``u_regs.s_axi_rdata[3]`` (run eco-1 lists each endpoint).

3 Not run or not judged
=======================

The kit has no antenna rules. The DRC deck ran on 54 of the die's 270
windows, as sign-off draws them, and 58,609 markers in 13 rules that stock
blocks also break were not judged. The kit has no LVS deck, so ``lvs``
traced the GDS's metal and vias to the cells' pins and extracted no
devices, and the macros are black boxes by their LEF pins. The ``rtl`` check
left 785 of 46,497 compare points to 20,000 random cycles. Paths and power
that touch the macros rest on their typical-only views. One mutant of the
patched RTL survived, the blend subtraction bit that run mutants-2 shows no
input can reach. The ``cost_sat`` run reads ``STATUS`` at the set edge
and two core edges before it, so a bit set one edge early is caught only by
its case that clears at the set edge (README, section 2). Sign-off's gatesim
check ran all twelve bench runs, ``cost_sat`` among them, on the ECO's synthesized and final
netlists, from four seeds each.
