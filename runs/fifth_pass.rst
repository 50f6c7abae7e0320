=====================================================
Fifth Pass: SRAM Rails in the Slice, Top from the Tree
=====================================================

The fifth pass took up the fourth pass's two open items with the scripts
of commit 8816b31. The slice's ECO stage was rerun on its third-pass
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
