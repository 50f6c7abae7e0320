# ============================================================================
# set_rc.tcl : layer parasitics for estimation, clock wires on M5
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, well above any layer the
# tree is routed on. The tree runs on M5 (19 ohm/um).
set_wire_rc -clock -layer M5
