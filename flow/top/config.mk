# ============================================================================
# config.mk : ORFS settings of the top level
# ============================================================================

export DESIGN_NAME     = thp_top
export DESIGN_NICKNAME = thp_top
export THP_ROOT       ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export THP_MACROS      = fakeram7_256x32 fakeregfile_128x64

# The slice enters as its abstract, and its layout joins the top's GDS.
export THP_SLICE_VIEWS        ?= $(THP_ROOT)/build/flow/slice/views/6_final
export THP_BLOCK_LEFS          = $(THP_SLICE_VIEWS)/thp_slice.lef
export THP_BLOCK_SLOW_LIBS     = $(THP_SLICE_VIEWS)/thp_slice_slow.lib
export THP_BLOCK_TYPICAL_LIBS  = $(THP_SLICE_VIEWS)/thp_slice_typical.lib
export THP_BLOCK_FAST_LIBS     = $(THP_SLICE_VIEWS)/thp_slice_fast.lib
export THP_SLICE_GDS         ?= $(THP_ROOT)/build/flow/slice/results/asap7/thp_slice/eco/6_final.gds
export ADDITIONAL_GDS          = $(THP_SLICE_GDS)

include $(THP_ROOT)/flow/common/asap7.mk

# The top's SRAM grid keeps its via plates as generated (pdn_vias.tcl).
export THP_PDN_VIAS = 0

# Slew buffers at the top's ECO stage go halfway along a net's routed
# wire, which reaches the channel round a slice where the wire detours
# (sixth pass). The detailed router then takes the guides of every net, but
# starts from their wires: its first iteration takes about 25 minutes on
# eight threads (runs/sixth_pass.rst; in the fourth pass a run beside
# sign-off and flat timing was stopped there for memory, at 15 GB).
export THP_ECO_BUFFER = 1

# Seven RVT buffers between scan_en and its tree at the ECO stage, for hold
# in capture mode at the flops beside the port (eco_buffer.tcl).
export THP_ECO_SCAN_EN_DELAY = 7

# ============================================================================
# Synthesis
# ============================================================================

# The RTL files are those of the design's own description.
THP_DESIGN_FILES     := $(shell python3 -c "import json; print(' '.join(json.load(open('$(THP_ROOT)/designs/thp_top.json'))['files']))")
export THP_RTL_FILES ?= $(addprefix $(THP_ROOT)/,$(THP_DESIGN_FILES))
export VERILOG_FILES  = $(THP_RTL_FILES) $(sort $(wildcard $(THP_ROOT)/models/*.v))

# ============================================================================
# Floorplan
# ============================================================================

# The die is the slice row with a 12 um channel north and south, twice as
# wide as it is tall. The west region keeps the 40.23 um of the first
# outline, in which its cells fill at most about 40% of each 8 um square
# (clean run's placement). The slices stand 4 um apart, and the east region
# takes the rest of the width, 75.72 um: with 12 um gaps its logic column
# between the bank columns was 24.5 um wide, and global routing overflowed
# there on the vertical layers before its rounds sent a few hundred nets
# round by the channels and the die's edges (runs/clean_run.rst; the gaps
# themselves used at most 0.3% of their tracks but beside slice 3).
export THP_CHANNEL    = 12.0
export THP_SLICE_GAP  = 4.0
export THP_WEST_WIDTH = 40.23
THP_SLICE_SIZE    := $(shell awk '/^ *SIZE/ {print $$2, $$4; exit}' $(THP_BLOCK_LEFS) 2>/dev/null)
THP_DIE_HEIGHT    := $(shell echo $(THP_SLICE_SIZE) | awk '{printf "%.3f", $$2 + 2 * $(THP_CHANNEL)}')
THP_DIE_WIDTH     := $(shell echo $(THP_DIE_HEIGHT) | awk '{printf "%.3f", 2 * $$1}')
export DIE_AREA    = 0 0 $(THP_DIE_WIDTH) $(THP_DIE_HEIGHT)
export CORE_AREA   = 0.54 0.54 $(shell echo $(THP_DIE_WIDTH) $(THP_DIE_HEIGHT) | awk '{printf "%.3f %.3f", $$1 - 0.54, $$2 - 0.54}')

export FOOTPRINT_TCL     = $(THP_ROOT)/flow/top/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL           = $(THP_ROOT)/flow/top/pdn.tcl

# The platform gives M8 and M9 no resistance, which stops the flow's drop
# analysis in the final report.
export PRE_FINAL_REPORT_TCL = $(THP_ROOT)/flow/top/layer_rc.tcl

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY = 0.50

# scan_en gets its port buffer and tree in the resizing step, with the
# functional mode's case value released there (resize_pre.tcl).
export PRE_RESIZE_TCL = $(THP_ROOT)/flow/top/resize_pre.tcl

# West-region registers that the placer drew out are moved back.
export THP_POST_PLACE_TCL = $(THP_ROOT)/flow/top/west_logic.tcl

# Repair buffers over the slices or in the gaps between them move into the
# channels before every legalization of the placement, tree and global-route
# stages (channel_cells.tcl).
export PRE_DETAIL_PLACE_TCL = $(THP_ROOT)/flow/top/channel_cells.tcl

# Wires between buffers stay under 100 um, since the BIST and ingress nets
# cross the die.
export THP_MAX_WIRE_LENGTH = 100

# ============================================================================
# Clock tree
# ============================================================================

# The top builds its own trunk and root gates, the tree builder only the
# branches below them, and each top branch is then delayed once to the
# slices' latency; the TAP clock's far leaves and the reset synchronizer's
# reset pins get buffers of their own (post_tree.tcl).
export PRE_CTS_TCL       = $(THP_ROOT)/flow/top/cts_pre.tcl

# The top's repairs add the slice view's spread of clock tree paths to the
# hold uncertainty at the slice clock pins (slice_hold_margin.tcl).
export THP_AFTER_SDC_TCL = $(THP_ROOT)/flow/top/slice_hold_margin.tcl
export THP_POST_TREE_TCL = $(THP_ROOT)/flow/top/post_tree.tcl

# ============================================================================
# Routing
# ============================================================================

# M8 and M9 carry the power mesh alone.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# The top's branches cross the die, and on M4 a leaf net of the ingress tree
# took 315 ps. The tree routes on M6 and M7, near the M5 estimate that it
# was built with.
export MIN_CLK_ROUTING_LAYER = M6


# Global routing resolves overflow in up to 100 rounds, not the stock 30.
# Long-wire buffers sit in the channels between slices, and their nets must
# detour through the north or south channel, since no horizontal layer is
# free over a slice: the first route laid 12 such nets across slices on M2
# at no capacity, and after 30 rounds two were left (386 overflow, fifth
# pass), while the count still fell from round to round.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose

# Design repair at global route keeps a wider slew margin than placement
# (global_route_pre.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(THP_ROOT)/flow/top/global_route_pre.tcl

# The global-route stage ends by writing sign-off's functional-mode setup
# slack for the gate before detailed routing (make top-grt).
export POST_GLOBAL_ROUTE_TCL = $(THP_ROOT)/flow/top/global_route_post.tcl
