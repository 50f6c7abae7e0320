=======================================================
Fifteenth Pass: ``make signoff`` from a Clean Clone
=======================================================

This record holds one uninterrupted ``make signoff`` with the release bars
from a fresh clone of 4a9bb15, begun with an empty build folder. The
commits after 4a9bb15 change only the documents, the README and the run
records, so the RTL, constraints, flow and sign-off configuration of the
run are those of the final commit.

1. The run
==========

The clone stood beside the owner's lock folder, so ``lock`` applied at
both levels. The command was::

   make signoff SIGNOFF_FLAGS=--release

with the Makefile's defaults of eight flow threads, ``signoff run -j 8``
and four bench jobs. It started at 21:55:49 UTC on 27 December and ended
at 00:48:16 UTC with ``rc=0`` and no ``build/signoff/failed`` file, so
every step passed. Times from the logs::

   step                                        from      to
   bench-extra (full_load)                     21:55     21:56
   Icarus runs, beside the rest                21:56     22:05
   slice, synthesis to views                   21:56     22:37
   slice sign-off                              22:38     22:48
   top, synthesis to ECO stage                 22:38     00:12
   top sign-off                                00:12     00:33
   netlist simulations, beside it              00:12     00:34
   figures                                     00:34     00:48

Stage times of the flow (eight threads)::

   stage                 slice        top
   synthesis             1.6 min      0.5 min
   global placement      1.9 min      5.1 min
   tree                  2.7 min      3.3 min
   global route          4.2 min     20.0 min
   detailed route       20.2 min     37.1 min
   final report          1.4 min      2.5 min

The top's global route ended with no overflow (``Total 4449178 637191
14.32% 0 / 0 / 0``), and its gate read::

   grt_gate: PASS func setup WNS at global route 0.0 ps (TNS 0.0 ps, limit -50 ps)

The slice's ECO stage swapped 2,480 cells. The top's swapped 213, put the
seven delay cells at the ``scan_en`` port and two slew buffers (one on
the realignment gate's test enable, one on a repair buffer's input in the
south channel), moved four TAP clock pins to a nearer leaf, and routed with ``eco_buffer: route ended
with 0 markers``.

The top's global route, both levels' routed databases, their ECO
databases and their final netlists have the same sha1 as the fourteenth
pass's, which was built in stages on another checkout.

2. Sign-off
===========

The slice (``signoff run signoff/thp_slice.toml -j 8 --release``)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        54 of 54 items passed, 216 s
   PASS  clocks       15 of 15 items passed, 388 s
   PASS  drc          3 of 3 items passed, 495 s
   PASS  ir           2 of 2 items passed, 561 s
   PASS  mutants      2 of 2 items passed, 596 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS thp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top (``signoff run signoff/thp_top.toml -j 8 --release``)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 210 s
   PASS  slack        72 of 72 items passed, 211 s
   PASS  clocks       24 of 24 items passed, 290 s
   PASS  ir           2 of 2 items passed, 398 s
   PASS  mutants      2 of 2 items passed, 1183 s
   PASS  drc          3 of 3 items passed, 1272 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS thp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every other check passed at both levels. Figures from the two reports:

=====================================  ===================  ======================
Figure                                 Slice                Top
=====================================  ===================  ======================
setup, worst mode and corner           +3.3 ps (SS)         0.0 ps (lockup latch)
hold, worst mode and corner            +0.3 ps (FF)         +16.0 ps (FF)
``scan_en`` capture hold SS/TT/FF      --                   +123.1/+79.0/+52.2 ps
``scan_en`` capture setup SS           --                   +452.1 ps
worst slew (limit 320 ps)              270.8 ps             312.8 ps FF, 300.2 SS
port skew                              19.7 ps              34.8 ps
clock slew at TT                       25.7 ps              42.4 ps
drop VDD / VSS                         0.228% / 0.226%      1.562% / 1.835%
lines / branches covered               99.2% / 99.2%        99.7% / 99.7%
mutants, all / control                 27 of 30 / 18 of 20  27 of 30 / 16 of 20
synthesized / placed cells             43,300 / 48,767      25,341 / 36,400
cell area                              5,973.8 um²          4,788.1 um²
wire length                            203,567 um           366,225 um
power                                  69.38 mW             372.18 mW
=====================================  ===================  ======================

The ``scan_en`` figures are the capture mode's slack from that port in
the top's timing tables; the hold ends at
``u_distributor.u_split.ing_data[50]``. The record check passed at both
levels, so ``runs/signoff.csv`` was not renewed.

3. The project's own checks
===========================

The netlist simulations on the flow's final netlists passed::

   chains 24, lengths 840 to 842, 8273 shift cycles, 4160 pattern bits per chain
   SCAN SHIFT PASS
   patterns 8, chains 24 of up to 842 flops, 150843 bits compared, 0 mismatches
   ifft_data unknown in 0 of 877 cycles after reset
   RESET X PASS

and BIST through the TAP ended with ``BENCH PASS``. The figures of the
same run::

   Mode      Corner  Setup WNS   Setup TNS   Hold WNS    Hold TNS  Verdict
   func      slow          0.0         0.0        5.1         0.0  PASS
   func      fast         44.7         0.0        5.0         0.0  PASS
   shift     slow        433.7         0.0        5.1         0.0  PASS
   shift     fast        629.2         0.0        4.1         0.0  PASS
   capture   slow        433.7         0.0        5.1         0.0  PASS
   capture   fast        629.2         0.0        4.1         0.0  PASS
   FLAT TIMING PASS

   slice utilization    47.1% cells, 58.1% with macros            PASS
   SLVT share           13.48% (31,195 of 231,468)                PASS
   idle cell power      1.25% (1.810 of 145.243 mW)               PASS
   static IR lane VDD   2.238% at 1.25 x full load                PASS
   static IR lane VSS   2.576% at 1.25 x full load                PASS

The IR figures are estimates that rest on the SRAM power of the
specification. ``make bench-extra`` passed ``full_load``, and the Icarus
runs passed 12 of 12.

After the run, ``make views`` in the same clone gathered the hand-off
views from its sign-off (54 s), and ``make -f flow/flow.mk pictures``
drew both routed pictures again, with the same sha1 as the committed
``slice_route.png`` and ``top_route.png``.

4. Held coefficient writes
==========================

The slots around a coefficient write held behind one to the same engine
(specification, section 4.1) were measured on the RTL of 4a9bb15 with a
scratch copy of the testbench that prints each slot token of the
distributor with its kind and parity, and with scratch cases written by
the case generator's own classes: full loadings, six or seven data packets back to
back, a one-row write to engine 0 of an inactive profile, a write of 1 to
30 rows to the same engine, and four data packets. All 60 runs ended with
``BENCH PASS``. With the earlier write in slot n, slot n+1 was empty in
every run, and::

   rows       n odd: write, next symbol     n even: write, next symbol
   1 to 13    n+2, n+3                      n+2, n+3
   14         n+2, n+3                      n+2, n+4
   15 to 16   n+2, n+4                      15: n+2, n+4; 16: n+3, n+4
   17 to 30   n+3, n+4                      n+3, n+4

The same monitor, with a print of each fall of ``in_ready``, timed the
park after six or seven full-load data packets, with and without a
one-row coefficient write behind them (four runs, each ``BENCH PASS``).
Counted from the slot token's cycle, G(n), the lane parked 529 cycles
after a last data slot with n even and 528 with n odd, which is 30n + 529
in both cases, and 522 cycles after a last configuration slot of either
parity, as the specification's section 7.3 gives. The monitor and the
cases are not committed. A clean clone of f5cfba3
then ran ``bash .ci/run`` with an empty HOME: 9 of 9 steps passed in
748 s.

5. Not run or left open
=======================

- The scan enable's delay at the top is still a fixed count of seven
  cells, and the flow's own modes do not time ``scan_en``.
- Mutant survivors stand as before: slice 14, 17, 32, 98 and 101; top 10,
  21, 30, 103, 105, 108 and 109.
- Engine 7's credit count peaks three fields from a hold, the
  generator's timeline does not model the write hold, and the clear of
  ``MBIST_RUN`` cannot reach the status window through the TAP.
