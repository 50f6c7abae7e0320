=====================================
Fourth Pass: ECO on Sign-off Parasitics
=====================================

The fourth pass reran the ECO stage of both levels on the third pass's
routed databases (``base`` variant, layouts of commit 1172f20), with the
changes of commit ac9488c and later. Synthesis, placement, the clock trees
and the base routing were not rerun. The third pass's open items were the
slice's setup (-6.2 ps) and reset hold (-5.8 ps), the top's slew (eight
pins, worst 511 ps), DRC (108 M4.AUX.3 markers) and routing (one M4
spacing marker), and flat timing (-11.5 ps, slice to top).

1. Cause: the ECO stage timed other parasitics than sign-off
=============================================================

The third pass's ECO stage extracted the routed database itself and made
threshold swaps to 40 ps of setup margin. Read against sign-off's
parasitics, its figures were optimistic:

=============================================  ===============  ==========
Path                                           ECO extraction   Sign-off
=============================================  ===============  ==========
slice, ``u_east.rec[0][25]`` to queue item     +41.3 ps         -6.2 ps
top, slice 0 ``res_valid`` to bank 3 data      over 40 ps       +11.7 ps
=============================================  ===============  ==========

so the stage left both paths alone. A probe that loaded the slice's final
database with sign-off's SS parasitics and the functional constraints read
exactly sign-off's figures (setup -6.22 ps, hold -5.79 ps).

The stage now times the routed database on the parasitics that sign-off
extracts from the base variant's filled database (``signoff run ...
--only parasitics -D variant=base -D stage=6_1_fill --out
build/signoff/eco_spef_LEVEL``). The threshold swaps change no wire, so
those parasitics stay true of every net that the stage does not touch.
The help text of the command describes the same round (``signoff help
closing``, ECOs).

2. The slice
============

Setup swaps at SS to 40 ps, then hold swaps to RVT, each in a session of
its own (``flow/common/eco_setup.tcl``, ``eco_hold_swap.tcl``):

- A first run swapped 2,843 cells to SLVT, 363 of them hold buffers of
  the flow's repair on the inputs from the neighbouring slice. Sign-off
  then read 32 hold misses at FF (worst -5.7 ps, ``hin_u_re[8]`` to
  ``u_west.below_u_re[8]``, four buffers at 8.5 ps each, all SLVT). Hold
  buffers are now kept out of the setup swaps.
- The same run's hold search stopped on an OpenSTA assertion after the
  swaps, and a second try segfaulted while it read the paths of the
  search after a swap. The hold swaps now run in sessions of their own,
  and every session gathers instance names before it swaps.

The run that stands::

   [INFO FLW-0987] eco_setup: round 0, 453 endpoints under 40.0 ps, 2281 cells to SLVT
   [INFO FLW-0988] eco_setup: 2480 cells to SLVT
   worst slack max 3.26
   [INFO FLW-0980] eco_hold_swap: input346 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R
   [INFO FLW-0981] eco_hold_swap: 1 cells to RVT for hold at the slow corner
   worst slack min 0.75
   [INFO FLW-0980] eco_hold_swap: input235 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R
   [INFO FLW-0980] eco_hold_swap: input233 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R
   [INFO FLW-0981] eco_hold_swap: 2 cells to RVT for hold at the fast corner
   worst slack min 0.33

``input346`` is the buffer on ``rst_n`` ahead of the reset register, which
missed hold by 5.8 ps; as RVT it adds 9 ps (a probe read +3.24 ps at SS
after that swap alone, and setup on that path fell from 70 to 59 ps).

``signoff run signoff/thp_slice.toml -j 6 --record``::

   SIGNOFF PASS thp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ===================  ===================
Figure                      Third pass           Fourth pass
==========================  ===================  ===================
setup, SS                   -6.2 ps (4 ends)     +3.3 ps
hold, SS / TT / FF          -5.8 / -2.6 / -2.2   +0.8 / +2.0 / +0.3
port skew                   19.7 ps              19.7 ps
clock pin slew, TT          25.7 ps              25.7 ps
static IR                   0.226%               0.226%
power at the workload       69.04 mW             69.38 mW
placed cells, cell area     48,767, 5,973.8 um²  48,767, 5,973.8 um²
DRC, LVS, routing           pass                 pass
==========================  ===================  ===================

The hold margin that is left is small (0.3 ps at FF, 0.8 ps at SS): the
swaps stop at the first positive figure under their 5 ps goal because
the cells on the remaining paths are RVT already or were chosen by the
setup swaps.

3. The top
==========

ECO stage on the top's base routing, with the slice's fourth-pass views
(the slice's latency in its slow view stayed 294.9 ps)::

   [INFO FLW-0987] eco_setup: round 0, 84 endpoints under 40.0 ps, 119 cells to SLVT
   [INFO FLW-0988] eco_setup: 119 cells to SLVT
   [INFO FLW-0981] eco_hold_swap: 0 cells to RVT for hold at the slow corner
   worst slack min 46.96
   [INFO FLW-0981] eco_hold_swap: 0 cells to RVT for hold at the fast corner
   worst slack min 15.54
   [INFO FLW-0972] pdn_vias: not run at this level (THP_PDN_VIAS = 0)

A first run of the same stage, before hold buffers were kept out of the
setup swaps, had swapped 148 cells, 29 of them hold buffers; it was
discarded with the slice's.

Via plates. The third pass's 108 M4.AUX.3 markers and its one routing
spacing marker sat at the corners of generated vias
``via4_5_216_96_2_1_250_58`` over the top's own SRAMs at x = 403 um
(markers at 402.78, 403.29 and 403.50 um, y = 95.86 um). A first fix ran
``pdn_vias.tcl`` at the slice only; the top's sign-off then read 214
M4.AUX.3 markers over its realignment banks, for example at the bottom
corners of a plate at (363.70, 14.69) um, on bank 0's bottom VSS rail.
The deck's window there (``build/signoff/thp_top/drc/window24.gds``) held
two M4 shapes on that plate, 216 x 96 nm and 216 x 120 nm: the slice's
grid and the top's generate via definitions of the same name, the slice's
ECO had widened its own, and the merged GDS held one via cell with both
plates. Over the top's SRAMs, which sign-off draws from their LEF pins,
the 120 nm plate steps out of the 96 nm rail. ``pdn_vias.tcl`` now leaves
every via definition as generated and puts an M4 patch of the grid's net,
12 nm taller above and below, over each 96 nm plate of the slice (3,742
patches); the top runs nothing there (``THP_PDN_VIAS = 0``). The third
pass's record had named the fixed via ``VIA45_1_3_58_58`` as the cause;
the markers' places and the window's shapes show the generated one.

The slice's own sign-off then read 22 M4.AUX.3 markers, at (9.37, 5.57) um
and beside it: its window (``window35.gds``) holds the SRAM's 96 nm VDD
rail as sign-off draws it from the LEF pin (0.588 to 17.212 um), the
96 nm plate and the 120 nm patch, which steps out of the rail. A second
run read the same 22 markers on the same 36 of 152 windows. The slice's
run of this pass's first ECO, with widened definitions, had passed
``drc``: a 120 nm plate inside the via cell and a 120 nm patch in the
slice's own cell are judged apart by the deck, and why was not examined.
The combination that neither level's runs have flagged is a widened
definition in the slice under a name of its own, so that the merged GDS
keeps the top's definition as generated; it was not run in this pass (a
slice ECO, both sign-off runs and the top's merge, about 90 minutes).

Slew buffers (third attempt on ``thp_top:electrical``). ``eco_buffer.tcl``
read three nets with pins within 5% of the 320 ps limit at SS and placed
one ``BUFx6f`` on each::

   [INFO FLW-0965] eco_buffer: net17350 (1 loads; {realign_enable$_DFF_P_/SE 510.9}): eco_slew_0 at (335.39, 104.89) drives 1
   [INFO FLW-0965] eco_buffer: net5340 (70 loads; ... 21 pins from 304.8 to 325.3 ps): eco_slew_1 at (368.18, 11.32) drives 35
   [INFO FLW-0965] eco_buffer: net17296 (1 loads; {realign_enable$_DFF_P_/SI 312.4}): eco_slew_2 at (335.29, 79.38) drives 1

``realign_enable``'s scan enable net is 127 um of lower-metal wire from a
``BUFx12f`` (7.7 kOhm and 46 fF in sign-off's SPEF), so a buffer halfway
quarters each half's RC. The detailed router, though, took the guides of
all 37,953 nets (353,298 guides): its first iteration ran 28 minutes on
eight threads and read 687 violations, and the kernel stopped it for
memory (15 GB, with sign-off and flat timing running beside it) in the
second. A full reroute would also have moved every wire that the swaps
were decided on. The stage is off at the top (``THP_ECO_BUFFER = 0``) and
the item stays open, with the fix named in its row: buffer the enable
registers' scan nets where ``clock_plan.tcl`` moves them, before the tree.

The top's final files (``6_1_fill.odb`` to ``6_final.gds``) were made by
the stock steps (``do-6_final.sdc do-6_report do-gds``) in a variant of
their own from the ECO variant's ``6_0_routed.odb`` while the buffer
stage ran, and copied into the ECO variant after it was dropped; the two
``6_0_routed.odb`` are the same file. The top's GDS was merged again
(``do-gds``) once the slice's GDS carried the patches.

4. Sign-off
===========

``signoff run signoff/thp_top.toml -j 8 --record`` on the final top::

   SIGNOFF FAIL thp_top (not signed off): 27 passed; failed: levels; open: electrical

The top's ``power`` figure read 372.7 mW in the run before this one (on
the same database, before the slice's patches) and 95.2 mW here, as in the
third pass; the difference was not examined, and no limit reads that
figure. ``levels`` read "no run of its own has judged this GDS": the slice's
second run of this pass (below) emptied its folder while the top's run was
going, and the ``thp_top:levels`` row was added after the top's run had
read the pending list. ``drc`` passed on 177 of 882 windows.

The slice's first run on the patched GDS
(``signoff run signoff/thp_slice.toml -j 6 --record``)::

   SIGNOFF FAIL thp_slice (not signed off): 27 passed; failed: drc

with the 22 markers of section 3; the row ``thp_slice:drc`` was added
after it, and a second run read::

   SIGNOFF OPEN thp_slice (not signed off): 27 passed; open: drc

with the same 22 markers. A run of the top's ``levels`` alone
(``--only levels --out build/signoff/levels_check``) then read::

   OPEN  levels       0 of 1 items passed, 9 s
           fail thp_slice: build/signoff/thp_slice/report.json says OPEN [open: ...]

==========================  =====================  =====================
Figure (top)                Third pass             Fourth pass
==========================  =====================  =====================
setup, SS                   0.0 ps (latch)         0.0 ps (latch)
hold, worst corner          +15.5 ps (FF)          +15.5 ps (FF)
removal, worst corner       --                     +29.2 ps (FF)
port skew, clk, SS          29.1 ps                29.1 ps
clock pin slew, TT          55.1 ps                55.1 ps
pins over the slew limit    8 (511 ps)             12 (511 ps)
static IR, VDD / VSS        1.72% / --             1.72% / 1.70%
DRC markers                 108 (M4.AUX.3)         0
routing markers             1                      0
equivalence, registers      4,910 of 4,910         4,910 of 4,910
RTL comparison, registers   5,143 of 5,143         5,143 of 5,143
mutants, all / control      86.7% / 80%            86.7% / 80%
placed cells, cell area     37,013, 4,808.3 um²    37,013, 4,808.3 um²
==========================  =====================  =====================

Four more pins are over the limit than in the third pass, all on the
70-load net ``net5340`` at the realignment banks (325.3 ps against
321.8). The stage's 119 threshold swaps are the only change to the top's
cells; which of them raised that net's slew was not examined.

5. Lane figures, simulations and views
======================================

``make -f scripts/figures/figures.mk figures-flat`` on both levels' final
netlists and sign-off parasitics, the figures table on their sign-off
reports:

=========================  ====================================  ======
Figure                     Value                                 Result
=========================  ====================================  ======
flat timing, func, SS      setup 0.0 ps (a lockup latch          pass
                           borrowing), hold +3.6 ps
flat timing, other         every mode and corner met             pass
SLVT share                 13.65% (31,670 of 232,081)            pass
idle cell power            1.24% (1.804 of 145.735 mW)           pass
static IR of the lane      VDD 2.405%, VSS 2.406% at 1.25 x      pass
                           full load (estimates)
=========================  ====================================  ======

The third pass's flat miss (-11.5 ps, slice 0's ``res_valid`` into bank
3's write data) is gone with the top's threshold swaps on that path. The
SLVT share rose from 9.71% with the slice's 2,483 and the top's 119
swaps. The table's note that 242% of the top's drop rests on SRAM power
compares the SRAMs' power with the top's own cell power, which leaves the
slices out; the figure itself is not used by any limit.

``make netlist-sim`` on the final netlists (the top's of this pass; the
slice's from the ECO run before the patches, whose swaps the patched run
repeated one for one: 2,480, 1 and 2): scan shift through 24 chains of
840 to 842 flops (0.24%), chain order, capture, the four-state reset and
BIST through the TAP on all 33 macros pass. ``make -f flow/flow.mk -o
top-eco -o netlist-sim-chain-order views`` gathered the hand-off views in
``build/views``.

6. Open items
=============

==================  ===================================================
Item                State
==================  ===================================================
thp_slice:drc       22 M4.AUX.3 markers at the patches over the via
                    plates (section 3); next: widened definitions under
                    a name of the slice's own
thp_top:electrical  12 pins over 320 ps at SS (511 ps worst); next:
                    buffer the enable registers' scan nets where
                    ``clock_plan.tcl`` moves them, before the tree
thp_top:levels      follows thp_slice:drc
==================  ===================================================

``make signoff`` from a clean checkout was not run in this pass.
