name,figure,value
thp_slice,bench_full_end_ns,2305.2
thp_slice,bench_full_start_ns,1442.4
thp_slice,bench_idle_end_ns,3394.6
thp_slice,bench_idle_start_ns,2794.6
thp_slice,bench_region0_peak_stripes,29
thp_slice,bench_region1_peak_stripes,25
thp_slice,bench_region2_peak_stripes,22
thp_slice,bench_region3_peak_stripes,18
thp_slice,bench_region4_peak_stripes,14
thp_slice,bench_region5_peak_stripes,11
thp_slice,bench_region6_peak_stripes,7
thp_slice,bench_region7_peak_stripes,3
thp_slice,bench_symbol_cycles,30
thp_slice,cell_area_um2,5973.85
thp_slice,core_area_um2,12688.8
thp_slice,die_area_um2,12965.3
thp_slice,excepted_endpoints,0
thp_slice,exceptions,5
thp_slice,hold_slack_ns,0.000329
thp_slice,period_ns,0.8888
thp_slice,power_mw,69.384
thp_slice,setup_slack_ns,0.003264
thp_slice,synth_cells,43300
thp_slice,timed_endpoints,28516
thp_slice,wire_length_um,203567
thp_top,bench_full_end_ns,2305.2
thp_top,bench_full_start_ns,1442.4
thp_top,bench_idle_end_ns,3394.6
thp_top,bench_idle_start_ns,2794.6
thp_top,bench_region0_peak_stripes,29
thp_top,bench_region1_peak_stripes,25
thp_top,bench_region2_peak_stripes,22
thp_top,bench_region3_peak_stripes,18
thp_top,bench_region4_peak_stripes,14
thp_top,bench_region5_peak_stripes,11
thp_top,bench_region6_peak_stripes,7
thp_top,bench_region7_peak_stripes,3
thp_top,bench_symbol_cycles,30
thp_top,cell_area_um2,4794.01
thp_top,core_area_um2,84313.5
thp_top,die_area_um2,85080.6
thp_top,excepted_endpoints,240
thp_top,exceptions,11
thp_top,hold_slack_ns,0.015239
thp_top,max_delays_ns,0.8888
thp_top,period_ns,0.8888
thp_top,power_mw,372.278
thp_top,setup_slack_ns,0
thp_top,synth_cells,24986
thp_top,timed_endpoints,38563
thp_top,wire_length_um,366158
