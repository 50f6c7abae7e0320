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
