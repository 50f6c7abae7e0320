# ============================================================================
# flow.mk : physical design targets of the slice and the top
# ============================================================================

FLOW_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD := $(FLOW_ROOT)/build/flow
FLOW_HOME  ?= /opt/orfs/flow
FLOW_CORES ?= 8

# Database that the checks read: the globally placed one
FLOW_CHECK_STAGE ?= 3_3_place_gp

# Slice database that the top's views come from. The routed slice serves the
# top's own runs; an earlier stage serves a quick synthesis of the top, whose
# results then go to a variant of its own.
FLOW_ABSTRACT_STAGE ?= 6_final

# The platform overwrites DONT_USE_CELLS from a design's config, so the list
# goes on the command line. DFFHQx4 has no scan twin and is barred.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Each level is routed in the base variant, and its ECO stage repairs a copy
# of that database in the eco variant, which sign-off, the views and the top
# then read.
SLICE_VARIANT ?= eco
TOP_VARIANT   ?= eco

slice_views   = $(FLOW_BUILD)/slice/views/$(FLOW_ABSTRACT_STAGE)
slice_target  = $(or $(if $(filter 6_final,$(FLOW_ABSTRACT_STAGE)),finish),$(if $(filter 3_place,$(FLOW_ABSTRACT_STAGE)),place),$(slice_results)/$(FLOW_ABSTRACT_STAGE).odb)
slice_variant = $(if $(filter 6_final,$(FLOW_ABSTRACT_STAGE)),$(SLICE_VARIANT),base)
top_variant   = $(if $(filter 6_final,$(FLOW_ABSTRACT_STAGE)),base,$(FLOW_ABSTRACT_STAGE))
slice_results = $(FLOW_BUILD)/slice/results/asap7/thp_slice/base
slice_final   = $(FLOW_BUILD)/slice/results/asap7/thp_slice/$(slice_variant)
top_results   = $(FLOW_BUILD)/top/results/asap7/thp_top/$(top_variant)
top_final     = $(FLOW_BUILD)/top/results/asap7/thp_top/$(TOP_VARIANT)

# ORFS on one level: $(call orfs,LEVEL,VARIANT,CORES) TARGET
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
    WORK_HOME=$(FLOW_BUILD)/$(1) \
    FLOW_VARIANT=$(if $(2),$(2),base) \
    NUM_CORES=$(if $(3),$(3),$(FLOW_CORES)) \
    THP_ROOT=$(FLOW_ROOT) \
    THP_SLICE_VIEWS=$(slice_views) \
    THP_SLICE_GDS=$(slice_final)/6_final.gds \
    SET_RC_TCL=$(FLOW_ROOT)/flow/common/set_rc.tcl \
    DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-final slice-eco slice-abstract slice-report slice-check slice-scan-check
.PHONY: top-grt grt-gate-check top-congestion-start top-detours pictures top-synth top-floorplan top-place top-cts top-route top-final top-eco top-report top-check top-channels top-bumps top-clock-report views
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

slice-cts:
	$(call orfs,slice) cts

slice-route:
	$(call orfs,slice) route

slice-final:
	$(call orfs,slice) finish

# ECO stage of a level: $(call eco_stage,LEVEL). The hold step
# (THP_ECO_HOLD=1) is off by default: its detailed route on the routed
# slice did not converge (runs/second_pass.rst, section 6), so the stage
# runs the setup swaps alone.
THP_ECO_HOLD ?= 0
eco_dir   = $(FLOW_BUILD)/$(1)/results/asap7/thp_$(1)/eco
eco_hold  = $(if $(filter 1,$(THP_ECO_HOLD)), \
    $(call orfs,$(1),eco) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/eco.tcl CORNERS=slow THP_ECO_MODE=func RUN_LOG_NAME_STEM=6_0_eco, \
    cp $(call eco_dir,$(1))/6_0_routed.odb $(call eco_dir,$(1))/6_1_fill.odb && \
    cp $(call eco_dir,$(1))/6_0_routed.sdc $(call eco_dir,$(1))/6_1_fill.sdc)
# The stage times the routed database on the parasitics that sign-off
# extracts from the base variant's filled database (slow corner); the
# threshold swaps leave every wire as it is.
eco_spef      = $(FLOW_ROOT)/build/signoff/eco_spef_$(1)/parasitics/SS.spef
eco_spef_fast = $(FLOW_ROOT)/build/signoff/eco_spef_$(1)/parasitics/FF.spef
eco_stage = mkdir -p $(FLOW_BUILD)/$(1)/results/asap7/thp_$(1)/eco && \
    cp $(FLOW_BUILD)/$(1)/results/asap7/thp_$(1)/base/6_1_fill.odb $(FLOW_BUILD)/$(1)/results/asap7/thp_$(1)/eco/6_0_routed.odb && \
    cp $(FLOW_BUILD)/$(1)/results/asap7/thp_$(1)/base/6_1_fill.sdc $(FLOW_BUILD)/$(1)/results/asap7/thp_$(1)/eco/6_0_routed.sdc && \
    cp $(FLOW_BUILD)/$(1)/results/asap7/thp_$(1)/base/5_route.sdc $(FLOW_BUILD)/$(1)/results/asap7/thp_$(1)/eco/5_route.sdc && \
    cd $(FLOW_ROOT) && signoff run signoff/thp_$(1).toml --only parasitics -D variant=base -D stage=6_1_fill \
        --out build/signoff/eco_spef_$(1) -j 3 && test -s $(eco_spef) && test -s $(eco_spef_fast) && \
    $(call orfs,$(1),eco) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/eco_setup.tcl CORNERS=slow \
        THP_ECO_SPEF=$(eco_spef) RUN_LOG_NAME_STEM=6_0_eco_setup && \
    $(call orfs,$(1),eco) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/eco_apply.tcl RUN_LOG_NAME_STEM=6_0_eco_apply && \
    $(call orfs,$(1),eco) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/eco_hold_swap.tcl CORNERS=slow \
        THP_ECO_SPEF=$(eco_spef) RUN_LOG_NAME_STEM=6_0_eco_hold_swap_slow && \
    $(call orfs,$(1),eco) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/eco_hold_swap.tcl CORNERS=fast \
        THP_ECO_SPEF=$(eco_spef_fast) RUN_LOG_NAME_STEM=6_0_eco_hold_swap_fast && \
    $(call orfs,$(1),eco) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/pdn_vias.tcl RUN_LOG_NAME_STEM=6_0_pdn_vias && \
    $(call orfs,$(1),eco) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/eco_buffer.tcl CORNERS=slow \
        THP_ECO_SPEF=$(eco_spef) RUN_LOG_NAME_STEM=6_0_eco_buffer && \
    $(call eco_hold,$(1)) && \
    $(call orfs,$(1),eco) do-6_final.sdc do-6_report do-gds

slice-eco: slice-final
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk $(FLOW_BUILD)/slice/results/asap7/thp_slice/eco/6_final.odb

$(FLOW_BUILD)/slice/results/asap7/thp_slice/eco/6_final.odb: $(slice_results)/6_1_fill.odb $(FLOW_ROOT)/flow/common/eco.tcl $(FLOW_ROOT)/flow/common/eco_setup.tcl $(FLOW_ROOT)/flow/common/eco_apply.tcl $(FLOW_ROOT)/flow/common/pdn_vias.tcl $(FLOW_ROOT)/flow/common/eco_buffer.tcl $(FLOW_ROOT)/flow/common/eco_hold_swap.tcl
	$(call eco_stage,slice)

# Views for the top, one corner a session, rewritten only when the slice
# database or its constraints change
slice-abstract:
	$(call orfs,slice) $(slice_target)
	$(if $(filter eco,$(slice_variant)),$(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk slice-eco)
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk $(slice_views)/thp_slice_fast.lib

$(slice_views)/thp_slice_fast.lib: $(slice_final)/$(FLOW_ABSTRACT_STAGE).odb $(FLOW_ROOT)/constraints/thp_slice.sdc
	mkdir -p $(slice_views)
	$(call orfs,slice,$(slice_variant)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/write_abstract.tcl \
	    CORNERS=slow THP_ABSTRACT=1 THP_STAGE=$(FLOW_ABSTRACT_STAGE) RUN_LOG_NAME_STEM=abstract_slow
	$(call orfs,slice,$(slice_variant)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/write_abstract.tcl \
	    CORNERS=typical THP_ABSTRACT=1 THP_STAGE=$(FLOW_ABSTRACT_STAGE) RUN_LOG_NAME_STEM=abstract_typical
	$(call orfs,slice,$(slice_variant)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/write_abstract.tcl \
	    CORNERS=fast THP_ABSTRACT=1 THP_STAGE=$(FLOW_ABSTRACT_STAGE) RUN_LOG_NAME_STEM=abstract_fast

slice-report:
	$(call orfs,slice) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/report_place.tcl \
	    THP_STAGE=3_place RUN_LOG_NAME_STEM=report_place THP_PICTURE=$(FLOW_BUILD)/pictures/slice_place.png

# Constraint, macro and supply checks on the globally placed slice, four
# sessions of two threads at once, one for each mode, then the floorplan
# targets
slice-check:
	status=0; pids=""; \
	for mode in flow func shift capture; do \
	    $(call orfs,slice,,2) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/check_flow.tcl \
	        THP_STAGE=$(FLOW_CHECK_STAGE) THP_CHECK_MODE=$$mode CORNERS=slow RUN_LOG_NAME_STEM=check_$$mode \
	        >/dev/null 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "FAIL\|FLW-093" $(foreach mode,flow func shift capture,$(FLOW_BUILD)/slice/logs/asap7/thp_slice/base/check_$(mode).log); \
	[ $$status -eq 0 ]
	$(call orfs,slice,) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl \
	    THP_STAGE=$(FLOW_CHECK_STAGE) THP_LEVEL=slice RUN_LOG_NAME_STEM=check_floorplan

# The stitch on the slice before global placement, clean and then with each
# bad input of tests/cases/scan, which must stop with its own message
SCAN_CASES = no_scan_en:FLW-0960 no_scan_flops:FLW-0962 unstitched_flop:FLW-0980

slice-scan-check:
	$(call orfs,slice,,2) run RUN_SCRIPT=$(FLOW_ROOT)/tests/cases/scan/stitch_run.tcl THP_STAGE=3_2_place_iop \
	    CORNERS=slow THP_SCAN_OUT=$(FLOW_BUILD)/scan_check/clean RUN_LOG_NAME_STEM=scan_clean
	for case in $(SCAN_CASES); do \
	    name=$${case%%:*}; message=$${case##*:}; \
	    hook=THP_SCAN_BEFORE; [ $$name = unstitched_flop ] && hook=THP_SCAN_AFTER; \
	    if $(call orfs,slice,,2) run RUN_SCRIPT=$(FLOW_ROOT)/tests/cases/scan/stitch_run.tcl THP_STAGE=3_2_place_iop \
	        CORNERS=slow THP_SCAN_OUT=$(FLOW_BUILD)/scan_check/$$name $$hook=$(FLOW_ROOT)/tests/cases/scan/$$name.tcl \
	        RUN_LOG_NAME_STEM=scan_$$name >$(FLOW_BUILD)/scan_check_$$name.log 2>&1; then \
	        echo "FAIL $$name: the stitch passed a bad input"; exit 1; \
	    fi; \
	    grep -q $$message $(FLOW_BUILD)/scan_check_$$name.log || { echo "FAIL $$name: no $$message"; exit 1; }; \
	    echo "pass  $$name stops with $$message"; \
	done

# ============================================================================
# Top
# ============================================================================

top-synth: slice-abstract
	$(call orfs,top,$(top_variant)) synth

top-floorplan: top-synth
	$(call orfs,top,$(top_variant)) floorplan

top-place: top-synth
	$(call orfs,top,$(top_variant)) place

top-cts: top-synth
	$(call orfs,top,$(top_variant)) cts

# Detailed routing starts only when sign-off's functional mode misses setup
# by at most THP_GRT_SETUP_LIMIT_PS at global route (the global-route stage
# writes the figure, flow/top/global_route_post.tcl): detailed routing costs
# about an hour at the top, and the ECO stage recovers no wire delay. The
# clean run's repair went on from -437.1 ps and ended at -295.9 ps
# (runs/clean_run.rst). The repair's own closing line is not the figure: it
# times scan_en at the functional period, which sign-off never does.
THP_GRT_SETUP_LIMIT_PS ?= 50

top-grt: top-synth
	$(call orfs,top,$(top_variant)) grt
	python3 $(FLOW_ROOT)/scripts/grt_gate.py $(top_results)/5_1_grt_func_slack.txt $(THP_GRT_SETUP_LIMIT_PS)

top-route: top-grt
	$(call orfs,top,$(top_variant)) route

top-final: top-grt
	$(call orfs,top,$(top_variant)) finish

# The gate on the files of tests/cases/grt_gate, each of which must give the
# verdict listed here (0 passes, 1 fails); 'absent' names no file.
grt-gate-check:
	for case in met:0 miss:1 no_tns:1 unreadable:1 other_format:1 absent:1; do \
	    name=$${case%%:*}; expected=$${case##*:}; \
	    python3 $(FLOW_ROOT)/scripts/grt_gate.py $(FLOW_ROOT)/tests/cases/grt_gate/$$name.txt $(THP_GRT_SETUP_LIMIT_PS); \
	    status=$$?; [ $$status -eq $$expected ] || { echo "FAIL grt gate on $$name: exit $$status, expected $$expected"; exit 1; }; \
	done

top-eco: top-final
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk $(FLOW_BUILD)/top/results/asap7/thp_top/eco/6_final.odb

$(FLOW_BUILD)/top/results/asap7/thp_top/eco/6_final.odb: $(FLOW_BUILD)/top/results/asap7/thp_top/base/6_1_fill.odb $(FLOW_ROOT)/flow/common/eco.tcl $(FLOW_ROOT)/flow/common/eco_setup.tcl $(FLOW_ROOT)/flow/common/eco_apply.tcl $(FLOW_ROOT)/flow/common/pdn_vias.tcl $(FLOW_ROOT)/flow/common/eco_buffer.tcl $(FLOW_ROOT)/flow/common/eco_hold_swap.tcl
	$(call eco_stage,top)

# Clock arrival by branch, slew and hold buffers at each corner, on the
# stage given (THP_STAGE, 4_cts by default)
top-clock-report:
	for corner in slow typical fast; do \
	    $(call orfs,top,$(top_variant),2) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/clock_report.tcl \
	        THP_STAGE=$(or $(THP_STAGE),4_cts) CORNERS=$$corner RUN_LOG_NAME_STEM=clock_report_$$corner \
	        THP_CLOCK_REPORT=$(FLOW_BUILD)/top/reports/clock_tree_$(or $(THP_STAGE),4_cts)_$$corner.txt || exit 1; \
	done

# Track use in the top's channels after global routing; on a stage without
# guides (THP_STAGE=3_place) it stops with FLW-0962.
top-channels:
	$(call orfs,top,$(top_variant),2) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/channel_tracks.tcl \
	    THP_STAGE=$(or $(THP_STAGE),5_1_grt) RUN_LOG_NAME_STEM=channel_tracks

# The global router's first route of the tree stage (THP_STAGE, 4_cts by
# default), before its rounds, summed by region: where demand exceeds the
# tracks.
top-congestion-start:
	$(call orfs,top,$(top_variant),4) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/congestion_start.tcl \
	    THP_STAGE=$(or $(THP_STAGE),4_cts) THP_CONGESTION_REPORT=$(FLOW_BUILD)/top/reports/congestion_start.rpt \
	    RUN_LOG_NAME_STEM=congestion_start
	python3 $(FLOW_ROOT)/scripts/congestion_map.py $(FLOW_BUILD)/top/reports/congestion_start.rpt

# Signal nets whose global route detours far beyond their pins, on the
# stage given (THP_STAGE, 5_1_grt by default); a stage without guides
# stops with FLW-0968.
top-detours:
	THP_ODB=$(top_results)/$(or $(THP_STAGE),5_1_grt).odb openroad -no_init -exit $(FLOW_ROOT)/scripts/detours.tcl

# Supply bump feed points for the top's sign-off, from its floorplan
top-bumps:
	THP_ODB=$(top_results)/2_floorplan.odb THP_BUMPS_OUT=$(FLOW_ROOT)/signoff/thp_top.bumps.toml \
	    openroad -exit $(FLOW_ROOT)/scripts/bumps.tcl

# ============================================================================
# Hand-off views
# ============================================================================

# The top's GDS, the slice's abstract and GDS, each level's netlist, its
# parasitics at each corner and its constraints for each mode, and the chain
# order, gathered in build/views. Parasitics and the netlists are those that
# sign-off extracted and wrote from the final databases, and each mode's SDC
# is the one that sign-off read at SS, so both levels must have been signed
# off first (make signoff-slice signoff-top); a missing file stops the target.
VIEWS         := $(FLOW_ROOT)/build/views
VIEW_CORNERS  := SS TT FF
VIEW_MODES    := func shift capture

views: top-eco netlist-sim-chain-order
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	cp $(top_final)/6_final.gds $(VIEWS)/thp_top.gds
	cp $(slice_final)/6_final.gds $(VIEWS)/thp_slice.gds
	cp $(slice_views)/thp_slice.lef $(slice_views)/thp_slice_slow.lib $(slice_views)/thp_slice_typical.lib \
	    $(slice_views)/thp_slice_fast.lib $(VIEWS)/
	for level in slice top; do \
	    signoff=$(FLOW_ROOT)/build/signoff/thp_$$level; \
	    cp $$signoff/layout/final.v $(VIEWS)/thp_$$level.v || exit 1; \
	    for corner in $(VIEW_CORNERS); do \
	        cp $$signoff/parasitics/$$corner.spef $(VIEWS)/thp_$${level}_$$corner.spef || exit 1; \
	    done; \
	    for mode in $(VIEW_MODES); do \
	        cp $$signoff/timing/$$mode/SS/effective.sdc $(VIEWS)/thp_$${level}_$$mode.sdc || exit 1; \
	    done; \
	done
	cp $(FLOW_ROOT)/constraints/thp_top.sdc $(FLOW_ROOT)/constraints/thp_slice.sdc $(VIEWS)/
	cp $(FLOW_ROOT)/build/netlist_sim/chain_order.txt $(VIEWS)/
	ls -l $(VIEWS)

# Routed pictures of both levels, with the supply grid left out
PICTURE_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS    := $(addprefix $(PICTURE_LEF_DIR)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
    asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_DFFHQNV4X.lef \
    fakeram7_128x64.lef fakeregfile_32x46.lef fakeregfile_64x64.lef fakeram7_256x32.lef fakeregfile_128x64.lef)

pictures:
	mkdir -p $(FLOW_BUILD)/pictures
	$(PYTHON_EXE) $(FLOW_ROOT)/flow/common/picture.py $(slice_final)/6_final.def $(FLOW_BUILD)/pictures/slice_route.png \
	    $(PICTURE_LEFS) --routing --width 500
	$(PYTHON_EXE) $(FLOW_ROOT)/flow/common/picture.py $(top_final)/6_final.def $(FLOW_BUILD)/pictures/top_route.png \
	    $(PICTURE_LEFS) $(slice_views)/thp_slice.lef --routing --width 1200

top-report:
	$(call orfs,top,$(top_variant)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/report_place.tcl \
	    THP_STAGE=3_place RUN_LOG_NAME_STEM=report_place THP_PICTURE=$(FLOW_BUILD)/pictures/top_place.png

top-check:
	status=0; pids=""; \
	for mode in flow func shift capture; do \
	    $(call orfs,top,$(top_variant),2) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/check_flow.tcl \
	        THP_STAGE=$(FLOW_CHECK_STAGE) THP_CHECK_MODE=$$mode CORNERS=slow RUN_LOG_NAME_STEM=check_$$mode \
	        >/dev/null 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "FAIL\|FLW-093" $(foreach mode,flow func shift capture,$(FLOW_BUILD)/top/logs/asap7/thp_top/$(top_variant)/check_$(mode).log); \
	[ $$status -eq 0 ]
	$(call orfs,top,$(top_variant)) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl \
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
