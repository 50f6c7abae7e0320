=====================================
Trial Synthesis and Engines per Slice
=====================================

The first synthesis of the full RTL counts the cells of both levels and
settles the number of engines per slice, which the architecture plan left at
one or two until the count was known.

1. Runs
=======

Both levels were synthesized by the project flow (``make slice-synth`` and
``make top-synth``, Yosys 0.69 with the ASAP7 slow-corner libraries, macros and
the slice as black boxes). The counts below are Yosys's own statistics
(``synth_stat.txt``) of those runs, before placement, buffering and scan.

=======================  ===========  ==============  ============  ==========
Level                    Estimate     Synthesized     Ceiling       Ratio
=======================  ===========  ==============  ============  ==========
slice                    22,000       42,123          44,000        1.91
top, own cells           14,000       24,790          28,000        1.77
=======================  ===========  ==============  ============  ==========

The slice's count splits, by the engine's own trial, into about 8,200 cells
of input queue, 4,900 of pre-loop multiply, 4,300 of tone loop and 5,200 of
the rest for each engine. At the top, the realignment unit alone maps to
about 10,300 cells, of which 3,051 are flops: region 7's 24 pair entries in
flip-flops (1,536 bits) and the one-hot read selection of the banks.

2. Decision
===========

Two engines per slice are kept, although one engine would come nearer the
cell estimate. With one engine per slice the lane takes a symbol every 60
cycles, and the specification's goal is at most 30 cycles per symbol, which
the sustained workload measures (``FIGURE symbol_cycles 30`` in the bench run
``workload``). Both levels stay under their cell ceilings, and the
synthesized netlists are well inside the 1.5 times margin that sign-off's
size check allows. The slice, at 42,123 synthesized cells, has little room
left for scan and repair growth, and its placed count is watched in the run
table.

3. Not Covered
==============

The counts carry no scan insertion. The placed counts, with buffers, taps
and repair, are in the run table.
