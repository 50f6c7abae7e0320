========================================
Trial Netlist: Placement of Both Levels
========================================

Both levels were taken through placement by the project flow (``make
slice-place``, ``make slice-abstract``, ``make top-place``), the top with the
slice's abstract written from the placed slice, one corner a session. The
target for this stage is a placed slow-corner WNS no worse than -44 ps, 5% of
the period.

1. Slice
========

The first placed run of the full RTL missed by 63.7 ps. Its worst paths
started at the input queue's configuration mask and ended at the window
counters of the read streams, through a popcount of the 30-bit mask and a
compare, about 29 cell levels. Its report read::

   setup_wns_slow_ps   -63.7
   setup_tns_slow_ps   -1062.6

The queue's credit rule was also changed in that round, because the top's
bench showed engine 7's queue held back the stream at full load (symbol 17
missed its slot): a row is now credited once every slot that needs it has
read it into its window. The second run met the target::

   cells                 42811
   slvt_pct              8.1
   utilization_pct       55.4
   setup_wns_slow_ps   0.0
   setup_wns_fast_ps   99.4

Its tightest paths are the handoff token register (11.9 ps) and the handoff
outputs against their port budget (11.3 ps). The core is 12,478 um², and the
utilization after placement, with taps and repair buffers, is 55.4% against
54% at the floorplan.

2. Top
======

The top placed with the slice's abstract at its first run::

   cells                 25381
   clock_gates           27
   slvt_pct              8.1
   utilization_pct       69.3
   setup_wns_slow_ps   57.0
   setup_wns_fast_ps   265.0

The top is timed against the slice's Liberty view, so paths inside the
slices are not in this figure, and paths across the slice boundary count
the slice's side as the view gives it.

3. Not Checked
==============

Clocks are ideal at this stage, and hold, global-route overflow, the
channel track use (DR-4) and flat timing across the hierarchy have not been
run. The 27 top clock gates include the 24 per-entry gates of region 7 of
the realignment buffer, which are not at a branch root.
