==========================================
Second Pass: Closure at Both Levels
==========================================

The second pass took the misses of the first pass class by class, each at
its cause, and rebuilt both levels from the RTL to GDS with an ECO stage on
each routed database. The slice was built first, its views were written one
corner at a time from its ECO database, and the top was then built on them.

1. The top's clock structure
============================

In the first pass the stock tree builder balanced the whole top at once.
It put delay chains ahead of the root gates to reach the slices' internal
latency (385 ps at SS), so the top's tree was about 800 ps deep, its
branches differed by up to 130 ps, and hold repair put in 12,071 buffers,
31% of the top's placed cells. Port skew read 111.9 ps against 44.4 ps.

The tree is now planned by script (section 7.6 of the specification):

- The slice's own latency was cut first. Each SRAM clock pin takes a buffer
  of its own at the pin, fed from the level above its nearest register
  leaf, the root gate stands in the top row under the slice's clock pin,
  and the ungated enable and reset registers stand beside it on a buffer of
  their own, delayed to the gated registers' mean.
- ``flow/top/clock_plan.tcl`` builds a trunk from ``clk`` along the north
  channel to one buffer between the clock pins of each slice pair and to
  each top root gate, which it places at the centre of its branch's sinks.
  The gate's enable register is placed beside the gate and clocked from the
  gate's own trunk net. The tree builder builds only the trees below the
  gates.
- ``flow/top/clock_padding.tcl`` then delays each branch once, at its last
  trunk buffer, to one target: the latest of the slice pairs' register
  arrival (pin arrival plus the slice's latency in its slow view) and the
  top branches' own.

The slice's latency from its pin, from its routed views (the latest and
earliest register at each corner), against the first pass:

=======  ======================  ======================
Corner   First pass (SS only)    Second pass
=======  ======================  ======================
SS       385 ps                  359.5 / 258.0 ps
TT       --                      258.1 / 189.9 ps
FF       --                      198.1 / 151.0 ps
=======  ======================  ======================

The tree was judged at the clock-tree stage before routing
(``make top-clock-report``, placement parasitics, SS). A first try of the
plan with the slice's tree-stage views came out as below; the final one,
on the routed slice's views, is the table in section 7.6 of the
specification.

======================================  ======================  =====================  =====================
Figure                                  First pass (4_cts)      Trial (4_cts views)    Second pass
======================================  ======================  =====================  =====================
padding target at SS                    --                      525.0 ps               544.3 ps
slice registers (pin + latency)         735 to 795 ps           513.7 to 532.1 ps      532.2 to 549.2 ps
ingress branch                          551 to 773 ps           518.1 to 542.6 ps      508.3 to 560.7 ps
realignment branch, direct              742 to 828 ps           508.5 to 542.9 ps      527.7 to 572.7 ps
configuration branch                    736 to 741 ps           528.1 to 529.9 ps      546.4 to 548.8 ps
worst clock pin slew, TT                286.7 ps (routed)       101.1 ps (tck tree)    82.4 ps (tck tree)
hold buffers (cells named hold*)        12,071                  8,956                  9,458
======================================  ======================  =====================  =====================

The hold buffers stayed near 9,000 because the flow repairs hold with 25 ps
of margin in its own mode, where ``scan_en`` is free and every scan input
is timed at the functional period; most of them sit on scan inputs. The
worst clock pin slew at the tree stage was on the TAP's ``jtag_tck`` tree
(three registers); routed sign-off figures are in section 7.

The first routing of this plan overflowed on 4,369 global-route edges over
slice 3. The placer had put the realignment's slot logic (947 cells) in the
channel west of slice 3, 80 um from its registers, and no horizontal layer
crosses a slice. Soft placement blockages over the three channels between
slices left 9 cells there, and global routing then had no overflow.

2. Repair at the top
====================

The worst path of the first pass ran from ``u_mbist.bist_mode`` in the
west region across the die into a realignment bank's address (-552.5 ps).
Each bank now registers the whole BIST bus beside it (``bank_bist_*``), so
the March sequence reaches the bank one cycle later, unchanged, and the
controller's done is delayed one cycle in the top. The other nets that
cross the die between the west and east regions are the ingress bus and
its credits (registered at both ends and at every slice), the slices'
result buses (registered on both sides), the always-on ``in_ready`` path
and the root gate enables, whose registers now stand beside their gates.
Repair after global routing runs again at the top
(``SKIP_INCREMENTAL_REPAIR`` is no longer set).

Repair after global routing took 24 minutes and brought setup from
-266.9 ps (2,023 endpoints, global-route parasitics) to -184.3 ps (599)::

   0*    | ... | -266.926 | -1652.8 | -157786.0 | 2023 | realign_enable$_DFF_P_/SI
   final | ... | -184.282 |  -639.4 |  -18463.5 |  599 | realign_enable$_DFF_P_/D

Routed, sign-off read -84.6 ps on 45 endpoints, against -552.5 ps on
1,264 in the first pass. The worst path is the realignment gate's enable::

   u_clock_ctrl.lane_enable/CLK   541.9   always-on branch, padded to the target
   realign_enable/D              1070.6   360 um across the die (placement parasitics)
   realign_enable/CLK            1114.0   the gate's own trunk net, 225 ps after clk

Placing the enable register beside its gate and clocking it from the gate's
trunk net (section 7.2 of the specification) suits the ingress gate, which
stands beside clock control, but for the realignment gate at the east edge
it takes 317 ps from a path that already crosses the die. Clocking that one
register at the branch target, by padding its own clock pin, would give the
path the whole period and leave the enable's path into the gate 600 ps; it
was not run in this pass.

3. The slice
============

- The queue write path (-22.7 ps) lost its time in the clock, not in the
  BIST multiplexer: the west queue's SRAM clock pin had fallen back on the
  root gate's own net and was clocked 77 ps before the registers that
  write it. With the SRAM clock buffers of section 1 the path meets.
- The clock slew at the eight BIST fail registers (145.6 ps at TT) came
  from the macros' clock pins on the same leaf net, which spans the slice.
  They now sit on buffers of their own.
- Design repair keeps 20% inside the slew and capacitance limits
  (``SLEW_MARGIN`` and ``CAP_MARGIN``), since routed wires came out longer
  than the placement estimate.
- The reset input's hold miss at FF is repaired on the routed database by
  the ECO stage (section 6).

Sign-off of the routed slice read, against the first pass:

===========================  ====================  ==================================
Figure                       First pass            Second pass
===========================  ====================  ==================================
setup, SS                    -22.7 ps              -0.8 ps (2 endpoints)
hold                         -12.5 ps (FF)         -29.2 (SS), -20.2 (TT), -16.4 (FF)
clock pin slew, TT           145.6 ps              25.2 ps
port skew                    46.7 ps               83.3 ps (SS)
pins over the slew limit     55                    0
placed cells                 50,112                48,772
===========================  ====================  ==================================

The hold and port skew misses are one register. The reset and gate enable
registers are clocked at 374.1 ps (SS), while the port registers' mean,
from which the port budgets count, is 290.8 ps; ``rst_n`` then misses
hold into the reset register. The padding in ``flow/slice/reset_clock.tcl``
aims at the gated registers' mean (368 ps at the tree stage). A version
that aimed at the port registers' own mean, found by a search from the
functional ports, read 371.9 ps at the tree stage, so placement estimates
do not show the 80 ps by which sign-off's mean is lower, and that version
was not kept.

4. Static IR
============

The slice's drop sat at the history register files. Their M5 macro straps
went from one strap of 0.12 um to straps of 0.216 um at a 0.72 um pitch, two
V4 cuts at each crossing.

At the top, the first pass's drop map had its worst nodes at the east edge,
30 um from the nearest VDD bump (22 mV at bank 5 and at the cells beside
it), so the drop lay in the upper mesh and not in the macros' connections.
Each VSS bump met a single M9 strap under its 16 um pad, which gave VSS
half the feed points of VDD, and the west region read 15 to 20 mV on VSS
against 4 to 7 mV on VDD. M7 went to a 5.4 um pitch and M8 and M9 to
6.25 um, so every pad meets two or three straps of its rail (384 VDD and
256 VSS feed points, from 256 and 128), and the bump file was written again
from the new floorplan by ``scripts/bumps.tcl``.

Sign-off now reads 1.75% at the top (first pass 3.38% VSS, 3.15% VDD) and 0.408% VSS in the slice (first pass 0.48% VDD), where VDD passes.

5. Equivalence and simulation
=============================

- ``u_distributor.u_credit.free[1][9:3]``: the credit counts were an array
  indexed by engine, which synthesis turned into a memory and widened, so
  its bits took names of other engines' counts. Each engine's count is now
  a register of its own generate block, and the RTL and netlist names
  agree.
- The lockup latches' data pins are held in the equivalence check as
  inserted logic (``[[inserted]]``), since the stitch moves them from their
  RTL driver to the chain.
- The ``reconfig`` zeros under Icarus were not reproduced on the current RTL
  under either simulator. Every bench run now also runs under Icarus in
  ``make signoff`` (``make bench-icarus-runs``), and all 12 passed (10 min
  45 s at four jobs).

With the latch data pins held, 18 of the 24 lockup latches compare; six (chains 18 to 23) still differ, and the RTL comparison also names two slice handoff inputs (hin_kind of slice 0). Not investigated in this pass.

6. ECO stage
============

Each level's ECO works on a copy of its routed, filled database in the
``eco`` variant, which sign-off, the views and the top then read. First,
at the slow corner alone, logic cells on paths with less than 5 ps of setup
slack move to the SLVT cell of the same name, whose layout and pins are the
same, so no wire changes (``flow/common/eco_setup.tcl``). Then hold is
repaired to 10 ps on extracted wires with every routed cell locked, and only
the nets of the new buffers are routed again (``flow/common/eco.tcl``).

The setup step ran on the routed slice and found nothing to do::

   worst slack max 14.38
   [INFO FLW-0988] eco_setup: 0 cells to SLVT

On a copy of the placed slice with 0.29 ps to mend it moved 419 cells to
SLVT and reached +5.1 ps. A first version also swapped clock buffers that
lay on the reported paths (657 cells); clock cells now keep their
threshold.

The hold step did not complete on the slice in three tries:

==  ==========================================  =============================================
#   Try                                         Result
==  ==========================================  =============================================
1   fast corner, flow mode, cells locked        ``DPL-0036`` on all 154 new buffers: the
    before ``remove_fillers``                   fillers were locked with the cells and stayed
2   fillers removed first                       154 buffers at the scan and reset pins, where
                                                the incremental global route overflowed
                                                (``GRT-0115``), and the detailed router then
                                                found 684 nets whose guides missed pins
                                                (``checkConnectivity break``)
3   slow corner, sign-off's ``func`` mode       7 endpoints, 9 buffers, 18 nets routed again;
                                                the detailed router's first pass over the
                                                routed slice reported 472,553 and then
                                                760,714 violations at 60% and was stopped
==  ==========================================  =============================================

The third try shows that the incremental detailed route on this routed
database does not take the existing wires as they are. The slice and the
top were therefore signed off on the base databases, copied into the
``eco`` variant unchanged, and the reset input's hold miss stays open
(section 7).

7. Sign-off
===========

Both runs were made this pass on the routed databases, copied unchanged into the ``eco`` variant::

   SIGNOFF FAIL thp_slice: failed slack, electrical (a stale pending row), record; open ir, clocks
   SIGNOFF FAIL thp_top: 21 passed; failed rtl, ir (a stale pending row), drc, record; open equiv, slack, clocks, electrical, levels

The record check failed because runs/signoff.csv still held the first
pass's figures. The scan, BIST and reset simulations on the final
netlists, flat timing, ``make figures`` and ``make views`` were not run on
this pass. ``make bench-icarus-runs`` passed 12 of 12, and a clean clone ran
``.ci/run`` with 8 of 8 steps passing.
