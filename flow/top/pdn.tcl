# ============================================================================
# pdn.tcl : top power mesh from M1 to M9
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard cells and mesh
# ============================================================================

# The top's own cells take the slice's M1 to M6 grid. M7 crosses the slices
# to reach their M6 pins, and M8 and M9 form the mesh under the bumps, whose
# straps are the top's supply pins. The drop lies in this upper mesh, spread
# over the distance to the nearest bump of each rail: with M7 at 10.8 um and
# M8 and M9 at 12.5 um the east region dropped 3.2% and 3.4%, and at half
# those pitches 1.6%, with bumps 50 um apart on each rail. The rails now
# share one 50 um array, so each bump carries twice the current, and M8 and
# M9 take straps of 1.9 um, just under the layers' 2 um width limit, at
# 5.4 um, which gives each rail 35% of both layers.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 5.4  -offset 1.000
add_pdn_stripe -grid core -layer M8 -width 1.9   -spacing 0.8   -pitch 5.4  -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.9   -spacing 0.8   -pitch 5.4  -offset 2.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default cut arrays break the deck's via spacing above M6.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ============================================================================
# Slices
# ============================================================================

# The slices' M6 pins meet the M7 straps that cross them.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells thp_slice -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}

# ============================================================================
# SRAM macros
# ============================================================================

# Each macro takes its current through its M4 rails. Dense M5 straps over
# it carry that current to the M6 mesh on short, parallel paths, since the
# core mesh alone left one thin strap to a macro and 18 mV of drop there.
# At 0.216 um each crossing of an M4 rail takes two V4 cuts.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_256x32 fakeregfile_128x64} \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe  -grid sram -layer M5 -width 0.216 -spacing 0.072 -pitch 0.72 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
