===============================================
Run mutants-3: STATUS mutants in the repository
===============================================

``RES_STALL`` (bit 4 of ``STATUS``) is set at every core edge at which a
result waits for ``res_ready``, is kept until a write of 1 clears it, with a
stall at the clear's edge winning, and is cleared by the core reset. Reads
return the next value of the register. The sign-off mutant draw holds no
mutant in this logic, and the wrong forms of the bit had so far been run by
hand on scratch copies only. They are now kept as patches against ``rtl/``
in ``tests/cases/status_mutants``, together with the ``COST_SAT`` mutant of
the same series, and ``make status-mutants`` runs them in CI. On commit
c300451 every one of the twelve mutants was caught by the runs listed for
it, with the listed message.

1 Mutants
=========

Each mutant, its fault, the runs that must catch it and the listed part of
the message are given below. A mutant with several runs failed every one of
them.

.. list-table:: STATUS mutants and the runs that catch them
   :header-rows: 1
   :widths: 16 40 18 26

   * - Mutant
     - Fault
     - Runs
     - Message
   * - ``late``
     - The set term is registered, so bit 4 is set one core edge after
       the stall
     - ``stalls``
     - ``set edge of result 54, gave 00000000``
   * - ``early``
     - Bit 4 is also set at the edge that loads a result into the output
       register, one edge before the result waits
     - ``stalls``
     - ``-1 from the set edge of result 51``
   * - ``not_sticky``
     - Bit 4 is not held and drops once the result is taken
     - ``stalls``, ``registers``, ``cost_sat``
     - ``gave 00000000 (00), expected 00000010``
   * - ``no_clear``
     - A write of 1 to bit 4 does not clear it
     - ``stalls``
     - ``gave 00000010 (00), expected 00000000``
   * - ``clear_wins``
     - A clear at the edge of a stall clears the bit
     - ``stalls``
     - ``gave 00000000 (00), expected 00000010``
   * - ``no_reset``
     - Bit 4 keeps its value through the core reset
     - ``stalls``, ``cost_sat``
     - ``gave 00000010 (00), expected 00000000``
   * - ``ready_only``
     - Bit 4 is set whenever ``res_ready`` is low, with or without a
       result
     - ``stalls``
     - ``-1 from the set edge of result 51``
   * - ``valid_only``
     - Bit 4 is set whenever a result is valid, also at the edge that
       takes it
     - ``stalls``, ``core_reset``, ``cost_sat``
     - ``gave 00000010 (00), expected 00000000``
   * - ``read_current``
     - A read returns the register of bit 4, so a stall at the read's own
       edge is missed
     - ``stalls``
     - ``set edge of result 54, gave 00000000``
   * - ``read_in_reset``
     - A read while the core reset is held returns 0
     - ``stalls``
     - ``gave 00000000 (00), expected 00000010``
   * - ``not_read``
     - Bit 4 always reads as 0
     - ``stalls``, ``registers``, ``cost_sat``
     - ``gave 00000000 (00), expected 00000010``
   * - ``cost_sat_early``
     - ``COST_SAT`` is set from the cost sum at the queue's pop, one edge
       before the result is loaded
     - ``cost_sat``
     - ``gave 00000000 (00), expected 00000008``

The messages of the other runs of a mutant are listed in
``mutants.txt`` (for example ``gave 00000012 (00), expected 00000002`` for
``valid_only`` in ``core_reset``). Some lines of the run logs are shown
below::

  late stalls: cycle 1480: STATUS read at edge 1472, 0 from the set edge of result 54, gave 00000000 (00), expected 00000010
  early stalls: cycle 1340: STATUS read at edge 1338, -1 from the set edge of result 51, gave 00000010 (00), expected 00000000
  clear_wins stalls: cycle 1656: read of STATUS gave 00000000 (00), expected 00000010 (00)
  cost_sat_early cost_sat: cycle 310: read of STATUS gave 00000000 (00), expected 00000008 (00)

2 Results
=========

The edits of the scratch copies applied to the current ``rtl/`` with the same
text, and each patch was made from them with ``diff -u``. All twelve runs of
every mutant were also run once at the current period, and the same runs
failed as on the scratch copies at the earlier period, with the same cycles
in the messages. The table below gives the failed runs out of 12.

==============  ====================  ====================
Mutant          Scratch, 0.941 ns     Patch, 0.833 ns
==============  ====================  ====================
late            1                     1
early           1                     1
not_sticky      3                     3
no_clear        1                     1
clear_wins      1                     1
no_reset        2                     2
ready_only      1                     1
valid_only      11                    11
read_current    1                     1
read_in_reset   1                     1
not_read        3                     3
cost_sat_early  1                     1
==============  ====================  ====================

``valid_only`` passes the ``registers`` run only. The target's last line
was::

  12 of 12 mutants caught, 0 survived

It runs 19 simulations, four at a time, in 3.0 s of wall time (2.9 to 3.1 s
over three runs), so the CI total is not changed noticeably. No mutant
survived, so the testbench was not changed.

3 Faulty inputs
===============

``make status-mutants-bad`` runs the target on the ``late`` mutant with its
patch emptied and on ``tests/cases/status_comment_only.patch``, which edits
a comment only. The target failed and reported::

  late            NO CHANGE   stalls                     the patch leaves rtl/ as it is
  comment_only    SURVIVED    stalls                     passed every listed run
  0 of 2 mutants caught, 1 survived

By hand, the full list with ``not_read.patch`` emptied and the comment-only
patch added ended with ``11 of 13 mutants caught, 1 survived``, and a copy
of ``late.patch`` with one context line changed was reported as
``NOT APPLIED``.

4 Not checked
=============

The mutants run in the simulator only, not in Verilator, and the ``early``
mutant reaches into ``u_result`` by a hierarchical name, so it is not meant
for synthesis. Five of the listed messages name a result by its number,
which depends on the seed and the vector sets, so a change of either can
call for a new list. The runs not listed for a mutant are not part of the
target.
