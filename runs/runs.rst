=============
Run Table
=============

Each run of the flow that decided something is listed below, newest last.
WNS and TNS are setup figures at the slow corner (SS, 0.63 V, 100 C), with
scan flops, clock gates, 5% OCV and the 27 ps uncertainty: after placement
with ideal clocks and estimated wires, or after routing from ``signoff``
with extracted parasitics and propagated clocks. Hold is the worst corner,
overflow that of global routing and DRC the router's markers. Area is
standard-cell area without macros; cells are placed cells, or synthesized
ones where marked (s).

=====  ======================  =====  ========  ========  =====  ========  =====  ==========  ========
Level  Run                     Stage  WNS (ps)  TNS (ps)  Hold   Overflow  DRC    Area (um²)  Cells
=====  ======================  =====  ========  ========  =====  ========  =====  ==========  ========
slice  loop trial              synth  +0.7      0         --     --        --     --          4,404
slice  first full RTL          place  -63.7     -1,062.6  --     --        --     5,621.5     44,720
slice  queue and credit fixes  place  0.0       0.0       --     --        --     5,458.5     42,811
top    first full RTL          place  +57.0     0.0       --     --        --     3,738.2     25,381
slice  full pass, round 1      route  -24.4     -132.5    -21.7  0         0      5,648.8     42,117 s
slice  full pass, round 2      route  -32.8     -50.3     -20.4  --        --     --          42,255 s
slice  full pass, round 3      route  -22.7     -44.4     -12.5  0         0      6,072.0     50,112
top    full pass               route  -552.5    -400,200  -68.4  0         0      4,851.9     38,725
slice  second pass             route  -0.8      -1.4      -29.2  0         0      5,974.0     48,772
top    second pass             route  -84.6     --        -31.6  0         2,398  --          37,068
slice  third pass              route  -6.2      -17.4     -5.8   0         0      5,973.8     48,767
top    third pass              route  0.0       0.0       +15.5  0         108    4,808.3     37,013
slice  fourth pass (ECO)       route  +3.3      0.0       +0.3   0         22     5,973.8     48,767
top    fourth pass (ECO)       route  0.0       0.0       +15.5  0         0      4,808.3     37,013
slice  fifth pass (ECO)        route  +3.3      0.0       +0.3   0         0      5,973.8     48,767
top    fifth pass, from tree   route  0.0       0.0       +16.3  0         20     4,805.3     36,869
slice  sixth pass (ECO)        route  +3.3      0.0       +0.3   0         0      5,973.8     48,767
top    sixth pass (ECO)        route  0.0       0.0       +16.3  0         0      4,805.4     36,870
slice  clean run (ECO)         route  +3.3      0.0       +0.3   0         0      5,973.8     48,767
top    clean run (ECO)         route  -295.9    -10,740   +15.5  0         0      5,005.5     37,613
top    seventh pass            grt    0.0       0.0       +25.0  0         --     --          --
top    seventh pass (ECO)      route  0.0       0.0       +13.0  0         260    4,794.0     36,916
top    eighth pass, p8         grt    -55.9     -2,109.1  --     0         --     --          --
top    eighth pass, p9         grt    -237.2    -1,685.6  --     0         --     --          --
top    seventh DB, ECO again   route  0.0       0.0       +15.2  0         0 (s)  4,794.0     36,916
top    ninth pass, p11         grt    0.0       0.0       --     0         --     --          --
top    ninth pass, p11         route  --        --        --     0         0      --          --
slice  ninth, clean (ECO)      route  +3.3      0.0       +0.3   --        0 (s)  5,973.8     48,767
top    ninth, clean de4b129    grt    -0.6      -0.7      --     0         --     --          --
top    ninth, clean de4b129    route  --        --        --     0         0      --          --
top    tenth, clean ed0b17f    grt    0.0       0.0       --     0         --     --          --
top    tenth, clean ed0b17f    route  --        --        --     0         0      --          --
top    tenth, ECO at ed0b17f   route  --        --        --     0         0      --          --
slice  tenth, clean (ECO)      route  +3.3      0.0       +0.3   --        0 (s)  5,973.8     48,767
top    tenth, ECO at 38deffd   route  0.0       0.0       +7.7   0         0 (s)  4,729.5     35,989
top    release 2a05c4f         grt    0.0       0.0       --     0         --     --          --
slice  release 2a05c4f (ECO)   route  +3.3      0.0       +0.3   --        0 (s)  5,973.8     48,767
top    release 2a05c4f (ECO)   route  0.0       0.0       +7.7   0         0 (s)  4,729.5     35,989
slice  296d91b, release DBs    route  +3.3      0.0       +0.3   --        0 (s)  5,973.8     48,767
top    296d91b, release DBs    route  0.0       0.0       +7.7   0         0 (s)  4,729.5     35,989
slice  13th pass, b0a38ed      route  +3.3      0.0       +0.3   --        0 (s)  5,973.8     48,767
top    13th pass, b0a38ed      grt    0.0       0.0       --     0         --     --          --
top    13th pass, b0a38ed ECO  route  0.0       0.0       -38.2  0         0 (s)  4,787.6     36,393
top    ECO trial on 13th DBs   route  0.0       0.0       +16.0  --        0      --          --
slice  14th pass, 08fd814      route  +3.3      0.0       +0.3   --        0 (s)  5,973.8     48,767
top    14th pass, 08fd814      grt    0.0       0.0       --     0         --     --          --
top    14th pass, 08fd814 ECO  route  0.0       0.0       +16.0  0         0 (s)  4,788.1     36,400
slice  15th, clean 4a9bb15     route  +3.3      0.0       +0.3   --        0 (s)  5,973.8     48,767
top    15th, clean 4a9bb15     grt    0.0       0.0       --     0         --     --          --
top    15th, 4a9bb15 ECO       route  0.0       0.0       +16.0  0         0 (s)  4,788.1     36,400
=====  ======================  =====  ========  ========  =====  ========  =====  ==========  ========

The records of the runs are ``loop_trial.rst``, ``trial_synthesis.rst``,
``trial_place.rst``, ``first_pass.rst``, ``second_pass.rst``, ``third_pass.rst``, ``fourth_pass.rst``, ``fifth_pass.rst``, ``sixth_pass.rst``, ``clean_run.rst``, ``seventh_pass.rst``, ``eighth_pass.rst``, ``ninth_pass.rst``, ``tenth_pass.rst``, ``eleventh_pass.rst``, ``twelfth_pass.rst``, ``thirteenth_pass.rst``, ``fourteenth_pass.rst`` and ``fifteenth_pass.rst``, with the sign-off excerpts in
``signoff_excerpt.rst`` (first pass), ``signoff_fifth.rst`` and ``signoff_sixth.rst``. The pictures ``slice_place.png`` and
``top_place.png`` are of the last placed runs, ``slice_route.png`` and
``top_route.png`` of the routed ones. Round 2 of the slice was judged by
``structure``, ``ir``, ``slack``, ``clocks`` and ``power`` only. In the
eighth pass the grt rows give sign-off's func mode at global route (the
gate's figure), and the DRC column of the ECO row is sign-off's ``drc``
(s); the router left 260 markers there, none of which the deck reports.
The ninth pass's ``p11`` was not signed off: its ECO stage stopped on the
scan enable's port net (``ninth_pass.rst``, section 4), and its route row
gives the router's markers only. The clean run at de4b129 was stopped in
its ECO stage (``ninth_pass.rst``, sections 5 and 6). In the tenth pass
the ECO row at ed0b17f failed sign-off's ``electrical`` and ``clocks`` on
one pin each and was stopped before its end (``tenth_pass.rst``, section
2); the row at 38deffd is the top of that clean run after its ECO stage
ran again, SIGNOFF PASS.
The release rows come from one uninterrupted ``make signoff`` from a clean
checkout of 2a05c4f with the release bars, SIGNOFF PASS at both levels
(``eleventh_pass.rst``, section 4).
The rows of the thirteenth pass come from both levels implemented again
from an empty build folder on the inputs of b0a38ed and signed off with
the release bars (``thirteenth_pass.rst``, sections 4 and 5); the top's
hold is the capture mode's, from ``scan_en``, which that pass began to
time (func and shift hold +15.8 ps at FF), and its ECO route ended with
352 router markers that sign-off's ``routing`` check does not count.
In the fourteenth pass the ECO trial row is the new buffer step run on a
copy of the thirteenth pass's ECO database and judged by sign-off's
``slack`` and ``electrical`` only (its DRC column is the router's count);
the slice's row is its sign-off with the release bars after its ECO stage
and views were made again with the same result, and the top's rows come
from the top implemented again from synthesis at 08fd814 and signed off
with the release bars (``fourteenth_pass.rst``, sections 3 to 5).
The rows of the fifteenth pass come from one ``make signoff`` with the
release bars in a clean clone of 4a9bb15, SIGNOFF PASS at both levels
(``fifteenth_pass.rst``).
The rows of 296d91b are sign-off runs with the release bars on the
release run's databases, after commits that change the benches, the
cases, the SRAM models and the documents only (``twelfth_pass.rst``,
section 2); the flow was not run again.
``long_packet.rst`` records three RTL runs that timed the items behind a
long data packet, for which no flow was run.
