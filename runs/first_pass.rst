==========================================
First Full Pass: Both Levels to GDS
==========================================

The first full pass took both levels from the RTL through scan stitching,
clock trees, routing and GDS, and ran ``signoff`` on them. It was made in
three rounds of the slice, each one started again from the stage that its
fix changed. The top was run once on the views of the second slice round
to find its own faults, and then on the final slice's views.

1. Slice, round 1: before stitching
===================================

The first routed slice had no scan stitching yet (every scan input tied to
its own flop's output). Sign-off on it found five faults that the flow's
own reports did not show::

   FAIL  slack     setup/func/SS: -0.024361 ns, u_east.loop_c1[15] to u_east.u_loop.sum_re[17]
                   hold/func/FF: -0.021714 ns, rst_n to rst$_DFF_P_/D
   FAIL  ir        drop/VDD: 2.589 % (at most 0.4), 18.1 mV at u_east.u_hist.u_macro
   FAIL  clocks    slew/func/TT: 73.448 ps (at most 60), 5 of 3844 pins over
   FAIL  gatesim   synth/test=workload: thp_realign.v:127: Assertion failed
   FAIL  structure unread_input scan_in[0..5], constant_output scan_out[0..5]

The drop sat at a register file. Each SRAM takes its current through its
M4 rails, and the core mesh crossed a 6 um wide macro with one M5 strap
of 0.12 um, so the whole macro current flowed through a few um of one thin
strap. A macro grid of M5 straps at 0.96 um over every SRAM fixed it.

The gate simulation starts from random states. Every assertion in the RTL
was guarded only by its unit's reset register, which is random until the
first edge, so the checks judged the power-up state. Each unit's checks now
start once a 16-bit pattern has been loaded by its reset.

Equivalence, LVS, DRC, routing, mutants, crossings and coverage passed on
this database.

2. Slice, round 2: stitched, with the new macro grid
====================================================

Stitching after global placement cost the slice about 10 ps of setup at
the clock-tree stage, because each loop register now also drives a scan
input. The worst path then moved to the pre-loop sum::

   Startpoint: u_east.carry_t6_re[2]$_DFF_P_
   Endpoint:   u_east.loop_v_re[14]$_DFF_P_
   ... 10 x MAJx2_ASAP7_75t_SL in a row, XNOR2 ...
   slack (VIOLATED)   -49.2 (global route), -32.8 (sign-off, routed)

Synthesis runs ABC on the flattened slice, which maps a wide ``+`` as a
ripple of majority cells. The two adders of the engine that matter, the
29-bit ``v`` sum ahead of the loop and the 25-bit final sum of the loop's
second cycle, are now a Kogge-Stone module that synthesis keeps apart, so
that ABC maps it on its own. On the synthesized netlist at the slow corner
the ``v`` path went from 765.9 to 328.6 ps and the loop's final sum from
774.9 to 449.4 ps, for 1,045 more cells (42,255 to 43,300). The tone loop's
registers were also put on SLVT flops, as the requirements expect of the
loop.

Sign-off of round 2 (``structure,ir,slack,clocks,power`` only) read::

   PASS  structure   6 of 6 items passed
   FAIL  slack       setup/func/SS: -0.032762 ns, u_east.carry_t6_re[2] to u_east.loop_v_re[14]
                     hold/func/FF: -0.02041 ns, rst_n to rst$_DFF_P_/D
   FAIL  ir          drop/VDD: 0.73386 % (at most 0.4), 5.14 mV at clkbuf_leaf_295_gclk
   FAIL  clocks      slew/func/TT: 90.689 ps (at most 60), 13 of 3844 pins over

The remaining drop lay on the M1 and M2 rails under the clock tree's leaf
buffers, between M5 straps 5.4 um apart, so the slice mesh went to a
2.7 um pitch. The clock slew came from leaf buffers with large clusters;
clusters are now at most 12 sinks within 25 um. The reset input's hold miss
was left by a hold repair margin of 15 ps, now 25 ps.

3. Top, on the round-2 slice
============================

The top's first tree was built against slice views written before the
slice had a clock tree. Those views gave the slice a clock-tree latency of
3,267 ps (its 3,842 sinks on one unbuffered net), and the tree builder
delayed the whole top to match it, which read as -2,942 ps of setup. The
slice's views now come from a stage with its tree built.

Two more faults showed at the top's clock tree and global route:

- Synthesis had merged the three equal branch enable registers into one,
  placed beside the configuration gate, whose wire to the realignment gate
  took 944 ps. Each branch's enable and reset registers are now kept apart.
- The BIST mode net crosses the die from the top's BIST controller to the
  realignment banks. Placement estimates showed 102.8 ps of slack at a
  bank's address pin, global routing -1,074.8 ps: the net's buffers drove
  300 um of M2 and M3 at 36 to 46 ohm/um, and hold buffers of size x2 had
  been put on it. Wires between buffers are now capped at 100 um at the top.

Global routing of that top had no overflow, with 14.2% of the routing
resources used.

4. Slice, round 3: final
========================

With the 2.7 um mesh, the smaller leaf clusters and 25 ps of hold margin,
the slice routed with no marker and ``signoff run`` (recorded in
``runs/signoff.csv``) read 23 checks passed and four open::

   FAIL  slack       setup/func/SS: -0.02268 ns, u_west.u_queue.stage_lane[0] to u_west.u_queue.u_sram.u_macro/wdata_in[43]
                     hold/func/FF: -0.012489 ns, rst_n to rst$_DFF_P_/D
   FAIL  ir          drop/VDD: 0.48229 % (at most 0.4), 3.38 mV at u_west.u_hist.u_macro
   FAIL  clocks      slew/func/TT: 145.64 ps (at most 60), u_mbist.fail[5]$_SDFF_PP0_/CLK; 8 of 3844 pins over
   FAIL  electrical  slew/func/SS: 55 pins over; worst 0.3478 ns (at most 0.32)
   PASS  drc, lvs, routing, equiv, rtl, gatesim, mutants, coverage, crossings, bench, power, ...

The tone loop and the pre-loop sum now meet timing; the worst setup path is
the input queue's write data into its SRAM. The drop moved from the cells
back to the history register files, at 0.48% against 0.4%.

============================  ===========  ===========  ===========
Slice figure                  Round 1      Round 2      Round 3
============================  ===========  ===========  ===========
setup WNS, SS (ps)            -24.4        -32.8        -22.7
hold WNS (ps)                 -21.7 (FF)   -20.4 (FF)   -12.5 (FF)
static IR, VDD                2.59%        0.73%        0.48%
clock pin slew at TT (ps)     73.4         90.7         145.6
synthesized cells             42,117       42,255       43,300
============================  ===========  ===========  ===========

The clock slew grew on the eight BIST fail registers of the slice, whose
leaf net reaches them across the slice; the smaller clusters did not
cover them.

5. Top: final
=============

The top was built on the round-3 slice's views, with the clock tree routed
on M6 and M7 and without repair after global routing, which had run for
over 20 minutes without converging in the trial. Hold repair after the
clock tree inserted 12,071 buffers, since the top's tree is about 800 ps
deep to meet the slices' internal latency (385 ps at SS) and its branches
differ by up to 130 ps. The top routed with no marker.
``signoff run`` read::

   FAIL  slack       setup/func/SS: -0.5525 ns, u_mbist.bist_mode to u_realign.g_bank[0].u_bank.u_macro/raddr_in[0]
                     hold/func/SS: -0.068409 ns, u_ingress.word_last to u_config.state[2]$_DFF_P_/SI
   FAIL  ir          drop/VDD: 3.1499 % (at most 2), drop/VSS: 3.384 %, at the realignment banks
   FAIL  clocks      port_skew/func/SS/clk: 0.11188 ns (at most 0.04444)
   FAIL  electrical  slew/func/SS: 288 pins over; worst place5662/A 0.7449 ns (at most 0.32)
   FAIL  equiv, rtl  the 24 lockup latches, rewired by the stitch; rtl also 7 bits of one credit counter
   PASS  lvs, routing, gatesim, bench, mutants, coverage, power, sdc, constrained, ...

The crossings check first failed for want of [[crossing]] entries (41
crossings unlisted); with them it passed 8 of 8.

The channel beside slice 3 carried 254 nets across its south cut on M2, M4
and M6 against 735 tracks (34.6%); the plan's figure for the result buses
there was about 260 wires. No cut of any channel was over its tracks.

6. The project's own checks on the final netlists
=================================================

==========================================  ===================================
Check                                       Result
==========================================  ===================================
scan shift, 24 chains at 5 ns               pass, 4,160 pattern bits a chain
chain lengths                               835 to 837 flops, spread 0.24%
four-state reset (Icarus)                   pass, no control output unknown
BIST through the TAP from a parked lane     pass, 33 macros
flat timing, func slow                      setup -551.3 ps, hold -68.4 ps
slice-to-slice handoff, flat                setup +444.3 ps, hold +47.5 ps (FF)
chain crossings into the lockup latches     hold down to -34.4 ps on 7 chains
SLVT share, top and four slices             8.88%
idle cell power against full load           1.27% (1.85 of 145.1 mW, TT)
==========================================  ===================================

What remains for the next pass: the top's clock tree (branch skew and the
delay chains ahead of its gates), repair of the top after global routing,
wider straps over the east region, and the slice's queue write path and
clock slew at its BIST registers.
