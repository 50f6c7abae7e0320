=====================================================
Seventh Pass: Room for the Realignment Region's Wires
=====================================================

This record follows the clean run (``clean_run.rst``), whose top missed
setup by 295.9 ps at SS after global routing had sent the realignment
region's nets round by the channels and the die's edges, and whose flat
timing read a hold miss of 1.1 ps into slice 0. It holds the cause of each,
the changes made for them (commits 68480b9 and 3a7bce3), and the top's
run on the changed flow, stage by stage, on the slice's databases of the
clean run (the sixth pass's, bit for bit).

1. Where the top's routing ran short
====================================

``make top-congestion-start`` (``scripts/congestion_start.tcl``, new)
routes the tree stage's database once, without the rounds that remove
overflow, and ``scripts/congestion_map.py`` sums the router's report by
16 um squares. On the clean run's tree stage::

   overflow on edges with tracks: 11963 horizontal, 75962 vertical;
   on edges without tracks: 16241

All of the overflow on edges with tracks but 1,098 (at the west edge,
y = 96 to 112 um) lay in the east region (x = 352 to 416 um), most of it
vertical and in the logic column between
the two bank columns (x = 368 to 400 um, 24.5 um wide), from y = 0 up to
y = 160 um. The overflow on edges without tracks is that of first routes
laid across the slices, which the rounds always remove. The demand is that
of the realignment: the four result buses (about 260 wires) enter the
region at its south-west corner, every bank's write register takes all four,
and every output lane takes the read data of all eight banks, so that
about 990 nets cross a line across the region at mid-height (from the
placed pins' boxes). The logic column offered some 1,100 vertical tracks
after the router's derating, less the supply straps and the cells' own
pin access, and the banks cover M1 to M4 beside it.

The channels between the slices carried almost nothing: ``make
top-channels`` on the clean run read 0.3% and 0.0% of the tracks through
the gaps between slices 0 and 1 and between 1 and 2, and 17.6% beside
slice 3, all of it the realignment's detours.

2. Changes
==========

Floorplan (``flow/top/floorplan.tcl``, ``flow/top/config.mk``). The slices
stand 4 um apart instead of 12 um, the west region keeps its 40.23 um, and
the east region takes the rest: 75.72 um instead of 51.72 um, with a logic
column of 48.5 um between the bank columns. The die, the slices, the bank
columns' order and the pins are unchanged; the bump plan written from the
new floorplan is the same file (``make top-bumps``, compared). The
specification's section 10 lists the new outline and keeps the first.

Slice clock pins (``flow/top/clock_plan.tcl``). Each slice clock pin gets a
buffer of its own beside it, driven from its pair's midpoint buffer. In the
clean run, slice 0's pin was driven straight from the midpoint over about
40 um and had a 66 ps edge at FF; the slice's first buffer then took 23.9 ps
where the slice's own timing (with the sharp edge that its views assume)
gives 12.7 ps.

Hold margin at the slice pins (``flow/top/slice_hold_margin.tcl``). The
flat hold miss of the clean run, from ``u_distributor.u_grid.tok_profile[1]``
into ``g_slice[0].u_slice/u_west.token_profile[1]``, read -1.1 ps flat and
+19.3 ps on the slice's fast view in the top's own timing. Of the 20.4 ps,
11.1 ps is the slow edge above; the other 10.5 ps is the view itself: its
single hold value for ``hin_profile[1]`` (116.2 ps, fall) lies under what
the slice's own timing gives for that register (126.7 ps: 169.9 ps of clock
latency plus 2.0 ps of hold, less 45.3 ps of data path). The view's clock
tree paths span 151.5 to 173.3 ps at FF, and an input's registers may be
clocked anywhere in that span. The top's repairs (tree stage, global route,
ECO stage) now time hold at the slice clock pins with the clock's 8 ps
uncertainty plus that span, 21.8 ps, read from the fast view. On the clean
run's routed top this reads -2.5 ps on the path above, against -1.1 ps
flat. Sign-off's constraints are unchanged.

A stop after global route (``scripts/grt_gate.py``, ``make top-grt``).
Detailed routing starts only when the setup repair at global route leaves
at most 50 ps of miss. The clean run went on from -437.1 ps. The gate reads
the repair's closing line in the global-route log and fails on a log
without one; its five cases in ``tests/cases/grt_gate`` (two excerpts of
real logs, a log without a table, one cut before the closing line, and one
whose repair found nothing) run in CI's cases step.

``scripts/detours.tcl`` now counts only nets of at most four pins: on the
new global route it listed 260 nets, most of them the read multiplexer's
select nets of about 70 pins, whose trees run over twice their box with
no detour. Counted so, the sixth pass, the clean run and this pass read 2,
5 and 1 such nets; the clean run's detoured critical nets were longer
multi-pin nets and nets that repair later split, which the count cannot
single out, so the record uses the first route's overflow and the repair's
slack instead.

3. The top to global route
==========================

The top ran from synthesis (the same netlist as the clean run's, by the
sha1 of ``1_synth.odb``) to global route in its own variant, on eight
threads, with the flow of commit 68480b9.

Tree stage (``flow/common/clock_report.tcl``, placement parasitics)::

                                    clean run      this pass
   slice clock pins, SS             524 to 541     508 to 524 ps
   worst clock pin slew, TT         45.2 ps        37.4 ps (u_tap.data_shift[7])
   cells named hold*                9,062          9,381

The first route, before the rounds (``make top-congestion-start``)::

                                    clean run      this pass
   overflow, edges with tracks      87,925         27,500
     of it vertical                 75,962         25,274
   overflow, edges without tracks   16,241         18,736

Global route::

                                    sixth pass     clean run      this pass
   route, without repair            33 min         72 min         19 min
   global-route stage, all          --             99 min         26.5 min
   wire length of the first route   438,363 um     536,200 um     427,942 um
   setup WNS after repair, SS       -24.3 ps       -437.1 ps      0.0 ps
   endpoints violating              20             1,053          0
   overflow at the end              0              0              0

The channels (``make top-channels``): at most 33.1% of the tracks (south of
slice 3, 243 of 735), 0.4% at most through the 4 um gaps.

The router still spent two series of rounds: in the first, one region-7
clock net (``u_realign.g_bank[4].g_tail[2].tail_clock``) could not be
laid with its non-default rule in one gcell, and the router removed the
rule after 74 rounds (GRT-0273) and began again; the same kind of clock net
held the last overflow in the sixth pass and the clean run.

4. Detailed route and ECO stage
===============================

Detailed route (eight threads, 76 minutes beside the slice's flow of a
clean clone) ended with no violation. On sign-off's extraction of the
filled database, the ECO stage read a setup slack of -5.2 ps at SS (-351.7
ps in the clean run), swapped 345 cells to SLVT (1,021 in the clean run),
after which the worst slack was 0.0 ps (a lockup latch borrowing), and
swapped none for hold: the worst hold slack was +19.5 ps at SS and +12.8 ps
at FF with the slice pins' margin of section 2 (29.8 ps of uncertainty).

One net had a pin over the ECO stage's slew bar (304 ps): ``net7130``,
the scan input of ``u_realign.g_bank[2].g_tail[0].value[42]`` (341.5 ps),
routed 244 um from a repair buffer in the gap between slices 2 and 3. Its
buffer was placed halfway along the wire. The stage then stopped twice:

- ``eco_buffer.tcl`` looked the report's pin up without the database's
  escapes of the generate block's brackets (FLW-0961). Fixed in 4802b20.
- The buffer step's detailed route stopped after ten minutes on
  ``u_realign.g_bank[4].g_tail[0].value[42]$_DFF_P_/SE``, a pin of a net
  that the stage had not touched, without an access point (DRT-1231). The
  stage now takes that net's wire off and routes again (67a6f6b). The
  second attempt, in the same session, got past pin access but ended after
  64 rounds with 260 markers: 200 metal spacing, 39 end-of-line keep-out,
  18 shorts, 3 end-of-line spacing, about 70 of them on ``net7130`` itself
  and most of the rest between region-7 clock nets and the supply rails.
  The base route of the same database had none, so the retry in the same
  session is not a repair. A fresh session that read the ECO stage's
  routed database and ran the detailed router again from its wires (an
  analysis run, not part of the flow) stood at 137 markers after its
  first two rounds and was stopped. Of the 260 markers, 226 lie on M1
  and M2 and 150 name a clock net, most of them a tree's root net
  (``clknet_0_*``, ``clk_config``, ``clk_ingress``) against a rail or a
  neighbour across the die; the tree's root nets carry a non-default
  rule, whose spacing the router holds and sign-off's ``routing`` check
  does not (its note: held to the LEF's spacing).

5. Sign-off of the routed top, without DRC
==========================================

``signoff run signoff/thp_top.toml -j 8 --only placement,size,structure,
design,grid,equiv,parasitics,electrical,slack,corners,crossings,macros,
constrained,clocks,exceptions,sdc,routing,power,lvs,ir,goals --out
build/signoff/thp_top_p7`` on the ECO stage's database (15 minutes). With
``--only`` it is no sign-off; ``drc`` was left out for the markers of
section 4, and the checks on the RTL (bench, coverage, mutants, gatesim,
rtl), whose inputs did not change, for time::

   PASS  placement, size, structure, design, grid, equiv, crossings,
         parasitics, electrical, slack (72 of 72), corners, macros, power,
         exceptions, constrained, clocks (24 of 24), sdc, routing, lvs, ir
   ERROR goals        1 of 2 items passed (bench_symbol_cycles: no bench
                      in this run)

   ==========================  ============  ============  ============
   Figure (top)                Sixth pass    Clean run     This pass
   ==========================  ============  ============  ============
   setup, func, SS             0.0 ps        -295.9 ps     0.0 ps
   setup, shift, SS            +199.2 ps     +111.6 ps     +285.7 ps
   hold, worst corner          +16.3 ps      +15.5 ps      +13.0 ps (FF)
   port skew, clk              30.2 ps       --            33.8 ps
   clock pin slew, TT          59.949 ps     43.2 ps       37.9 ps
   static IR, VDD              1.754%        2.050%        1.856%
   signal wire length          372,809 um    448,369 um    364,543 um
   placed cells                36,870        37,613        36,916
   cell area                   4,805.4 um²   5,005.5 um²   4,794.0 um²
   power (slices in it)        372.7 mW      376.5 mW      372.3 mW
   ==========================  ============  ============  ============

The func setup of 0.0 ps is a lockup latch borrowing; no endpoint misses.

A run of ``drc`` alone on the same database (``--only drc -j 4``) was
stopped at the end of the session with 73 of its 177 windows done, so the
markers of section 4 are not yet judged by sign-off's deck.

6. Flat timing
==============

``make -f scripts/figures/figures.mk figures-flat`` on this run's netlist
and parasitics and the slice's release run (``FIGURES_SIGNOFF_TOP``,
``FIGURES_SIGNOFF_SLICE``; 3 sessions at a time)::

   mode     corner  setup            hold
   func     slow    -0.7 ps (1)      +5.1 ps
   func     fast    0.0 ps           +5.0 ps
   shift    slow    +292.6 ps        +5.1 ps
   shift    fast    +552.3 ps        -1.2 ps (1)
   capture  slow    +292.6 ps        +5.1 ps
   capture  fast    +552.3 ps        -1.2 ps (1)

The clean run's miss into slice 0 is gone: no boundary path misses. Two
port paths miss by about a picosecond: setup from ``in_data[21]`` to
``u_ingress.word_empty`` at SS, and hold from ``scan_in[8]`` to the scan
input of ``u_clock_ctrl.u_sync_request.first_stage`` at FF. In the flat
session the input's budget counts from the clock arrival at
``realign_enable``'s register (221.3 ps at FF on the hold path), which the
constraints take as the mean arrival; the top's own sign-off, on the slice
views, passed every setup and hold endpoint. Where the two references part
was not traced. Both stay as listed misses of the project's flat check.

7. Clean runs of the changed flow
=================================

A clean clone of 68480b9 ran ``make signoff`` from 20:45 (``nice`` 19
from 22:10, beside the stage-built run). The slice came out as before: its
ECO stage's ``6_final.odb`` has the sha1 of the sixth pass's, and its
sign-off read SIGNOFF PASS with 29 checks, the lock included. Its views
differ from the sixth pass's in the last digits (up to about 0.001 ps, as
in the clean run), and the top's timing-driven global placement then came
out otherwise than in the stage-built run (``3_3_place_gp.odb`` differs;
synthesis, floorplan and I/O placement are the same by sha1), so that the
top of a clean run is not the stage-built top. The clone was moved to
4802b20 (the ECO buffer step's name lookup and message numbers) before its
top's tree stage.

Its global route had the same wire length (427,933 um) and no overflow, but
the repair closed at -78.0 ps on 685 endpoints with a scan enable pin as the
worst, and the gate of 68480b9, which read that closing line, stopped the
run there, as it was written to. The flow's own mode times ``scan_en`` at
the functional period, which sign-off never does, so the gate now reads
sign-off's func mode, which the global-route stage writes (c1e2830). The
func figure of that route was not taken: its global-route parasitics were
not kept, and an attempt to time it from the guide file read no
parasitics (GRT-0008) and was discarded.

A second clean clone, of 67a6f6b, began ``make signoff`` at 00:07 (``nice``
19); it is stopped with the session and is to be resumed.

8. Open items
=============

- The ECO stage's buffer route: DRT-1231 on an untouched pin, and 260
  router markers after a retry in the same session, 137 after a fresh
  session's first rounds. Next: a route of the new buffer's nets alone
  with the other wires held, or a scan order that leaves no 244 um scan
  net to buffer.
- Flat timing: -0.7 ps setup and -1.2 ps hold on two port paths.
- A clean ``make signoff`` of the changed flow, then the release runs,
  ``make views`` and release 1.0.
- The slice's views differ in their last digits from one writing to the
  next, which changes the top's placement.

9. Continuous integration
=========================

A clean clone of 954163d ran ``bash .ci/run`` with an empty HOME beside
the top's DRC run: 8 steps passed, none failed. The flow lane took
1,101 s (lock 2, cases 12 with the gate's six cases, the slice to global
placement 798, early sign-off of the slice 81 and of the top 208), the
simulation lane 619 s.
