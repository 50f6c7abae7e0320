# ============================================================================
# asap7.mk : kit settings shared by every level
# ============================================================================

export PLATFORM = asap7

# ============================================================================
# Libraries and corners
# ============================================================================

# LVT comes first, so flops, clock buffers and tap cells are LVT.
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis maps at the slow corner, and every later stage times and repairs
# at both corners. The SRAMs have one typical view, used at both.
export CORNER          = WC
export CORNERS         = slow fast
export SRAM_LIB_DIR    = $(FLOW_HOME)/platforms/asap7/lib/NLDM
export SRAM_LEF_DIR    = $(FLOW_HOME)/platforms/asap7/lef
export ADDITIONAL_LIBS = $(foreach macro,$(THP_MACROS),$(SRAM_LIB_DIR)/$(macro).lib) $(THP_BLOCK_SLOW_LIBS)
export ADDITIONAL_LEFS = $(foreach macro,$(THP_MACROS),$(SRAM_LEF_DIR)/$(macro).lef) $(THP_BLOCK_LEFS)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(foreach macro,$(THP_MACROS),$(SRAM_LIB_DIR)/$(macro).lib) $(THP_BLOCK_SLOW_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(foreach macro,$(THP_MACROS),$(SRAM_LIB_DIR)/$(macro).lib) $(THP_BLOCK_FAST_LIBS)

# The typical corner serves only the block views that sign-off needs at TT.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(foreach macro,$(THP_MACROS),$(SRAM_LIB_DIR)/$(macro).lib) $(THP_BLOCK_TYPICAL_LIBS)

# The fake register files have no layout.
export GDS_ALLOW_EMPTY = fake.*

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(THP_ROOT)/constraints/$(DESIGN_NAME).sdc
export THP_SDC            = $(SDC_FILE)

# The stock adder map and ABC's default mapping leave the multipliers short of
# the period at this size. Flops map to DFFHQN, whose scan twin is SDFH.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       ?= 0

# ============================================================================
# Floorplan
# ============================================================================

export PRE_FLOORPLAN_TCL = $(THP_ROOT)/flow/common/scan_replace.tcl

# ============================================================================
# Placement and repair
# ============================================================================

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(THP_ROOT)/flow/common/global_place_post.tcl
export POST_DETAIL_PLACE_TCL  = $(THP_ROOT)/flow/common/place_repair.tcl

# Timing repair resizes and buffers, but clones no gate.
export SKIP_GATE_CLONING      = 1

# Design repair aims 20% inside the slew and capacitance limits, because
# routed wires came out longer than the placement estimate: a BUFx10 net of
# 131 loads repaired at placement read 348 ps of slew once routed.
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20

# ============================================================================
# Clock tree
# ============================================================================

# Timing repair waits until the SDC is read again on the built tree, so that
# port budgets count from the mean clock arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(THP_ROOT)/flow/common/post_cts.tcl

# Hold repair keeps 25 ps in hand. With 15 ps, the routed slice still missed
# hold by up to 21 ps at the fast corner on its reset input.
export HOLD_SLACK_MARGIN      = 25
export SKIP_REPORT_METRICS    ?= 1

# The ECO stage on the routed database repairs hold to 10 ps on extracted
# wires.
export THP_ECO_HOLD_MARGIN    = 10

# Setup is repaired first, to 40 ps, by threshold swaps alone, on the
# parasitics that sign-off extracts from the base variant's filled database.
# The stage's own extraction had read the slice 15 to 47 ps better than
# sign-off did (+25.4 against -6.2 ps after swaps to 20 ps in the third
# pass), and flat timing reads the top's slice-to-bank paths 23 ps worse
# than the top's own timing on the slice's views (-11.5 against +11.7 ps),
# which the 40 ps cover.
export THP_ECO_SETUP_MARGIN   = 40

# Hold misses of a few picoseconds are repaired by swaps to RVT (no new
# cells), up to 5 ps of slack.
export THP_ECO_HOLD_SWAP_MARGIN = 5

# Pins within 5% of the 320 ps slew limit get a buffer on their net, placed
# into free sites and routed incrementally (eco_buffer.tcl).
export THP_ECO_SLEW_MARGIN    = 5
export THP_ECO_BUFFER        ?= 1
export THP_ECO_BUFFER_CELL    = BUFx6f_ASAP7_75t_L
# A register's clock pin over 55 ps at SS moves one level down its tree
# (eco_buffer.tcl): the limit is 60 ps at TT, and the same parasitics are
# slower at SS.
export THP_ECO_CLOCK_SLEW     = 55
# Delay cells between the scan_en port and its tree (eco_buffer.tcl): none
# unless a level sets a count.
export THP_ECO_SCAN_EN_DELAY ?= 0
export THP_ECO_SCAN_EN_CELL   = BUFx2_ASAP7_75t_R
export PRE_CTS_TCL            = $(THP_ROOT)/flow/common/cts_pre.tcl

# A tree of BUFx12 on M5 keeps insertion near 300 ps at this size. Leaf
# clusters of at most 12 sinks within 25 um keep the clock pins' slew
# under the 60 ps that sign-off allows at the typical corner.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE       = 12
export CTS_CLUSTER_DIAMETER   = 25
