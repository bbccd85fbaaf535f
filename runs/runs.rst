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
===========  ========  ===========  ======  =====  ======  ========  =====  ==========

(a) A trial global route, not a stage of the flow.

The records are synth-1, place-1-2, mutants-1, place-3 and mutants-2 in
this folder.
