# ============================================================================
# pdn.tcl : slice power grid up to its M6 pins
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard cells
# ============================================================================

# M1 and M2 follow the rails, M5 and M6 form the mesh, and every M6 strap is
# a pin that the top joins from M7. The mesh pitch is 2.7 um because the
# slice's share of drop is 0.4%, and a 5.4 um mesh left 0.73% on the rails
# under the clock tree's leaf buffers.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ============================================================================
# SRAM macros
# ============================================================================

# Each macro takes its current through its M4 rails. Dense M5 straps over
# it carry that current to the M6 mesh on short, parallel paths, since the
# core mesh alone left one thin strap to a macro and 18 mV of drop there.
# The straps are 0.216 um wide so that every crossing of an M4 rail takes two
# V4 cuts: with one cut at a 0.96 um pitch the history register files still
# dropped 0.48%, nearly all of it in the cuts beside the macro's feed point.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_masters [[$inst getMaster] getName]
    }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $sram_masters] \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe  -grid sram -layer M5 -width 0.216 -spacing 0.072 -pitch 0.72 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
