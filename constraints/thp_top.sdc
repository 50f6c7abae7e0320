# ============================================================================
# thp_top.sdc : top level constraints, all modes
# ============================================================================

# Times in ps, loads in fF. SIGNOFF_MODE selects func, shift or capture. The
# implementation flow leaves it unset and is timed in the functional mode,
# where scan_en is held. The scan flops' SI arcs do not depend on SE, so
# shift paths keep their setup and hold checks at the functional period.
# Capture mode leaves scan_en free, so its tree is timed at the shift period.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift capture}} {
    error "thp_top.sdc: unknown mode $mode"
}

# ============================================================================
# Core clock
# ============================================================================

if {$mode in {shift capture}} {
    set period            5000.0
    set setup_uncertainty 150.0
} else {
    set period            888.8
    set setup_uncertainty 27.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold  8.0                [get_clocks clk]

# ============================================================================
# Test clock
# ============================================================================

create_clock -name tck -period 20000.0 [get_ports jtag_tck]
set_clock_uncertainty -setup 600.0 [get_clocks tck]
set_clock_uncertainty -hold  8.0   [get_clocks tck]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk tck}]
}

# ============================================================================
# Crossings between clk and tck
# ============================================================================

# The clocks are asynchronous. Every crossing goes through a two-flop
# synchronizer or a bus qualified by one, so its delay is bounded by one core
# period and its hold check has no meaning. The bound also keeps mbist_done no
# more than one core cycle late at its synchronizer, while the BIST fail bits
# clear two cycles after it falls, so the TAP's last load of them sees final
# values.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# ============================================================================
# Test controls
# ============================================================================

# test_mode is the TAP's scan-mode register. Its flop drives QN on ASAP7, so
# the held value is inverted when the query finds that pin.
set scan_mode_register [get_cells -filter "ref_name =~ DFF*" u_tap.test_mode*]
if {[llength $scan_mode_register] != 1} {
    error "thp_top.sdc: expected one scan-mode register, found [llength $scan_mode_register]"
}
set scan_mode_pin [get_pins -of_objects $scan_mode_register -filter "direction == output"]
set scan_mode_on  [expr {[string match */QN [get_full_name $scan_mode_pin]] ? 0 : 1}]
set scan_mode_off [expr {1 - $scan_mode_on}]

# Functional mode: the TAP has left scan mode and scan_en is low.
if {$mode eq "func"} {
    set_case_analysis $scan_mode_off $scan_mode_pin
    set_case_analysis 0 [get_ports scan_en]
}

# Shift mode: test_mode is static at 1 with no synchronizer, as the TAP
# sets it before the first pattern, and every flop takes its scan input.
if {$mode eq "shift"} {
    set_case_analysis $scan_mode_on $scan_mode_pin
    set_case_analysis 1 [get_ports scan_en]
}

# Capture mode: test_mode is static at 1, flops take their functional input.
# scan_en is left free, so that its tree is timed for the edges between
# shift and capture.
if {$mode eq "capture"} {
    set_case_analysis $scan_mode_on $scan_mode_pin
}

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so they take twice the margin.
set sram_macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
set_timing_derate -early -cell_delay 0.90 $sram_macros
set_timing_derate -late  -cell_delay 1.10 $sram_macros

# ============================================================================
# Port environment
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0  [all_outputs]
set_load 10.0 [get_ports {scan_out* jtag_tdo}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_tck [at_mean_arrival tck]

# ============================================================================
# Framer stream
# ============================================================================

set_input_delay  {*}$outside -max 355.0 [get_ports {in_valid in_data* in_cfg in_last}]
set_input_delay  {*}$outside -min 0.0   [get_ports {in_valid in_data* in_cfg in_last}]
set_output_delay {*}$outside -max 355.0 [get_ports in_ready]
set_output_delay {*}$outside -min 0.0   [get_ports in_ready]

# ============================================================================
# IFFT bus
# ============================================================================

set_output_delay {*}$outside -max 445.0 [get_ports ifft_*]
set_output_delay {*}$outside -min 0.0   [get_ports ifft_*]

# ============================================================================
# Scan
# ============================================================================

# 2.0 ns of the 5 ns shift cycle outside, the same share in the other modes
set_input_delay  {*}$outside -max [expr {0.4 * $period}] [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 0.0                   [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max [expr {0.4 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0                   [get_ports scan_out*]

# ============================================================================
# Core reset
# ============================================================================

# rst_n is asserted asynchronously and released through the synchronizer,
# so its path is bounded by one core period and has no hold check. In test
# mode it bypasses the synchronizer and behaves as a scan input.
if {$mode in {shift capture}} {
    set_input_delay {*}$outside -max [expr {0.4 * $period}] [get_ports rst_n]
    set_input_delay {*}$outside -min 0.0                   [get_ports rst_n]
} else {
    set_max_delay 888.8 -ignore_clock_latency -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
}

# ============================================================================
# TAP
# ============================================================================

set_input_delay  {*}$outside_tck -max 8000.0 [get_ports {jtag_tms jtag_tdi jtag_trst_n}]
set_input_delay  {*}$outside_tck -min 0.0    [get_ports {jtag_tms jtag_tdi jtag_trst_n}]
set_output_delay {*}$outside_tck -max 8000.0 [get_ports jtag_tdo]
set_output_delay {*}$outside_tck -min 0.0    [get_ports jtag_tdo]
