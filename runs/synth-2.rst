========================================================
Run synth-2: flop output inverters and register polarity
========================================================

Aim
===

The kit's flops give an inverted output only (DFFHQN, and the SDFH that
replaces it at placement). Release 1.0's synthesis keeps every register in
its source's polarity, so a register whose readers need the true value has
an inverter behind QN: 9,717 of the 15,207 inverters and buffers of its
netlist (``make flop-inverters``; 4,705 of them are the only reader of QN).
Run power-1 puts 1.88 mW on these inverters. The aim was to let a register
store its complement where that takes the inverter into the logic, with
register names kept and both equivalence checks still deciding.

What was run
============

Synthesis of the frozen RTL with the settings below, each from the release
script, on a scratch build; the netlist's register record
(``kingcup_obmc.registers.tsv``, now written by every synthesis) gives each
register's stored polarity.

===============================================  ===========  ==================
Setting                                          Complements  Registers kept
===============================================  ===========  ==================
release: keep policy, kept registers, same       0            all, names kept
polarity
keep policy, kept registers, without same        0            all, names kept
polarity (netlist identical to the release's)
free policy with kept registers                  0            all; 188 renamed
free policy with -block, with dont_touch on all  0            all
cells, or with -like from a complementing run
free policy without kept registers (form A)      6,018        14,235 of 15,061;
                                                 of 14,235    188 renamed
===============================================  ===========  ==================

Only form A stores complements, and it drops 844 registers (270 constant,
158 unread, 416 merged with others) and renames 188 (enable registers become
plain ones), which breaks the rule that registers keep their names. It was
taken through the layout and the checks once, to see whether the checks
follow a complemented register.

Form A against the release
==========================

===================================  ==========  ==========
Figure                               Release     Form A
===================================  ==========  ==========
Synthesized cells, macros included   56,060      47,162
Inverters and buffers                15,207      10,300
Flop output inverters                9,717       6,284
Flops                                15,061      14,235
Synthesis area (um2)                 11,100.0    10,207.7
Placed cells                         67,932      58,731
Setup at SS, func (flow, ps)         +33.4       +25.2
Hold at FF (flow, ps)                +13.2       +13.1
===================================  ==========  ==========

Checks on form A: ``make equiv`` passed (57 s), the scan shift simulation,
the four-state reset check and the SLVT share passed; the sign-off command's
equiv (6 of 6) and gatesim (22 of 22) passed. Its rtl check failed, 3 of 6
items, in 558 s: 66 of 108 outputs, 8,532 of 11,107 registers' next states
and 54 of 1,197 macro inputs differ from the RTL, and 4,174 registers of the
RTL have no partner. The check pairs registers by name and value, so a
register that stores its complement reads as different, and so do the
registers and outputs that read it. The sign-off command has no setting for
stored polarity. Listing the design under ``[[retimed]]`` would move it from
proof to random runs, which weakens the check, and was not done.

Outcome
=======

Dropped. With the installed synthesis, a register stores its complement only
under a policy that loses register names, and the sign-off RTL check cannot
decide complemented registers. The inverters stay where the logic needs the
true value. The clock gates of run route-8 took 3,401 of them away by
another road: the gated registers lost the multiplexers that read their
outputs (9,717 to 6,316 flop output inverters at synthesis).
