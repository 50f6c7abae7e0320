=================================================
Clean Run: ``make signoff`` from a Clean Checkout
=================================================

This record holds the first complete ``make signoff`` in a clean clone of
commit af12c7b, begun with an empty build folder. The commits after af12c7b
up to this record change only the run records and the README, so the flow,
constraints, RTL and sign-off configuration were those of af12c7b.

The slice came out as in the sixth pass and passed sign-off, and the release
run at the slice passed. The top did not: its clean placement routed with
long detours in the realignment region, and global routing already read a
setup slack of -437.1 ps, which the ECO stage could not recover. The design
is therefore not signed off from a clean checkout; release 1.0 is not
marked. The cause and the next steps are in section 4.

1. The run
==========

``make signoff`` ran in two parts, in one checkout:

- 12:17 to 14:02 UTC on 25 December: the slice from synthesis to its views
  (13:55), then the top's synthesis, floorplan and power grid. The run was
  stopped, with the session it ran in, while the top's global placement
  ran; that step had written no database.
- From 14:23 UTC: ``make signoff`` again in the same checkout. Make rebuilt
  what was missing: the top from global placement (``3_3_place_gp``) on,
  the slice's sign-off, and the Icarus runs. The slice's base GDS merge ran
  again (the stock flow has no up-to-date test for it); the slice's ECO
  stage and views were up to date and were not rewritten.

Stage times from the logs (the top's placement shared the machine with the
slice's sign-off)::

   slice, synthesis to GDS                      12:17 to 13:39
   slice, ECO stage and views                   13:39 to 13:55
   top, synthesis to power grid                 13:55 to 14:01
   top, global placement                        14:24 to 14:37 (13 min)
   top, clock tree stage                        14:41 to 14:51 (9 min)
   top, global route and repair                 14:51 to 16:30 (99 min; the
                                                route itself 72 min, 33 in
                                                the sixth pass)
   top, detailed route                          16:30 to 17:41 (70 min)
   top, fill, report, GDS                       17:41 to 17:52
   top, ECO stage                               17:52 to 18:53 (61 min; its
                                                buffer step's detailed
                                                route 51 min)

2. Slice
========

The slice's databases are those of the sixth pass, bit for bit (the sixth
pass's record, section 7, compared them through the ECO stage's
``6_final.odb``). Its sign-off in the run (``signoff run
signoff/thp_slice.toml -j 8``, 1,252 s) read SIGNOFF PASS with 28 checks,
and all 128 figures of its report equal those of the sixth pass's run but
the RTL simulation's time::

   PASS  slack        54 of 54 items passed, 413 s
   PASS  clocks       15 of 15 items passed, 1174 s
   PASS  ir           2 of 2 items passed, 1252 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS thp_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` read not applicable there: the command compares the locked limits
only where the owner's lock folder stands beside the checkout, and the
clone's folder had none when that run started. A link to it was then made
beside the clone, and the release run compared it. ``signoff run
signoff/thp_slice.toml --release -j 6 --out build/signoff/slice_release``
on the run's slice (21 minutes)::

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS thp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3. Top
======

Synthesis, floorplan and power grid were identical to the sixth pass's
(sha1 of each database). Global placement was not: the sixth pass's top
placement (24 December) had been made on six threads with the slice's
clock-tree-stage views, before the views were taken from the routed
slice, and the fifth pass rebuilt the top only from its tree stage on. The
clean run placed the top on the routed slice's views with eight threads,
as the committed flow does. So the sixth pass's top databases were never
rebuilt from the committed files as a whole, and this run is the first
that was.

Tree stage (``make top-clock-report``, placement parasitics)::

                                    sixth pass     clean run
   worst clock pin slew, SS / TT    57.4 / 51.4    51.6 / 45.2 ps (u_tap.data_shift[7])
   slice clock pins, SS             532 to 549     524 to 541 ps
   cells named hold*                9,208          9,062

The hold repair's closing line (RSZ-0032) read 3,586 and 230 hold buffers
for these two trees; its count restarts during the repair, so the figures
of the third and fifth records taken from it were wrong (both records now
carry a correction).

Global route. The route took 72 minutes in rounds that remove overflow
(33 in the sixth pass) and ended with no overflow; the worst channel
(south of slice 3) used 45.3% of its tracks (33.3% in the sixth pass,
``make top-channels``). Repair at global route then read (the sixth pass's global route is the
fifth pass's, which the sixth did not redo)::

                                    sixth pass     clean run
   setup WNS after repair, SS       -24.3 ps       -437.1 ps
   endpoints violating              20             1,053
   setup TNS                        -0.16 ns       -87.6 ns

The worst paths run into the realignment region at the east edge, and
their wires go round it. From ``u_realign.g_bank[0].column_pick[1]`` to
``u_realign.ifft_data[204]`` (-268.4 ps once routed), the gates sit near
(352, 5) and (407, 77) um, 127 um apart by half perimeter, but the wire
runs west to the channel between slices 2 and 3 (x = 286), north to
y = 170, east to x = 372 and south to y = 43 before it turns east, about
500 um in all, with the long-wire buffers that repair placed along the
detour. The path from ``g_slice[3]``'s
``res_valid`` to ``u_realign.g_bank[0].write_data[10]`` (-351.7 ps once
routed) goes round by the north edge (y = 204) in the same way; its
longest wire reads 424 ps of slew at a ``BUFx16f`` input.

``make top-detours`` (``scripts/detours.tcl``, new with this record)
counts nets whose guides run over twice their span plus 60 um::

   sixth pass   217 of 37,057 routed signal nets, adding 26,433 um
   clean run    231 of 37,781 routed signal nets, adding 28,585 um

Most of them lie at x = 360 to 390 um, between and beside the realignment
banks, in both runs. The count is taken after repair, whose long-wire
buffers split a detour into nets that no longer count, so it reads low;
it shows that the detours were there in the sixth pass too, and that the
sixth pass met timing because its critical nets happened not to take
them.

Detailed route (70 minutes) ended with no violation. The ECO stage swapped
1,021 cells to SLVT for setup (113 in the sixth pass) without moving the
worst slack (-351.7 ps at SS on the base route's extraction), swapped none
for hold, and placed seven slew buffers along routed wires (one in the
sixth pass), whose detailed route
ended with no violation after four rounds.

4. Cause and next steps
=======================

The realignment region lacks routing room for its own nets, and global
routing sends a few hundred of them round by the channels and the die's
edges. Whether the critical ones are among them depends on details of the
placement, so the flow met timing once (sixth pass) and missed by 350 ps
on a placement made with other slice views and thread count. The flow gave
no sign of it before detailed routing: global routing's repair reported
-437.1 ps and the flow went on.

Next, judged at global route with ``make top-detours`` and the repair's
slack, before any detailed route:

- give the realignment region's logic the room its nets need (the demand
  between and beside the bank columns, from the congestion map), so that
  the detour count falls, rather than hoping that the critical nets avoid
  the detours;
- stop the flow after global route when the repair leaves a setup miss of
  more than a few tens of picoseconds, since detailed routing then costs an
  hour and the ECO stage cannot recover wire delay;
- then one ``make signoff`` from a clean checkout again. Its critical path
  is about 6.5 to 7 hours (section 1), longer than one working session, so
  it either runs across two sessions as this one did or the top's ECO
  buffer route is shortened.

5. Sign-off of the top
======================

``make signoff`` ran ``signoff run signoff/thp_top.toml -j 8`` on the ECO
stage's database from 18:55. Its checks up to IR drop::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 44 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 72 s
   PASS  design       14 of 14 items passed, 75 s
   PASS  grid         7 of 7 items passed, 96 s
   PASS  equiv        6 of 6 items passed, 207 s
   PASS  bench        16 of 16 items passed, 397 s
   PASS  parasitics   3 of 3 items passed, 432 s
   PASS  electrical   19 of 19 items passed, 456 s
   FAIL  slack        70 of 72 items passed, 460 s
           fail setup/func/SS: -0.29585 ns (at least 0), g_slice[3].u_slice/res_valid to u_realign.g_bank[0].write_data[26]$_DFF_P_/D; 402 of 10874 endpoints miss, by 10.74 ns in all
           fail setup/func/TT: -0.089007 ns (at least 0), g_slice[0].u_slice/res_valid to u_realign.g_bank[0].write_data[10]$_DFF_P_/D; 2 of 10874 endpoints miss, by 0.1779 ns in all
   PASS  corners      14 of 14 items passed, 472 s
   PASS  crossings    8 of 8 items passed, 474 s
   PASS  macros       15 of 15 items passed, 534 s
   PASS  coverage     3 of 3 items passed, 535 s
   PASS  constrained  26 of 26 items passed, 564 s
   PASS  clocks       24 of 24 items passed, 564 s
   PASS  exceptions   3 of 3 items passed, 564 s
   PASS  sdc          33 of 33 items passed, 566 s
   PASS  routing      6 of 6 items passed, 597 s
   PASS  gatesim      24 of 24 items passed, 598 s
   PASS  power        4 of 4 items passed, 622 s
   PASS  lvs          7 of 7 items passed, 819 s
   FAIL  ir           1 of 2 items passed, 952 s
           fail drop/VDD: 2.0503 % (at most 2), 14.4 mV at sramclk_13 (394.038, 94.23)
   PASS  rtl          6 of 6 items passed, 1274 s

Hold, port skew, clock slew, slew and capacitance pass at the top: the
misses are setup, on the realignment's detoured nets, and the supply drop
at VDD, 0.05 points over its limit beside the realignment banks (1.754% in
the sixth pass), where this run's routing put 448 more repair buffers
(13,416 against 12,968 at the base route) and the ECO stage 908 more SLVT
cells. The rest of the run::

   PASS  mutants      2 of 2 items passed, 1947 s
   PASS  drc          3 of 3 items passed, 2514 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   FAIL  record       25 of 28 items passed, 0 s
           fail cell_area_um2: 5005.5, recorded as 4805.4 (within 96.1)
           fail setup_slack_ns: -0.29585, recorded as 0 (within 0.0178)
           fail wire_length_um: 4.4837e+05, recorded as 3.7281e+05 (within 7.46e+03)
   SIGNOFF FAIL thp_top (not signed off): 27 passed; failed: ir, slack, record; not applicable: frozen, antenna, rebuilt, faults

Against the sixth pass's run, from the two reports::

   ==========================  =====================  =====================
   Figure (top)                Sixth pass             Clean run
   ==========================  =====================  =====================
   setup, func, SS / TT        0.0 / 0.0 ps           -295.9 / -89.0 ps
   setup, shift, SS            +199.2 ps              +111.6 ps
   hold, worst corner          +16.3 ps (FF)          +15.5 ps (FF)
   clock pin slew, TT          59.949 ps              43.2 ps
   static IR, VDD              1.754%                 2.050%
   signal wire length          372,809 um             448,369 um
   placed cells, cell area     36,870, 4,805.4 um²    37,613, 5,005.5 um²
   power (four slices in it)   372.7 mW               376.5 mW
   ==========================  =====================  =====================

The signal wire is 20% longer than in the sixth pass on the same netlist
and floorplan, which is the detours' share. The TAP's clock pin slew,
0.05 ps inside its limit in the sixth pass, has 16.8 ps to spare here, so
that margin came with that placement rather than with the tree's plan.

No release run was made at the top, since its sign-off fails.

6. The netlist simulations in the run
=====================================

``make signoff`` starts the netlist simulations beside the top's sign-off.
They read the netlists that sign-off writes (``layout/final.v``), which
the top's run had not yet written when the simulations started, so the
step stopped at once::

   === make --no-print-directory netlist-sim
   === signoff run signoff/thp_top.toml -j 8
   make --no-print-directory -f Makefile netlist-sim-scan
   netlist_sim: missing netlist build/signoff/thp_top/layout/final.v
   FAIL  make --no-print-directory netlist-sim

The Makefile now gives that step the flow's own final netlists
(``6_final.v`` of each level's ECO variant), which sign-off's copies equal
byte for byte (compared on the sixth pass's databases) and which exist
once the top's ECO stage has finished. The step was then run by hand in
the same checkout, in the form the Makefile now gives it (``make
netlist-sim NETLIST_SIM_JOBS=6`` with ``NETLIST_SIM_SLICE`` and
``NETLIST_SIM_TOP`` set to the two ``6_final.v``; 33 minutes), on the
clean run's final netlists::

   SCAN SHIFT PASS
   CHAIN LENGTHS PASS
   24 chains of 840 to 842 flops, 24 lockup latches, order in build/netlist_sim/chain_order.txt
   CHAIN ORDER PASS
   SCAN CAPTURE PASS
   RESET X PASS
   BENCH PASS            (BIST through the TAP, all 33 macros)

7. What was not run
===================

- The ``figures`` step of ``make signoff`` (flat timing, utilization, SLVT
  share, idle power, the lane's IR) started after the top's sign-off, at
  19:35, and was stopped unfinished at 19:50, before the session's end.
  Four of its six flat-timing sessions had finished (``build/figures/flat``,
  both levels' netlists and sign-off parasitics)::

     func   slow  setup -316.3 ps (545 endpoints)   hold +3.8 ps
     func   fast  setup +3.7 ps                     hold -1.1 ps (1 endpoint)
     shift  slow  setup +111.6 ps                   hold +3.8 ps
     shift  fast  setup +445.2 ps                   hold -1.1 ps (1 endpoint)

  The hold miss is one boundary path, from
  ``u_distributor.u_grid.tok_profile[1]`` at the top to
  ``g_slice[0].u_slice/u_west.token_profile[1]``, which the top's sign-off
  on the slice's Liberty view read with at least +15.5 ps. The slice's own
  hold margin (+0.3 ps) leaves nothing for the difference between the
  block's view and flat timing, so this is a second open item of the
  clean run. The capture sessions, utilization, SLVT share, idle power and
  the lane's IR were not measured on the clean run.
- No release run of the top and no ``make views`` on the clean run, whose
  top is not signed off.
- ``make signoff`` thus ended with three failed or unfinished steps: the
  netlist simulations (the race above), the top's sign-off, and the
  figures.
