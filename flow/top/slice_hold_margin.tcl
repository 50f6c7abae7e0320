# ============================================================================
# slice_hold_margin.tcl : hold margin at the slices' clock pins in the top's repairs
# ============================================================================

# Sourced after each reading of the SDC in the top's repairs (tree stage,
# global route, ECO stage). The slice's timing view gives each input one
# hold value, while the registers behind its inputs are clocked anywhere
# between the view's min_clock_tree_path and max_clock_tree_path. On the
# path from u_distributor.u_grid.tok_profile[1] into slice 0 the clean run's
# top read +19.3 ps of hold on the view and flat timing -1.1 ps: the view's
# value (116.2 ps) lay 10.5 ps under what the slice's own timing gives for
# that register (126.7 ps), and the rest came from the 66 ps edge at the
# slice's clock pin. The top's repairs therefore add the fast view's spread
# of clock tree paths to the hold uncertainty at each slice clock pin.
# Sign-off's SDC is not changed, and flat timing judges the result.
set view_file [lindex $::env(THP_BLOCK_FAST_LIBS) 0]
set view [open $view_file]
set view_text [read $view]
close $view
set number {"([-0-9.]+)"}
foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern "timing_type : $kind;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\($number\\);\\s*.\\s*cell_fall\\(scalar\\)\\s*.\\s*values\\($number\\)"
    set found [regexp -all -inline $pattern $view_text]
    if {[llength $found] != 3} {
        utl::error FLW 944 "slice_hold_margin: no single $kind in $view_file"
    }
    set tree_values($kind) [lrange $found 1 2]
}
set spread [expr {[tcl::mathfunc::max {*}$tree_values(max_clock_tree_path)] \
    - [tcl::mathfunc::min {*}$tree_values(min_clock_tree_path)]}]

# The SDC's own hold uncertainty of clk, which a pin's value replaces
set base_uncertainty 8.0
set slice_clock_pins {}
foreach slice [get_cells -filter "ref_name == thp_slice" *] {
    lappend slice_clock_pins [get_pins "[get_full_name $slice]/clk"]
}
if {[llength $slice_clock_pins] != 4} {
    utl::error FLW 945 "slice_hold_margin: expected four slice clock pins, found [llength $slice_clock_pins]"
}
set_clock_uncertainty -hold [expr {$base_uncertainty + $spread}] $slice_clock_pins
utl::info FLW 946 "slice_hold_margin: hold uncertainty [format %.1f [expr {$base_uncertainty + $spread}]] ps\
    at the slice clock pins (view's tree spread [format %.1f $spread] ps)"
