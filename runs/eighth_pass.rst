===========================================================
Eighth Pass: Scan Crossings, the Flow's Mode, the ECO Route
===========================================================

This record follows the seventh pass (``seventh_pass.rst``), whose routed
top passed 20 sign-off checks without ``drc`` but whose ECO stage left 260
router markers after buffering one scan net. It holds the cause of that
net, the changes made for it and for the ECO route (commits 379d690 to
610eb69), two runs of the changed flow on the top that stopped at the gate
after global route, and the seventh pass's database taken through the new
ECO stage and a full sign-off run.

1. The slice's views of the seventh pass were stale
===================================================

The seventh pass said that the slice's views differ in their last digits
from one writing to the next. They do not. The views in the stage-built
tree had been written on 25 December at 00:29, before later flow changes;
written again from the same ``eco/6_final.odb`` by the committed
``write_abstract.tcl``, the slow view has the sha1 of both clean clones'
(97380bf0...), and the three views and the LEF of both clean clones are the
same files. The stage-built tree now holds those views, and the top's runs
below were made on them, as a clean run's top would be. The seventh pass's
top (``base``) had been placed on the stale views, which differ from these
by up to 0.002 ps.

2. The scan net of the ECO stage
================================

The ECO stage's one slew miss, ``net7130`` (341.5 ps at the scan input of
``u_realign.g_bank[2].g_tail[0].value[42]``), is a hop of segment 8 of the
top's chains. Segment 8 holds the end of one branch and the start of the
next, with flops in the west region (``u_clock_ctrl``, ``u_distributor``)
and in the east region (``realign_enable``, region 7's tails), and the
stitching split each band into two halves of equal count. Both halves then
spanned the die, and every row of their serpentine crossed the slices::

   hops over 60 um on the seventh pass's placement (section 8)
   8   4  384.9 um  realign_enable                 (17.2,119.6) -> (367.6,85.0)
   8   5  438.3 um  u_distributor.u_split...[47]   (367.6,85.0) -> (41.3,197.1)
   8   7  347.8 um  ...g_bank[3].g_tail[1]...[43]  (42.9,197.9) -> (344.5,151.7)
   8  23  314.4 um  u_clock_ctrl.quiet_count[2]    (344.0,150.1) -> (36.9,142.8)
   8  39  347.5 um  ...g_bank[2].g_tail[0]...[42]  (32.7,143.6) -> (340.0,103.4)

The last of them is ``net7130``'s. Its repair buffers stood in the 4 um
gaps between slices at mid-height (``wire17187`` at (188.2, 129.3),
``wire7131`` at (263.4, 117.5)), from where the route has to run north or
south to a channel before it can turn, so the last 91 um of Manhattan
distance took 244 um of wire.

``scan_stitch.tcl`` now cuts a top band at its widest gap in x, when that
gap exceeds 40 um, instead of at its median (379d690). Segment 8's
stitched length went from 2,080.2 um (seventh pass) to 1,317.5 um on the
placement of ``p8`` (section 5), where it crosses the slices once
(436 um). The slice
is stitched as before (the cut applies at the top only), and every segment
still holds 200 or 201 flops.

3. The ECO route
================

The seventh pass's database was taken through the ECO stage again
(``make -f flow/flow.mk .../eco/6_final.odb``). Its detailed route stopped
on DRT-1231 on the same pin as before,
``u_realign.g_bank[4].g_tail[0].value[42]/SE``, so the stop does not depend
on the retry. ``eco_buffer.tcl`` now takes every signal wire off in that
case, or when the route ends with markers, and routes the level again from
its guides (610eb69).

The route from the guides took 57.5 minutes on eight threads and ended,
after 64 rounds, with 260 markers again, of the same kinds as the seventh pass's
(200 metal spacing, 39 end-of-line keep-out, 18 shorts, 3 end-of-line
spacing; 88 on M1, 138 on M2, 34 on M3)::

   markers naming net7130 (the net that the stage buffered)   73
     of them shorts, all on M3 at x = 264.74 um, y = 163 to 192 um
   markers naming a clock net and no other                   187
   others                                                       0

Every short lies on ``net7130``'s way up the 4 um gap between slices 2 and
3, from ``wire7131`` at mid-height to the north channel, against the nets
beside it in the gap. The base route had laid the same net along the same
gap without a marker; here it was routed from a guide of the ECO's
incremental global route, and why that route met the other nets in the gap
was not traced. The clock-net
markers lie where the clock buffers' and gates' pins are reached on M1 and
M2, and their wires are those of the base route (``clk_config``: 1.08 um of
M2 and 0.13 um of M3 in both databases), which the base route's own
rounds had left with no marker; the difference lies in the session, which
was not traced. Whether sign-off's deck sees any of the 260 is section 6.

4. The flow's mode at the top
=============================

The top's flow had been timed in a mode of its own, with ``scan_en`` and
the scan-mode register free and ``scan_en`` timed at the functional period.
No sign-off mode times ``scan_en``: ``func`` and ``capture`` hold it at 0,
``shift`` at 1. The scan flops' SI arcs do not depend on SE, so the shift
paths keep their setup and hold checks at the functional period in
``func``. The top's SDC now gives the flow the functional mode when
``SIGNOFF_MODE`` is unset (92b0534), and the global-route hook reads the
slack as it stands. ``check_flow.tcl`` keeps its mode in a variable of its
own (0bf5e5a): the SDC sets ``mode`` in the same scope, and with the new
default the flow session would have skipped its macro and supply checks.
On ``p9``'s global placement the four sessions of ``check_flow.tcl`` (as
``make top-check`` runs them) read clean, the flow session with its macro
and supply checks.

5. Two tops to global route, both stopped at the gate
=====================================================

Both ran on the rewritten views, on eight threads. ``p8`` took the seventh
pass's floorplan and was placed with the new stitching and the old mode;
``p9`` ran from synthesis with both changes, as a clean run's top would::

                                      seventh pass  p8            p9
   flow mode                          scan_en free  scan_en free  func
   slice clock pins, SS (tree stage)  508 to 524    508.6 to 523.6  --
   clock pin slew, TT (tree stage)    37.4 ps       37.1 ps       --
   cells named hold* (tree stage)     9,381         9,415         --
   global route, without repair       19 min        928 s         790 s
   wire length of the route           427,942 um    426,387 um    421,236 um
   repair at global route             195 s         656 s         126 s
   repair's closing WNS (its mode)    0.0 ps        -74.6 ps      -295.4 ps
   endpoints left by the repair       0             920           8
   func setup WNS, global route       0.0 ps        -55.9 ps      -237.2 ps
   func setup TNS, global route       0.0 ps        -2,109.1 ps   -1,685.6 ps

The gate (50 ps) stopped both before detailed routing.

On ``p8`` an analysis session that routed the repaired database again read
the worst func paths as die crossings: ``u_distributor.u_grid.grid_kind[0]``
in the west region to the 32 ``u_realign.slot_is_data`` registers in the
east region (-60.0 ps; 841 ps of data path through nine buffers, and the
capture clock 68.9 ps earlier than the launch clock), and the one slice
crossing of segment 8 (-59.8 ps at ``...g_tail[2].value[19]/SI``).

On ``p9`` the repair left eight endpoints, the worst at
``u_clock_ctrl.ready/D`` in the flow's repair. Timed on placement
parasitics, the same database's worst func slack is -11.9 ps (at
``u_ingress.word_empty``), so most of the miss lies in the global route's
wires. ``make top-detours``
lists three nets of at most four pins that run far beyond their pins, two
of them of the kind that section 2 describes::

   net6865   span 94.7 um  guides 293.0 um  wire6866 (38.1,118.3) -> wire6864 (112.5,97.5)
   net6675   span 76.0 um  guides 234.8 um  wire6676 (113.1,121.8) -> wire6880 (38.2,122.0)

``wire6864`` and ``wire6676`` are long-wire repair buffers of the placement
stage that stand in the gap between slices 0 and 1 at mid-height; which of
the eight endpoints lie behind these nets was not traced. The gaps carry soft blockages,
which keep the global placer's logic out and let repair buffers in; the
seventh pass's routed top had 88 cells other than fill in them. A buffer
there reaches the west region only by a channel, so each such net runs the
gap's height twice.

A trial of hard blockages in the gaps (legalizing ``p9``'s resized
database, an analysis run) failed on one repair buffer
(``place5258``, DPL-0036) at the legalizer's reach of 500 sites and 100
rows. A second trial (``p10``, from ``p9``'s floorplan) made the gap
blockages hard right after global placement, in the level's own placement
hook, and gave the placement stage's legalizer a reach of 200 um; it
legalized every cell but then failed its own check (DPL-0004, DPL-0033) on
4,056 row-end cells (``PHY_EDGE_ROW_*``) that the floorplan puts in the
gaps' rows. Hard gaps therefore need the rows cut over the gaps in the
floorplan, and the repair buffers kept out of the gaps where they are made,
since the stock flow legalizes again after the tree and after global-route
repair with a reach of 500 sites and 100 rows.

6. Sign-off of the top after the ECO stage
==========================================

``signoff run signoff/thp_top.toml -j 8`` on the ECO stage's database
(``build/signoff/thp_top_p8``, 2,352 s) passed every check but ``record``,
whose wire length (364,556 um) lay outside 2% of the sixth pass's recorded
372,810 um: the seventh pass's floorplan had moved the slices. A second run
with ``--record`` renewed ``runs/signoff.csv`` and read::

   SIGNOFF PASS thp_top: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

``signoff run signoff/thp_slice.toml -j 4`` on the slice's unchanged
databases read ``SIGNOFF PASS thp_slice: 29 passed`` with ``record``
passing.

   ==========================  ============  ============  ==============
   Figure (top)                Sixth pass    Seventh pass  This pass
   ==========================  ============  ============  ==============
   setup, func, SS             0.0 ps        0.0 ps        0.0 ps
   setup, shift, SS            +199.2 ps     +285.7 ps     +285.9 ps
   hold, worst corner          +16.3 ps      +13.0 ps      +15.2 ps (FF)
   port skew, clk              30.2 ps       33.8 ps       34.4 ps
   clock pin slew              59.949 ps     37.9 ps       39.0 ps
   static IR, VDD              1.754%        1.856%        1.852%
   DRC (sign-off's deck)       0             not run       0
   signal wire length          372,809 um    364,543 um    364,556 um
   placed cells                36,870        36,916        36,916
   power (slices in it)        372.7 mW      372.3 mW      372.3 mW
   ==========================  ============  ============  ==============

The func setup of 0.0 ps is a lockup latch borrowing; no endpoint misses.
None of the router's 260 markers is a violation of the deck, so neither
the clock-net markers nor the ones on ``net7130``'s way up the gap are
shorts in the layout (``lvs`` passes as well).

On the same netlists and parasitics (the slice's from its sixth-pass
release run), ``make figures`` passed every figure, flat timing included,
where the seventh pass's routing had missed by 0.7 ps and 1.2 ps::

   mode     corner  setup            hold
   func     slow    0.0 ps           +5.1 ps
   func     fast    0.0 ps           +5.0 ps
   shift    slow    +290.3 ps        +5.1 ps
   shift    fast    +550.5 ps        +1.3 ps
   capture  slow    +290.3 ps        +5.1 ps
   capture  fast    +550.5 ps        +1.3 ps

   SLVT share 13.67%, idle cell power 1.24%, lane IR at 1.25 x full load
   VDD 2.601% and VSS 2.090% (estimates)

``make netlist-sim`` on the two final netlists passed scan shift through
the 24 chains (840 to 842 flops, 0.24%), capture of eight patterns against
the RTL (0 mismatches), the four-state reset (no control output unknown)
and BIST through the TAP.

These databases are not what ``make`` gives from a clean checkout
(sections 1, 4 and 5), so release 1.0 is not marked and no ``--release``
run was made.

7. Open items
=============

- A clean ``make signoff`` stops at the gate after global route at the top
  (``signoff/pending``, ``make_signoff``). The cause seen on ``p9`` is the
  long-wire repair buffers of the placement stage that stand in the 4 um
  gaps at mid-height; the fifth pass met the same kind of net round
  slice 1 (``fifth_pass.rst``, section 2). Next: cut the rows over the
  gaps in the floorplan, keep repair buffers out of the gaps where they
  are made (or place repeaters at the channel corners), and judge it at
  global route. On ``p8`` the die-crossing paths into
  ``u_realign.slot_is_data`` also read -60 ps with the capture clock
  68.9 ps ahead of the launch clock.
- The ECO route's 187 clock-net markers, on wires that the base route left
  clean, were not traced; sign-off's deck reports none of them.
- A clean run of the committed flow, then ``make views``, the release runs
  and release 1.0.

8. Scripts of this record
=========================

The hop list, the gap cells and the detours were read by short analysis
sessions on the databases named (not part of the flow); ``make
top-detours`` and ``make top-check`` are the flow's own.

9. Continuous integration
=========================

A clean clone of 36132a9 ran ``bash .ci/run`` with an empty HOME on an
otherwise idle machine: 8 steps passed, none failed, in about 19 minutes.
The flow lane took 896 s (lock 1, cases 11, the slice to global placement
614, early sign-off of the slice 76 and of the top 194), the simulation
lane 551 s (benches 40 and 36, mutants 475).
