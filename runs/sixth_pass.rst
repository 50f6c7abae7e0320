=====================================================
Sixth Pass: Rail Ends in the Slice, a Buffer by Route
=====================================================

The sixth pass took up the fifth pass's two open items,
``thp_top:drc`` and ``thp_top:electrical``, with the scripts of commit
138cc74 and the next. Synthesis, placement, the clock trees and the base
routing of both levels were not rerun: the slice's ECO stage was rerun on
its third-pass routing, and the top's slew buffer was placed and routed on
the fifth pass's ECO database.

1. Slice: where a drawn rail ends
=================================

In the fifth pass each SRAM supply rail that ``pdn_vias.tcl`` draws in the
slice's layout stopped 100 nm short of both ends of the LEF rail. At the
top's marker (215.25, 186.95) um the slice's GDS holds, on M4, in slice 2's
coordinates::

   (0.736, 174.912; 8.704, 175.008)   the drawn VSS rail, 100 nm short
   (8.676, 174.948; 8.780, 174.972)   the M4 plate of a 1 x 2 V4 via of the grid

The grid put a one-row via (``VIA_VIA45_1_2_58_58``) at the rail's pin end,
where the M5 strap only partly covers the rail; its 24 nm plate ends 24 nm
inside the LEF rail's end, and the shortened rail cut it, so that the two
shapes formed a bend.

``pdn_vias.tcl`` now starts each end of a drawn rail 100 nm inside the LEF
rail and moves it out over any M4 shape of the rail's own net that the end
would cut (via plates included), to that shape's outer edge. A drawn rail
thus adds no M4 beyond what the grid's plates already draw at its ends,
and no plate steps out of it. On the slice's ECO stage::

   [INFO FLW-0978] pdn_vias: 98 rail ends moved out over a plate that they would cut
   [INFO FLW-0971] pdn_vias: 230 M4 supply rails drawn over 6 SRAMs

The moved end at the marker reads (0.732, 174.912; 8.780, 175.008), ending
with the plate. No rail end moved past its LEF rail (the script warns if
one does; it did not). The ECO stage's threshold swaps repeated the fifth
pass's (2,480 to SLVT, 1 and 2 to RVT for hold). ``signoff run
signoff/thp_slice.toml -j 6 --record`` (26 minutes)::

   PASS  drc          3 of 3 items passed, 1354 s
   SIGNOFF PASS thp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's ``drc`` alone on the fifth pass's top merged with this slice GDS
(``--only drc --out build/signoff/top_drc_s6``, 61 minutes) read no marker
outside the stock classes; its only failure was the pending row itself::

   FAIL  drc          3 of 4 items passed, 3657 s
           fail pending/*: nothing fails under the pending row thp_top:drc: remove the row

so the row was removed.

2. Top: a slew buffer placed along the route
============================================

The fifth pass's last slew miss was ``wire7182/A`` (395.5 ps at SS), the
load of a 2-pin net from ``wire7183`` (a ``BUFx16f`` already in SLVT at
(121.1, 111.5) um) to ``wire7182`` at (196.1, 102.3) um. The two lie 75 um
apart on either side of slice 1, and the router took the net up the
channel west of the slice on M3 to the north channel, along it on M4 and
down the channel east of it on M3: 250 um of wire. ``eco_buffer.tcl``
would have put its buffer halfway on the straight line, inside slice 1.

``eco_buffer.tcl`` now walks a net's routed wire (each wire point a node,
each segment an edge) from the driver to the furthest load and puts the
buffer halfway along that path, falling back to the straight line for a
net with no wire. The top's ECO stage runs it (``THP_ECO_BUFFER = 1`` in
the top's configuration)::

   [INFO FLW-0963] eco_buffer: 1 nets with pins over 304.0 ps
   [INFO FLW-0979] eco_buffer: net7182 routed 250.0 um to its furthest load
   [INFO FLW-0965] eco_buffer: net7182 (1 loads; {wire7182/A 395.5}): eco_slew_0 at (163.49, 194.94) drives 1

Legalized, the ``BUFx6f`` (``eco_slew_017438``) stands at (163.51,
195.48) um in the north channel above slice 1. The detailed router then
took the guides of every net and started from their wires: iteration 0
read 347 violations (18 minutes), iterations 1 to 3 left 298, 298 and 3,
and the sixth iteration 0; 54.8 minutes on eight threads, 16.9 GB at its
peak.

The step was run by itself (``make`` target ``run`` of the flow,
``RUN_SCRIPT=eco_buffer.tcl``, eight threads) on a copy of the fifth
pass's ECO database ahead of this step (``6_0_routed.odb`` of the ECO
variant, whose earlier steps this pass does not change), and its result
was copied into the ECO variant, where the stock steps made the final
files (``do-6_final.sdc do-6_report do-gds``). The script was edited
while that run went on (a comment in its header), and OpenROAD reads a
script as it runs it: the commands after the detailed route ran from a
shifted text, and the run stopped on a fragment after writing its
database. The fillers had been placed and the database written; the
remaining ``global_connect`` and ``check_placement`` were run on it again
in a session of their own, which passed. ``make`` runs the whole stage
from the committed script.

3. Sign-off
===========

``signoff run signoff/thp_slice.toml -j 6 --record`` on the slice's ECO
database (26 minutes), then the top's GDS merged again with that slice
(``do-6_final.sdc do-6_report do-gds`` in the ECO variant) and ``signoff
run signoff/thp_top.toml -j 10 --record`` (44 minutes), started after the
slice's had finished. Their lines are in ``signoff_sixth.rst``::

   SIGNOFF PASS thp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS thp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``signoff run --release`` was then run at each level on the same
databases, each into a folder of its own (``--out
build/signoff/slice_release`` and ``build/signoff/top_release``); the
release bars add the comparison with ``runs/signoff.csv`` (``record``)::

   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS thp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS thp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

These are release runs on databases built stage by stage, not on the
results of one ``make signoff`` from a clean checkout.

A first top run with both rows still in ``signoff/pending`` had passed
``electrical`` but for the row itself (``nothing fails under the pending
row thp_top:electrical: remove the row``); it was stopped, both rows were
removed, and the run above was started on the same files (its netlist
compared equal with the first run's).

==========================  =====================  =====================
Figure (top)                Fifth pass             Sixth pass
==========================  =====================  =====================
setup, SS                   0.0 ps (latch)         0.0 ps (latch)
hold, worst corner          +16.3 ps (FF)          +16.3 ps (FF)
port skew, clk, SS          30.0 ps                30.2 ps
clock pin slew, TT          59.7 ps                59.949 ps
pins over the slew limit    1 (395.5 ps)           0
static IR, VDD / VSS        1.74% / 1.75%          1.74% / 1.75%
DRC markers                 20 (M4.AUX.3)          0
equivalence, registers      4,910 of 4,910         4,910 of 4,910
RTL comparison, registers   5,143 of 5,143         5,143 of 5,143
mutants, all / control      86.7% / 80%            86.7% / 80%
placed cells, cell area     36,869, 4,805.3 um²    36,870, 4,805.4 um²
==========================  =====================  =====================

The top's ``power`` figure reads 372.7 mW, as in the fifth pass. The
run's note says that each ``thp_slice`` counts with the 69.38 mW of the
slice's own run, so 277.5 mW of it are the four slices; the 95.1 mW that
``runs/signoff.csv`` held before came from a fourth-pass run, and whether
that run counted the slices was not examined. No limit reads the figure.

The slice's figures are the fifth pass's (setup +3.3 ps, hold +0.3 ps at
FF, port skew 19.7 ps, clock slew 25.7 ps, IR 0.228%): its cells and
signal wires are unchanged.

The top's clock pin slew at TT, 59.949 ps on ``u_tap.data_shift[7]``, is
met with 0.05 ps to spare (59.7 ps in the fifth pass); the reroute moved
the TAP's clock wires a little. It is listed here as a weakness: any
change near the TAP's tree in the north channel can push it over, and the
fix is a stronger or split leaf of ``tck``'s tree at the clock tree stage.

4. Lane figures and simulations
===============================

``make netlist-sim`` on the sixth pass's final netlists (64 minutes):
scan shift through 24 chains of 840 to 842 flops (0.24%), chain order,
capture, the four-state reset and BIST through the TAP on all 33 macros
pass::

   SCAN SHIFT PASS
   CHAIN LENGTHS PASS
   CHAIN ORDER PASS
   SCAN CAPTURE PASS
   RESET X PASS
   BENCH PASS

``make figures`` on both levels' final netlists and sign-off parasitics::

   func      slow    setup 0.0, hold +3.7 ps    PASS
   func      fast    setup 0.0, hold +3.9 ps    PASS
   shift     slow    setup +199.2, hold +3.7    PASS
   shift     fast    setup +502.9, hold +3.9    PASS
   FLAT TIMING PASS

and its table of the lane's figures (40 minutes in all, with the power
simulation)::

   SLVT share           13.67% (31,705 of 231,938)                at most 35%    PASS
   idle cell power      1.24% (1.810 of 145.700 mW)               at most 15%    PASS
   static IR lane VDD   2.455% at 1.25 x full load                3.0%           PASS
   static IR lane VSS   2.475% at 1.25 x full load                3.0%           PASS

The IR figures are estimates: the SRAMs' power comes from the
specification.

``make views -o top-eco -o netlist-sim-chain-order`` gathered the hand-off
views in ``build/views`` from these sign-off runs (the top-eco and chain
order targets held, since both had just been made). The slice's LEF and
Liberty views were not written again in this pass: its ECO stage changed
only supply wiring inside the SRAMs' outlines, which the abstract's
whole-area obstructions already cover, and no cell or signal wire.

The Icarus runs of the bench were not rerun: the RTL and the bench are
unchanged since the fifth pass, where all twelve passed.

5. Continuous integration
=========================

``make ci`` now runs its steps in two lanes: the flow lane (lock, cases,
the slice to global placement with its own checks, both early sign-offs)
and beside it the simulation lane (both benches, then the mutants with
coverage, on six threads). A clean clone of commit c6b62c8 ran ``bash
.ci/run`` with an empty HOME while sign-off's figures and a release run
of the slice went on beside it::

   pass  ci-lock  2 s
   pass  ci-cases  12 s
   pass  ci-bench-top  54 s
   pass  ci-bench-slice  51 s
   pass  ci-mutants  533 s
   pass  ci-flow-slice  940 s
   pass  ci-early-slice  119 s
   pass  ci-early-top  286 s
   8 passed, 0 failed, 0 without a result
   real    22m40.069s

The flow lane (1,359 s) sets the time; the simulation lane took 638 s.
The last stop's sequential CI on a clean checkout took 1,769 s. The flow
lane's global placement ran beside this pass's other runs here, so the
time on an idle machine should be shorter; it was not measured.

6. Open items
=============

Nothing stands in ``signoff/pending``. Still to run: one ``make signoff``
from a clean checkout, ``signoff run --release`` at both levels after it,
and ``make views`` on its results. The top's ECO stage as a whole
(``make`` from the base variant's filled database) has not been run with
the buffer step on; its buffer step was run alone, as section 2 says.

By the stage logs, that clean run now takes longer than before: the
slice to its views 1.7 hours, the top to its merged GDS 3.0 hours, the
top's ECO stage about 1.25 hours (its buffer step's detailed route
55 minutes, since the router sweeps the whole die three times however
small the change), and the top's sign-off 0.75 hours, about 6.7 hours on
the critical path of ``make signoff``'s lanes. Ways to shorten it, none
tried: route only the changed nets in a session where every other net's
wiring is held as special wiring (``signoff help closing``, ECOs,
describes it for a smaller block), or buffer nets that detour
round a slice before the base detailed route, so that the ECO stage finds
none.

7. A clean run begun
====================

A clean clone of commit af12c7b (scripts as in this record) began ``make
signoff`` with an empty HOME at 12:17 and was stopped after 1 hour 45
minutes, before this pass's submission, with the slice's sign-off and the
top's placement under way. Its databases were compared with the ones
that this record signs off, by the SHA-1 that the flow prints for each
stage's database:

- slice ``1_synth`` to ``4_1_cts``, ``5_2_route``, ``5_3_fillcell``,
  ``6_1_fill``, and the ECO stage's ``6_final.odb`` and ``6_final.v``: the
  same;
- slice ``5_1_grt``: a different database, but a log that is the same
  line for line but for run times, and the next stage's database is the
  same again;
- slice ``6_final.gds``: other bytes, the same geometry (KLayout's layout
  comparison); the LEF view the same, the Liberty views within 0.003 ps;
- top ``1_synth`` to ``2_4_floorplan_pdn``: the same.

Its slice sign-off had passed ``lvs``, ``parasitics``, ``electrical``,
``slack`` and ``corners`` when it was stopped. The run's folder is kept
outside the repository and is not part of any figure here.

