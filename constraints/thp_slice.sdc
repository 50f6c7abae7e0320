# ============================================================================
# thp_slice.sdc : slice partition constraints, all modes
# ============================================================================

# Times in ps, loads in fF. SIGNOFF_MODE selects func, shift or capture. The
# implementation flow leaves it unset and runs at the functional period with
# scan_en and test_mode free, so that shift paths also get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {flow func shift capture}} {
    error "thp_slice.sdc: unknown mode $mode"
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
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# ============================================================================
# Test controls
# ============================================================================

# Functional mode: scan and the root gate's test enable are off.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# Shift mode: every flop takes its scan input and the root gate is open.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
}

# Capture mode: flops take their functional input with the root gate open.
# scan_en is left free, so that its tree is timed at the shift period for
# the edges between shift and capture.
if {$mode eq "capture"} {
    set_case_analysis 1 [get_ports test_mode]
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

# Views for the top are written without drivers, because write_timing_model
# would otherwise fold the clock port's driver into every arc.
if {![info exists ::env(THP_ABSTRACT)] || !$::env(THP_ABSTRACT)} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ============================================================================
# Functional ports
# ============================================================================

# Every functional port is registered inside the slice, which keeps 228.8 ps
# of the cycle for the port register and its wire. The top gets 660 ps.
set functional_inputs  [get_ports -filter "direction == input" {rst_n clk_en ing_* bist_start hin_*}]
set functional_outputs [get_ports -filter "direction == output" {ing_credit* bist_done bist_fail* busy hout_* res_*}]
set_input_delay  {*}$outside -max 660.0 $functional_inputs
set_input_delay  {*}$outside -min 0.0   $functional_inputs
set_output_delay {*}$outside -max 660.0 $functional_outputs
set_output_delay {*}$outside -min 0.0   $functional_outputs

# ============================================================================
# Scan ports
# ============================================================================

# Budgets scale with the period: 2.5 ns and 3.0 ns of the 5 ns shift cycle.
# The chain enters from a lockup latch that opens half a cycle early. The
# flow times scan_en and test_mode at the functional period, where their
# trees get the whole cycle, because they only switch between patterns.
set control_share [expr {$mode eq "flow" ? 0.0 : 0.5}]
set_input_delay  {*}$outside -max [expr {$control_share * $period}] [get_ports {scan_en test_mode}]
set_input_delay  {*}$outside -min 0.0                   [get_ports {scan_en test_mode}]
set_input_delay  {*}$outside -max [expr {0.6 * $period}] [get_ports scan_in*]
set_input_delay  {*}$outside -min 0.0                   [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.5 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0                   [get_ports scan_out*]
