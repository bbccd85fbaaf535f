=================================
Run release-2.0: release sign-off
=================================

Release 2.0 is commit 08f8e45, the 1.2 GHz grade. From a clean checkout of
it, with an empty build folder, ``make signoff SIGNOFF_FLAGS=--release``
synthesized the RTL for 833 ps, laid it out to GDS, passed the project's own
checks (floorplan 33 of 33, scan shift through all 25 chains, reset X on the
RTL and the final netlist, SLVT share 14.0%, clock skew and insertion, 373
clock gates of 14 to 39 flops with no other load, the spare check, the
timing report, the abstract against release 1.0's and the Liberty views
against release 1.4's), wrote the views and ran sign-off with the release
bars on 7 threads. The make run took 62 minutes, 52 of them in sign-off.

::

  3a5b9ae31275a9ee941fcc52c5eeb64366089ea51b12cdf4dc9ab17d0397c65f  build/pnr/6_final.def

The final DEF has the sum of run route-20, so its figures equal those of
signoff-10, and the record check compared them with runs/signoff.csv. The
last lines of the run::

  PASS  sdc          20 of 20 items passed, 3114 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        14 of 14 items passed, 0 s
  PASS  faults       8 of 8 items passed, 113 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS kingcup_obmc_fast: 31 passed; not applicable: frozen, antenna, levels

1 Worst paths
=============

The worst path of each mode and check, from sign-off's timing reports, is
listed below.

=============  ========  ==================================================  =========
Mode, corner   Check     Path                                                Slack
=============  ========  ==================================================  =========
func, SS       setup     ``res_ready`` to ``u_result.queue_count[4]``        +21.6 ps
func, FF       hold      ``u_blend.u_input.e1_pred[38]`` to ``e2_pred[38]``  +12.2 ps
shift, SS      setup     ``cfg_rst_n`` to ``u_cfg_reset_sync.rst_meta``      +615.5 ps
shift, FF      hold      ``u_blend.u_input.e1_pred[38]`` to ``e2_pred[38]``  +12.2 ps
=============  ========  ==================================================  =========

The functional setup path starts 425 ps after the mean clock edge at the
``res_ready`` pin and passes its port buffer and ten cells, four of them
full adders of the count's carry chain, into the result queue's count
(sign-off's report, func SS, delay and arrival in ns)::

  0.4250    0.6655 v input external delay
  0.0088    0.6743 v res_ready (in)
  0.0221    0.6965 v input4776/Y (BUFx3_ASAP7_75t_SL)
  0.0065    0.7030 ^ _059512_/Y (INVx2_ASAP7_75t_SL)
  0.0214    0.7244 ^ _073592_/Y (AND2x2_ASAP7_75t_SL)
  0.0082    0.7326 v rebuffer5030/Y (INVx1_ASAP7_75t_SL)
  0.0262    0.7589 v _074392_/Y (AO21x1_ASAP7_75t_SL)
  0.0408    0.7997 ^ _074393_/CON (FAx1_ASAP7_75t_L)
  0.0280    0.8276 v _074395_/CON (FAx1_ASAP7_75t_SL)
  0.0340    0.8616 ^ _074397_/CON (FAx1_ASAP7_75t_SL)
  0.0311    0.8927 v _074399_/CON (FAx1_ASAP7_75t_L)
  0.0440    0.9367 ^ remap5255/Y (XOR2x2_ASAP7_75t_L)
  0.0171    0.9539 ^ _074402_/Y (AND2x2_ASAP7_75t_SL)
            0.9539   data arrival time
            0.9755   data required time
            0.0216   slack (MET)

The next functional setup path runs from a column transform's ``level1``
register into ``out_coef`` at +21.7 ps. The shift mode's worst setup end is
the configuration reset's bound of one core period (833 ps), and its scan
links have over 9 ns.

2 Failing endpoints by class
============================

The setup endpoints of the functional mode at SS by path class, from the
flow's timer (``make report-final``), are listed below: release 1.4's layout
at 833 ps (run timing-1) and release 2.0's, as worst slack in ps with the
endpoints below 0 and below 50 ps.

=====================================  ==================  =================
Class                                  Release 1.4         Release 2.0
=====================================  ==================  =================
Blend lane weighted sums               -84.1 (208, 325)    +18.8 (0, 131)
Column levels 2 and 3                  -80.2 (104, 152)    +17.2 (0, 67)
Column reads and level 1               -69.7 (92, 141)     +36.6 (0, 16)
SATD reduction                         -68.9 (28, 51)      +25.9 (0, 18)
Row levels 2 and 3                     -66.5 (53, 110)     +23.0 (0, 36)
Candidate input and blend setup        -59.6 (23, 53)      +30.0 (0, 9)
Port paths                             -21.8 (1, 6)        +21.5 (0, 4)
Registers and control                  -12.0 (1, 4)        over 50
Residual and row level 1               -11.4 (6, 79)       +39.6 (0, 5)
Cost, accumulator and compare          -2.9 (1, 4)         over 50
Neighbour buffer, result queue,        met                 over 50
transpose writes, macro paths
Total failing                          517                 0
=====================================  ==================  =================

3 Figures
=========

The release's figures are those of signoff-10 (runs/signoff-9-10.rst):
power 111.83 mW at TT on the sustained workload, static IR drop 2.70%, cell
area 10,747.8 um2, 63,477 placed cells, 54,059 synthesized cells, clock skew
33.6 ps by sign-off's figure, coverage 99.19% of lines and 98.82% of
branches, 96.7% of mutants and every control mutant.

``signoff lock`` passed with the locked files of the 1.2 GHz grade. The CI
script (``.ci/run``) ran on a clean checkout of 08f8e45 with an empty home
folder and passed its 19 steps in 11.8 minutes, beside the release run's
layout build. The testbench's twelve runs also passed in the second
simulator (``make sim-verilator``) on the same RTL.
