=================================================================
 Thirteenth Pass: Three RTL Mends, Scan Enable Timing, Bump Array
=================================================================

This record follows the twelfth pass (``twelfth_pass.rst``), which left
release 1.0 (2a05c4f) with the known defect of back-to-back unaligned
coefficient writes. This pass mends three RTL defects, times ``scan_en``
at the shift period, puts both supply rails on one 50 um bump array, and
implements and signs off both levels again from an empty build folder.

1. RTL mends and the tests that show them
=========================================

Each test below was run on the RTL of 2925987 (before the mends) and on
the merged RTL (Verilator, ``make bench`` and ``make bench-extra``).

=======================================  ==============================  ==============================
Test                                     2925987                         mended RTL
=======================================  ==============================  ==============================
``reconfig`` (back-to-back writes)       queue take assertion at         pass
                                         8,625 ns (engine 0, k = 1)
``full_load`` (60 grid phases)           6 holds of ``in_ready``, the    pass, 0 holds, every phase
                                         first of 5 cycles               1,200 cycles for 40 packets
``mbist_fault`` (status under reset)     capture at -15 ns reads done 1  pass
                                         with no fail bit
twelve sign-off runs                     9 of 12 (the three above fail)  12 of 12
=======================================  ==============================  ==============================

Coefficient rows from stale bytes (``rtl/thp_distributor.v``,
``rtl/thp_distributor_grid.v``). When both slots of an engine are
configuration slots whose rows start off a queue row boundary, the newer
slot's first take needs three rows in three cycles and the queue's one read
port gives two. The distributor now holds a coefficient write whose last
slot-taking predecessor is a coefficient write to the same engine, with the
stream behind it, until the slot after the earlier write's slot has been
decided, so the two never take adjacent slots (specification 4.1,
interface 2.5, which state the cost of one more output symbol at full
load). ``reconfig`` now holds, after its earlier content, the three writes
of masks 0x3FFF8000, 0x3FFFFFFF and 0x00000001 after k = 1, 2 and 3
symbols for engines 0, 3, 4 and 7, and the former ``config_burst``
stimulus; ``make bench-misses`` and that case are gone. A scratch sweep of
400 generated bursts outside the repository gave 33 take-assertion
failures and 8 wrong outputs before the mend and none after.

Full-load stream held for queue space (``rtl/thp_distributor_credit.v``).
Engine 7's free-field count fell below eight at six grid phases, so the
distributor held the stream for up to 3 cycles and ``in_ready`` fell for up
to 5. An item now holds only for the queues it pushes into, and the count
starts at 519 fields: the queue's packer keeps up to seven fields in
registers and writes a row only with its eighth, so 64 rows and seven
staged fields never overwrite a row still to be read. The schedule model
(``make model``) now runs the distributor, its counts and the queues cycle
by cycle and fails on any hold at full load; it gives engine 7's queue
peak as 486 fields and its count peak as 516 of 519, with no hold from any
of 60 start phases or in 6,000 symbols with a switch every 97. The new
run ``full_load`` starts 40 back-to-back full-load packets from each of the
60 grid phases and fails on any cycle in which a word marked as due is not
taken. It runs 122,736 cycles (2.7 s in Verilator); under Icarus it had not
ended after 87 minutes, so it stands outside the twelve sign-off runs, in
``make bench-extra``, a CI step and a step of ``make signoff``.

``MBIST_STATUS`` during a reset (``rtl/thp_tap.v``). The TAP now takes the
fail bits into a ``jtag_tck`` register while the synchronized done is 0
and holds them while it is 1, and reports done only when the synchronizer
has read 1 at two edges in a row, so the bits it reads never change while
done can read 1. ``mbist_fault`` reads the status with ``rst_n`` falling
-15, 5, 12 and 19 ns from the edge that enters Capture-DR, and after
``MBIST_RUN`` is loaded with 0. A scratch sweep of the reset's offset over
480 points (0.25 ns steps) read "done, no fail" at 153 offsets before and
at none after. The clear of the request cannot reach the window through
the TAP, since a capture comes at least 11.5 ``jtag_tck`` cycles after
Update-DR, so that part of the run passed before the mend too.

2. Scan enable timed at the shift period
========================================

Capture mode no longer holds ``scan_en`` at either level, so its path from
the port through the top's tree and each slice's tree is timed at 5 ns
with its budget (2.0 ns at the top's port, 2.5 ns at the slice's), for
setup and hold, in sign-off and in the flat timing. The flow's own modes are unchanged. At the top's tree stage
(``4_cts``, placement parasitics) the capture mode's worst ``scan_en``
paths had setup +2,009 ps (SS) and hold +10.7 ps (SS) and +13.4 ps (FF),
both ending at ``realign_rst`` on the always-on branch.

3. One bump array for both rails
================================

``scripts/bumps.tcl`` gave each rail its own 50 um grid, the VSS grid 25 um
from the VDD grid, which put 32 bumps on each rail. Both rails now share
one array at 50 um, 8 x 4 bumps centred on the die, VDD and VSS alternating
in a checkerboard, so each rail has 16 bumps and each bump carries twice
the current. The M8 and M9 straps widen from 1.6 um at a 6.25 um pitch to
1.9 um at 5.4 um (35% of each layer for each rail, against 26%), which is
as far as the layers' 2 um width limit allows at the same spacing.
``make top-bumps`` on the new floorplan wrote 192 feed points for each
rail.

4. Implementation from an empty build folder
============================================

The machine of this pass held no earlier build, so both levels ran from
synthesis on the inputs of b0a38ed (later commits change the benches, the
cases, the documents and the sign-off bump file only). Stage times at
eight threads::

   stage                 slice        top
   global placement      2.3 min      4.1 min
   tree                  4.3 min      4.7 min
   global route          6.0 min     28.7 min
   detailed route       26.5 min     50.9 min
   final report          1.8 min      2.6 min

The slice's inputs differ from release 1.0's only in the capture branch of
its SDC, which the flow does not read, and its results match the release
run's: the ECO stage swapped 2,480 cells to SLVT, and sign-off gives the
same cell area (5,973.8 um²), wire length (203,570 um), power (69.4 mW)
and slacks. The top's tree stage gave each branch of the reset
synchronizer's net a delay chain of its own (FLW-0983: 2 pins on 1 net).
Its global route ended with no overflow after the router had taken the
non-default rule off one region-7 clock root (GRT-0273), and its gate
read::

   grt_gate: PASS func setup WNS at global route 0.0 ps (TNS 0.0 ps, limit -50 ps)

The detailed route ended with 0 violations. The ECO stage swapped 213
cells to SLVT for setup and none to RVT for hold, and its buffer step put
two buffers on nets over its slew bar and moved four TAP clock pins. Its
detailed route of the changed nets then stopped on
``u_realign.g_bank[5].column_pick[3]$_DFF_P_/SE`` without an access point,
and the step routed 37,260 nets again from their guides::

   [WARNING FLW-0948] eco_buffer: the route stopped on u_realign.g_bank\[5\].column_pick\[3\]$_DFF_P_/SE
   without an access point; 37260 nets are routed again from their guides

That route stood at 352 markers from its fourth round to its 64th: 351
metal spacing and one cut spacing. 265 of them name a clock root of the
realignment (mostly region 7's tail clocks, which carry a non-default
rule), 222 name ``VDD`` or ``VSS``, and 167 name both. Sign-off's ``routing`` check, which holds the LEF's
spacing, passed on this database (0 markers, 0 opens, 0 shorts).

5. Sign-off
===========

The slice (``signoff run signoff/thp_slice.toml --release -j 6``, after
its record had been renewed for the 3,844 scan-enable pins that capture
mode now times and the case value it no longer sets)::

   PASS  slack        54 of 54 items passed
   PASS  mutants      2 of 2 items passed, 915 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS thp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +3.3 ps at SS, hold +0.3 ps at FF, port skew 19.7 ps, clock
slew 25.7 ps at TT, drop 0.228% VDD and 0.226% VSS, and mutants 27 of 30
and 18 of 20 (survivors 14, 17, 32, 98 and 101, as in the twelfth pass).

The top (``signoff run signoff/thp_top.toml --release -j 6``, 16:25 to
17:00 UTC, after ``--only constrained,exceptions,parasitics,routing
--record`` had renewed its timed endpoints, exceptions and wire length)::

   FAIL  electrical   10 of 19 items passed, 219 s
           fail slew/func/SS: 14 pins over; worst u_realign.g_bank[0].g_tail[0].u_gate.u_icg/SE 0.334 ns (at most 0.32)
   FAIL  slack        69 of 72 items passed, 221 s
           fail hold/capture/SS: -0.038228 ns (at least 0), scan_en to u_distributor.u_split.ing_data[50]$_SDFF_PP0_/SE; 3 of 15759 endpoints miss
   FAIL  ir           0 of 2 items passed, 521 s
           fail drop/VDD: 2.0206 % (at most 2), 14.1 mV at u_realign.g_bank[4].u_bank.u_macro (399.786, 31.632)
           fail drop/VSS: 2.1779 % (at most 2), 15.2 mV at sramclk_17 (394.038, 189.54)
   PASS  mutants      2 of 2 items passed, 1855 s
   PASS  drc          3 of 3 items passed, 1820 s
   FAIL  record       27 of 28 items passed, 0 s
           fail hold_slack_ns: -0.038228, recorded as 0.015239 (within 0.0178)
   SIGNOFF FAIL thp_top (not signed off): 26 passed; failed: ir, slack, electrical, record

Every other check passed, among them gatesim (24 of 24), coverage (99.7%
of lines and branches), equiv, crossings (the TAP's held fail bits with
their new reason), lvs, routing, clocks (port skew 34.9 ps, clock slew
44.0 ps at TT) and the func and shift slacks (setup 0.0 ps at a lockup
latch that borrows, hold +15.8 ps at FF). Mutants: 27 of 30 and 16 of 20,
survivors 10, 21 and 30, and 103, 105, 108 and 109.

The capture-mode hold is the new check of section 2 finding a real miss.
The input delay of ``scan_en`` is taken from the mean clock arrival at the
top's port registers, and one ``BUFx24`` stands between the port and the
scan-enable pins of ``u_distributor.u_split``, whose clock arrives 64 ps
after that reference. The flow times only the functional mode, where
``scan_en`` is held, so no repair sees the path; at the tree stage, on
placement parasitics, it still met by 10.7 ps. The slew misses are leaf
nets of the same tree in region 7, after the ECO stage's second route of
section 4 had replaced the base route on which the stage found only two
nets over its bar. Both stay open (``signoff/pending``): the next step is
hold repair of ``scan_en`` in the flow or a delay at its port by ECO, and
the buffer step on the ECO stage's own routed database.

The centred bump array missed the top's IR limit on both rails, and the
drop map showed 10 to 15 mV over most of the east region against 4 to
10 mV elsewhere. The array now stands east of centre, its last column 19 um
inside the east edge over the realignment banks (``scripts/bumps.tcl``),
and ``signoff run signoff/thp_top.toml --only power,ir`` on the same
database gave::

   PASS  ir           2 of 2 items passed, 305 s
   drop/VDD 1.5621 % (at most 2), 10.9 mV at u_realign.g_bank[4].u_bank.u_macro (399.786, 31.632)
   drop/VSS 1.835 % (at most 2), 12.8 mV at sramclk_17 (394.038, 189.54)

``make figures-ir`` on that run gives the lane 2.238% (VDD) and 2.576%
(VSS) at 1.25 times full load; with the centred array it was 2.811% and
3.005%. The full sign-off run above used the centred array.

The netlist simulations (``make netlist-sim`` on the flow's final
netlists) passed: scan shift through 24 chains of 840 to 842 flops,
capture of 8 patterns (150,843 bits compared, 0 mismatches), the
four-state reset (no control output unknown, ``ifft_data`` unknown in 0 of
877 cycles) and BIST through the TAP. ``make figures``: SLVT 13.48%
(31,195 of 231,461), idle standard-cell power 1.25% of full load (1.810
of 145.235 mW), die 412.51 x 206.25 um, and the flat timing below, whose
capture hold misses on the same ``scan_en`` paths::

   Mode      Corner  Setup WNS   Setup TNS   Hold WNS    Hold TNS  Verdict
   func      slow          0.0         0.0        5.1         0.0  PASS
   func      fast         45.3         0.0        5.0         0.0  PASS
   shift     slow        435.5         0.0        5.1         0.0  PASS
   shift     fast        629.1         0.0        3.5         0.0  PASS
   capture   slow        435.5         0.0      -66.0      -214.9  FAIL
   capture   fast        629.1         0.0      -48.1      -173.7  FAIL

The Icarus runs passed 12 of 12.

6. Continuous integration
=========================

CI gains the step ``ci-bench-extra`` (``make bench-extra``). Fresh clones
ran ``bash .ci/run`` with an empty HOME: at 0a3bb69 9 of 9 steps passed in
638 s, and at 70f4c2c (the implementation, the record and the documents;
the later commits change the README alone)::

   pass  ci-lock  1 s
   pass  ci-cases  11 s
   pass  ci-bench-top  21 s
   pass  ci-bench-slice  22 s
   pass  ci-flow-slice  365 s
   pass  ci-early-slice  41 s
   pass  ci-mutants  390 s
   pass  ci-bench-extra  21 s
   pass  ci-early-top  104 s
   9 passed, 0 failed, 0 without a result

in 522 s.

7. Not run or left open
=======================

- The top is not signed off; a full sign-off run with the east-shifted
  bump array has not been made, nor ``make views`` on this implementation.
- ``make signoff`` did not run as one target: the stages ran by hand in
  the same order on one checkout, and the slice's and the top's sign-off
  were repeated after their records were renewed.
- The clear of ``MBIST_RUN`` cannot reach the status window through the
  TAP (a capture comes at least 11.5 ``jtag_tck`` cycles after
  Update-DR), so that half of the new ``mbist_fault`` check passed before
  the mend as well.
- The generator's timeline does not model the distributor's hold before a
  back-to-back coefficient write; no committed case depends on it.
- Engine 7's credit count peaks at 516 of 519 fields at the worst phase,
  three fields from a hold; ``make model`` fails if a change brings the
  hold back.
