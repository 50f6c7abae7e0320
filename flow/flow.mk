# ============================================================================
# flow.mk : physical design targets of the slice and the top
# ============================================================================

FLOW_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD := $(FLOW_ROOT)/build/flow
FLOW_HOME  ?= /opt/orfs/flow
FLOW_CORES ?= 8

# Database that the checks read: the globally placed one
FLOW_CHECK_STAGE ?= 3_3_place_gp

# The platform overwrites DONT_USE_CELLS from a design's config, so the list
# goes on the command line. DFFHQx4 has no scan twin and is barred.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ORFS on one level: $(call orfs,LEVEL) TARGET
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
    WORK_HOME=$(FLOW_BUILD)/$(1) \
    FLOW_VARIANT=base \
    NUM_CORES=$(FLOW_CORES) \
    THP_ROOT=$(FLOW_ROOT) \
    DONT_USE_CELLS='$(FLOW_DONT_USE)'

slice_results = $(FLOW_BUILD)/slice/results/asap7/thp_slice/base
top_results   = $(FLOW_BUILD)/top/results/asap7/thp_top/base

.PHONY: slice-synth slice-floorplan slice-place slice-abstract slice-report slice-check
.PHONY: top-synth top-floorplan top-place top-report top-check
.PHONY: ci-flow flow-clean

# ============================================================================
# Slice
# ============================================================================

slice-synth:
	$(call orfs,slice) synth

slice-floorplan:
	$(call orfs,slice) floorplan

slice-place:
	$(call orfs,slice) place

# Views for the top, one corner a session, from the placed slice
slice-abstract: slice-place
	$(call orfs,slice) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/write_abstract.tcl \
	    CORNERS=slow THP_ABSTRACT=1 THP_STAGE=3_place RUN_LOG_NAME_STEM=abstract_slow
	$(call orfs,slice) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/write_abstract.tcl \
	    CORNERS=fast THP_ABSTRACT=1 THP_STAGE=3_place RUN_LOG_NAME_STEM=abstract_fast

slice-report:
	$(call orfs,slice) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/report_place.tcl \
	    THP_STAGE=3_place RUN_LOG_NAME_STEM=report_place THP_PICTURE=$(FLOW_BUILD)/pictures/slice_place.png

# Constraint, macro and supply checks on the globally placed slice, one
# session for each mode, then the floorplan targets
slice-check:
	for mode in flow func shift capture; do \
	    $(call orfs,slice) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/check_flow.tcl \
	        THP_STAGE=$(FLOW_CHECK_STAGE) THP_CHECK_MODE=$$mode CORNERS=slow RUN_LOG_NAME_STEM=check_$$mode || exit 1; \
	done
	$(call orfs,slice) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl \
	    THP_STAGE=$(FLOW_CHECK_STAGE) THP_LEVEL=slice RUN_LOG_NAME_STEM=check_floorplan

# ============================================================================
# Top
# ============================================================================

top-synth: slice-abstract
	$(call orfs,top) synth

top-floorplan: top-synth
	$(call orfs,top) floorplan

top-place: top-synth
	$(call orfs,top) place

top-report:
	$(call orfs,top) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/report_place.tcl \
	    THP_STAGE=3_place RUN_LOG_NAME_STEM=report_place THP_PICTURE=$(FLOW_BUILD)/pictures/top_place.png

top-check:
	for mode in flow func shift capture; do \
	    $(call orfs,top) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/check_flow.tcl \
	        THP_STAGE=$(FLOW_CHECK_STAGE) THP_CHECK_MODE=$$mode CORNERS=slow RUN_LOG_NAME_STEM=check_$$mode || exit 1; \
	done
	$(call orfs,top) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl \
	    THP_STAGE=$(FLOW_CHECK_STAGE) THP_LEVEL=top RUN_LOG_NAME_STEM=check_floorplan

# ============================================================================
# Continuous integration
# ============================================================================

# The slice from synthesis through global placement, then its checks
ci-flow:
	$(call orfs,slice) 3_3_place_gp
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk slice-check

flow-clean:
	rm -rf $(FLOW_BUILD)/slice $(FLOW_BUILD)/top
