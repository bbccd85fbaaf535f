==============================================
Run mutants-2: first mutant draw and survivors
==============================================

The mutant check of the sign-off command ran on commit 8d6b0fb with the
standard draw. It caught 27 of 30 mutants over all modules (90%, bar 85%),
with 2 more proved equivalent, and 20 of 20 in control logic (100%, bar 70%).
Three mutants survived.

1 Survivors
===========

``result_fifo.sv``, ``load_bypass`` stuck at 0. Every result then passes
through the queue and leaves one cycle later, at 24 cycles, which is still
within the limit. The testbench now also checks that a result leaves after
exactly the implemented 23 cycles when the result port has been idle, as the
interface states. With that check the mutant fails the ``sizes`` and
``sustained`` runs (``result 0 took 24 cycles from its last beat``).

``blend_lane.sv``, bit 4 of the blend's difference stuck at 1. The blend adds
32 and shifts right by 6, and a set bit 4 changes bit 6 of the sum only when
bits 5 and 4 of the difference are 0 and 1 together, which the stuck bit
does not create. The mutant changes no output for any input, so no test can
catch it. The check's proof did not finish in its time.

``cost_compare.sv``, ``write_pointer == next_pointer`` stuck at 1. The
mutant loads a wrong rate term into ``head_term`` only when a candidate's last
band and a metadata push meet at one edge, and that value is used only if
the next candidate's first band arrives in the very next cycle. Two
candidates' bands are always at least two cycles apart (an 8x8 candidate has
two beats, and a size change waits 8 cycles), so the register is reloaded
from the queue head before it is read. A hand-applied copy of the mutant
passed the ``sizes``, ``widths``, ``stalls``, ``sustained`` and ``saturate``
runs, as this predicts. No input reaches a difference.

2 Not done
==========

The check has not yet been rerun with the stricter latency test. The two
unreachable mutants stay listed here with their reasons.
