==============================================
Run power-2: power of release 1.1 against 1.0
==============================================

``make power-breakdown`` on the table of instances of run signoff-4, the
sign-off run of route-14 (release 1.1's layout), beside run power-1 on
route-6 (release 1.0's). Both are at TT on the sustained workload, with the
same activity run and the same 10.20 mW of macro power that sign-off adds
outside the table. Power in mW.

=====================================  ============  ============  ======
Group and class                        Release 1.0   Release 1.1   Change
=====================================  ============  ============  ======
Macros, table                          50.272        50.274        +0.00
Macros, added by the limits            10.200        10.200        0
Registers                              20.994        18.067        -2.93
  flops x1                             20.508        16.582        -3.93
  flops x2, x3, x4                     0.486         1.486         +1.00
Combinational                          12.925        12.662        -0.26
  logic                                6.870         7.060         +0.19
  other buffers and inverters          2.574         2.438         -0.14
  flop output inverters                1.881         1.901         +0.02
  hold delay cells                     1.045         0.574         -0.47
  port buffers (b)                     0.555         0.689         +0.13
Clock network                          7.429         6.460         -0.97
  leaf buffers (level 6)               5.677         3.382         -2.30
  buffers below clock gates (a)        0.296         1.044         +0.75
  trunk and branches (levels 1 to 5)   1.355         1.758         +0.40
  clock gates                          0.101         0.276         +0.18
Total                                  101.820       97.662        -4.16
=====================================  ============  ============  ======

(a) Levels 7 and 8; release 1.1 has one cell at level 8.

(b) Release 1.0's count of port buffers by name missed those that repair had
renamed; both releases have one buffer on each switching port.

Cells: 67,941 in the table of release 1.0, 60,111 in release 1.1 (macros
included, ties counted). The flops clocked every cycle fell from 11,115 to
7,531, the transpose tiles' 3,584 entries among them: the SATD slices' flops
draw 5.11 mW of internal power in place of 8.26.

What limits the rest, against the target of 96.7 mW:

- The macros take 60.47 mW, fixed for this release.
- The flops take 18.07 mW, of which the clock pins of flops that a clock
  edge reaches every cycle are most: the candidate input, the blend lanes,
  the row and column transforms and the reduction are pipelines that take a
  new word every cycle of the sustained workload and have no enable.
- 572 scan flops are x2 to x4, chosen by setup repair on paths that start
  on late gated branches; they draw 1.49 mW where x1 flops would draw about
  0.65. Barring them lost 6 to 20 ps of setup (runs/route-7-14.rst).
- Each of the 330 clock gates drives one buffer of the tree, which the tree
  builder puts behind every gate: a BUFx16f each, 0.68 mW in all, for a mean
  of 15 flops. A smaller buffer there was not tried in this release.

- Leakage of the standard cells is 0.13 mW at TT (the macros take 1.16),
  so the threshold voltage mix, 10.1% SLVT, can give at most that.

Release 1.1 is 4.16 mW (4.1%) below release 1.0 and 0.96 mW over the
target.
