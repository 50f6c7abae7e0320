========================================================
 Twelfth Pass: CI Repair, Sign-off of the Later Benches
========================================================

This record follows the eleventh pass (``eleventh_pass.rst``), which marked
release 1.0 at 2a05c4f and then changed the benches and the SRAM models'
fault injection (8fe7682).

1. CI failure of 8fe7682 and its repair
=======================================

CI on 8fe7682 failed in ``ci-flow-slice``, ``ci-early-slice`` and
``ci-early-top`` (5 passed, 3 failed, 617 s): synthesis reads the SRAM
models with each macro black-boxed, and slang then gave the instance of
``fakeram7_128x64`` the model's two new localparams (the coupling fault's
addresses) as parameters, which its Liberty cell lacks, so Yosys stopped
in its hierarchy pass. The sign-off runs of the eleventh pass that
followed 8fe7682 (``--only design,bench,mutants,coverage``) do not
synthesize through the flow, so they did not show it.

Commit c120d56 turns the two localparams into wires; the simulated
behaviour is unchanged. A fresh clone of c120d56 ran ``bash .ci/run``
with an empty HOME in 21 min 30 s::

   pass  ci-lock  2 s
   pass  ci-cases  15 s
   pass  ci-bench-top  55 s
   pass  ci-bench-slice  56 s
   pass  ci-mutants  511 s
   pass  ci-flow-slice  881 s
   pass  ci-early-slice  120 s
   pass  ci-early-top  270 s
   8 passed, 0 failed, 0 without a result

The slice's synthesized netlist of that clone (``1_2_yosys.v``) equals
the release run's apart from the source paths in its attributes
(compared with ``diff`` after replacing the clone's folder name).

2. Sign-off of 296d91b on the release run's databases
=====================================================

The release clone (``make signoff`` of 2a05c4f, ``eleventh_pass.rst``,
section 4) was checked out at 296d91b, whose later commits change the
benches, the cases, the SRAM models and the documents and no input of the
flow, and both levels were signed off again with the release bars on its
databases; the release run's reports were kept aside first. This is not a
``make signoff`` from a clean checkout: the flow was not run again, and
section 1 shows that its first step gives the same netlist.

The slice (``signoff run signoff/thp_slice.toml -j 6 --release``, 01:07
to 01:33 UTC)::

   PASS  bench        15 of 15 items passed, 1056 s
   PASS  coverage     3 of 3 items passed, 1288 s
   PASS  gatesim      24 of 24 items passed, 1348 s
   PASS  drc          3 of 3 items passed, 1389 s
   PASS  mutants      2 of 2 items passed, 1534 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS thp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +3.3 ps, hold +0.3 ps, cell area 5,973.8 um² and power 69.4
mW as in the release run; mutants 27 of 30 over all modules and 18 of 20
in control logic (survivors 14, 17, 32; 98, 101), lines 99.213% and
branches 99.19%. Every other check passed as well; the lines above are an
excerpt.

The top (``signoff run signoff/thp_top.toml -j 6 --release``, from 01:33
UTC, after the slice's, whose report its ``levels`` check reads)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 546 s
   PASS  slack        72 of 72 items passed, 578 s
   PASS  bench        16 of 16 items passed, 621 s
   PASS  coverage     3 of 3 items passed, 787 s
   PASS  clocks       24 of 24 items passed, 888 s
   PASS  gatesim      24 of 24 items passed, 1226 s
   PASS  ir           2 of 2 items passed, 1355 s
   PASS  mutants      2 of 2 items passed, 2945 s
   PASS  drc          3 of 3 items passed, 3570 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS thp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

ending at 02:33 UTC, with setup 0 ns, hold +7.7 ps, cell area 4,729.5
um², wire length 359,050 um and power 372.1 mW as in the release run;
mutants 27 of 30 over all modules and 16 of 20 in control logic
(survivors 10, 21, 30; 102, 104, 107, 108), lines 99.697% and branches
99.72%. Every other check passed as well.

The netlist simulations on the flow's final netlists (``make netlist-sim``,
01:07 to 02:15 UTC, beside the sign-off runs) passed with the new SRAM
models: 24 chains of 840 to 842 flops with 24 lockup latches, scan capture
of 8 patterns with 0 mismatches, the four-state reset and BIST through the
TAP. The Icarus runs (``make bench-icarus-runs BENCH_JOBS=2``) passed 12
of 12.

3. A functional defect: back-to-back configuration slots
=========================================================

A search for a stimulus that catches slice survivor 14 (section 5) drove
the bench with 600 generated cases of coefficient writes at full load, and
300 of them then put symbols on the written profiles. The RTL as built
fails some of them with no mutant applied:

- the queue's take assertion (``rtl/thp_engine_queue.v``, "a take must
  find its rows in the window") fires in 31 of the 300 cases and 27 of
  the 300 without the symbols, always at the first take of a
  configuration slot whose rows start off a row boundary and whose mask
  has bit 0 set: the take needs three rows (its mask over two rows and
  tone 0's row) and finds two landed, with the third read in flight;
- with the assertion off, four of the 300 cases give wrong tones at the
  IFFT bus: tone 0's coefficient row of that slot is written from stale
  bytes;
- the twelve bench runs never meet this case.

The run ``config_burst`` (``model/gen_cases.py``; after the setup, 43
coefficient writes to engine 3 with masks of eight kinds mixed with
symbols, then symbols on both written profiles) is one of those cases.
It is a listed miss: ``make bench-misses`` runs it and fails while the
design fails it. It stands outside the sign-off bench, which allows
twelve runs, and outside CI::

   FAIL  config_burst (known miss)
   [1979000] %Error: thp_engine_queue.v:629: Assertion failed in thp_tb.dut.g_slice[1].u_slice.u_east.u_queue: 'assert' failed.

and with the assertion off (``+verilator+noassert``) the bench reports
``BENCH FAIL beat 11 of symbol 6 differs from the model`` (tone 90:
expected re 129 im -5443, seen re 26 im -1095).

Cause, from a cycle trace of engine 7 in one failing case: both of the
engine's slots are configuration slots that write a row in every turn,
and off a row boundary every take needs two rows landed, so the queue's
one read port gives the two streams a row on alternate cycles and is
busy in every cycle. A new slot's first take needs three rows of its
own, read in the three cycles between its start token and the last cycle
whose read lands in time, while the other stream still needs a row every
other cycle, and one of the three cycles goes to the other stream.

Two changes of the read arbitration were tried on a scratch copy of the
RTL and are not committed:

- the starting stream reads first in the three cycles from a
  configuration slot's start: ``config_burst`` passes, but ``reconfig``
  then misses a take of the other stream at 2,906 ns;
- the same only while the starting stream holds fewer than two rows more
  than the other: the twelve runs and ``config_burst`` pass, and 3 of
  the 300 cases still miss, with the other stream's window down to one
  row at that time.

So the port lacks the bandwidth for back-to-back unaligned coefficient
writes to one engine, and arbitration alone does not cure it. A fix needs
fewer reads or more of them: an admission rule that keeps a coefficient
write to an engine out of the slot right after another write to the
same engine (section 4 tries two), configuration items aligned to a row
so that a slot reads 31 rows and not 32, or a wider read. Any of these
changes the specification and the RTL and needs a new implementation of
at least the changed level; none was merged in this pass.

With the assertion off (``+verilator+noassert``), the unchanged design
passes 290 of the 300 cases: 4 give wrong tones (this defect) and 6 fail
the bench's chaining check ("symbol N took the slot right after its
predecessor, an empty slot was due"). One of the six (case 59) was traced
at the slot grid: symbols 10 and 11 completed 32 cycles apart and took
adjacent slots, as section 4.1 of the specification allows, while the
generator's timeline, which leaves out the distributor's holds for queue
space, put them 60 or more cycles apart. That one is the generator's
error; the other five were not traced.

4. Spacing of back-to-back writes, on a branch
===============================================

Two ways of keeping the two slots of an engine from both writing a row
in every turn were tried on branch ``config-spacing``. Neither is merged,
and neither has been implemented and signed off.

4.1 In the slot grid (63495bd, 82da827)
---------------------------------------

The slot grid skipped the slot right after one that held a coefficient
write to the same engine (``spaced`` in ``rtl/thp_distributor_grid.v``,
with the write's engine passed from the split unit). With it,
``config_burst``, the twelve bench runs (Verilator) and the twelve Icarus
runs passed; the take assertion fired in none of the 600 generated cases
(58 before); a clean clone's ``.ci/run`` passed 8 of 8 steps (run with
``CI_SIM_J=3 FLOW_CORES=4`` beside the top's flow); and the slice's
sign-off with the release bars, on the release clone's slice and this
RTL (the slice's bench is the top's), passed: SIGNOFF PASS, 29 checks,
mutants 27 of 30 and 18 of 20.

But with the assertion off, 23 of the 300 cases failed the chaining
check, where the unchanged design fails 6. Case 10, traced at the slot
grid: two spaced writes waited in the grid ahead of symbol 5, which was
admitted 127 cycles after its last item, and symbol 6, complete 142
cycles after symbol 5, took the next slot. Section 4.1 of the
specification says that such a symbol follows an empty slot, and the
history that it uses then differs from the model's. The top's
implementation of this version was started on the release clone (the
slice unchanged) and stopped after global route (func setup WNS 0.0 ps
there) once this was known.

4.2 In the stream (1255c4b)
---------------------------

The distributor holds the first item of a coefficient write whose unit
directly follows one to the same engine until the grid has decided the
slot after the earlier write's slot (``spacing_hold`` in
``rtl/thp_distributor.v``, ``tail_busy`` from the grid). The stream
stops, the write's last item and everything behind it come later, and no
unit waits in the grid, so the rules of section 4.1 of the specification
on a unit's completion cycle stand. The change::

   reg        last_unit_config;
   reg  [2:0] last_unit_engine;
   wire       tail_busy;
   wire       spacing_hold = item_first & (item_kind == ITEM_MASK) & last_unit_config &
                             (item_engine == last_unit_engine) & tail_busy;
   // added to the other holds of the issue; at each issue of a unit's first
   // slot-taking item, last_unit_config <= (item_kind == ITEM_MASK) and
   // last_unit_engine <= item_engine

and in the grid a tail state: set at each reserve, marked admitted when
the last reserved unit is admitted, and clear at the next decision.

On a Verilator build of this RTL: the twelve runs and ``config_burst``
pass; the take assertion fires in none of the 600 generated cases, and
596 of them pass. The other 4 (cases 59, 109, 118 and 139, all among the
300 with symbols on the written profiles) stop at the chaining check,
with the assertion off too, so their later beats were not compared. All
four were traced at the slot grid: the two symbols completed 30 to 32 cycles apart and took
adjacent slots, as the specification allows, and the generator's
timeline, which leaves out the distributor's holds, put them 60 or more
cycles apart. The branch's ``make bench``, ``bench-extra``,
``bench-negative`` and ``cases-check`` pass.

The slice's sign-off with the release bars, on the release clone's slice
and this RTL (the slice's bench is the top's), passed (04:21 to 04:54
UTC): SIGNOFF PASS, 29 checks, mutants 27 of 30 and 18 of 20 with the
same survivors as before. The Icarus runs of the same clone passed 12 of
12 (``make bench-icarus-runs BENCH_JOBS=2``, to 05:40 UTC).

Its top was started on the release clone at 04:02 UTC (the slice's RTL
and databases unchanged, ``make top-eco``). The tree stage stopped at
04:26 on the flow's own check FLW-0982 in ``flow/top/post_tree.tcl``:
after synthesis of this RTL the reset synchronizer's ``RESETN`` pins lay
on two nets (``net6565`` and ``net7526``), where the step expects the
one net that it delays behind its buffer chain. This was not
investigated further, and the clone was restored to the release run's
databases. CI, the netlist simulations and the figures have not been run
on this RTL. Merging it needs them, the post-tree step mended for a
reset net in two parts, a top that passes sign-off, and a generator
whose timeline knows the distributor's holds.

5. Slice survivor 14
====================

The mutant replaces ``next_config`` by 0 in ``next_pop``, so that at the
last take of a configuration slot the early pop count stays 0 for a
cycle and the stream's row count reads one too high. A probe beside the
unchanged RTL computed the mutant's ``want`` and ``grant`` in every
cycle: the condition arose 2,120 times in the twelve runs and about
89,000 times in 597 of the generated cases, and the grant never differed.
A reading of the slot timing gives the reason while every take of the
unchanged design meets its deadline: the count is one too high only in
the cycle of the last take; the stream then holds at most three rows, so
``want`` cannot drop, and a changed tie needs a row count that only a
missed deadline of the other stream makes. A bounded model check of the
queue with a slot-grid harness (SymbiYosys, Yices) passed 63 steps and
did not finish step 64, the first in which the condition can arise, in
ten minutes; it proves nothing. The survivor stays listed.

6. Documents
============

The integration notes (``doc/integration.rst``) now cite release 1.0's
run for the sign-off status, the outline, the cell counts, the chain
lengths (840 to 842 flops, 200 or 201 of the top) and the clock arrival
at the top's port registers (490.1 ps at SS, sign-off ``clocks``); their
section 7 no longer says that release 1.0 is unmarked. The README states
the defect of section 3 next to the sign-off status.

7. Open items
=============

- The defect of section 3: coefficient rows written by back-to-back
  unaligned configuration slots of one engine can be corrupted. Release
  1.0 carries it; ``make bench-misses`` fails on it.
- Five of the unchanged design's six chaining-check failures in generated
  configuration bursts (section 3) were not traced.
- The fix of section 4.2 is on branch ``config-spacing`` (1255c4b),
  verified in RTL simulation and by the slice's sign-off only; its top's
  tree stage stopped on FLW-0982, and it is not merged.
- The generator's timeline leaves out the distributor's holds, so under
  configuration bursts it can expect an empty slot between two symbols
  that complete about 30 cycles apart (section 4.2).
- Slice survivor 14 and the survivors listed in ``eleventh_pass.rst``,
  section 6, rest on reading the RTL, not on a proof.
