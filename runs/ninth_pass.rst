=====================================================
Ninth Pass: Repair Cells out of the Slice Row
=====================================================

This record follows the eighth pass (``eighth_pass.rst``), in which the
committed flow's top stopped at the gate after global route behind repair
buffers that the legalizer had put in the 4 um gaps between slices. It
holds the change made for them (commit f502883), the top built with it one
stage at a time (``p11``) and taken through the ECO stage and sign-off,
and one ``make signoff`` from a clean checkout of f502883.

1. Cause
========

Design and timing repair put their buffers on a net's Steiner tree, which
runs straight over the slices, and the legalizer then moves such a buffer
to the nearest free site. With the gaps' rows open (soft blockages keep
only the global placer out), that site is in a gap, at the height where
repair put it. No layer below M7 crosses a slice east to west, so the
buffer's wires climb the gap to a channel and come back. Placement timing
never sees this. On ``p9`` (eighth pass) the global-route repair began at
-557.0 ps (``u_clock_ctrl.bist_active``) against -11.9 ps on placement
parasitics, and ended at -295.4 ps with 8 endpoints left.

A fresh global route of ``p9``'s final database in an analysis session
read -43.5 ps (worst endpoint ``realign_rst``'s scan input), against the
-237.2 ps that the stage wrote after its incremental routes. The stage's
figure is the one that the detailed router would have followed.

2. Change
=========

``flow/top/channel_cells.tcl`` moves every movable standard cell whose
centre lies over a slice, or in a gap, into the nearer of the north and
south channels at its own x, ahead of each legalization. A cell in a gap
stays when every other pin on its nets lies within the gap widened by
2 um, which keeps hold buffers of the handoff across it. The stock stages
legalize right after their repairs, with no hook between, so the script
wraps ``detailed_placement`` once per session; the top's placement, tree
and global-route stages source it. The gaps keep their rows and their soft
blockages.

The cells moved on ``p11``, by stage, from the stage logs (FLW-0960)::

   placement, legalization          205
   placement, after long-wire repair 77, then 5
   tree stage                        1, 0, 0, 0, 12, 63 (7 handoff cells kept)
   global route, after repair        1, then 0 (7 handoff cells kept)

3. Global route
===============

``p11`` took ``p9``'s database after resizing (``3_4_place_resized``; the
stages before it are unchanged and the clean run's ``3_3_place_gp.odb``
has the same sha1) through the changed stages on eight threads.

   ===============================  ==================  ============
   Figure at global route           p9 (eighth pass)    p11
   ===============================  ==================  ============
   repair start, WNS                -557.0 ps           -110.0 ps
   repair end, WNS                  -295.4 ps           0.0 ps
   repair end, violating endpoints  8                   0
   gate, func setup WNS             -237.2 ps           0.0 ps
   gate, func setup TNS             -1,685.6 ps         0.0 ps
   overflow                         0                   0
   nets over 2 x span + 60 um       3                   0
   stage time                       27.7 min            33.6 min
   ===============================  ==================  ============

Detailed routing of ``p11`` took 68.5 minutes (4,113 s) and ended with no
violation; the final report's own drop analysis read 0.87% VDD and 0.88%
VSS.

4. The scan enable's tree
=========================

The ECO stage on ``p11`` (its base copied into the stage-built tree's
``base``) swapped 648 cells to SLVT and none to RVT, and then stopped in
its buffer step::

   [ERROR FLW-0961] eco_buffer: pin scan_en of the slew report is not in the database

The pin is the top's ``scan_en`` port itself. Its net reached 4,839 pins,
the enable of every top scan flop and clock gate and the four slices,
without a buffer; the seventh pass's top had a ``BUFx12`` beside the port
and a tree of 188 buffers below it. Since commit 92b0534 (eighth pass) the
flow is timed in the functional mode, whose case value holds ``scan_en``
at 0: the placer's port buffering skips an input under case analysis, and
design repair sees no slew on a constant net, so no stage built the tree.
Sign-off holds ``scan_en`` constant in every mode, so neither its timing
nor the flow's gate would have shown it, but the enable must switch
between shift and capture within the 5 ns shift cycle.

``flow/top/resize_pre.tcl`` (commit de4b129) runs ahead of the resizing
step: it drops the case value, puts a ``BUFx12f`` 2 um inside the port and
lets design repair build the tree below it. Later stages read the SDC
again and leave the tree. On ``p9``'s global placement the step built a
tree of 76 buffers, 16 levels deep (``p12``, resizing step only), and the
step's repair inserted 351 buffers in all, against 276 without it.

5. ``make signoff`` from a clean checkout
=========================================

A clean clone of f502883 built the slice from synthesis to its views
(06:45 to 08:01 UTC, ``make slice-abstract``), and ``make signoff`` then
started there. It was stopped during the top's detailed routing once the
ECO stage of ``p11`` had shown the scan enable's net (section 4). The
stock flow's stage targets do not depend on the hook scripts, so after
the checkout moved to de4b129 its top build folder was removed, and
``make signoff`` started again at 09:25 UTC on the slice's databases of
the first part, whose inputs de4b129 does not change. The slice's views
are the same files as the stage-built tree's (sha1 of the LEF and the
three Liberty views), and the top's global placement has the sha1 of
``p9``'s.

The slice's sign-off in the run (``signoff run signoff/thp_slice.toml -j
6``, after both parts) read::

   SIGNOFF PASS thp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the release run beside it (``signoff run signoff/thp_slice.toml
--release -j 6 --out build/signoff/slice_release``, 09:51 to 10:12 UTC)
read the same, with ``lock`` passing against the locked limits and
``record`` passing 27 of 27 items.

The top's stages, from the run's logs::

   global placement                9.7 min
   legalization                    2.0 min   (206, 76 and 5 cells moved)
   tree stage                      9.0 min   (1, 0, 0, 0, 11 and 63 moved;
                                              7 handoff cells kept)
   global route and repair        25.6 min   (1 moved, 7 kept)

Global-route repair began at -107.0 ps (456 endpoints) and ended at
-0.4 ps on one endpoint (``u_clock_ctrl.bist_active``); it then inserted
165 hold buffers. The gate read::

   grt_gate: PASS func setup WNS at global route -0.6 ps (TNS -0.7 ps, limit -50 ps)

with no overflow and no net of at most four pins over twice its span
plus 60 um (``make top-detours`` on the run's database).

Detailed routing of the run's top took 72.4 minutes (4,343 s) and ended
with no violation and no antenna violation. The ECO stage then swapped
735 cells to SLVT for the 40 ps setup margin (427 endpoints under it
before, 18 after) and none to RVT for hold, and its buffer step found four
nets over 304 ps, first among them the TAP's ``test_mode``::

   [INFO FLW-0965] eco_buffer: test_mode (9 loads; {u_gate_realign.u_icg/SE 1016.3}
       {g_slice[3].u_slice/test_mode 967.5} {u_gate_config.u_icg/SE 952.7} ...

6. The scan-mode register's net
===============================

``test_mode`` has the same cause as ``scan_en``: the functional mode holds
the scan-mode register's output by a case value, so design repair left its
net, which runs from the west region to the four slices and the three
root gates, unbuffered. The ECO stage's one buffer halfway along it would
not be a designed tree, so the run was stopped during the buffer step's
route, and ``resize_pre.tcl`` now releases that case value as well (commit
ed0b17f). On ``p9``'s global placement the resizing step then inserted 354
buffers in 102 nets (351 in 101 before), and the placement estimate read
28 to 65 ps of slew at the nine loads.

The run's top build folder was moved aside, the checkout moved to ed0b17f,
and ``make signoff`` started again at 11:55 UTC. Its global placement has
``p9``'s sha1 again, and its resizing step released both case values and
inserted 354 buffers in 102 nets, as on ``p12``. It was stopped at 12:24
UTC during the top's global route, after the tree stage; the next part
resumes it in the same checkout, from global route.

7. Open items
=============

- The top's sign-off from a clean checkout (``signoff/pending``,
  ``make_signoff``): the run at ed0b17f, then ``make views`` and the top's
  release run.
- The stock flow's stage targets do not depend on the hook scripts, so a
  changed hook needs its level's build folder removed; the clean runs of
  this pass did so by hand.
- The ECO route's full reroute and its markers on clock nets (eighth
  pass) were not met again here; the run at de4b129 was stopped before its
  route ended.
