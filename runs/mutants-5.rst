=======================================================
Run mutants-5: one RTL text and the proof of mutant #22
=======================================================

Release 3.1 writes each unit once (commit bd8bcdb): the configuration's
define chooses only the top cell name, ``ID`` and the slot count, and the
two-slot staging and the second staging register are the ``g_direct`` and
``g_pending`` branches of a generate on ``PRED_SLOTS``, as in 892d1fe. Since
87e302f, release 3.0 had kept release 2.0's text of five units under an
``else`` branch beside the parameterized one, because with the
parameterized text sign-off's mutant check left the fast configuration's
mutant #22 undecided. This run records why, and what three single-text
attempts gave. Each mutant check below is ``signoff run ... --only
mutants`` with a folder of its own, on the draw of release 3.0 (no
``--seed``).

Mutant #22 is ``rtl/cost_compare.sv:82: 'write_pointer == next_pointer'
stuck at 1, in the logic of u_cost.term_advance``. It changes the head term
that a pop of the cost queue loads only when a candidate's last band pops
the queue while a candidate's metadata is pushed and two or more candidates
are queued. The changed term is reloaded in the next cycle, and is read
first only if the next candidate's first band comes in that very cycle.
Every candidate has two beats or more and bands leave ``satd_reduce`` no
faster than beats arrive, so that never happens, and the mutant changes no
output. That argument is a reading of the RTL; a proof of it has to follow
the bands through the whole candidate pipeline.

1 What the two texts elaborate to
=================================

Sign-off's read of the design (``mutants/rtl.json``) was compared for the
two texts at two slots, cell by cell and grouped by source file, type and
width. Both have the same 483 registers and the same logic, except five
one-bit operators, where the parameterized text adds and release 2.0's text
inverts or takes an exclusive-or:

==============  ========================================  ==============================
Unit            Parameterized text                        Release 2.0's text
==============  ========================================  ==============================
cand_input      ``next_slot + 1'b1``                      ``~next_slot``
nbr_buffer      ``write_slot + 1'b1``                     ``~write_slot``
nbr_buffer      ``write_slot + SLOT_BITS'(word_done)``    ``write_slot ^ word_done``
nbr_sequencer   ``plan_head + 1'b1``                      ``~plan_head``
nbr_sequencer   ``plan_head + plan_count[...]``           ``plan_head ^ plan_count[0]``
==============  ========================================  ==============================

The two texts are the same function, and synthesis gives byte-equal
netlists from them (fast 2bcd586a..., deep a302f45b...).

2 What the proof could not get through
======================================

The check proves #22 by property-directed reachability on a model of the
design and its mutant, after latch correspondence, with a limit of 21 CPU
seconds; a mutant still undecided then is a survivor. The proof's log and
its model (copied while the check ran) gave:

- Release 2.0's text (release 3.0's split, rerun on 9668bd5): a model of
  15,533 latches and 109,143 AND nodes, 1,140 latches and 9,671 nodes after
  latch correspondence. The invariant was found at frame 25 with 837
  clauses, in 4.6 s.
- The one text: a model of 30,493 latches and 396,159 nodes, 1,486 and
  13,471 after latch correspondence. At the limit the proof had reached
  frame 18 with its clause sets still growing. The same command on that
  model without a limit was still undecided after 614 s, at frame 21 with
  more than 25,000 clauses in its last frames (its end is in
  runs/release-3.1.rst).

Each of the five operators was then put back to release 2.0's form alone,
in scratch copies of the one text (not single texts: the forms hold for
one bit only). The fast configuration's proof of #22 gave:

==========================================  ======================================
Operator in release 2.0's form              #22
==========================================  ======================================
cand_input ``~next_slot``                   equivalent, 16.4 s, 1,495 clauses
nbr_buffer ``~write_slot``                  equivalent, 6.9 s, 1,157 clauses
nbr_buffer ``write_slot ^ word_done``       equivalent, 2.6 s, 724 clauses
nbr_sequencer ``~plan_head``                undecided at the limit
nbr_sequencer ``plan_head ^ plan_count``    equivalent, 2.5 s, 724 clauses
==========================================  ======================================

So the verdict does not follow any state or logic that the text adds: the
same function proves in 2.5 s or stays undecided according to how a
one-bit step is written, and the invariant that the proof needs spans the
candidate pipeline. The cause is the proof's time against that invariant.

3 Single-text attempts
======================

=========================================  ===================  ===================  =========================
Text                                       Fast #22             Deep #22             Netlists
=========================================  ===================  ===================  =========================
1 The parameterized text of 892d1fe        undecided (frame     equivalent           both byte-equal to
  (chosen, commit bd8bcdb)                 18 at the limit)                          release 3.0's
2 nbr_buffer's next state written once     undecided (frame     equivalent, 13.0 s   both changed
  and registered (used, queued, slot       18 at the limit)
  pointer and flags)
3 The look-ahead write slot written as     equivalent, 6.6 s    undecided (frame     both changed
  the register's step (below)                                   18 at the limit)
=========================================  ===================  ===================  =========================

Attempt 3 wrote ``write_slot_next`` as ``word_done ? write_slot + 1'b1 :
write_slot``, the form of the register's own update, in place of
``write_slot + SLOT_BITS'(word_done)``. No attempt decided #22 in both
configurations. The text kept is the first:
a pointer that steps through a power-of-two ring as ``ptr + 1'b1`` and a
queue written at ``head + count`` are the forms a designer writes for any
depth, it is the text the derivative was designed and laid out with, and
it keeps both netlists byte-equal to release 3.0's, so neither layout
changes. Attempts 2 and 3 were dropped: each changes both netlists, the
second leaves the fast configuration undecided and the third moves the
undecided proof to the derivative.

4 Result
========

On commit eecf4e3 (the one text with the assertion below): fast 28 of 30
mutants caught (93.3%; #19 survived as in release 3.0, #22
undecided), control mutants 20 of 20; deep 29 of 30 (96.7%), control 20 of
20, #22 equivalent. The draw is unchanged, no ``[[mutants.keep]]`` entry or
coverage exclusion was added, and the project's goal of 96.7% stands. The
fast configuration's goal is therefore open in ``signoff/pending`` under
``kingcup_obmc_fast:goals:mutants_percent``, with a reason that starts with
'tool:', and release 3.0 stays the fast configuration's signed-off commit.

What stands in: ``rtl/cost_compare.sv`` asserts in every bench run, on the
RTL in both simulators, that a candidate's first band never comes in the
cycle after another candidate's last band, which is the condition under
which #22 would change an output. ``tests/cases/status_mutants/band_echo.patch``
repeats each last band in the next cycle, and ``make status-mutants``
requires the ``sizes`` run to fail on it with the assertion's message; it
did. The assertion does not prove the mutant equivalent for every input,
only on the bench's traffic.

5 Tried again
=============

On commit 4483bf1 (the RTL of release 4.1), with signoff 1.6d, ``signoff
run ... --only mutants -j 4`` was run once for each of the fast and the
compact configurations, each with a folder of its own. Both gave the same
result as above: 28 of 30 caught (93.3%), #19 survived and #22 survived,
control mutants 100%. The proof of #22 was still at frame 18 when it
stopped, at 17.8 s (fast) and 18.3 s (compact) by its own log. Both
``tool:`` rows in ``signoff/pending`` stand.
