=============
Run Table
=============

Each run of the flow that decided something is listed below, newest last.
WNS and TNS are setup figures at the slow corner (SS, 0.63 V, 100 C) after
placement, with scan flops, clock gates, 5% OCV and the 27 ps uncertainty,
ideal clocks and estimated wires. Hold, overflow and DRC come with routing
and are not reached yet. Area is standard-cell area without macros.

=========  ======================  ========  ========  ========  ====  ========  =====  ==========  ======
Level      Run                     Stage     WNS (ps)  TNS (ps)  Hold  Overflow  DRC    Area (um²)  Cells
=========  ======================  ========  ========  ========  ====  ========  =====  ==========  ======
slice      loop trial              synth     +0.7      0         --    --        --     --          4,404
slice      first full RTL          place     -63.7     -1,062.6  --    --        --     5,621.5     44,720
slice      queue and credit fixes  place     0.0       0.0       --    --        --     5,458.5     42,811
top        first full RTL          place     +57.0     0.0       --    --        --     3,738.2     25,381
=========  ======================  ========  ========  ========  ====  ========  =====  ==========  ======

The records of the runs are ``loop_trial.rst``, ``trial_synthesis.rst`` and
``trial_place.rst``. The layout pictures ``slice_place.png`` and
``top_place.png`` are of the last placed run of each level.
