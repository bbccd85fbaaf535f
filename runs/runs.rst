=================
Kingcup-OBMC runs
=================

Each run that decided something is listed below with the stage it reached
and its main figures. Slacks are in ps at the SS corner (setup) and the FF
corner (hold), before the clock tree with ideal clocks unless the stage is
later. Area and utilization are those of the run's own stage. Area is the
standard-cell area, without the nine macros (2,247.7 um2) and the tap and end
cells. Utilization is as the stage reports it, which is the standard cells,
macros and tap cells over the core area. Synthesis has no core, and the mutant
runs place nothing.

===========  ========  ===========  ======  =====  ======  ========  =====  ==========  ======
Run          Commit    Stage        WNS     TNS    Hold    Overflow  DRC    Area (um2)  Util.
===========  ========  ===========  ======  =====  ======  ========  =====  ==========  ======
synth-1      dd71159   synthesis    0       --     --      --        --     8,788.6     --
place-1      dd71159   placement    +18.3   0      -14.6   --        --     -- (c)      -- (c)
place-2      dd71159   placement    +13.2   0      -14.3   0 (a)     --     -- (c)      -- (c)
mutants-1    dd71159   sign-off     --      --     --      --        --     --          --
place-3      8d6b0fb   placement    +17.2   0      -14.2   --        --     -- (c)      52.1%
mutants-2    8d6b0fb   sign-off     --      --     --      --        --     --          --
cts-1        (b)       clock tree   +20.6   0      +10.0   --        --     -- (c)      -- (c)
cts-2        (b)       clock tree   +20.8   0      +5.3    --        --     -- (c)      -- (c)
cts-3        (b)       clock tree   +21.2   0      +5.6    --        --     -- (c)      54%
route-1      (b)       routing      +32.5   0      -8.6    1 / 0     9      -- (c)      -- (c)
route-2      (b)       routing      +18.9   0      +5.5    0 / 0     9      -- (c)      -- (c)
route-3      (b)       GDS          +48.7   0      +5.6    1 / 0     0      10,905.3    54.7%
signoff-1    (b)       sign-off     +48.7   0      +5.6    --        0      10,905.3    54.7%
signoff-2    c0f852d   sign-off     +48.7   0      +5.6    --        0      -- (d)      -- (d)
route-4      (e)       GDS          +34.4   0      +13.3   1 / 0     0      10,988.3    55%
route-5      (e)       GDS          +34.5   0      +14.0   1 / 0     0      11,122.3    56%
route-6      ba1466b   GDS          +33.4   0      +13.2   1 / 0     0      11,006.3    55%
views-1      (f)       hand-off     --      --     --      --        --     --          --
signoff-3    (g)       sign-off     +38.2   0      +12.8   --        0      11,006.2    55.1%
release-1.0  1dab5c3   sign-off     +38.2   0      +12.8   --        0      11,006.2    55.1%
power-1      (h)       power        --      --     --      --        --     11,006.2    55.1%
synth-2      (i)       synthesis    --      --     --      --        --     --          --
route-7      0d6529a   GDS          +23.9   0      +12.0   -- (k)    0      10,782 (j)  54%
route-8      a04bf1e   GDS          +23.3   0      +12.0   -- (k)    --     10,489 (j)  53%
route-9      eaa36a0   GDS          +26.0   0      +12.0   -- (k)    --     10,423 (j)  53%
route-10     (l)       GDS          +16.5   0      +12.0   -- (k)    --     10,438 (j)  53%
route-11     (l)       GDS          +19.7   0      +12.1   -- (k)    --     10,540 (j)  53%
route-12     (l)       GDS          +6.0    0      +12.1   -- (k)    --     10,423 (j)  53%
route-13     (l)       GDS          +25.6   0      +12.1   -- (k)    --     10,421 (j)  53%
route-14     f505ee1   GDS          +26.0   0      +12.0   891 / 0   0      10,423.5    53%
views-2      (m)       hand-off     --      --     --      --        --     --          --
power-2      (n)       power        --      --     --      --        --     10,423.5    --
signoff-4    (o)       sign-off     +30.3   0      +11.2   --        0      10,423.5    52.7%
release-1.1  0ec1538   sign-off     +30.3   0      +11.2   --        0      10,423.5    52.7%
eco-1        2229163   ECO, GDS     +30.3   0      +11.2   -- (p)    0      10,426.2    52.7%
signoff-5    2229163   sign-off     +30.3   0      +11.2   --        0      10,426.2    52.7%
release-1.2  1518435   sign-off     +30.3   0      +11.2   --        0      10,426.2    52.7%
synth-3      3de56bd   synthesis    --      --     --      --        --     8,480.5     --
route-15     (q)       GDS          +25.7   0      +12.1   -- (r)    0      10,417 (s)  53%
cts-4        (q)       clock tree   +23.5   0      +11.8   --        --     10,485 (s)  53%
cts-5        (q)       clock tree   --      --     --      --        --     --          --
cts-6        (q)       clock tree   +21.5   0      +11.2   --        --     10,382 (s)  53%
cts-7        (q)       clock tree   +21.7   0      +12.0   --        --     10,350 (s)  52%
route-16     6f11e01   GDS          +22.8   0      +12.1   -- (r)    0      10,369 (s)  52%
signoff-6    6f11e01   sign-off     +31.1   0      +10.5   --        --     --          --
cts-8        (q)       clock tree   --      --     --      --        --     --          --
route-17     (q)       GDS          +14.1   0      +12.0   -- (r)    0      10,508 (s)  53%
cts-9        (q)       clock tree   +21.4   0      +11.0   --        --     10,510 (s)  53%
cts-10       (q)       GDS          +20.0   0      +12.1   -- (r)    0      10,416 (s)  53%
route-18     883440e   GDS          +23.9   0      +12.1   -- (r)    0      10,434 (s)  53%
signoff-7    7846f64   sign-off     +31.5   0      +10.4   --        0      10,434.5    52.7%
release-1.3  7018c35   sign-off     +31.5   0      +10.4   --        0      10,434.5    52.7%
eco-2        (t)       ECO, GDS     +31.5   0      +10.4   -- (u)    0      10,434.5    52.7%
eco-3        e3767ca   ECO, GDS     +23.9   0      +11.9   -- (u)    0      10,434.5    52.7%
eco-4        (t)       ECO, GDS     +23.9   0      +12.0   -- (u)    0      10,434.5    52.7%
eco-5        3b8e7ba   ECO, GDS     +23.9   0      +11.9   -- (u)    0      10,434.5    52.7%
signoff-8    (v)       sign-off     +31.5   0      +10.6   --        0      10,434.5    52.7%
release-1.4  e724134   sign-off     +31.5   0      +10.6   --        0      10,434.5    52.7%
mutants-3    c300451   simulation   --      --     --      --        --     --          --
timing-1     (w)       timing       -84.1   -20.2  +11.9   --        --     10,434.5    52.7%
synth-4      014003a   synthesis    +5.6    --     --      --        --     8,708.3     --
place-4      281a779   placement    +14.4   0      --      --        --     10,165 (s)  52%
route-19     281a779   GDS          +16.7   0      +12.1   -- (x)    0      10,686 (s)  54%
signoff-9    e63d19d   sign-off     +23.0   0      +10.6   --        0      10,686.1    54%
route-20     c61f28c   GDS          +17.2   0      +14.0   -- (x)    0      10,747 (s)  54%
signoff-10   4c53745   sign-off     +21.6   0      +12.2   --        0      10,747.8    54.0%
release-2.0  08f8e45   sign-off     +21.6   0      +12.2   --        0      10,747.8    54.0%
views-3      4d014a2   hand-off     --      --     --      --        --     --          --
synth-5      4c9c7a1   synthesis    --      --     --      --        --     8,944 (y)   --
place-5      4c9c7a1   placement    +9.5    --     --      --        --     --          --
route-21     4c9c7a1   GDS          --      --     --      --        10     --          --
route-22     4c9c7a1   GDS          +31.0   --     --      --        0      --          --
route-23     4c9c7a1   GDS          +11.4   --     --      --        0      --          --
signoff-11   4c9c7a1   sign-off     +17.4   --     +12.3   --        0      10,842.3    --
route-24     5f239db   GDS          +15.2   --     --      --        0      --          --
route-25     892d1fe   GDS          +18.9   0      +14.0   --        0      11,051.8    --
route-26     892d1fe   GDS          +17.2   0      +14.0   --        0      10,747.8    --
mutants-4    (z)       sign-off     --      --     --      --        --     --          --
route-27     4a2c1f6   GDS          +18.9   0      +14.0   --        0      11,051.8    --
signoff-12   4a2c1f6   sign-off     +21.6   0      +12.2   --        0      10,747.8    --
signoff-13   4a2c1f6   sign-off     +23.8   0      +12.3   --        0      11,051.8    --
route-28     57a02a1   GDS          +18.9   0      +14.0   --        0      11,052.2    --
signoff-14   57a02a1   sign-off     +23.8   0      +12.3   --        0      11,052.2    56.8%
release-3.0  0e929af   sign-off     +23.8   0      +12.3   --        0      11,052.2    56.8%
mutants-5    (aa)      sign-off     --      --     --      --        --     --          --
views-4      2c3b7a0   hand-off     --      --     --      --        --     --          --
release-3.1  b0a2c75   sign-off     +23.8   0      +12.3   --        0      11,052.2    56.8%
compact-1    ba9762e   sign-off     +22.9   0      +12.3   0         0      10,760.0    62.2%
signoff-15   9bd235c   sign-off     +22.9   0      +12.3   --        0      10,760.0    62.2%
release-4.0  864abd7   sign-off     +22.9   0      +12.3   --        0      10,760.0    62.2%
power-3      ce2a230   drop         --      --     --      --        --     --          --
release-4.1  f47f6dd   sign-off     +22.9   0      +12.3   --        0      10,760.0    62.2%
===========  ========  ===========  ======  =====  ======  ========  =====  ==========  ======

(a) A trial global route, not a stage of the flow.

(b) Layout scripts as committed in 1091f0a, on the RTL of 8d6b0fb. Runs
cts-1 to route-2 used earlier drafts of those scripts on the placement of
place-3. Route-3 places anew after the floorplan change and is timed by
sign-off, the others on the flow's own estimates (cts) or extraction
(route). Overflow is given for the first global route and the route after
repair.

(c) Not recorded. The record gives no area or utilization after the stage's
repair, and the stage's log was not kept. The area that place-3 gives, 8,899.9
um2, is that of its synthesized netlist.

(d) Sign-off recorded no figure of its own for signoff-2. Its record says only
that the recorded figures of signoff-1, the cell area among them, held within
2%.

(e) Drafts of the scan order and margins of ba1466b, described in the record
route-4-6. Slacks of route-4 to route-6 are on the extracted parasitics after
the ECO stage, area and utilization those of the ECO stage.

(f) The hand-off views of route-6, read back in a wrapper at SS and FF.

(g) The layout of route-6 with the hand-off views of 1bc8a56. It failed the
crossings check in shift mode only, which 824db65 mended.

(h) A breakdown of the power that signoff-3 reported for route-6, the layout
of release-1.0, by group, class and unit: 101.82 mW at TT on the sustained
workload.

(i) Synthesis of the frozen RTL with other register policies, and one of
them taken through layout and the equivalence checks; dropped (run synth-2).

(j) The ECO stage's design area, which the stage rounds to 1 um2, less the
macros and the tap and end cells.

(k) Not recorded: the stage logs of these runs were written over by the
next run. Route-14's first global routes left 891 gcell edges short of
tracks and its last none.

(l) Trials on route-9's scripts, not committed (run record route-7-14).

(m) The hand-off views of route-14, read back in a wrapper at SS and FF.

(n) The power that signoff-4 reported for route-14, by group, class and
unit, against power-1: 97.66 mW.

(o) Route-14's build, views of a8fc611, with --record. A first release run
from 4b5db4f built the same layout and failed only the faults check, on the
turned-macro entry (runs/release-1.1.rst).

(p) The functional ECO of release 1.2 on route-14's final database: 21
cells added, 1 removed, none resized or moved, 79 nets rerouted, timed by
sign-off (signoff-5). The ECO's global routing is incremental and reported no
overflow figure of its own; detailed routing ended with 0 markers.

(q) Scratch runs on the stage scripts of the commits named in
runs/route-15-18.rst: route-15 is release 1.1's scripts on the netlist of
synth-3, and the cts runs and route-17 start from the placement of route-16.
Cts-5 and cts-8 were stopped at the clock tree stage for the reasons given
there.

(r) Global routing ended with no overflow after its repair, and detailed
routing with 0 violations. The first routes' overflow (5,930 to 6,529
tracks) is not comparable with route-14's figure, which counted edges.

(s) The design area that the stage reports less the macros (2,247.7 um2)
and the tap cells (91.0 um2), spares included from cts-4 on. Signoff-6 was
stopped once the clock pins of route-16 were found over 60 ps at TT; its
slacks are those of its finished timing checks.

(t) Scratch runs of the ECO scripts before and after commit e3767ca
(runs/eco-2-5.rst). Eco-2 is timed by a partial sign-off, eco-3 to eco-5 by
the flow's own extraction.

(u) The ECO routes only the nets whose pins changed (33 in eco-2 to eco-4,
35 in eco-5); its global routing has no overflow figure of its own, and
detailed routing ended with 0 markers.

(v) Eco-5's build, bench patch of 432b448, with --record: no cell added,
removed, resized or moved, 35 nets rerouted.

(w) Release 1.4's final database from a clean build of e724134, timed by
the flow's timer with the 833 ps constraints of 58c2070; TNS in ns. Sign-off's
slack check on it read -76.5 ps (runs/route-19-20.rst). Runs timing-1 to
signoff-10 are at 833 ps, with synthesis's estimate for synth-4.

(x) Global routing left 26 (route-19) and 28 (route-20) gcell edges over
the adjusted capacity, all with free tracks, and detailed routing ended with
0 violations.

(y) The deep derivative's synthesized standard-cell area; runs synth-5 to
signoff-13 build the deep configuration unless runs/route-21-27.rst names
the fast one (route-26, signoff-12). Route-27 lists the deep layout; its
fast layout equals route-26's.

(z) Scratch copies of 892d1fe with the fast build's text varied
(runs/route-21-27.rst, section 5); the split landed in 87e302f.

(aa) Mutant checks of release 3.1's one text (bd8bcdb and eecf4e3), of
release 3.0's split text (9668bd5), and of scratch copies with one
operator or one form changed (runs/mutants-5.rst).

The area of route-3 grew over its stages as listed below, from the stage logs.
The design area is the one each stage reports, with the macros and the 3,119
tap and end cells (91.0 um2). Routing and fill add only fillers.

=============  =================  ==========  ===========
Stage          Design area (um2)  Area (um2)  Utilization
=============  =================  ==========  ===========
Placement      12,659             10,320.5    52.3%
Clock tree     13,168             10,829.5    54.4%
Global route   13,244             10,905.3    54.7%
=============  =================  ==========  ===========

The records are synth-1, place-1-2, mutants-1, place-3, mutants-2,
cts-1-3, route-1-2, route-3, signoff-1 (with signoff-2), route-4-6,
views-1, signoff-3, release-1.0, power-1, synth-2, route-7-14, views-2,
power-2, signoff-4, release-1.1, eco-1, signoff-5, release-1.2, synth-3,
route-15-18, signoff-6-7, release-1.3, eco-2-5 (with signoff-8),
release-1.4, mutants-3, synth-4, route-19-20 (with timing-1 and place-4),
signoff-9-10, release-2.0, views-3 and route-21-27 (with synth-5, place-5,
signoff-11 to signoff-13 and mutants-4), route-28 (with signoff-14),
release-3.0, mutants-5, views-4, release-3.1, compact-1 (with
signoff-15), release-4.0, power-3 and release-4.1, with the release
history in
releases.rst, in this folder.
