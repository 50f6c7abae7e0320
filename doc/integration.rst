=====================================
Redbud-THP Precoder: Integration
=====================================

Redbud-THP is the Tomlinson-Harashima precoder of one transmit lane, and the
chip holds one copy per lane. It is a hard macro in ASAP7 with four slice
partitions in a row and a top level around them, and it holds 33 SRAM macros.
It was first estimated at about 102,000 placed cells (22,000 a slice and
14,000 of the top's own). As signed off it has 48,767 placed cells in each
slice and 36,400 of the top's own, about 231,000 in all, because the
two-engine slice synthesized to 43,300 cells with scan, and clock tree, hold
and timing repair added the rest. It takes the framer stream on its west edge
and drives the IFFT bus on its east edge. The ports, packets, registers and
reset behaviour are specified in Redbud-THP Precoder: Interface.

1. Block Outline
================

The physical figures of the signed-off implementation are listed below.

========================  ==================================================
Figure                    Value
========================  ==================================================
outline                   412.51 x 206.25 um (85,081 um²), a 2:1 rectangle
routing layers            M1 to M7 for signals, M8 and M9 for power
supply                    one domain, ``VDD`` and ``VSS``
timing corners            SS, 0.63 V, 100 C with 5% OCV, and FF for hold
========================  ==================================================

The block uses every metal layer up to M9, so the chip routes nothing over
it. The pins stand on the edges listed below.

=====================  ==================================================  =====================
Interface              Ports                                               Edge
=====================  ==================================================  =====================
core clock and reset   ``clk``, ``rst_n``                                  north, centre
framer stream          ``in_valid``, ``in_data[63:0]``, ``in_cfg``,        west
                       ``in_last``, ``in_ready``
IFFT bus               ``ifft_valid``, ``ifft_first``,                     east
                       ``ifft_data[255:0]``
scan                   ``scan_en``, ``scan_in[23:0]``, ``scan_out[23:0]``  north
TAP                    ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``,           north, west end
                       ``jtag_tdo``, ``jtag_trst_n``
=====================  ==================================================  =====================

2. Supply
=========

The power mesh runs on M8 and M9 and is fed from one bump array at a pitch
of 50 um shared by both rails: 8 x 4 bumps, VDD and VSS alternating in a
checkerboard, 16 of each, which sign-off models as 16 um pads on the M9
straps. The bump centres stand at x = 43.51 + 50i um and y = 28.13 + 50j um
(i from 0 to 7, j from 0 to 3) from the die's lower left corner, and the
bump at i = j = 0 is VDD. Static IR drop
from the bumps is limited to 3% per rail at 1.25 times full-load power, where
every tone carries 8 bits. The limit is divided into 2.5% for the top grid and
0.5% inside each slice, which is 2.0% and 0.4% at the workload's own power.
The chip's drop ahead of the bumps is not part of these figures. The lane has
no power switch. A parked lane stops its clocks with root clock gates, and its
idle standard-cell power must be at most 15% of full load.

3. Clocks and Resets
====================

The block needs the clocks below. ``clk`` and ``jtag_tck`` are asynchronous
to each other, and the uncertainty is the allowance for the chip's jitter and
skew at the pin.

==============  =====================  ============  =========================
Clock           Use                    Period        Uncertainty, setup / hold
==============  =====================  ============  =========================
``clk``         functional and BIST    888.8 ps      27 ps / 8 ps
``clk``         scan shift, capture    5.0 ns        150 ps / 8 ps
``jtag_tck``    TAP                    20 ns         600 ps / 8 ps
==============  =====================  ============  =========================

The block needs the resets below. Both are active low, asserted
asynchronously, and independent of each other.

=================  ===========  ==============================================
Reset              Minimum      Note
=================  ===========  ==============================================
``rst_n``          16 ``clk``   ``clk`` must run during the reset. It is
                   cycles       released inside through a two-flop
                                synchronizer.
``jtag_trst_n``    20 ns        must be asserted at power-up, so that
                                ``test_mode`` and the BIST request start at 0
=================  ===========  ==============================================

A core reset keeps the SRAM contents and returns the active profile to 0.
The SRAM contents are undefined after power-up, and a write to the active
profile is dropped, so the first configuration writes a profile other than 0
and then switches to it.

4. Port Timing
==============

The block is constrained with the external delays below, counted from the
clock edge at its port registers. The chip must meet them on its side. Every
input is assumed to be driven by a ``BUFx2_ASAP7_75t_R``.

=================  ====================  ===========  ===========  ========
Ports              Modes                 Input        Output       Load
=================  ====================  ===========  ===========  ========
``in_*``           all                   355 ps       355 ps       5 fF
``ifft_*``         all                                445 ps       5 fF
``scan_*``         shift, capture        2.0 ns       2.0 ns       10 fF
``jtag_*``         all                   8 ns         8 ns         10 fF
other ports        all                                             5 fF
=================  ====================  ===========  ===========  ========

5. Modes and Constraints
========================

The block is timed in the three modes below, at both levels.

==========  ===============  ===========  ===============  ===================
Mode        ``clk`` period   ``scan_en``  ``test_mode``    Use
==========  ===============  ===========  ===============  ===================
func        888.8 ps         0            0                traffic and BIST
shift       5.0 ns           1            1                scan load, unload
capture     5.0 ns           0            1                scan capture
==========  ===============  ===========  ===============  ===================

Every crossing between ``clk`` and ``jtag_tck`` passes a two-flop
synchronizer or is a bus qualified by one, and is bounded by a
``set_max_delay`` of one core period instead of a false path. ``test_mode``
is a static TAP register taken without a synchronizer under a written
exception, and it is held by case analysis in ``shift`` and ``capture``.
``scan_en`` must be held at 0 in functional operation.

6. Hand-off Views
=================

The views below are gathered by ``make views`` in ``build/views`` from the
ECO databases of both levels. The netlists and parasitics are those that
sign-off wrote and extracted from them, and each mode's constraints are the
ones that sign-off read at SS, so both levels are signed off first.

==============================  ==================================================
View                            File
==============================  ==================================================
top layout                      ``thp_top.gds``, with the slices' layout merged
slice layout                    ``thp_slice.gds``
slice abstract                  ``thp_slice.lef``
slice timing, SS / TT / FF      ``thp_slice_slow.lib``, ``thp_slice_typical.lib``,
                                ``thp_slice_fast.lib``
netlists                        ``thp_top.v``, ``thp_slice.v``
parasitics, SS / TT / FF        ``thp_top_SS.spef`` and so on, ``thp_slice_SS.spef``
                                and so on
constraints, by mode            ``thp_top_func.sdc``, ``thp_top_shift.sdc``,
                                ``thp_top_capture.sdc``, the same for the slice,
                                and the source files ``thp_top.sdc`` and
                                ``thp_slice.sdc``
scan chain order                ``chain_order.txt``
==============================  ==================================================

The slice's timing views are written one corner at a time from an SDC
without driving cells, since with several corners loaded the fast view
takes the slow corner's clock-to-output. The TAP instruction list is section
4.2 of the interface document, and the IR and idle-power figures are in
section 7.

7. Sign-off Status
==================

The block is signed off. One ``make signoff`` with the release bars from a
clean clone (run record ``runs/fifteenth_pass.rst``) gave SIGNOFF PASS at
the slice with 29 checks and at the top with 30, and the project's own
checks of the same run passed. Setup is 0.0 ps at the top (a lockup latch
borrowing) and +3.3 ps in the slice, and hold +16.0 ps and +0.3 ps at FF.
In capture mode ``scan_en`` is timed at the shift period from its port: at
the top its worst hold is +52.2 ps at FF and its worst setup +452.1 ps at
SS, with seven delay cells between the port and its tree.
``signoff/pending`` is empty.

The kit's SRAMs are abstract macros without a usable simulation model, so
the project simulates its own models with one cycle of read latency. Their
power is taken from the estimates of the requirements (2.0 mW per
single-port 128x64, 2.2 per two-port 128x64, 1.0 per 32x46, 1.2 per 64x64
and 1.5 per 256x32), so every IR and power figure that includes them is an
estimate. The drop at workload power is 0.228% (VDD) and 0.226% (VSS) in
the slice and 1.562% (VDD) and 1.835% (VSS) at the top, and 2.238% (VDD)
and 2.576% (VSS) for the lane at 1.25 times full-load power against 3%.
Idle standard-cell power of a parked lane is 1.25% of full load (``make
figures``).

Clock latency at the pins, for the chip's tree: the slice's own latency
from its ``clk`` pin is given in the specification, section 7.6, and the
top's port registers are clocked 446.9 ps after the ``clk`` port on
average at SS once routed (sign-off ``clocks``),
and in the flat timing the slices' port registers are clocked 20 to
40 ps after the top's (``make figures``).

8. Test Through the TAP
=======================

8.1 Memory BIST
---------------

A BIST run tests every port of all 33 macros with March C- at speed, in mode
``func``. It is run as follows:

1. Load the instruction ``MBIST_RUN`` (0011), shift in 1 and pass
   Update-DR. The lane finishes the packet that is open, holds ``in_ready``
   at 0 and lets every symbol in flight leave the IFFT bus before it starts.
2. Load ``MBIST_STATUS`` (0100) and read its 34 bits until bit 0 (done)
   is 1. Bits 33:1 then give one fail bit per macro, numbered as in
   section 4.3 of the interface document.
3. Load ``MBIST_RUN``, shift in 0 and pass Update-DR. The done and fail
   bits return to 0, and the lane parks at once unless ``in_valid`` is 1.
4. Configure the lane again, since the run leaves the macro contents
   undefined.

A framer that stops in the middle of a packet keeps the run waiting until a
core reset.

8.2 Scan
--------

Scan uses 24 chains from ``scan_in[c]`` to ``scan_out[c]``, equal in length
within 2%. Every chain inverts at each flop, and its order comes with the
views. A scan test is run as follows:

1. Load the instruction ``SCAN_MODE`` (0010), shift in 1 and pass
   Update-DR, which sets ``test_mode``. Every root clock gate then passes the
   clock, and ``rst_n`` drives the internal reset directly.
2. Run ``clk`` at 5.0 ns and apply the patterns with ``scan_en`` at 1 to
   shift and at 0 to capture.
3. Load ``SCAN_MODE`` with 0 or assert ``jtag_trst_n``, then apply a core
   reset and configure the lane again, since capture cycles may have
   written the SRAMs.

The TAP's registers are not in the chains, so ``test_mode`` holds through
the whole test. Every chain holds 840 to 842 flops:
200 or 201 of the top, the lockup latch, and 640 or 641 of its slice. The
chain order is written by ``make netlist-sim-chains`` from the final
netlists, one line for each flop.
