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
