================
Kingcup-OBMC runs
================

Each run that decided something is listed below with the stage it reached
and its main figures. Slacks are in ps at the SS corner (setup) and the FF
corner (hold), before the clock tree with ideal clocks unless the stage is
later. Area is the standard-cell area of the synthesized netlist.

===========  ========  ===========  ======  =====  ======  ========  =====  ==========
Run          Commit    Stage        WNS     TNS    Hold    Overflow  DRC    Area (um2)
===========  ========  ===========  ======  =====  ======  ========  =====  ==========
synth-1      dd71159   synthesis    0       --     --      --        --     8,788.6
place-1      dd71159   placement    +18.3   0      -14.6   --        --     8,788.6
place-2      dd71159   placement    +13.2   0      -14.3   0 (a)     --     8,788.6
mutants-1    dd71159   sign-off     --      --     --      --        --     --
place-3      8d6b0fb   placement    +17.2   0      -14.2   --        --     8,899.9
mutants-2    8d6b0fb   sign-off     --      --     --      --        --     --
cts-1        (b)       clock tree   +20.6   0      +10.0   --        --     8,899.9
cts-2        (b)       clock tree   +20.8   0      +5.3    --        --     8,899.9
cts-3        (b)       clock tree   +21.2   0      +5.6    --        --     8,899.9
route-1      (b)       routing      +32.5   0      -8.6    1 / 0     9      8,899.9
route-2      (b)       routing      +18.9   0      +5.5    0 / 0     9      8,899.9
route-3      (b)       GDS          +48.7   0      +5.6    1 / 0     0      8,899.9
signoff-1    (b)       sign-off     +48.7   0      +5.6    --        0      8,899.9
signoff-2    c0f852d   sign-off     +48.7   0      +5.6    --        0      8,899.9
===========  ========  ===========  ======  =====  ======  ========  =====  ==========

(a) A trial global route, not a stage of the flow.

(b) Layout scripts as committed in 1091f0a, on the RTL of 8d6b0fb. Runs
cts-1 to route-2 used earlier drafts of those scripts on the placement of
place-3. Route-3 places anew after the floorplan change and is timed by
sign-off, the others on the flow's own estimates (cts) or extraction
(route). Overflow is given for the first global route and the route after
repair.

The records are synth-1, place-1-2, mutants-1, place-3, mutants-2,
cts-1-3, route-1-2, route-3, signoff-1 and signoff-2 in this folder.
