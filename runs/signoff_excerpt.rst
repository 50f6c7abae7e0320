===========================
Sign-off Report Excerpts
===========================

The lines below are excerpts of the two ``signoff run`` reports of the first
full pass: each check's verdict and its failing items, cut at 160
characters. The slice run is ``signoff run signoff/thp_slice.toml --record``,
the top run ``signoff run signoff/thp_top.toml --record``, both on the
layouts built from commit 77fe0fd. The top's crossings check was then run
again with the [[crossing]] entries added (``--only crossings``).

1. Slice
========

::

   signoff 1.6d: thp_slice (block, asap7); logs in /var/cache/redbud/build/signoff/thp_slice
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 20 s
   PASS  grid         7 of 7 items passed, 26 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    6 of 6 items passed, 32 s
   PASS  design       14 of 14 items passed, 34 s
   PASS  equiv        6 of 6 items passed, 73 s
   PASS  lvs          7 of 7 items passed, 104 s
   PASS  crossings    4 of 4 items passed, 398 s
   PASS  parasitics   3 of 3 items passed, 481 s
   FAIL  electrical   10 of 19 items passed, 481 s
           fail slew/func/SS: 55 pins over; worst _70514_/B 0.3478 ns (at most 0.32), _70534_/B 0.3478 ns (at most 0.32)
           fail slew/func/TT: 51 pins over; worst _70514_/B 0.3441 ns (at most 0.32), _70534_/B 0.3441 ns (at most 0.32)
           fail slew/func/FF: 58 pins over; worst _70514_/B 0.3575 ns (at most 0.32), _70534_/B 0.3575 ns (at most 0.32)
           fail slew/shift/SS: 55 pins over; worst _70514_/B 0.3478 ns (at most 0.32), _70534_/B 0.3478 ns (at most 0.32)
           fail slew/shift/TT: 51 pins over; worst _70514_/B 0.3441 ns (at most 0.32), _70534_/B 0.3441 ns (at most 0.32)
           fail slew/shift/FF: 58 pins over; worst _70514_/B 0.3575 ns (at most 0.32), _70534_/B 0.3575 ns (at most 0.32)
           fail slew/capture/SS: 55 pins over; worst _70514_/B 0.3478 ns (at most 0.32), _70534_/B 0.3478 ns (at most 0.32)
           fail slew/capture/TT: 51 pins over; worst _70514_/B 0.3441 ns (at most 0.32), _70534_/B 0.3441 ns (at most 0.32)
           fail slew/capture/FF: 58 pins over; worst _70514_/B 0.3575 ns (at most 0.32), _70534_/B 0.3575 ns (at most 0.32)
   FAIL  slack        50 of 54 items passed, 484 s
           fail setup/func/SS: -0.02268 ns (at least 0), u_west.u_queue.stage_lane[0]$_SDFF_PP0_/QN to u_west.u_queue.u_sram.u_macro/wdata_in[43]; 8 of 8102 endpoi
           fail hold/func/FF: -0.012489 ns (at least 0), rst_n to rst$_DFF_P_/D; 3 of 8102 endpoints miss, by 0.02217 ns in all
           fail hold/shift/FF: -0.012489 ns (at least 0), rst_n to rst$_DFF_P_/D; 3 of 8102 endpoints miss, by 0.02217 ns in all
           fail hold/capture/FF: -0.012489 ns (at least 0), rst_n to rst$_DFF_P_/D; 3 of 8102 endpoints miss, by 0.02217 ns in all
   PASS  corners      14 of 14 items passed, 485 s
   PASS  routing      6 of 6 items passed, 593 s
   PASS  bench        15 of 15 items passed, 618 s
   PASS  power        3 of 3 items passed, 698 s
   PASS  coverage     3 of 3 items passed, 762 s
   FAIL  ir           0 of 2 items passed, 869 s
           fail drop/VDD: 0.48229 % (at most 0.4), 3.38 mV at u_west.u_hist.u_macro (3.58, 38.688)
           fail drop/VSS: 0.42086 % (at most 0.4), 2.95 mV at u_east.u_hist.u_macro (67.538, 37.92)
   FAIL  clocks       11 of 15 items passed, 880 s
           fail port_skew/func/SS/clk: 0.046719 ns (at most 0.04444), u_mbist.fail[5]$_SDFF_PP0_/CLK at 0.421, mean 0.3742; 2 of 234 port registers over
           fail slew/func/TT: 145.64 ps (at most 60), u_mbist.fail[5]$_SDFF_PP0_/CLK; 8 of 3844 pins over
           fail slew/shift/TT: 145.64 ps (at most 60), u_mbist.fail[5]$_SDFF_PP0_/CLK; 8 of 3844 pins over
           fail slew/capture/TT: 145.64 ps (at most 60), u_mbist.fail[5]$_SDFF_PP0_/CLK; 8 of 3844 pins over
   PASS  constrained  26 of 26 items passed, 881 s
   PASS  exceptions   3 of 3 items passed, 881 s
   PASS  sdc          32 of 32 items passed, 881 s
   PASS  macros       15 of 15 items passed, 924 s
   PASS  rtl          6 of 6 items passed, 970 s
   PASS  drc          3 of 3 items passed, 1030 s
   PASS  gatesim      24 of 24 items passed, 1039 s
   PASS  mutants      2 of 2 items passed, 1190 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL thp_slice (not signed off): 23 passed; failed: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

2. Top
======

::

   signoff 1.6d: thp_top (block, asap7); logs in /var/cache/redbud/build/signoff/thp_top
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 22 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  design       14 of 14 items passed, 41 s
   PASS  grid         7 of 7 items passed, 44 s
   FAIL  crossings    2 of 4 items passed, 106 s
           fail unlisted/func: 41 crossings with no [[crossing]] entry: g_slice[1].u_slice.bist_fail[2] (clk) to u_tap.data_shift[9] (tck), rst_n (asynchronous) to
           fail unlisted/capture: 39 crossings with no [[crossing]] entry: g_slice[1].u_slice.bist_fail[2] (clk) to u_tap.data_shift[9] (tck), u_clock_ctrl.bist_ac
   PASS  bench        16 of 16 items passed, 162 s
   PASS  parasitics   3 of 3 items passed, 222 s
   FAIL  electrical   10 of 19 items passed, 257 s
           fail slew/func/SS: 288 pins over; worst place5662/A 0.7449 ns (at most 0.32), place6395/A 0.6382 ns (at most 0.32)
           fail slew/func/TT: 215 pins over; worst place5662/A 0.6665 ns (at most 0.32), place6395/A 0.6193 ns (at most 0.32)
           fail slew/func/FF: 212 pins over; worst place5662/A 0.6259 ns (at most 0.32), place6395/A 0.6106 ns (at most 0.32)
           fail slew/shift/SS: 288 pins over; worst place5662/A 0.7449 ns (at most 0.32), place6395/A 0.6382 ns (at most 0.32)
           fail slew/shift/TT: 215 pins over; worst place5662/A 0.6665 ns (at most 0.32), place6395/A 0.6193 ns (at most 0.32)
           fail slew/shift/FF: 212 pins over; worst place5662/A 0.6259 ns (at most 0.32), place6395/A 0.6106 ns (at most 0.32)
           fail slew/capture/SS: 288 pins over; worst place5662/A 0.7449 ns (at most 0.32), place6395/A 0.6382 ns (at most 0.32)
           fail slew/capture/TT: 215 pins over; worst place5662/A 0.6665 ns (at most 0.32), place6395/A 0.6193 ns (at most 0.32)
           fail slew/capture/FF: 212 pins over; worst place5662/A 0.6259 ns (at most 0.32), place6395/A 0.6106 ns (at most 0.32)
   FAIL  slack        54 of 72 items passed, 259 s
           fail setup/func/SS: -0.5525 ns (at least 0), u_mbist.bist_mode$_DFF_P_/QN to u_realign.g_bank[0].u_bank.u_macro/raddr_in[0]; 1264 of 10634 endpoints mis
           fail hold/func/SS: -0.068409 ns (at least 0), u_ingress.word_last$_DFF_P_/QN to u_config.state[2]$_DFF_P_/SI; 82 of 10628 endpoints miss, by 2.513 ns in
           fail setup/func/TT: -0.33744 ns (at least 0), u_mbist.bist_mode$_DFF_P_/QN to u_realign.g_bank[0].u_bank.u_macro/raddr_in[0]; 1096 of 10634 endpoints mi
           fail hold/func/TT: -0.069024 ns (at least 0), u_ingress.entry_data[0][28]$_DFFE_PP_/QN to u_config.remaining_rest[17]$_SDFFE_PP0P_/SI; 125 of 10628 endp
           fail setup/func/FF: -0.19609 ns (at least 0), u_mbist.bist_mode$_DFF_P_/QN to u_realign.g_bank[0].u_bank.u_macro/raddr_in[0]; 640 of 10634 endpoints mis
           fail hold/func/FF: -0.067385 ns (at least 0), u_ingress.entry_data[0][28]$_DFFE_PP_/QN to u_config.remaining_rest[17]$_SDFFE_PP0P_/SI; 237 of 10628 endp
           fail removal/shift/SS: -0.11172 ns (at least 0), rst_n to u_reset_sync.first_stage$_DFF_PN0_/RESETN; 2 of 35 endpoints miss, by 0.2234 ns in all
           fail hold/shift/SS: -0.068409 ns (at least 0), u_ingress.word_last$_DFF_P_/QN to u_config.state[2]$_DFF_P_/SI; 82 of 10628 endpoints miss, by 2.513 ns i
           fail removal/shift/TT: -0.077882 ns (at least 0), rst_n to u_reset_sync.first_stage$_DFF_PN0_/RESETN; 2 of 35 endpoints miss, by 0.1557 ns in all
           fail hold/shift/TT: -0.069024 ns (at least 0), u_ingress.entry_data[0][28]$_DFFE_PP_/QN to u_config.remaining_rest[17]$_SDFFE_PP0P_/SI; 125 of 10628 end
           fail removal/shift/FF: -0.057669 ns (at least 0), rst_n to u_reset_sync.first_stage$_DFF_PN0_/RESETN; 2 of 35 endpoints miss, by 0.1153 ns in all
           fail hold/shift/FF: -0.067385 ns (at least 0), u_ingress.entry_data[0][28]$_DFFE_PP_/QN to u_config.remaining_rest[17]$_SDFFE_PP0P_/SI; 237 of 10628 end
   PASS  corners      14 of 14 items passed, 262 s
   PASS  macros       15 of 15 items passed, 276 s
   FAIL  equiv        5 of 6 items passed, 292 s
           fail registers: 24 of 4790 registers' next states differ from the synthesised netlist: g_chain[0].u_lockup.u_latch, g_chain[10].u_lockup.u_latch, g_chai
   PASS  coverage     3 of 3 items passed, 309 s
   PASS  power        4 of 4 items passed, 325 s
   FAIL  clocks       18 of 24 items passed, 330 s
           fail port_skew/func/SS/clk: 0.11188 ns (at most 0.04444), u_ingress.word_data[31]$_DFF_P_/CLK at 0.5662, mean 0.678; 322 of 357 port registers over
           fail slew/func/TT: 286.72 ps (at most 60), u_realign.g_bank[7].u_bank.bist_addr_valid$_DFF_P_/CLK; 40 of 4788 pins over
           fail port_skew/func/TT/clk: 0.09471 ns (at most 0.04444), u_ingress.word_data[31]$_DFF_P_/CLK at 0.4229, mean 0.5177; 126 of 357 port registers over
           fail port_skew/func/FF/clk: 0.084834 ns (at most 0.04444), u_ingress.word_data[31]$_DFF_P_/CLK at 0.3459, mean 0.4307; 92 of 357 port registers over
           fail slew/shift/TT: 286.72 ps (at most 60), u_realign.g_bank[7].u_bank.bist_addr_valid$_DFF_P_/CLK; 40 of 4788 pins over
           fail slew/capture/TT: 286.72 ps (at most 60), u_realign.g_bank[7].u_bank.bist_addr_valid$_DFF_P_/CLK; 40 of 4788 pins over
   PASS  constrained  26 of 26 items passed, 330 s
   PASS  exceptions   3 of 3 items passed, 330 s
   PASS  sdc          33 of 33 items passed, 332 s
   PASS  gatesim      24 of 24 items passed, 333 s
   PASS  routing      6 of 6 items passed, 347 s
   PASS  lvs          7 of 7 items passed, 459 s
   FAIL  ir           0 of 2 items passed, 480 s
           fail drop/VDD: 3.1499 % (at most 2), 22 mV at u_realign.g_bank[5].u_bank.u_macro (399.786, 79.296)
           fail drop/VSS: 3.384 % (at most 2), 23.7 mV at u_realign.g_bank[0].u_bank.u_macro (366.964, 31.248)
   FAIL  rtl          5 of 6 items passed, 718 s
           fail registers: 443 of 4745 registers' next states differ from the RTL: g_chain[0].u_lockup.u_latch, g_chain[10].u_lockup.u_latch, g_chain[11].u_lockup.
   PASS  mutants      2 of 2 items passed, 1242 s
   PASS  drc          3 of 3 items passed, 1436 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail thp_slice: build/signoff/thp_slice/report.json says FAIL
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL thp_top (not signed off): 21 passed; failed: equiv, rtl, crossings, ir, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

3. Top crossings, with the entries
==================================

::

   signoff 1.6d: thp_top (block, asap7); logs in /var/cache/redbud/build/signoff/xtop
   PASS  crossings    8 of 8 items passed, 49 s
