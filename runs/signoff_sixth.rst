===============================
Sixth Pass: Sign-off Excerpts
===============================

Excerpts of the sixth pass's whole ``signoff run`` of each level, notes
left out, on the databases built by the scripts of commits 138cc74 and
0f9d985 (``runs/sixth_pass.rst``, section 3). The slice's run was started
first and the top's after it had finished.

1. Slice
========

``signoff run signoff/thp_slice.toml -j 6 --record``::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 41 s
   PASS  grid         7 of 7 items passed, 52 s
   PASS  size         2 of 2 items passed, 55 s
   PASS  design       14 of 14 items passed, 57 s
   PASS  structure    6 of 6 items passed, 59 s
   PASS  crossings    4 of 4 items passed, 192 s
   PASS  lvs          7 of 7 items passed, 212 s
   PASS  equiv        6 of 6 items passed, 255 s
   PASS  electrical   19 of 19 items passed, 408 s
   PASS  parasitics   3 of 3 items passed, 411 s
   PASS  slack        54 of 54 items passed, 414 s
   PASS  corners      14 of 14 items passed, 416 s
   PASS  macros       15 of 15 items passed, 834 s
   PASS  power        3 of 3 items passed, 949 s
   PASS  exceptions   3 of 3 items passed, 1073 s
   PASS  clocks       15 of 15 items passed, 1074 s
   PASS  constrained  26 of 26 items passed, 1074 s
   PASS  sdc          32 of 32 items passed, 1075 s
   PASS  routing      6 of 6 items passed, 1142 s
   PASS  bench        15 of 15 items passed, 1287 s
   PASS  rtl          6 of 6 items passed, 1336 s
   PASS  drc          3 of 3 items passed, 1354 s
   PASS  coverage     3 of 3 items passed, 1354 s
   PASS  gatesim      24 of 24 items passed, 1361 s
   PASS  ir           2 of 2 items passed, 1374 s
   PASS  mutants      2 of 2 items passed, 1524 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS thp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2. Top
======

``signoff run signoff/thp_top.toml -j 10 --record``, with ``signoff/pending``
empty::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 52 s
   PASS  size         2 of 2 items passed, 53 s
   PASS  structure    7 of 7 items passed, 82 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  grid         7 of 7 items passed, 118 s
   PASS  equiv        6 of 6 items passed, 119 s
   PASS  crossings    8 of 8 items passed, 222 s
   PASS  parasitics   3 of 3 items passed, 274 s
   PASS  electrical   19 of 19 items passed, 275 s
   PASS  slack        72 of 72 items passed, 280 s
   PASS  corners      14 of 14 items passed, 283 s
   PASS  bench        16 of 16 items passed, 325 s
   PASS  macros       15 of 15 items passed, 404 s
   PASS  exceptions   3 of 3 items passed, 602 s
   PASS  gatesim      24 of 24 items passed, 620 s
   PASS  constrained  26 of 26 items passed, 621 s
   PASS  clocks       24 of 24 items passed, 622 s
   PASS  sdc          33 of 33 items passed, 626 s
   PASS  coverage     3 of 3 items passed, 628 s
   PASS  power        4 of 4 items passed, 732 s
   PASS  routing      6 of 6 items passed, 759 s
   PASS  mutants      2 of 2 items passed, 1076 s
   PASS  lvs          7 of 7 items passed, 1103 s
   PASS  ir           2 of 2 items passed, 1117 s
   PASS  rtl          6 of 6 items passed, 1339 s
   PASS  drc          3 of 3 items passed, 2643 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS thp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's clock figures from the same run's report (``clocks``)::

   port_skew/func/SS/clk   0.030165 ns (at most 0.04444), config_enable$_DFF_P_/CLK at 0.4127, mean 0.4429; 0 of 358 port registers over
   slew/func/TT            59.949 ps (at most 60), u_tap.data_shift[7]$_DFFE_PP_/CLK; 0 of 4908 pins over

3. Release runs on the same databases
=====================================

``signoff run signoff/thp_slice.toml --release -j 3 --out
build/signoff/slice_release``, run after the slice's recorded run::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 43 s
   PASS  size         2 of 2 items passed, 63 s
   PASS  grid         7 of 7 items passed, 63 s
   PASS  design       14 of 14 items passed, 67 s
   PASS  structure    6 of 6 items passed, 68 s
   PASS  crossings    4 of 4 items passed, 201 s
   PASS  lvs          7 of 7 items passed, 237 s
   PASS  equiv        6 of 6 items passed, 736 s
   PASS  macros       15 of 15 items passed, 745 s
   PASS  routing      6 of 6 items passed, 1203 s
   PASS  electrical   19 of 19 items passed, 1327 s
   PASS  parasitics   3 of 3 items passed, 1328 s
   PASS  slack        54 of 54 items passed, 1331 s
   PASS  corners      14 of 14 items passed, 1332 s
   PASS  bench        15 of 15 items passed, 1577 s
   PASS  rtl          6 of 6 items passed, 1752 s
   PASS  power        3 of 3 items passed, 1796 s
   PASS  coverage     3 of 3 items passed, 1876 s
   PASS  exceptions   3 of 3 items passed, 2100 s
   PASS  clocks       15 of 15 items passed, 2101 s
   PASS  constrained  26 of 26 items passed, 2101 s
   PASS  sdc          32 of 32 items passed, 2101 s
   PASS  ir           2 of 2 items passed, 2158 s
   PASS  gatesim      24 of 24 items passed, 2470 s
   PASS  drc          3 of 3 items passed, 2478 s
   PASS  mutants      2 of 2 items passed, 2733 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS thp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/thp_top.toml --release -j 8 --out
build/signoff/top_release``, run after the top's recorded run::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 64 s
   PASS  size         2 of 2 items passed, 67 s
   PASS  design       14 of 14 items passed, 80 s
   PASS  structure    7 of 7 items passed, 98 s
   PASS  equiv        6 of 6 items passed, 165 s
   PASS  crossings    8 of 8 items passed, 234 s
   PASS  grid         7 of 7 items passed, 276 s
   PASS  bench        16 of 16 items passed, 334 s
   PASS  parasitics   3 of 3 items passed, 631 s
   PASS  electrical   19 of 19 items passed, 688 s
   PASS  slack        72 of 72 items passed, 693 s
   PASS  corners      14 of 14 items passed, 699 s
   PASS  macros       15 of 15 items passed, 706 s
   PASS  power        4 of 4 items passed, 793 s
   PASS  coverage     3 of 3 items passed, 808 s
   PASS  gatesim      24 of 24 items passed, 811 s
   PASS  exceptions   3 of 3 items passed, 814 s
   PASS  clocks       24 of 24 items passed, 814 s
   PASS  constrained  26 of 26 items passed, 814 s
   PASS  sdc          33 of 33 items passed, 820 s
   PASS  routing      6 of 6 items passed, 906 s
   PASS  lvs          7 of 7 items passed, 1080 s
   PASS  ir           2 of 2 items passed, 1147 s
   PASS  rtl          6 of 6 items passed, 1561 s
   PASS  mutants      2 of 2 items passed, 2266 s
   PASS  drc          3 of 3 items passed, 2906 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS thp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
