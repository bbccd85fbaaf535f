=====================================
Run synth-1: first full-size synthesis
=====================================

The first synthesis of the complete RTL (commit dd71159) read every unit at
full size with 32 lanes and mapped it to the slow corner's LVT and SLVT cells,
with clock gates inferred on enables of 32 bits or more.

1 Result
========

The cell count by kind is listed below, from the synthesis report.

=============  ======  ==========  =====
Kind           Cells   Area (um2)  Share
=============  ======  ==========  =====
Flop           15,061     4,392.1  27.3%
Clock gate        142        37.3   0.3%
Buffer         15,646       695.2  28.3%
Logic          24,359     3,663.9  44.1%
Standard       55,210     8,788.6   100%
Macro               9     2,200.1
=============  ======  ==========  =====

Most of the buffers are one inverter for each flop, because every ASAP7 flop
without an asynchronous pin has an inverted output only. SLVT cells were 8.7%
of the standard cells.

2 Lanes and size
================

``LANES`` stays at 32. A narrower datapath reads the last 8-row band of a
32x32 candidate in more than 8 cycles, which breaks the 24-cycle latency and
the 32 pixels per cycle target (second review case SR-5). The count of 55,210
standard cells is 10% above the plan's estimate of about 50,000. No logic was
added or removed to reach a size.

3 Decisions
===========

The flop count (15,061) is 31% above the plan's 11,500. The read-with-beat
stages E1 and E2 (1,280 flops), the four reduction stages and the two 16-entry
queues (2,200 flops) account for most of it. Twenty chains of 650 flops hold
only 13,000, so the scan ports grew to 25 chains with the chain length kept at
650 (run place-3).

Timing as estimated by synthesis was met with no spare, the worst paths being
the left blend (E4), the column read (E8) and the column Hadamard (E16).
