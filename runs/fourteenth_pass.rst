==============================================================
 Fourteenth Pass: Scan Enable Hold and the ECO Stage's Route
==============================================================

This record follows the thirteenth pass (``thirteenth_pass.rst``), whose
top failed sign-off on capture-mode hold from ``scan_en``, on the slew of
14 leaf pins of the ``scan_en`` tree in region 7, and on the record's hold
figure, and whose full sign-off run used a centred bump array. This pass
finds the causes on the thirteenth pass's databases, changes the ECO stage
(``flow/common/eco_buffer.tcl``), and implements the top again.

1. Causes
=========

A scratch OpenROAD session read the top's databases with the parasitics
that sign-off had extracted, in capture mode, with every clock gate's SE
held at 0 and ENA free as the flat timing does (a gate whose SE is held
at 1 passes no rising edge in OpenSTA, which leaves its registers
untimed). Its figures equal the flat timing's (-66.0 ps at SS and -48.1 ps
at FF on the ECO database).

- Hold from ``scan_en``. The base variant's routed database, before the
  ECO stage, already missed by -66.4 ps at SS, at the same three
  scan-enable pins of ``u_distributor.u_split`` (``ing_data[50]``,
  ``[20]``, ``[44]``), with four more between -10.4 and -0.7 ps. The port
  drives one ``BUFx24`` beside its pin, which drives these pins directly,
  and their clock comes about 64 ps after the reference arrival that the
  port's input delay counts from. The flow times only the functional
  mode, where ``scan_en`` is held, so no repair saw the path; the tree
  stage's estimate (+10.7 ps) had used placement parasitics.
- Slew. On the base variant's database the same session found only the
  two nets over the ECO stage's 304 ps bar that the stage buffers; the 14
  region-7 pins over 320 ps came from the stage's second route of every
  net.
- That second route. The stage's detailed route of its 6 changed nets
  found 471 markers in its first round and 352 after its second, 351 of
  them metal spacing on M1 and M2 where clock nets meet the rails. The
  tree stage gives the clock roots a double-spacing rule, the global
  router took it off five region-7 roots to relieve congestion
  (GRT-0273), and the database keeps every net's rule, so the router
  checked the base route's wires against rules they were not routed to.
  Ripping up nets round those markers in region 7, it met
  ``u_realign.g_bank[5].column_pick[3]$_DFF_P_/SE`` without an access
  point (DRT-1231), and the stage then routed all 37,260 nets again.

2. Changes
==========

``flow/common/eco_buffer.tcl``, the ECO stage's buffer step:

- A chain of ``THP_ECO_SCAN_EN_DELAY`` cells of ``THP_ECO_SCAN_EN_CELL``
  between the ``scan_en`` port and its former load, placed beside that
  load and legalized with the step's other new cells. The top sets seven
  ``BUFx2_ASAP7_75t_R`` (``flow/top/config.mk``); the slice sets none. In
  the scratch session six such cells on the ECO database, unrouted, gave
  +69.7 ps at SS and +18.1 ps at FF on those paths, with setup from
  ``scan_en`` at 463 ps at SS; the seventh adds about 11 ps at FF.
  ``scan_en`` is held in the functional and shift modes, so they do not
  see the chain.
- The nets whose wires stay lose their non-default rules before the
  route, so the router no longer reworks the base route's clock wires.
- A route that stops on a pin without an access point takes the wires of
  every net of that pin's cell off and runs again, up to three times;
  only then does the step route every net again. Markers left by a route
  that ends are counted by type in the log and start no new route:
  sign-off's ``routing`` and ``drc`` checks judge the result.

3. Trial on the thirteenth pass's databases
===========================================

The buffer step ran on a copy of the thirteenth pass's ECO database, as
its earlier steps had left it, in a scratch variant (six threads). It
added the seven delay cells and the two slew buffers, moved the four TAP
clock pins, took the rule off 64 nets, and routed 14 nets again::

   [INFO FLW-0919] eco_buffer: 64 untouched nets lose their non-default rule for this route
   [INFO DRT-0199]   Number of violations = 120.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0949] eco_buffer: route ended with 0 markers

The first round's 120 markers were shorts, end-of-line and cut spacing on
M2 to M4, the same counts as in the thirteenth pass's first round beside
its rail markers; the step took about 21 minutes. ``signoff run
signoff/thp_top.toml --only slack,electrical -D variant=ecotest -D
stage=6_0_routed`` on that database passed every item but the two pending
rows, which it asked to remove (setup 0.0 ps, hold +16.0 ps).

4. Implementation
=================

The edit of ``eco_buffer.tcl`` made ``make`` run the slice's ECO stage
and views again, since both levels' ECO targets depend on it, and then the
top from synthesis. The slice's stage gave the same 2,480 swaps to SLVT
and no net over its slew bar, so its buffer step ended before any route,
and its sign-off figures are those of the thirteenth pass. The top's
databases had the same checksums as the thirteenth pass's up to the tree
stage and differed from global route on. Stage times at eight threads::

   stage                 top
   global placement      2.1 min
   tree                  3.1 min
   global route         19.5 min
   detailed route       37.5 min
   final report          2.6 min
   ECO stage            22 min

The global route ended with no overflow, with the same five GRT-0273
messages on region-7 roots, and its gate read 0.0 ps; the detailed route
ended with 0 violations. The ECO stage swapped 213 cells to SLVT for setup
and none to RVT for hold; its buffer step added the seven delay cells and
two slew buffers, moved the four TAP clock pins, took the rule off 64
nets, routed 14 nets again and ended with 0 markers after four rounds, as
in the trial.

5. Sign-off
===========

The slice (``signoff run signoff/thp_slice.toml --release -j 6``, 18:50 to
19:05 UTC)::

   PASS  mutants      2 of 2 items passed, 649 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS thp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +3.3 ps at SS, hold +0.3 ps at FF, port skew 19.7 ps, clock
slew 25.7 ps at TT, worst slew 270.8 ps, drop 0.228% VDD and 0.226% VSS,
coverage 99.2% of lines and branches, and mutants 27 of 30 and 18 of 20
(survivors 14, 17, 32, 98 and 101).

The top (``signoff run signoff/thp_top.toml --release -j 6``, 19:53 to
20:28 UTC, after the three pending rows of the thirteenth pass had been
removed; a first start with them still listed was stopped after its slack
and electrical checks had asked for their removal)::

   PASS  electrical   19 of 19 items passed, 234 s
   PASS  slack        72 of 72 items passed, 235 s
   PASS  ir           2 of 2 items passed, 596 s
   PASS  mutants      2 of 2 items passed, 1559 s
   PASS  drc          3 of 3 items passed, 1670 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS thp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures of that run:

- Setup 0.0 ps (a lockup latch that borrows) and hold +16.0 ps at FF, the
  worst over all three modes. From ``scan_en`` in capture: hold +123.1 ps
  at SS, +79.0 ps at TT and +52.2 ps at FF, at the same
  ``u_distributor.u_split.ing_data[50]`` that missed by 38.2 ps; setup
  +452.1 ps at SS.
- Worst slew 312.8 ps at FF and 300.2 ps at SS
  (``u_realign.g_bank[5].write_data[30]$_DFF_P_/SE``, limit 320 ps);
  port skew 34.8 ps; clock slew 42.4 ps at TT.
- Drop 1.562% VDD and 1.835% VSS at the committed bump array.
- Coverage 99.7% of lines and branches; gatesim 24 of 24; mutants 27 of
  30 and 16 of 20 (survivors 10, 21 and 30, and 103, 105, 108 and 109, as
  in the thirteenth pass).
- 36,400 placed cells, 25,341 synthesized, cell area 4,788.1 um², wire
  366,225 um, power 372.18 mW. The record's figures all stayed within
  their bounds, so it was not renewed.

6. Flat timing, figures, netlists and views
===========================================

``make figures-flat`` on the sign-off outputs of both levels::

   Mode      Corner  Setup WNS   Setup TNS   Hold WNS    Hold TNS  Verdict
   func      slow          0.0         0.0        5.1         0.0  PASS
   func      fast         44.7         0.0        5.0         0.0  PASS
   shift     slow        433.7         0.0        5.1         0.0  PASS
   shift     fast        629.2         0.0        4.1         0.0  PASS
   capture   slow        433.7         0.0        5.1         0.0  PASS
   capture   fast        629.2         0.0        4.1         0.0  PASS

``make figures-table``: SLVT 13.48% (31,195 of 231,468), idle
standard-cell power 1.25% of full load (1.810 of 145.243 mW), die 412.51
x 206.25 um; ``make figures-ir``: lane 2.238% (VDD) and 2.576% (VSS) at
1.25 times full load.

``make netlist-sim`` on the flow's final netlists passed: scan shift
through 24 chains of 840 to 842 flops (spread 0.24%), capture of 8
patterns (150,843 bits compared, 0 mismatches), the four-state reset
(``ifft_data`` unknown in 0 of 877 cycles) and BIST through the TAP.
``make views`` gathered the hand-off views from the two sign-off runs.
``make bench-extra`` passed ``full_load``, and ``make bench-icarus-runs``
passed 12 of 12.

7. Continuous integration
=========================

A fresh clone of 64c2bb4 ran ``bash .ci/run`` with an empty HOME::

   pass  ci-lock  1 s
   pass  ci-cases  13 s
   pass  ci-bench-top  21 s
   pass  ci-bench-slice  20 s
   pass  ci-flow-slice  322 s
   pass  ci-early-slice  39 s
   pass  ci-mutants  348 s
   pass  ci-bench-extra  19 s
   pass  ci-early-top  100 s
   9 passed, 0 failed, 0 without a result

in 475 s.

8. Not run or left open
=======================

- ``make signoff`` did not run as one target: the stages ran by hand in
  its order on one checkout, with the top's sign-off started once more
  after the pending rows were removed.
- The delay at the ``scan_en`` port is a fixed count chosen from the
  thirteenth pass's figures, not a repair that measures each database;
  the flow's own modes still do not time ``scan_en``, so only sign-off
  and the flat timing see its paths.
- The ECO stage's route now keeps markers that it cannot clear instead of
  routing every net again; sign-off's ``routing`` and ``drc`` checks are
  what judge them. Here it ended with none.
- The items left open by the thirteenth pass's record stand: the clear of
  ``MBIST_RUN`` cannot reach the status window through the TAP, the
  generator's timeline does not model the distributor's hold before a
  back-to-back coefficient write, and engine 7's credit count peaks three
  fields from a hold.
