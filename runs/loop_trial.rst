=========================
Tone Loop Trial Synthesis
=========================

The tone loop (``thp_engine_loop``) was synthesized on its own at the slow
corner (SS, 0.63 V, 100 C) before the rest of the engine was written, because
its two stages cannot be extended by a pipeline register. The result decides
the loop's internal structure and whether it needs SLVT cells.

1. Setup
========

A trial wrapper registers every loop input (v, c1, m, the tone-0 select and
the handoff u), so that every path is timed from one register to another.
Every register is mapped to the scan flop ``SDFHx1_ASAP7_75t_R`` with SE tied
low, so the scan multiplexer of the launching and the capturing flop is in
every path.

Synthesis ran Yosys 0.69 with these steps: ``read_slang``,
``synth -flatten -booth -run :fine``, carry chains mapped with the
Han-Carlson choice, flops mapped to ``SDFHx1``, and ABC with the flow's speed
script (``abc_speed.script``), a ``BUFx2`` driver and the SS libraries of
the threshold-voltage classes listed in the table. The script maps for delay
without a target, so the ``-D 888`` given with it has no effect. The cells
``*x1p*``, ``*xp*``, ``SDF*`` and ``ICG*`` were excluded from ABC. OpenSTA
3.1.0 timed the netlist with the following constraints:

.. code-block:: tcl

   create_clock -name clk -period 888.8 [get_ports clk]
   set_clock_uncertainty -setup 27 [get_clocks clk]
   set_timing_derate -early 0.95
   set_timing_derate -late 1.05

Stage 1 ends at the carry-save registers (``sum_*``, ``carry_*``, ``m_mid``)
and stage 2 at the u registers. One run also passed the RVT netlist through
OpenROAD ``repair_design`` and ``repair_timing -setup`` with all three
threshold-voltage classes available.

2. Cause and Fix
================

The first RTL formed c1 ⊗ u completely in stage 1, with two Booth products
and a 25-bit carry-propagate adder per dimension, and left the shift, the
subtraction from v and the wrap to stage 2. Stage 1 missed by 783 ps, since
the partial-product tree and its final adder do not fit in one cycle.

The loop now builds the radix-4 Booth rows of c1 and u by hand
(``thp_engine_cmac``) and adds v into the same carry-save tree, so that
stage 1 ends with a sum and a carry word and stage 2 holds the only
carry-propagate adder. Two identities keep the result exact. The v row
carries 1023 in its low ten bits, because bits [24:10] of
v·2^10 + 1023 − c1 ⊗ u equal v − ⌊c1 ⊗ u / 2^10⌋ in every case. Each Booth
row has its sign bit inverted instead of extended, and the resulting
constant, together with the +1 of the two top negated rows, is added to the
v row before it joins the tree. Thirteen rows then reduce to two in five
levels of 3:2 adders. The structure was checked against the arithmetic of
the specification (section 2.6) on 20,000 random and extreme input cycles,
with no mismatch.

3. Results
==========

The slack of each stage and the cell count of the trial are listed below.
The counts include the wrapper's 88 input registers, so the loop itself is
about 4,300 cells, of which 125 are flops.

=========================  =================  ========  ========  =====  =====
RTL                        Cells allowed      Stage 1   Stage 2   Cells  SLVT
                                              (ps)      (ps)
=========================  =================  ========  ========  =====  =====
product, then subtraction  RVT                −782.9    −53.7     5,340  0
carry-save tree            RVT                −55.7     +54.1     4,404  0
carry-save tree, repaired  RVT, VT swap       +0.7      +54.1     4,404  2
carry-save tree            RVT, LVT           +133.1    +219.2    4,404  0
carry-save tree            RVT, LVT, SLVT     +232.5    +276.4    4,403  2,211
=========================  =================  ========  ========  =====  =====

The worst RVT path of stage 1 starts at the tone-0 select register, which
drives the 30 multiplexers in front of the Booth rows. The worst path from
the u register itself has +26.0 ps. OpenSTA reported for the RVT netlist:

.. code-block:: text

   Startpoint: r_first_reg (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_loop.sum_re[12]_reg (rising edge-triggered flip-flop clocked by clk)
        4  120.6  120.6 v r_first_reg/QN (SDFHx1_ASAP7_75t_R)
                  875.4   data arrival time
           -42.0  819.8   library setup time
                  -55.7   slack (VIOLATED)

   Startpoint: u_loop.carry_im[12]_reg
   Endpoint: u_loop.u_im[14]_reg (rising edge-triggered flip-flop clocked by clk)
                  785.1   data arrival time
                   54.1   slack (MET)

OpenROAD closed the RVT netlist by moving two cells, the select register and
its buffer, to SLVT:

.. code-block:: text

   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
   worst slack max 0.66

4. Conclusion
=============

The loop meets 888.8 ps at the slow corner with RVT and LVT cells alone, with
133 ps left in stage 1 and 219 ps in stage 2 for wires and clock skew. ABC
picks SLVT cells freely when they are offered (2,211 of 4,403 cells) although
they are not needed, so the slice flow should map to RVT and leave
threshold-voltage swaps to timing repair, which keeps the loop far below the
35% SLVT limit.

5. Not Covered
==============

The trial has no placement and no wire parasitics, since the ASAP7 libraries
carry no wire-load model, and its clock is ideal. Hold was not timed, and only
the SS corner was run. The registers that feed the loop in the engine are
stood in for by the wrapper's input registers, and their own fanout to the
rest of the engine is not included.
