=====================================================
Tenth Pass: The Clean Run's ECO Stage
=====================================================

This record follows the ninth pass (``ninth_pass.rst``), whose
``make signoff`` from a clean clone of ed0b17f was stopped during the top's
global route. The same clone resumed it; its top failed sign-off on two
pins, the ECO buffer step was changed for them (commit 38deffd), and the
run went on from the top's ECO stage.

1. The top's stages at ed0b17f
==============================

``make signoff SIGNOFF_J=6`` resumed at 12:50 UTC from the top's global
route. From the stage logs (eight threads)::

   global route and repair       21.3 min
   detailed route                62.6 min   (0 violations, 0 antenna violations)
   final report                   5.8 min

Global-route repair began at -96.3 ps on 443 endpoints and ended with no
violating endpoint; it then inserted 171 hold buffers. The gate read::

   grt_gate: PASS func setup WNS at global route 0.0 ps (TNS 0.0 ps, limit -50 ps)

with no overflow. The slice's sign-off in the same run read SIGNOFF PASS
again (29 checks), and the Icarus runs passed 12 of 12.

The ECO stage swapped 702 cells to SLVT (400 endpoints under the 40 ps
margin before, 19 after) and none to RVT for hold. Its buffer step found
three nets with pins over 304 ps: two leaves of the scan enable's tree in
realignment banks 2 and 5 (74 and 85 loads, up to 363.1 ps) and one leaf of
the TAP's ``test_mode`` tree (``net6711``, 4 loads, 341.1 ps at
``u_gate_realign.u_icg/SE``). It added three buffers and its route ended
with 0 markers (46 minutes).

2. The top's sign-off at ed0b17f
================================

``signoff run signoff/thp_top.toml -j 6`` failed two checks; every other
check that had ended passed (lock, placement, size, structure, design,
grid, equiv, crossings, parasitics, slack 72 of 72, corners, power, bench,
macros, routing, coverage, exceptions, constrained, sdc, lvs, ir, gatesim,
rtl)::

   FAIL  electrical   10 of 19 items passed, 561 s
         fail slew/func/SS: 1 pins over; worst u_gate_realign.u_icg/SE 0.5748 ns (at most 0.32)
         (the same pin in every mode: 0.5477 ns at TT, 0.5337 ns at FF)
   FAIL  clocks       21 of 24 items passed, 867 s
         fail slew/func/TT: 67.995 ps (at most 60), u_distributor.u_split.ing_data[45]$_SDFF_PP0_/CLK; 1 of 4908 pins over
         (the same pin in shift and capture)

The run was stopped after ``rtl``, with ``drc``, ``mutants``, ``levels``,
``goals`` and ``record`` still running, once the ECO stage had been
changed. The netlist simulations beside it had passed scan shift through
the 24 chains, the chain lengths and order, scan capture and the
four-state reset; the BIST run was stopped.

3. Causes
=========

``test_mode``'s leaf ``net6711`` runs from a BUFx16f (``wire6712``) in the
north channel at (188.6, 195.5) west to the ingress root gate at
(40.8, 195.5), east and down to the realignment unit's root gate at
(375.4, 104.5), and to the ``test_mode`` pins of slices 2 and 3. Only the
realignment gate's pin was over the margin. The buffer step's rule for a
net of at most four loads put one buffer halfway along the route to the
furthest load and let it drive all four. Its route graph found no path to
the realignment gate (the changed step, section 4, finds none either),
and the furthest load that it reached lay 159.3 um along the route to
the west, so the buffer went to (115.0, 201.2) and drove all four loads
from there: the realignment gate's pin went from 341.1 ps to 574.8 ps.

The ingress flop ``ing_data[45]`` hangs on a branch net of the ingress
tree (``clknet_4_15__leaf_clk_ingress``), beside seven leaf buffers, 50 um
from its BUFx12 driver, where its neighbours hang on the leaves. It read
68.0 ps at TT on the base variant's database already (73.1 ps at SS), so
the tree stage left it there; no other register clock pin of the top is
over 50 ps at TT or 55 ps at SS (analysis sessions on the base variant's
database and sign-off's parasitics of it).

4. Change
=========

``flow/common/eco_buffer.tcl`` (commit 38deffd):

- A net of at most four loads of which only some are near or over the
  limit gets one buffer for each of those loads, halfway along the route
  to it (halfway in a straight line where the route graph does not reach
  the load), driving that load alone. A net whose loads are all near or
  over keeps the old rule.
- A register's clock pin over ``THP_ECO_CLOCK_SLEW`` (55 ps at SS; the
  limit is 60 ps at TT, and the same parasitics are slower at SS) moves
  to the output net of the nearest clock buffer on its net, one level
  down the same tree, and both nets are routed again.
- New cells pass the level's legalization hook before
  ``detailed_placement``: at the top, ``channel_cells.tcl`` moves a new
  cell that lands over a slice or in a gap into the nearer channel.

On the run's base database the changed step placed the ``test_mode``
buffer at (282.0, 149.99), over slice 3; the hook moved it into the north
channel at (282.04, 195.75), where it drives the realignment gate alone,
and the flop moved to ``clkbuf_leaf_119_clk_ingress``, 30.0 um away. On
the slice's ECO database the step reads 0 nets and 0 clock pins over the
limits and ends without a change, as the old one did, so the slice's
stage was not run again (its make target follows the script's date).

5. The top from its ECO stage
=============================

The clone moved to 38deffd; the top's ECO folders of the first attempt
were moved aside, and since the slice's ECO make target follows the date
of ``eco_buffer.tcl``, whose change leaves the slice's stage as it was
(section 4), the script's date in the clone was set back to its checkout
time. ``make signoff SIGNOFF_J=6`` then started again at 15:58 UTC: the
slice's views were up to date, and the top went on from its ECO stage.

The ECO stage swapped the same 702 cells to SLVT and none to RVT. Its
buffer step found the same three nets and one clock pin (section 4), added
three buffers (``eco_slew_1`` at (282.04, 195.75) in the north channel),
moved the flop's clock pin, routed 8 nets again (2 of them clock nets) and
ended with 0 markers; the step took 50 minutes (16:09 to 16:59 UTC).

The slice's sign-off in this run (``signoff run signoff/thp_slice.toml
-j 6``)::

   SIGNOFF PASS thp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's sign-off (``signoff run signoff/thp_top.toml -j 6``, 17:04 to
18:03 UTC)::

   PASS  electrical   19 of 19 items passed, 483 s
         (worst slew u_realign.g_bank[3].write_data[45]$_DFF_P_/SE 0.3026 ns at SS, 0.3157 ns at FF; at most 0.32)
   PASS  slack        72 of 72 items passed, 490 s
         setup/func/SS 0 ns, u_realign.g_bank[3].g_tail[2].value[46]$_DFF_P_/QN to g_chain[10].u_lockup.u_latch/D
         hold/func/FF 0.007719 ns, jtag_tdi to u_tap.data_shift[33]$_DFFE_PP_/D
         hold/func/SS 0.037237 ns, u_ingress.word_data[12]$_DFF_P_/QN to u_config.remaining_rest[12]$_SDFFE_PP0P_/D
   PASS  clocks       24 of 24 items passed, 867 s
         slew/func/TT 45.096 ps (at most 60), config_rst$_DFF_P_/CLK; 0 of 4908 pins over
         port_skew/func/SS/clk 0.03284 ns (at most 0.04444), 0 of 355 port registers over
   PASS  ir           2 of 2 items passed, 1028 s
         drop/VDD 1.5907 % (at most 2), 11.1 mV at sramclk_13; drop/VSS 1.59 %, 11.1 mV at sramclk_11
   PASS  drc          3 of 3 items passed, 3469 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS thp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's setup figure of 0 ns is a lockup latch borrowing, as in the
eighth pass; no endpoint misses. Cell area 4,729.5 um² on 35,989 placed
cells, wire length 359,046.7 um (the record's 364,556 um, within 2%),
power 372.1 mW. The netlist simulations beside it passed: scan shift
through the 24 chains (840 to 842 flops), the chain lengths and order,
scan capture, the four-state reset and BIST through the TAP.

``make figures`` of the same run (flat timing in ``sta`` with both
levels' netlists and sign-off's parasitics, ``build/figures``)::

   Mode      Corner  Setup WNS   Setup TNS   Hold WNS    Hold TNS  Verdict
   func      slow          0.0         0.0        5.1         0.0  PASS
   func      fast         21.9         0.0        5.0         0.0  PASS
   shift     slow        389.5         0.0        5.1         0.0  PASS
   shift     fast        614.5         0.0        5.0         0.0  PASS
   capture   slow        389.5         0.0        5.1         0.0  PASS
   capture   fast        614.5         0.0        5.0         0.0  PASS

and from the layouts: SLVT 13.86% of the lane's placed logic cells
(32,022 of 231,057; 3,178 of the top's 35,989 and 7,211 of each slice's
48,767), slice utilization 47.08% (58.07% with macros), top die 412.506 x
206.253 um (2.0000:1).
Idle standard-cell power of a parked lane is 1.28% of full load (1.862
of 145.157 mW), and the lane's static IR at 1.25 times full-load power
is 2.274% (VDD) and 2.270% (VSS), both estimates resting on the SRAM power
of the specification. ``make signoff`` ended at 18:33 UTC with no failed
step.

6. Views and release runs
=========================

``make views`` in the clone (18:07 UTC) gathered the hand-off views from
this run: the top's and the slice's GDS, the slice's LEF and its Liberty
at the three corners, each level's netlist, SPEF at SS, TT and FF (one set
of extraction rules, so the three files of a level are the same), SDC for
each mode and the chain order.

The top's ``--release`` run (``signoff run signoff/thp_top.toml --release
-j 6 --out build/signoff/top_release``) started at 17:22 UTC beside the
sign-off above. Every check that had ended by 17:41 UTC passed (lock,
size, placement, structure, design, grid, equiv, parasitics, bench,
electrical, slack, corners, crossings, macros, power, routing, exceptions,
constrained, clocks, sdc, lvs, gatesim, coverage, ir), but with both DRC
runs sharing the machine neither would have ended before the session's
close, so the release run was stopped and the sign-off run above left to
end. The slice's ``--release`` run passed in the ninth pass on the same
slice (``ninth_pass.rst``, section 5). Release 1.0 is therefore not
marked.

7. Open items
=============

- The top's ``--release`` run, then release 1.0 in the README.
- The changed buffer step's route graph finds no routed path from the
  ``test_mode`` leaf's driver to the realignment gate, and falls back to a
  straight line there; the graph's reading of the router's wires was not
  traced further.
- The ingress flop on a branch net came from the tree stage; the tree
  stage was not changed, and the ECO step moves such a pin after routing.
