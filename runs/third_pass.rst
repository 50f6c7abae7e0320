=====================================
Third Pass: Routed Latency and ECO
=====================================

The third pass rebuilt both levels from the clock-tree stage on the second
pass's placements, with the clock plan corrected for the difference
between the tree stage's estimates and the routed tree, and a repaired ECO
stage. Synthesis, floorplan and placement were not rerun.

1. Routed latency
=================

The second pass set every clock delay on the tree stage's placement
estimates. Those read the tree later than its routed wires do, while a
chain of delay buffers, which stand next to each other, keeps its delay.
Probes of the second pass's databases at SS (placement estimates on the
tree-stage database, the sign-off SPEF on the routed one) gave:

==================================  ===============  ========  =====
Figure                              Tree estimate    Routed    Ratio
==================================  ===============  ========  =====
slice, mean register arrival        340.6 ps         290.8 ps  0.854
slice, delayed ungated registers    366.1 ps         374.1 ps  1.022
top, realignment branch (no delay)  544.7 ps         427 ps    0.78
top, always-on branch (219 ps       --               473.2 ps  --
of delay buffers)
==================================  ===============  ========  =====

That is the cause of both port skew misses of the second pass: the
slice's reset and gate enable registers, aimed at the gated registers'
mean on estimates, landed 83 ps after the routed mean, and the top's
always-on registers 46 ps after it.

- Slice (``flow/slice/reset_clock.tcl``): the two ungated registers are
  delayed until their latest arrival on the estimates is 0.895 of the mean
  arrival there (sign-off's own ``mean_clock_arrival``). The tree stage
  read::

     [INFO FLW-0926] reset_clock: 2 ungated registers at 47.2 ps, mean arrival 343.0 ps,
        goal 307.0 ps (scale 0.895), 14 buffers, now 304.8 ps

- Top (``flow/top/clock_padding.tcl``): each branch is delayed by 0.78 of
  its distance to the target. The always-on branch took 10 buffers where
  the second pass took 13.

2. Root gate enables at the top
===============================

The second pass clocked each top root gate's enable register from the
gate's own trunk net. The realignment's enable takes its data from clock
control across the die, launched on the always-on tree 317 ps later, and
missed setup by 84.6 ps; ``config_enable``, a port register, stood 72.6 ps
from the mean.

A first try put the three enable registers on the always-on tree. The
tree stage then read -140 ps of setup, and the architecture asks for each
enable register to be clocked at its gate's root, so the try was dropped
before routing. The registers went back to their gates' trunk nets, each
on a buffer of its own delayed like a branch (``flow/top/post_tree.tcl``)::

   [INFO FLW-0984] post_tree: realign_enable$_DFF_P_ at 314.6 ps, 10 buffers, now 499.7 ps
   [INFO FLW-0984] post_tree: ingress_enable$_DFF_P_ at 353.6 ps, 8 buffers, now 501.6 ps
   [INFO FLW-0984] post_tree: config_enable$_DFF_P_ at 438.1 ps, 4 buffers, now 512.2 ps

Global routing of that run read -193 ps at the realignment gate's enable.
The path showed the cause: ``clock_plan.tcl`` moved the enable register
beside its gate but left the buffers and the inverter between it and the
gate where placement had put them, beside clock control, so the enable
crossed the die and back (about 350 ps of buffers). Those cells now move
with the register, and design repair runs once more after the moves. The
tree stage then read setup 0.00 ps and hold +24.7 ps, with 3,601 hold
buffers against 9,420 before the enable path was mended.

.. note:: Correction, from the clean run's record (``clean_run.rst``): the
   hold buffer figures of this record (3,601 and 3,586) are the closing
   line of the flow's hold repair (RSZ-0032), whose count restarts during
   the repair. The tree stage's database held about 9,200 cells named
   ``hold*`` (9,208 in the fifth pass's, counted by ``make
   top-clock-report``), so mending the enable path did not bring the
   hold buffers down as stated.

The TAP's far registers (5 leaves, 22 registers) got leaf buffers of their
own, and the reset synchronizer's reset pins four delay buffers.

3. ECO stage
============

The slice's first sign-off of this pass failed routing (12,863 Min_Area
markers on M2 and more on M3 to M5), DRC (11,067 V1.M2.EN.2) and LVS (one
M2 wire end 3 nm off), with the note::

   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

``eco_setup.tcl`` extracted the wires to time the swaps and then wrote the
database. It now writes only the list of swaps, and ``eco_apply.tcl`` makes
them on a fresh copy. The swap margin went from 20 to 40 ps, because the
stage's extraction read the slice 32 ps better than sign-off did (+25.4 ps
against -6.2 ps after swaps to 20 ps)::

   [INFO FLW-0987] eco_setup: round 0, 47 endpoints under 40.0 ps, 219 cells to SLVT
   worst slack max 41.26

4. DRC: M4 plates of the SRAM grid
==================================

The top's 2,398 M4.W.3 markers of the second pass lie over the slices'
SRAMs. The kit's SRAM abstracts draw their M4 supply rails 96 nm tall, and
the grid's V4 arrays onto them take the rail's height for their M4 plate,
while the deck allows no M4 shape whose height is an even multiple of
24 nm. The slice's own sign-off samples 36 of 152 windows and had missed
them. ``flow/common/pdn_vias.tcl`` widens each such plate by 12 nm above
and below, through the via's enclosure, in the ECO stage. A count of the
slice's GDS (vertical M4 edges of 48, 96, ... 480 nm) read 7,484 before
and 0 after.

5. Equivalence and the RTL comparison
=====================================

Six lockup latches of the top had been upsized to DLLx2 by repair, and the
inserted-logic hold named only ``DLLx1_ASAP7_75t_R/D``. With the pattern
``DLL*_ASAP7_75t_*/D`` a run of ``equiv`` on the second pass's top proved
every register, and its pending row was removed.

The second pass's ``rtl`` check left 452 registers unmatched, with 260 of
260 outputs proved. An analysis of that run found that synthesis's memory
pass rebuilds four read pointers (``u_ingress.scan_pointer`` and
``read_pointer``, ``u_distributor.item_read``, ``u_grid.ready_read``) as
unnamed copies on the same D nets (``_42423_`` and nine more), and
``opt_merge`` folds equal reset-less registers
(``u_realign.g_write[1..3].turn_odd`` and ``sum_odd``, three ``lane_pair``
bits, ``u_split.g_field[1].start``). The check pairs none of them, nor
what they feed, and slice 0's ``hin_kind`` reads from one of them. The
third pass kept the same synthesis, and its ``rtl`` check, with the lockup
latches held at every size, proved every register and every macro input.
So the copies and merges were not what stopped the pairing, or not alone;
the six latches that differed in both runs of the second pass are the
likelier cause. No run separated the two.

6. Static IR of the slice
=========================

The slice's worst drop was at two SRAM clock buffers at the end of a row
beside a macro's halo, where no core strap comes near. Each SRAM clock
buffer now stands 2 um from its pin, away from the macro:

====  =================  =================
Rail  Second pass        Third pass
====  =================  =================
VDD   0.361% (2.53 mV)   0.206% (1.44 mV)
VSS   0.408% (2.86 mV)   0.226% (1.58 mV)
====  =================  =================

7. Sign-off of the slice
========================

After the ECO fix, ``make signoff-slice SIGNOFF_FLAGS=--record`` on the
routed slice gave::

   SIGNOFF FAIL thp_slice (not signed off): 25 passed; failed: ir, clocks; open: slack

``ir`` and ``clocks`` failed only on their pending rows, which now had
nothing under them and were removed, so the slice stands open on two
slack items. The figures against the second pass:

===========================  ==========================  ==========================
Figure                       Second pass                 Third pass
===========================  ==========================  ==========================
setup, SS                    -0.8 ps (2 endpoints)       -6.2 ps (4 endpoints)
hold, SS / TT / FF           -29.2 / -20.2 / -16.4 ps    -5.8 / -2.6 / -2.2 ps
port skew, SS                83.3 ps                     19.7 ps
clock pin slew, TT           25.2 ps                     25.7 ps
static IR, VDD / VSS         0.361% / 0.408%             0.206% / 0.226%
routing, DRC, LVS            pass                        pass (DRC 0 markers)
placed cells                 48,772                      48,767
cell area                    5,974.0 um²                 5,973.8 um²
===========================  ==========================  ==========================

The setup miss is one path from ``u_east.rec[0][25]`` through an 81-load
buffer to four bits of ``u_east.u_queue.item``. The ECO stage's own
extraction read that path 47 ps better than sign-off and swapped none of
its cells. The reset input's hold miss is what is left of the port skew
fix: the reset register is clocked 19.7 ps after the mean, and ``rst_n``
reaches it in 65 ps. The scan shift, chain lengths and capture
simulations of the final slice netlist passed (``make
netlist-sim-scan-slice netlist-sim-chains-slice netlist-sim-capture-slice``).

8. Sign-off of the top
======================

The top was routed on the second pass's placement with the slice's
third-pass views, and its ECO stage made 36 threshold swaps (own
extraction +6.9 ps before, +32.5 ps after). ``signoff run
signoff/thp_top.toml -j 14 --record`` gave::

   SIGNOFF FAIL thp_top (not signed off): 22 passed; failed: rtl, routing, slack, clocks; open: drc, electrical, levels

``rtl``, ``slack`` and ``clocks`` failed only on pending rows that had
nothing left under them, and those rows were removed. ``routing`` failed on
one M4 spacing marker (VSS against ``_15016_`` at 403.95, 110.20 um), and
``drc`` kept 108 M4.AUX.3 markers (M4 may not bend) at the same place.
Both come from ``pdn_vias.tcl``: besides the slices' generated vias it
widened a fixed via of the top's own SRAM grid (``VIA45_1_3_58_58``), whose
taller plate bends the rail beside a signal wire. Widening generated vias
only is the fix; it was not run. ``levels`` is open because the slice's
own run is open.

===========================  ==========================  ==========================
Figure                       Second pass                 Third pass
===========================  ==========================  ==========================
setup, SS                    -84.6 ps (45 endpoints)     0.0 ps (none)
hold, worst corner           no miss                     +15.5 ps (FF)
removal, shift and capture   -31.6 ps                    +106.1 ps
port skew, SS                72.6 ps                     29.1 ps
clock pin slew, TT           86.9 ps                     55.1 ps
pins over the slew limit     2 (406 ps)                  8 (511 ps, a scan enable)
static IR, VDD               1.75%                       1.72%
DRC markers                  2,398 (M4.W.3)              108 (M4.AUX.3)
equivalence, registers       6 latches differ            4,910 of 4,910
RTL comparison, registers    458 differ or unmatched     5,143 of 5,143
hold buffers after the tree  9,458                       3,601
placed cells                 37,068                      37,013
===========================  ==========================  ==========================

The remaining slew misses sit on the scan enable and data inputs of the
enable register that moves beside the realignment gate after placement;
design repair after the move mended its data input (406 ps in the second
pass) but not its scan enable.

9. Lane figures and simulations
===============================

``make figures`` on both final netlists and their sign-off parasitics:

=========================  ====================================  ======
Figure                     Value                                 Result
=========================  ====================================  ======
flat timing, func, SS      setup -11.5 ps (TNS -248.4), hold     fail
                           +3.6 ps
flat timing, other         every mode and corner met             pass
SLVT share                 9.71% (22,543 of 232,081)             pass
idle cell power            1.13% (1.632 of 144.391 mW)           pass
static IR of the lane      VDD 2.405%, VSS 2.406% at 1.25 x      pass
                           full load (estimates)
=========================  ====================================  ======

The flat setup miss runs from slice 0's ``res_valid``, clocked at 475.7 ps,
into a realignment bank's write data, clocked at 425.4 ps (SS, flat). The
slices' registers sit at 469 to 478 ps on average and the top's input
registers at 451 ps. The top's tree was planned on the second pass's slice
views, whose latest register (359.5 ps) was the slice's late reset
register; the third pass's views read 294.9 ps. No run rebalanced the top
on the new views, and the level-by-level runs, which time the slice by its
Liberty view, do not see the miss. The table's notes on the
SRAM share of the top's drop read over 100%, because the top's power
figure of this run (95.2 mW) leaves the slices out; the drop figures
themselves come from sign-off.

On the final netlists, ``make netlist-sim`` passed scan shift through
all 24 chains (840 to 842 flops, 0.24% apart), the chain order, the
capture test against the RTL forced to the same state, and the four-state
reset simulation, and ``make netlist-sim-mbist`` ran the BIST through the
TAP from a parked lane on all 33 macros and passed. The run with a fault in
each macro type passed on the final netlists in sign-off's ``gatesim``
(``final/test=mbist_fault``, 24 of 24 runs at the top).

``signoff run ... --release`` was not run, since neither level passes, and
``make signoff`` from a clean checkout was not run for this release.
