=====================================================
Run synth-3: release 1.2's function in the RTL itself
=====================================================

Aim
===

Release 1.3 holds release 1.2's function in ``rtl/``: the RTL, bench and
vectors of release 1.2, which were patches on a copy of release 1.1's files,
are now the files themselves. The run shows that this fold changes nothing in
the netlist that the layout starts from.

What was run
============

The synthesis script of the project (``make synth``, 8 threads) on the RTL of
commit 3de56bd, and a byte comparison of its netlist with the ECO netlist of
the release 1.2 run (``files.synth`` of ``signoff/kingcup_obmc_eco.toml`` at
1518435, from that run's clean build folder).

Result
======

The two netlists are equal byte for byte, so synthesis writes no source path
into them, although one was read from ``build/eco/src/rtl/`` and the other
from ``rtl/``. The cell counts below are those of synthesis's own report.

=================================  ==================================================================
Item                               Value
=================================  ==================================================================
Netlist sum (sha256), both         448ac5c9af0f42a998a2d8309c19136476a3630331d3f7d7f54654080e1cb2aa
Standard cells                     51,691 (8,480.5 um2), of which 15,064 flops and 330 clock gates
SLVT share                         9.0% of cells
Macros                             9
=================================  ==================================================================

The equivalence proof of the netlist of global placement against the RTL
(``make equiv``) passed on the first layout of release 1.3, with its spare
cells in the netlist.
