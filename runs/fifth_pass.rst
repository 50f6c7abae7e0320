=====================================================
Fifth Pass: SRAM Rails in the Slice, Top from the Tree
=====================================================

The fifth pass took up the fourth pass's two open items with the scripts
of commits 8816b31 to f56ecec. The slice's ECO stage was rerun on its third-pass
routing (``base`` variant, unchanged). The top was rebuilt from the clock
tree stage on its unchanged placement, then routed, repaired by its ECO
stage and merged with the slice's new GDS. Synthesis and placement of
both levels were not rerun.

1. Slice DRC: plates and rails
==============================

A first run widened the slice's via definition under a name of its own
(``via4_5_216_96_2_1_250_58_widened``, 3,742 grid vias moved onto it), as
the fourth pass had proposed. Sign-off read the same 22 markers::

   OPEN  drc          3 of 4 items passed, 1363 s
           fail rule/M4.AUX.3: 22 of 'M4 may not bend' at (9.37, 5.57) in thp_slice, (9.59, 5.57) in thp_slice, ...

The deck's window there (``window35.gds``) holds, on M4 (40/0)::

   (9.372, 5.556; 9.588, 5.676)    the widened plate, 120 nm
   (0.588, 5.568; 17.212, 5.664)   the SRAM's VSS rail from its LEF, 96 nm

The deck flattens the window, so a plate of any height other than the
rail's makes the merged shape bend, whatever cell the plate sits in. The
fourth pass's first slice run, with the definition widened in place, had
passed ``drc`` on the same windows; why was not examined again, and that
run's GDS no longer exists.

The two rules pull apart. ``M4.W.3`` flags the vertical edges of an M4
shape narrower than 481 nm whose height is an even multiple of 24 nm, so
a 216 x 96 nm plate fails alone and passes inside a 16.6 um rail.
``M4.AUX.3`` flags every bend, so any plate that is not exactly the rail's
height fails on the rail. At the slice the rails come from the SRAMs' LEF
pins; at the top the slice's SRAM cells are empty and the plates stood
alone (2,398 ``M4.W.3`` markers in the second pass).

``pdn_vias.tcl`` now leaves every via as generated and draws each M4
supply rail of the slice's six SRAMs again as a special wire of its net,
exactly over the LEF's rail (230 rails). The slice's deck sees the same
shape twice, the top's deck sees each plate inside a rail::

   [INFO FLW-0971] pdn_vias: 230 M4 supply rails drawn over 6 SRAMs

The slice's run on that database::

   FAIL  drc          3 of 4 items passed, 1442 s
           fail pending/*: nothing fails under the pending row thp_slice:drc: remove the row

so the row was removed, and the run was repeated (section 3). The ECO
stage's threshold swaps repeated the fourth pass's one for one (2,480 to
SLVT, 1 and 2 to RVT).

2. Top: enable registers, global route and slew
===============================================

Repeaters. ``clock_plan.tcl`` moves each root gate's enable register
beside its gate before the tree is built. Design repair had sized the
register's input nets for its placed position, and the router took the
scan enable of ``realign_enable`` 127 um on the lower metals (511 ps).
Each input of a moved register whose driver stands more than 40 um away
now gets a repeater (``BUFx4f``) every 40 um along the channel path::

   [INFO FLW-0994] clock_plan: 9 repeaters on realign_enable$_DFF_P_/D
   [INFO FLW-0994] clock_plan: 9 repeaters on realign_enable$_DFF_P_/SE
   [INFO FLW-0994] clock_plan: 11 repeaters on realign_enable$_DFF_P_/SI

and 4, 3 and 2 on ``ingress_enable``, 2, 2 and 5 on ``config_enable``
(38 in all). The tree stage then read setup 0.00 ps and hold +24.9 ps on
placement parasitics, with 3,586 hold buffers (3,601 in the third pass).

.. note:: Correction, from the clean run's record (``clean_run.rst``): the
   hold buffer figures of this record (3,601 and 3,586) are the closing
   line of the flow's hold repair (RSZ-0032), whose count restarts during
   the repair. The tree stage's database held about 9,200 cells named
   ``hold*`` (9,208 in the fifth pass's, counted by ``make
   top-clock-report``), so mending the enable path did not bring the
   hold buffers down as stated.

Global route. The first global route after the new tree stopped::

   M2   ...   1 / 0 / 250
   M6   ...   1 / 0 / 40
   M7   ...   1 / 4 / 96
   Total      3 / 4 / 386
   [ERROR GRT-0116] Global routing finished with congestion.

The report named two nets, ``net7800`` and ``net7182``, 125 gcells each
at zero capacity on M2: long-wire buffers of design repair stand in the
channels between slices (x = 288 and 362 um, 121 and 196 um), no
horizontal layer is free over a slice, and the router had laid the nets
straight across slices 3 and 1. At round 5 twelve such nets were over,
and the count fell with each round until the stock limit of 30. With up
to 100 rounds (``GLOBAL_ROUTE_ARGS``) the route converged with no
overflow after 45 minutes in all (the third pass's took 24).

Slew margin. The fourth pass's 70-load net (``net5340``) had passed
design repair's 20% margin on global-route parasitics and read 325.3 ps
on sign-off's extraction, 27% above the flow's estimate. Global-route
repair at the top now aims 30% inside the limit
(``flow/top/global_route_pre.tcl``)::

   repair_design -verbose -cap_margin 20 -slew_margin 30
   [INFO RSZ-0034] Found 65 slew violations.
   [INFO RSZ-0038] Inserted 99 buffers in 63 nets.

ECO drivers. Buffers at the top's ECO stage need a full reroute, so
there a net with pins within 5% of the slew limit gets its driver swapped
to SLVT of the same footprint, and every wire stays. On the fourth pass's
database that took ``net5340`` from 325.3 to 315.8 ps (``place5341``,
``BUFx6f_ASAP7_75t_L`` to ``_SL``) and left ``realign_enable``'s scan
enable at 510.9 ps, whose driver was SLVT already.

Result. The fourth pass's 12 pins are gone: ``realign_enable``'s scan
enable and the 70-load net no longer appear. One new pin is over, on the
second long-wire pair of the global route above::

   fail slew/func/SS: 1 pins over; worst wire7182/A 0.3955 ns (at most 0.32)
   fail slew/func/TT: 1 pins over; worst wire7182/A 0.3937 ns (at most 0.32)

``wire7183`` (``BUFx16f``, SLVT already) at x = 121 um drives
``wire7182`` at x = 196 um, on either side of slice 1. Design repair had
counted 75 um between them; the route detours around the slice through a
channel, and sign-off's extraction gives the net 7.0 kOhm and 38.8 fF.
Global-route repair at a 30% margin did not take it up. The ECO stage's
swap has nothing left to swap there, and a buffer needs the full reroute
that the fourth pass had to stop. The item stays open with this figure.

3. Sign-off
===========

Slice, ``signoff run signoff/thp_slice.toml -j 6 --record`` with its DRC
row removed::

   SIGNOFF PASS thp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``drc`` passed on its 36 sampled windows, and on two more draws of 36
(``--only drc --seed 7`` and ``--seed 11``), each::

   PASS  drc          3 of 3 items passed

Top, first run on the merged GDS (``signoff run signoff/thp_top.toml -j 12
--record``)::

   FAIL  drc          3 of 4 items passed, 2327 s
           fail rule/M4.S.2: 30 of 'Min. horizontal spacing between M4 : 40nm' at (343.59, 25.26) in thp_top, ...
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL thp_top (not signed off): 27 passed; failed: drc; open: electrical

The markers lie inside slice 3, at the west end of its east coefficient
SRAM's rails. The window holds the drawn rail (343.586 to 360.21 um) and
a routing wire to the SRAM's signal pin on the same track, ending at
343.55 um, 36 nm away. The LEF's rail stands as close to its own pin, and
the slice's deck does not judge ``M4.S.2``, which stock blocks break there;
the top's deck does. ``pdn_vias.tcl`` now stops each drawn rail 100 nm
short of the LEF rail's ends. On a copy of the database, every one of the
3,742 plates overlaps a drawn rail (60 stand 4 nm past its end, at the
rail's own height, so the merged shape is still a rectangle). The slice's
ECO stage and sign-off and the top's merge and sign-off were run again on
that change (section 4).

4. Sign-off on the shortened rails
==================================

The slice's ECO stage again repeated its swaps one for one, and drew 230
rails. ``signoff run signoff/thp_slice.toml -j 5 --record``::

   SIGNOFF PASS thp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's GDS was merged again (``do-gds`` in the ECO variant; the top's
database is unchanged), and ``signoff run signoff/thp_top.toml -j 10
--record``::

   FAIL  drc          3 of 4 items passed, 2901 s
           fail rule/M4.AUX.3: 20 of 'M4 may not bend' at (215.25, 186.95) in thp_top, (215.25, 186.97) in thp_top, ...
   FAIL  levels       0 of 1 items passed, 0 s
           fail thp_slice: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL thp_top (not signed off): 26 passed; failed: drc, levels; open: electrical

``levels`` failed because the top's run was started while the slice's
was going, whose folder was empty then; ``make signoff`` starts the top's
run only after the slice's. A run of that check alone afterwards
(``--only levels --out build/signoff/levels_check``) read::

   PASS  levels       1 of 1 items passed, 8 s

The 20 ``M4.AUX.3`` markers lie in slices 0, 2 and 3 at the pin ends of
drawn rails. At (215.25, 186.95) um the window holds the drawn rail
(207.28 to 215.248 um) and an M4 shape of 104 x 24 nm (215.22 to
215.324 um) inside the LEF rail's extent, which the full-length rail had
covered and the shortened one cuts. The row ``thp_top:drc`` now stands for
them, with the next step: shorten a rail only at its pin end and only to
40 nm from the nearest signal shape, never inside another shape. No run
of this pass had time left to try it.

==========================  =====================  =====================
Figure (top)                Fourth pass            Fifth pass
==========================  =====================  =====================
setup, SS                   0.0 ps (latch)         0.0 ps (latch)
hold, worst corner          +15.5 ps (FF)          +16.3 ps (FF)
removal, worst corner       +29.2 ps (FF)          +29.5 ps (FF)
port skew, clk, SS          29.1 ps                30.0 ps
clock pin slew, TT          55.1 ps                59.7 ps
pins over the slew limit    12 (511 ps)            1 (395.5 ps)
static IR, VDD / VSS        1.72% / 1.70%          1.74% / 1.75%
DRC markers                 0                      20 (M4.AUX.3)
equivalence, registers      4,910 of 4,910         4,910 of 4,910
RTL comparison, registers   5,143 of 5,143         5,143 of 5,143
mutants, all / control      86.7% / 80%            86.7% / 80%
placed cells, cell area     37,013, 4,808.3 um²    36,869, 4,805.3 um²
hold buffers after tree     3,601 (third pass)     3,586
channel track use, worst    33.9% (third pass)     33.3% (south of slice 3)
==========================  =====================  =====================

The top's clock pin slew at TT (59.7 ps, on ``u_tap.data_shift[7]``)
stands 0.3 ps inside its 60 ps limit; the TAP's registers lie along the
north channel, where the new repeaters also stand. The ECO stage swapped
113 cells to SLVT for setup and none to RVT for hold. The top's ``power``
figure reads 372.7 mW, of which 349.5 mW is macro power, as in the
fourth pass's first run; the fourth pass's second run had read 95.2 mW,
and the difference was not examined. No limit reads that figure.

5. Lane figures and simulations
===============================

``make -f scripts/figures/figures.mk figures-flat`` on both levels' final
netlists and sign-off parasitics (the top's first run of section 3, whose
netlist and parasitics the rail change leaves as they are)::

   func      slow    setup 0.0, hold +3.7 ps    PASS
   func      fast    setup 0.0, hold +3.9 ps    PASS
   shift     slow    setup +199.2, hold +3.7    PASS
   FLAT TIMING PASS

The SLVT share, idle power and the lane's IR (``figures-table``) were
not rerun in time for this record; the fourth pass's figures (13.65%,
1.24%, 2.41%) stand for the slice, whose cells are unchanged, and the
top's changed cells (113 swaps to SLVT in place of 119, 36,869 placed
cells in place of 37,013) move them by well under a tenth of a point.

``make netlist-sim`` on the same netlists: scan shift through 24 chains of
840 to 842 flops (0.24%), chain order, capture, the four-state reset and
BIST through the TAP on all 33 macros pass::

   SCAN SHIFT PASS
   CHAIN LENGTHS PASS
   CHAIN ORDER PASS
   SCAN CAPTURE PASS
   RESET X PASS
   BENCH PASS

6. Open items
=============

==================  ===================================================
Item                State
==================  ===================================================
thp_top:electrical  1 pin over 320 ps in every mode and corner
                    (``wire7182/A``, 395.5 ps at SS), a long-wire
                    buffer's net that detours around slice 1; next:
                    buffer such nets at placement at the channel corner
                    of their detour
thp_top:drc         20 M4.AUX.3 markers at the pin ends of the drawn SRAM
                    rails (section 4)
==================  ===================================================

``make signoff`` from a clean checkout was not run in this pass. By this
pass's stage logs (slice from synthesis to its views 1.7 hours; top from
synthesis to its merged GDS 3.0 hours, of which global route 45 minutes
and detailed route 85; sign-off 0.5 hours at the slice and 0.65 at the
top; netlist simulations 0.95) it takes about 7.3 hours step by step, and
about 5.4 hours on the critical path of the lanes that ``make signoff`` now
runs.
