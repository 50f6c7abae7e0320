# ============================================================================
# config.mk : ORFS settings of the slice partition
# ============================================================================

export DESIGN_NAME     = thp_slice
export DESIGN_NICKNAME = thp_slice
export THP_ROOT       ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export THP_MACROS      = fakeram7_128x64 fakeregfile_32x46 fakeregfile_64x64

include $(THP_ROOT)/flow/common/asap7.mk

# The ECO stage widens the M4 plates of the SRAM grid's vias (pdn_vias.tcl).
export THP_PDN_VIAS = 1

# ============================================================================
# Synthesis
# ============================================================================

# The RTL files are those of the design's own description.
THP_DESIGN_FILES     := $(shell python3 -c "import json; print(' '.join(json.load(open('$(THP_ROOT)/designs/thp_slice.json'))['files']))")
export THP_RTL_FILES ?= $(addprefix $(THP_ROOT)/,$(THP_DESIGN_FILES))
export VERILOG_FILES  = $(THP_RTL_FILES) $(sort $(wildcard $(THP_ROOT)/models/*.v))

# ============================================================================
# Floorplan
# ============================================================================

# Cells and macros fill 54% of the core at the floorplan. The outline keeps
# the plan's 58 x 150 um proportion, so the four slices and their channels
# make a 2:1 die.
export CORE_UTILIZATION  = 54
export CORE_ASPECT_RATIO = 2.586
export CORE_MARGIN       = 0.54

export FOOTPRINT_TCL      = $(THP_ROOT)/flow/slice/floorplan.tcl
export MACRO_ROWS_HALO_X  = 1.0
export MACRO_ROWS_HALO_Y  = 1.08
export PDN_TCL            = $(THP_ROOT)/flow/slice/pdn.tcl
export POST_PDN_TCL       = $(THP_ROOT)/flow/slice/root_gate.tcl

# The ungated registers are delayed to the gated ones' mean after the tree.
export THP_POST_TREE_TCL  = $(THP_ROOT)/flow/slice/reset_clock.tcl

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY = 0.62

# ============================================================================
# Routing
# ============================================================================

# Signals stay on M6 and below, so the top can cross the slice on M7.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
