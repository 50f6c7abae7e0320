=====================================================
Eleventh Pass: Release Runs and Release 1.0
=====================================================

This record follows the tenth pass (``tenth_pass.rst``), whose
``make signoff`` in a clean clone passed both levels after the top's ECO
stage ran again at 38deffd, and whose top ``--release`` run was stopped
before its DRC ended.

1. Release runs on the tenth pass's databases
=============================================

The tenth pass's clone moved to 3b212e3 (documents and the emptied
``signoff/pending`` only; no flow input changed) and ran the release bars
on the databases of that run.

The top (``signoff run signoff/thp_top.toml --release -j 6 --out
build/signoff/top_release``, 18:53 to 19:43 UTC)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 477 s
   PASS  slack        72 of 72 items passed, 484 s
   PASS  clocks       24 of 24 items passed, 740 s
   PASS  ir           2 of 2 items passed, 884 s
   PASS  gatesim      24 of 24 items passed, 1025 s
   PASS  mutants      2 of 2 items passed, 2684 s
   PASS  drc          3 of 3 items passed, 3021 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS thp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with every other check passing as well (placement, size, structure,
design, equiv, grid, parasitics, corners, crossings, bench, power,
coverage, macros, exceptions, constrained, sdc, lvs, routing, rtl,
levels, goals). Its figures are the tenth pass's: setup 0 ns, hold
+7.7 ps, cell area 4,729.5 um², wire length 359,050 um, power 372.1 mW.

The slice (``signoff run signoff/thp_slice.toml --release -j 6 --out
build/signoff/slice_release2``, 19:43 to 20:03 UTC, on the same clone's
slice, which the ninth pass built at f502883 and whose inputs 3b212e3 does
not change)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 448 s
   PASS  slack        54 of 54 items passed, 454 s
   PASS  clocks       15 of 15 items passed, 863 s
   PASS  drc          3 of 3 items passed, 1029 s
   PASS  ir           2 of 2 items passed, 1037 s
   PASS  mutants      2 of 2 items passed, 1154 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS thp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +3.3 ps, hold +0.3 ps, cell area 5,973.8 um², wire length
203,570 um and power 69.4 mW, as in the ninth and tenth passes. The
mutants check lists three survivors among all its mutants, among them
``rtl/thp_mbist.v:130``, ``~next_write_phase`` stuck at 1; the check
passes at its bar and the survivors stay open for better tests.

2. Channel track use of the clean run
=====================================

``make top-channels`` on the global route of the tenth pass's top
(``5_1_grt``, two threads) counts the nets that cross each channel cut
against its tracks::

   cut        layer     nets   tracks     use
   south_3    M2         138      318   43.4%
   south_3    M4          84      238   35.3%
   south_3    M6          20      179   11.2%
   south_3    all        242      735   32.9%
   north_2    all        171      719   23.8%
   between_0  all          1      254    0.4%
   [INFO FLW-0964] channel_tracks: every channel within its tracks

The south channel beside slice 3 is the fullest (242 of 735 tracks; the
seventh pass read 243), and the gaps between slices carry at most one net.
Design review row DR-4 now takes its status from this run.

3. The buffer step's route graph
================================

The tenth pass's ECO stage found no routed path from the ``test_mode``
leaf's driver to the realignment gate and placed that gate's buffer on a
straight line. Read with ``dbWireDecoder`` on the base variant's filled
database, the leaf's wire holds 24 points in 21 paths, and several paths
begin inside another path's segment, not at one of its points: the M4 run
at y = 197.82 um towards the realignment unit starts at x = 272.08 um,
inside the M5 segment from y = 194.22 to 198.20 um. The step's graph
joined segments only at shared points, so it fell into three parts, and
the realignment gate and slice 3's pin lay in a part that the driver's
did not reach.

The graph now splits each segment at every node that lies inside it
(commit 7fda434). On the same database:

- the leaf's graph is one part; the route reaches slice 2's pin after
  9.3 um, the ingress gate after 159.3 um and the realignment gate and
  slice 3's pin after 288.4 um, and the midpoint to the realignment gate
  is (324.55, 197.82) in the north channel (the straight line gave
  (282.0, 150.0) over slice 3, which the legalization hook moved to
  (282.04, 195.75));
- of the first 3,000 routed signal nets of 2 to 12 pins, 1,111 fell into
  more than one part without the split and none with it.

Only nets of at most four loads use the graph; larger nets get a buffer at
the centre of their far loads, and the slice's ECO stage found no net.

4. ``make signoff`` from a clean checkout of 2a05c4f
====================================================

A fresh clone of 2a05c4f (the route graph's correction and the design
review rows on top of 3b212e3) ran ``make signoff BENCH_JOBS=2 SIGNOFF_J=6
SIGNOFF_FLAGS=--release`` from 18:57 UTC without a stop, so that both
sign-off runs applied the release bars. Stage times from the ORFS logs
(eight threads)::

   stage                 slice        top
   global placement      4.4 min      5.6 min
   tree                  6.4 min      6.4 min
   global route          9.6 min     16.3 min
   detailed route       38.4 min     57.3 min   (top: 359,048 um of wire)
   final report          3.2 min      4.5 min

The top's gate after global route read::

   grt_gate: PASS func setup WNS at global route 0.0 ps (TNS 0.0 ps, limit -50 ps)

The slice's global placement, the slice's ECO netlist and views (LEF and
Liberty), and the top's global placement, global route and filled routed
database have the same sha1 as the tenth pass's, which was made in parts;
the flow repeats exactly at eight threads. The top's ECO stage swapped the
same 702 cells to SLVT and none to RVT, moved the same ingress flop's clock
pin, and with the corrected graph placed the ``test_mode`` buffer at
(324.54, 197.91), 288.4 um along the route, where it drives the
realignment gate alone; its route ended with 0 markers. The top's final
netlist equals the tenth pass's.

The slice's sign-off (``signoff run signoff/thp_slice.toml -j 6
--release``)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1076 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS thp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

(setup +3.3 ps at SS, hold +0.3 ps at FF, port skew 19.7 ps, clock slew
25.7 ps at TT, drop 0.228% VDD and 0.226% VSS). The top's
(``signoff run signoff/thp_top.toml -j 6 --release``, 22:50 to 23:47
UTC)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 484 s
   PASS  slack        72 of 72 items passed, 489 s
   PASS  clocks       24 of 24 items passed, 906 s
   PASS  ir           2 of 2 items passed, 1112 s
   PASS  mutants      2 of 2 items passed, 2818 s
   PASS  drc          3 of 3 items passed, 3304 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS thp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

From its report: setup 0 ns at SS (``g_chain[10].u_lockup.u_latch/D``,
a lockup latch borrowing), hold +7.7 ps at FF (``jtag_tdi`` to
``u_tap.data_shift[33]``), port skew 32.9 ps on ``clk``, clock slew
45.1 ps at TT, worst signal slew 302.6 ps at SS
(``u_realign.g_bank[3].write_data[45]``, scan enable), drop 1.591% VDD and
1.590% VSS, cell area 4,729.5 um², power 372.1 mW.

The netlist simulations beside it passed on the final netlists: scan
shift through 24 chains of 840 to 842 flops, scan capture of 8 patterns
(150,836 bits compared, 0 mismatches), the four-state reset (no control
output unknown; ``ifft_data`` unknown in 0 of 877 cycles) and BIST through
the TAP. The Icarus runs passed 12 of 12.

``make figures`` of the same run::

   Mode      Corner  Setup WNS   Setup TNS   Hold WNS    Hold TNS  Verdict
   func      slow          0.0         0.0        5.1         0.0  PASS
   func      fast         21.8         0.0        5.0         0.0  PASS
   shift     slow        389.5         0.0        5.1         0.0  PASS
   shift     fast        614.5         0.0        5.0         0.0  PASS
   capture   slow        389.5         0.0        5.1         0.0  PASS
   capture   fast        614.5         0.0        5.0         0.0  PASS

with SLVT 13.86% (32,022 of 231,057 placed logic cells), idle
standard-cell power 1.28% of full load (1.862 of 145.158 mW), and the
lane's static IR at 1.25 times full load 2.274% (VDD) and 2.270% (VSS),
estimates resting on the SRAM power of the specification. ``make
signoff`` ended at 00:26 UTC with no failed step.

``make views`` in the clone (23:53 UTC, 1 min 42 s) gathered the hand-off
views from this run, and ``make -f flow/flow.mk pictures`` drew
``runs/top_route.png`` from its routed top.

5. Release 1.0
==============

Both levels passed sign-off with the release bars in one ``make signoff``
from a clean checkout of 2a05c4f, and the project's own checks of the same
run passed, so the README marks release 1.0 at 2a05c4f. The release runs
on the tenth pass's databases (section 1) passed as well; they name the
flow of 3b212e3, whose only difference is the route graph of section 3.

6. Mutant survivors after the release
=====================================

The release runs of section 1 passed the mutants bars with eight
survivors at the top and seven at the slice. Each was read against the
RTL and tried by hand on a scratch copy of the RTL with that one change,
with the RTL's assertions left out as in sign-off's mutated designs; the
bench may not reach inside the design, and it already has the twelve runs
that sign-off allows. Commit 8fe7682, which follows the release commit,
changes only the bench, its cases and the SRAM models' fault injection:

- the coefficient macro's model (``fakeram7_128x64``) gets a coupling
  fault under ``+sram_coupling=``: a write that takes a bit of word 100
  from 0 to 1 sets that bit of word 70. March C- finds it only at the read
  of word 70 in its first descending element. ``mbist_fault`` gives the
  coefficient macros this fault in place of the stuck-at bit and still
  expects all 33 fail bits;
- the two-port register-file models get a read-write collision fault
  under ``+sram_collision=``: a read of the row that is written in the
  same cycle returns the old word inverted. March C- never reads and
  writes one row in one cycle, so ``mbist`` runs with this fault on the
  history and realignment macros and still expects every fail bit clear
  (the input queue's own traffic reads and writes one row in a cycle, so
  its macro is left out);
- ``reconfig`` gains a tail from ``model/gen_cases.py``: symbols 33
  cycles apart, which move engine 2's credit count on one cycle parity,
  then 60 coefficient rows for engine 2 with data behind them, in two
  passes one cycle apart after a core reset that keeps the tables.

``signoff run ... --only design,bench,mutants,coverage -j 3`` at both
levels (``build/signoff/mut2_slice`` and ``mut2_top``, 20:59 to 21:19 UTC)
and ``--only gatesim -j 3`` on the tenth pass's final netlists
(``gatesim_faults_top`` and ``gatesim_faults_slice`` in its clone)::

   level  draw     release runs    after 8fe7682   now caught
   slice  all      26 of 30        27 of 30        3 (BIST reads on write cycles)
   slice  control  17 of 20        18 of 20        106 (descending address bit 6)
   top    all      26 of 30        27 of 30        20 (engine 2's credit count)
   top    control  16 of 20        16 of 20        --

   PASS  gatesim      24 of 24 items passed (top 156 s, slice 312 s)
   coverage: slice lines 99.213%, branches 99.19%; top 99.697%, 99.72%

``make bench`` passes its twelve runs (about 4.7 s of simulation in all,
4.4 s before), ``make cases-check`` passes, and the Icarus runs passed
12 of 12 (``reconfig`` 455 s, 322 s before).

The survivors left, with what reading the RTL found (no tool proved any
of them equivalent):

=====  ======  ==============================================  ===================================================
Level  Number  Change                                          Finding
=====  ======  ==============================================  ===================================================
top    10      bank 5's ``bist_in_range`` inverted             the bank gets the whole March sequence half a run
                                                               later; nothing at the pins differs
top    21      ``test_mode`` stuck at 0 at slice 0's gate SE   shows only with the gate's enable low in test mode,
                                                               on a parked, empty lane
top    30      bank 4's ``read_enable`` always on              the extra read is never selected by a lane
top    102     slice 0 ``ctx_profile`` reset value 1           loaded by a token before any valid turn
top    104     slice 3 ``trim_new`` stuck at 1                 differs only in a cycle where it is 1 already
top    107     ``first_pick`` tie-break on ``own[1]``          differs only for ``own`` = 00, which never
                                                               occurs once both contexts hold a slot
slice  32      the same change as top 107                      as top 107
top    108     ``rec[2..10]`` lose their reset                 ``rec[1]`` resets, and the specified reset length
                                                               clears the pipeline
slice  14      ``next_config`` stuck at 0 in ``next_pop``      changes read priority for one cycle; no stimulus
                                                               found that makes a take miss its row, not proven
slice  17      ``fetch_row[0]`` not reset                      reloaded at the context's first slot before use
slice  98      ``content_turns`` ignores the pipeline          slice 0's busy falls up to 10 cycles early, hidden
                                                               behind slice 3's and the realignment's
slice  101     ``mask_new`` reset value 1                      the extra mask cycle writes zeros to empty slot 0
=====  ======  ==============================================  ===================================================

7. Open items
=============

- Slice survivor 14 is neither caught nor shown equivalent; the other
  survivors of section 6 rest on reading the RTL, not on a proof.
- The ingress flop on a branch net comes from the tree stage, which was
  not changed; the ECO stage moves its clock pin after routing.
- The release runs' mutants figures are those of the release commit;
  commit 8fe7682's figures come from ``--only`` runs and from gatesim on
  the tenth pass's final netlists, not from a full sign-off.
