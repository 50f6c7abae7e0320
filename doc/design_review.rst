=====================================
Redbud-THP Precoder: Design Review
=====================================

Before any design work, the architecture plan of Redbud-THP was reviewed
against the requirements alone by reviewers who had no part in it. They
worked concrete cases through the plan step by step, recomputed its budgets,
and reported only faults that they could show with a failing case. The plan
was then fixed. Rows DR-1 to DR-12 come from that review, and rows DR-13 to
DR-16 from a later review of the specification and the RTL. Later changes to
the architecture get the same review and add rows here.

1. Findings
===========

The findings are listed below with the test or run that covers each. Section
numbers in the fix column refer to Redbud-THP Precoder: Specification. Bench
runs are those of the top-level testbench, and layout runs are named by the
flow stage that shows the figure. The status column gives the result of the
latest covering run, and "not yet run" where none has happened.

.. list-table::
   :header-rows: 1
   :widths: 6 16 26 7 25 14 6

   * - ID
     - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
     - Status
   * - DR-1
     - Handoff latency was 62 + P, not 62
     - The next engine issued tone 0 only after the handoff value arrived. With
       P = 3 the latency was 65, the realignment regions needed 132 stripes of
       128, and a cycle model ran at 32.6 cycles a symbol.
     - high
     - A start token leaves with tone 29, and the next engine issues tone 0 to
       meet the handoff value at loop entry, so L = 62 for any P (4.3).
     - bench run workload, symbol interval and output offset
     - passes, 30 cycles a symbol
   * - DR-2
     - Dynamic stalls overflowed the realignment buffer
     - Credits reserved at admission and skipped turns made region 0 need 502
       tones against 451 budgeted. One idle framer cycle put five engines on
       one bank in one cycle, with 159 conflicting cycles in the next 500, and
       the model ran at 32.2 cycles a symbol.
     - high
     - Fixed slot grid with no stall inside the chain, positions numbered by
       grid slot, equal result-path depth, regions in whole stripes (4.1, 4.5,
       4.6).
     - bench runs workload (region peaks) and gaps (one-cycle framer gaps),
       bank assertion in the realignment unit
     - passes, region peaks 29/25/22/18/14/11/7/3 stripes
   * - DR-3
     - Coefficient writes by skipped turns lost a handoff
     - A 30-row write to engine 3 at full load skipped 30 turns, and handoff
       m+1 overwrote handoff m one cycle before tone 90 used it.
     - high
     - Rows travel through the input queues as a configuration slot and are
       written in that slot's turns. No engine skips a turn (5.2, 5.4).
     - bench run reconfig, compared word for word with the model, with
       back-to-back unaligned coefficient writes to one engine
     - passes in RTL simulation (thirteenth pass), since the distributor
       holds a coefficient write that directly follows one to the same
       engine so that one or two empty slots separate them (specification
       4.1)
   * - DR-4
     - The south channel could not carry both buses
     - Eight 64-bit result ports and the ingress bus needed 610 to 670
       east-west wires beside slice 3, against about 437 tracks on M4 and M6
       in 12 um.
     - high
     - One result bus per slice in the south channel (about 260 wires), since
       a slice's engines write on complementary cycles. The ingress bus runs
       in the north channel.
     - global route congestion map and channel track use of the first placed
       run
     - passes: no overflow at global route, and at most 242 nets on 735
       tracks (32.9%, M2, M4 and M6) across the south channel beside slice
       3, 0.4% through the 4 um gaps (``make top-channels`` on the global
       route of the tenth pass's clean run, ``runs/eleventh_pass.rst``).
       Earlier: 249 nets in the third pass, 333 in the first clean run,
       whose global route sent nets of the realignment region round by the
       channels and missed setup (``runs/clean_run.rst``); the slices 4 um
       apart and the east region 75.72 um wide cured that (seventh and
       eighth passes), and repair cells moved from the slice row into the
       channels let the committed flow pass the gate after global route
       (ninth pass). The clean run's top then passed sign-off
       (``runs/tenth_pass.rst``)
   * - DR-5
     - Parking froze ``in_ready`` at 1
     - With the ingress gate off, its register held ``in_ready`` at 1, and
       three words were taken before the gate reopened.
     - high
     - ``in_ready`` comes from the always-on branch, falls one cycle before
       the gates close and rises only once they are open (7.3).
     - bench run park, ``in_valid`` raised in the first cycle after parking
       and in each of the next few
     - passes
   * - DR-6
     - BIST could not run in a parked lane
     - Every controller and macro sits behind a root gate, so ``MBIST_RUN`` in
       a parked lane never finished.
     - high
     - ``MBIST_RUN`` forces every root gate on for the whole run, and the
       lane resumes only once the request is cleared (8.2).
     - bench run mbist started from a parked lane, BIST simulation through
       the TAP on the final netlist
     - passes on the final netlists of the fourteenth pass, 33
       macros (``make netlist-sim-mbist``); the fault run, in which exactly
       the faulty macros read fail, passes in sign-off ``gatesim``
   * - DR-7
     - Scan controls passed through scan flops
     - A registered ``scan_en`` and a synchronized ``test_mode`` became scan
       flops, so the slice captured on the first shift edge and then shifted
       under a pattern-driven enable.
     - high
     - Both reach the slices unregistered, and ``test_mode`` is a static TAP
       register outside the chains (8.1).
     - scan shift simulation through every chain on the final netlist
     - passes on the final netlists of the fourteenth pass, 24
       chains of 840 to 842 flops (``make netlist-sim-scan``), and scan
       capture of 8 patterns with 0 mismatches. The shift simulation shows
       no net's slew: in the ninth pass the top's ``scan_en`` port drove
       all 4,839 enable pins without a buffer, because the flow had been
       timed with its case value since the eighth pass; the resizing step
       now builds its tree (``runs/ninth_pass.rst``, section 4). Capture
       mode now times that tree at the shift period: in the fourteenth
       pass the top's ``electrical`` and ``slack`` pass on it, with seven
       delay cells between the port and the tree for hold (+52.2 ps at
       FF), and the netlist simulations pass on its final netlists
   * - DR-8
     - A lockup latch at each chain end broke the scan-out budget
     - A low-transparent latch launches at 2.5 ns, which leaves 350 ps for
       about 300 ps of clock latency, the latch and the route to the pin.
     - medium
     - Chains end on a slice flop, and the only latch is where a chain enters
       the slice (8.1).
     - ``shift`` timing of the chain ends at both levels and flat
     - shift and capture pass at both levels' sign-off and flat (setup
       +433.7 ps, hold +5.1 ps at SS and +4.1 ps at FF, ``make figures``
       of the fourteenth pass), capture with ``scan_en`` timed from its
       port
   * - DR-9
     - The IR split starved the top
     - The eight realignment banks load the east region at about
       2.25 W/mm², close to a 1.8% top share, while a slice's own drop is
       about 0.2%.
     - medium
     - 2.5% for the top and 0.5% for the slice at 1.25 times full load (2.0%
       and 0.4% at workload power), bumps modelled as pads, wider M8 and M9
       straps over the east region.
     - sign-off ``ir`` at the slice and the top
     - passes: slice 0.228% VDD and 0.226% VSS of 0.4% (sign-off ``ir``),
       top 1.562% VDD and 1.835% VSS of 2.0% (sign-off of the fourteenth
       pass, one bump array at 50 um shared by both rails), lane 2.238% VDD and 2.576% VSS of 3% at 1.25 times full
       load (``make figures``), all estimates resting on the SRAM power of
       the specification
   * - DR-10
     - Little slow-corner margin in the tone loop, and an SLVT cap tighter
       than required
     - The loop had about 1,670 ps for a complex multiply, a subtraction and
       a modulo whose candidate count grows with the neighbor gains (about 11
       in one case). The plan capped SLVT per level, where the requirement
       caps the total.
     - medium
     - The loop works in the unscaled constellation, so the modulo is a bit
       slice, with coefficients normalized by the gains. The loop is
       synthesized alone first, and SLVT is capped on the total (2.5, 2.6,
       4.4).
     - synthesis of the loop alone at the slow corner, SLVT count on the
       final netlists
     - loop meets timing after the prefix adders; SLVT 13.86% of all
       placed cells (32,022 of 231,057; ``make figures`` of the tenth
       pass's clean run, after the ECO's threshold swaps)
   * - DR-11
     - Configuration at full load against profiles in flight
     - Every configuration word costs an input cycle, and holding a write
       until its profile drained could stall the stream for about 500
       cycles.
     - medium
     - Configuration slots order every write with the symbols at each
       engine, so no drain is needed. Each coefficient write takes one slot
       and so costs one output symbol at full load (4.1, 4.6).
     - bench run reconfig
     - passes
   * - DR-12
     - Smaller open points
     - Output scaling from 23 to 16 bits, which loading governs when the
       table and the row differ, the history after an empty slot, and the bit
       and lane order of the buses were not defined.
     - low
     - Defined in the specification (2.2 to 2.7).
     - bench runs gaps (empty slot) and partial (zero-loaded tone, loading
       mismatch), against the model
     - passes
   * - DR-13
     - The history held u without its gain
     - A tone at 6 bits with an inter-symbol weight of 0.25 and u = 7 in a
       profile of gain 1.0, followed directly by a symbol in a profile of
       gain 0.5. The engine subtracted 1.75 where 3.5 was needed.
     - high
     - The history holds g·u, and c2 is the weight divided by the current
       tone's gain (2.5, 2.6).
     - bench run reconfig, switching between profiles of different gains
       with the next symbol following directly
     - passes
   * - DR-14
     - Coefficient writes were not ordered with the symbols around them
     - Slots overlap, and a write of tone 0 in the last turn of a
       configuration slot landed after the next symbol had read it.
     - high
     - Tone k's row is written only in turn k, and the rows are queued in
       ascending order behind a 30-bit mask (5.2, 5.4).
     - bench run reconfig, sparse masks in mid-traffic
     - passes
   * - DR-15
     - ``MBIST_RUN`` in the middle of a packet
     - A request that arrived while a packet was open hung the lane or
       corrupted the partial symbol.
     - medium
     - The open packet completes before ``in_ready`` falls, and the lane
       drains before the run. A framer that stops in the middle of a packet
       needs a core reset (8.2).
     - bench run mbist
     - passes
   * - DR-16
     - Realignment regions sized by occupancy, and read-outs tied to slot
       starts
     - Sized by address span, the regions need 129 stripes, one more than the
       banks hold. Read-outs at a fixed offset from slots that start 29
       cycles apart overlapped.
     - high
     - Regions are sized by span and region 7 is built from flip-flops.
       Read-outs start exactly 30 cycles apart (4.6).
     - schedule check of the model (``model/thp_schedule.py``), assertion in
       the realignment unit
     - model passes (129 stripes, no bank clash), and the assertion holds
       in every bench run
