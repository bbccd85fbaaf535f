=============================
Kingcup-OBMC build and checks
=============================

The make targets of the project and what CI runs. The README gives the
short form.

1 CI
====

The project needs the installed sign-off command ``signoff`` and the tools
named in tools/README.rst, which also says which tool runs each step. The
test command is::

    make ci

It checks that the vectors are current, runs the model's self-checks and
every testbench run on the RTL in the simulator, runs the runs outside each design
list on the RTL in Verilator too and on the synthesized netlist in both
simulators, checks that ``size_step`` fails on release 2.0's RTL under the
derivative's bound, runs a bench of its own that takes a configuration
reset with the three error bits of ``STATUS`` set on the RTL, runs the
benches on each STATUS mutant and on the band spacing variant, which must
fail,
runs sign-off on the sources (design rules, testbench, coverage and
mutants), runs the flow through placement with its checks,
checks the placed design against the floorplan and scan targets, shifts a
pattern through every scan chain of the placed netlist, checks that no
control output is unknown after either reset on the RTL and the netlist,
holds the SLVT share to 25%, checks the spare groups of the placed design
(each of these own checks is also run once on a faulty input, where it must
fail), proves the placed netlist equal to the RTL and runs the early
sign-off on the placed design. It runs the three configurations side by
side. The compact configuration has release 2.0's RTL, synthesized netlist
and bench, so it runs only its own flow through placement and the checks of
that layout (floorplan, spares, scan shift, reset X on the netlist, SLVT
share, equivalence and the early sign-off), and leaves the RTL-level runs to
the fast configuration. Everything after placement is left to ``make
signoff``. The README gives the time of the last CI run.

2 Build, sign-off and views
===========================

``make`` rebuilds the netlist, the layout to GDS and the equivalence proof
from the committed files. ``make handoff`` writes the hand-off views into
``build/handoff/``, ``make views`` copies the LEF, the Liberty views and the
spare list into ``views/release-2.0/`` (``views/release-3.0/`` with
``CONFIG=deep``, ``views/release-4.0/`` with ``CONFIG=compact``) and ``make
views-check`` reads them back in a wrapper, for any configuration (runs
views-3, views-4 and compact-1).
``make signoff`` builds the three layouts and their views, runs the project's
own checks on each (floorplan, scan shift, reset X, SLVT share, clock skew
and insertion, the clock gates, the spare groups, the abstract's outline
and pins against release 1.0's, or for the compact configuration the pin
sides and order against release 2.0's, the Liberty views against release
1.4's for release 2.0 and against release 2.0's for the other two, and the
runs outside the design list on the final netlist in both simulators),
writes their timing reports and signs off ``signoff/kingcup_obmc_fast.toml``
and ``signoff/kingcup_obmc_deep.toml`` side by side, then
``signoff/kingcup_obmc_compact.toml``; ``make CONFIG=deep signoff-config``
does it for one configuration.
``SIGNOFF_FLAGS`` passes flags to sign-off, for example ``--release``. The
build folder is ``build/``. ``make gate-check`` checks that every clock gate
drives at most 39 flops and nothing else, ``make report-final`` writes the
timing of the routed block with its path classes and clock depths, ``make
spare-check`` checks the spare groups of the final layout against those of
placement, and ``make picture-spares`` draws the README's figure (with
``CONFIG=compact``, the figure of specification section 13.8). ``make
hold-census`` sorts the hold cells of a stage by the paths they serve,
``make flop-inverters`` counts the inverters behind flops, ``make
cells-by-unit`` counts the cells and cell area of each unit of the
synthesized netlist, beside those of the netlist that ``CELLS_BEFORE`` names
if one is given, and ``make power-breakdown`` sorts the power of the last
sign-off run by group, class and unit.

