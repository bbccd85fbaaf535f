===================================================
Run mutants-1: a part-select misread in the sequencer
===================================================

The first sign-off run of the mutant check (commit dd71159) stopped before
drawing any mutant. With no mutant on, ten of the eleven testbench runs failed
on the RTL as the check's own reader builds it.

1 Symptom
=========

The testbench's result checker reported wrong costs, for example::

  cycle 1045: result 54 (block 17): expected cfc3c25c03ed5016
  (best 1 index 79 tag c3c25c cost 03ed5016), seen cfc3c25c03eda2b6

The same RTL passed every run in the simulator's own reading, and the
equivalence check had proved the synthesized netlist equal to the RTL.

2 Diagnosis
===========

Each unit was replaced in turn by the mutant check's reading of it, with the
rest of the design as written. Only ``nbr_sequencer`` failed. Comparing both
readings of that module side by side in one simulation showed
``plan_above_units`` of 0x3F where the RTL gives 0xFF, because the neighbour
size codes stayed at 0. Their capture was a part-select write whose offset was
a signal (``above_nb_size[2*capture_pair +: 2] <= ...``), which that reader
dropped. Synthesis and the equivalence check share the same reading, so the
netlist carried the fault and the proof could not see it. The gate-level
simulation in sign-off would have caught it.

3 Fix and result
================

The capture now writes one constant part-select for each pair (commit
8d6b0fb). All eleven runs then passed in both readings.

======================  ======================  =====================
Reading                 Before                  After
======================  ======================  =====================
Simulator               11 of 11 runs pass      11 of 11 runs pass
Mutant check's reader   1 of 11 runs pass       11 of 11 runs pass
======================  ======================  =====================

A search of the RTL found no other part-select write with a signal offset.
