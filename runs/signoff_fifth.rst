===============================
Fifth Pass: Sign-off Excerpts
===============================

Excerpts of the fifth pass's last whole ``signoff run`` of each level, cut
at 160 characters, on the databases built by the scripts of commit
f56ecec (``runs/fifth_pass.rst``, section 4).

1. Slice
========

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 41 s
   PASS  grid         7 of 7 items passed, 56 s
   PASS  size         2 of 2 items passed, 57 s
   PASS  structure    6 of 6 items passed, 60 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  lvs          7 of 7 items passed, 211 s
   PASS  equiv        6 of 6 items passed, 303 s
   PASS  bench        15 of 15 items passed, 1280 s
   PASS  electrical   19 of 19 items passed, 1350 s
   PASS  parasitics   3 of 3 items passed, 1352 s
   PASS  slack        54 of 54 items passed, 1356 s
   PASS  corners      14 of 14 items passed, 1358 s
   PASS  routing      6 of 6 items passed, 1422 s
   PASS  crossings    4 of 4 items passed, 1529 s
   PASS  coverage     3 of 3 items passed, 1532 s
   PASS  power        3 of 3 items passed, 1590 s
   PASS  macros       15 of 15 items passed, 1723 s
   PASS  rtl          6 of 6 items passed, 1804 s
   PASS  ir           2 of 2 items passed, 1820 s
   PASS  gatesim      24 of 24 items passed, 1853 s
   PASS  drc          3 of 3 items passed, 1855 s
   PASS  exceptions   3 of 3 items passed, 2061 s
   PASS  constrained  26 of 26 items passed, 2061 s
   PASS  clocks       15 of 15 items passed, 2061 s
   PASS  sdc          32 of 32 items passed, 2062 s
   PASS  mutants      2 of 2 items passed, 2070 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS thp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2. Top
======

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 46 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  design       14 of 14 items passed, 63 s
   PASS  structure    7 of 7 items passed, 79 s
   PASS  grid         7 of 7 items passed, 148 s
   PASS  equiv        6 of 6 items passed, 196 s
   PASS  crossings    8 of 8 items passed, 310 s
   PASS  bench        16 of 16 items passed, 430 s
   PASS  macros       15 of 15 items passed, 499 s
   PASS  parasitics   3 of 3 items passed, 532 s
   OPEN  electrical   10 of 19 items passed, 561 s
           fail slew/func/SS: 1 pins over; worst wire7182/A 0.3955 ns (at most 0.32) [open: 1 pin over 320 ps at SS, wire7182/A at 395.5 ps on the ECO stage's sign
           fail slew/func/TT: 1 pins over; worst wire7182/A 0.3937 ns (at most 0.32) [open: 1 pin over 320 ps at SS, wire7182/A at 395.5 ps on the ECO stage's sign
           fail slew/func/FF: 1 pins over; worst wire7182/A 0.3956 ns (at most 0.32) [open: 1 pin over 320 ps at SS, wire7182/A at 395.5 ps on the ECO stage's sign
           fail slew/shift/SS: 1 pins over; worst wire7182/A 0.3955 ns (at most 0.32) [open: 1 pin over 320 ps at SS, wire7182/A at 395.5 ps on the ECO stage's sig
           fail slew/shift/TT: 1 pins over; worst wire7182/A 0.3937 ns (at most 0.32) [open: 1 pin over 320 ps at SS, wire7182/A at 395.5 ps on the ECO stage's sig
           fail slew/shift/FF: 1 pins over; worst wire7182/A 0.3956 ns (at most 0.32) [open: 1 pin over 320 ps at SS, wire7182/A at 395.5 ps on the ECO stage's sig
           fail slew/capture/SS: 1 pins over; worst wire7182/A 0.3955 ns (at most 0.32) [open: 1 pin over 320 ps at SS, wire7182/A at 395.5 ps on the ECO stage's s
           fail slew/capture/TT: 1 pins over; worst wire7182/A 0.3937 ns (at most 0.32) [open: 1 pin over 320 ps at SS, wire7182/A at 395.5 ps on the ECO stage's s
           fail slew/capture/FF: 1 pins over; worst wire7182/A 0.3956 ns (at most 0.32) [open: 1 pin over 320 ps at SS, wire7182/A at 395.5 ps on the ECO stage's s
   PASS  slack        72 of 72 items passed, 588 s
   PASS  corners      14 of 14 items passed, 594 s
   PASS  coverage     3 of 3 items passed, 601 s
   PASS  gatesim      24 of 24 items passed, 617 s
   PASS  power        4 of 4 items passed, 698 s
   PASS  constrained  26 of 26 items passed, 766 s
   PASS  exceptions   3 of 3 items passed, 766 s
   PASS  clocks       24 of 24 items passed, 766 s
   PASS  sdc          33 of 33 items passed, 770 s
   PASS  routing      6 of 6 items passed, 834 s
   PASS  ir           2 of 2 items passed, 1179 s
   PASS  lvs          7 of 7 items passed, 1193 s
   PASS  rtl          6 of 6 items passed, 1556 s
   PASS  mutants      2 of 2 items passed, 1817 s
   FAIL  drc          3 of 4 items passed, 2901 s
           fail rule/M4.AUX.3: 20 of 'M4 may not bend' at (215.25, 186.95) in thp_top, (215.25, 186.97) in thp_top, (215.25, 188.48) in thp_top and 17 more; stock 
   FAIL  levels       0 of 1 items passed, 0 s
           fail thp_slice: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL thp_top (not signed off): 26 passed; failed: drc, levels; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record
