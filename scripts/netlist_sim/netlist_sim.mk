# ============================================================================
# netlist_sim.mk : scan, reset and BIST simulations of the netlists
# ============================================================================

PYTHON           ?= python3
FLOW_HOME        ?= /opt/orfs/flow
NETLIST_SIM_DIR  ?= build/netlist_sim
NETLIST_SIM_JOBS ?= 3

# Final netlists from sign-off; any netlist of the same modules serves
NETLIST_SIM_SLICE ?= build/signoff/thp_slice/layout/final.v
NETLIST_SIM_TOP   ?= build/signoff/thp_top/layout/final.v

NETLIST_SIM_CELLS   := $(NETLIST_SIM_DIR)/cells/asap7_cells.v
NETLIST_SIM_MODELS  := $(sort $(wildcard models/*.v))
NETLIST_SIM_SCRIPTS := scripts/netlist_sim
NETLIST_SIM_BAD     := $(NETLIST_SIM_DIR)/bad
NETLIST_SIM_MAKE    := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Cells carry no delay, and the netlists no timescale of their own.
NETLIST_SIM_VERILATOR = verilator --binary --timing -j $(NETLIST_SIM_JOBS) -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps

# Verilator build: $(call netlist_sim_build,DIR,TOP,FILES)
netlist_sim_build = mkdir -p $(1) && $(NETLIST_SIM_VERILATOR) --top-module $(2) --Mdir $(1) -o V$(2) $(3) \
    >$(1)/build.log 2>&1 || (tail -30 $(1)/build.log; exit 1)

# The netlists must exist before anything is built.
netlist_sim_need = for file in $(1); do \
    if [ ! -s $$file ]; then echo "netlist_sim: missing netlist $$file"; exit 1; fi; done

.PHONY: netlist-sim netlist-sim-cells netlist-sim-placed
.PHONY: netlist-sim-scan netlist-sim-scan-slice netlist-sim-chains netlist-sim-chains-slice
.PHONY: netlist-sim-capture netlist-sim-capture-slice netlist-sim-capture-bad netlist-sim-chain-order
.PHONY: netlist-sim-reset netlist-sim-mbist netlist-sim-bad

# ============================================================================
# Cell models
# ============================================================================

netlist-sim-cells: $(NETLIST_SIM_CELLS)

$(NETLIST_SIM_CELLS): $(NETLIST_SIM_SCRIPTS)/cell_models.py
	$(PYTHON) $(NETLIST_SIM_SCRIPTS)/cell_models.py --lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM \
	    --lef-dir $(FLOW_HOME)/platforms/asap7/lef --out $@

# ============================================================================
# Netlists of the placed databases
# ============================================================================

# Until sign-off has written the final netlists, the placed databases
# serve: make netlist-sim NETLIST_SIM_SLICE=build/netlist_sim/placed/thp_slice.v ...
NETLIST_SIM_STAGE ?= 3_place

netlist-sim-placed:
	mkdir -p $(NETLIST_SIM_DIR)/placed
	for level in slice top; do \
	    NETLIST_SIM_ODB=build/flow/$$level/results/asap7/thp_$$level/base/$(NETLIST_SIM_STAGE).odb \
	    NETLIST_SIM_OUT=$(NETLIST_SIM_DIR)/placed/thp_$$level.v \
	        openroad -no_init -exit $(NETLIST_SIM_SCRIPTS)/write_netlist.tcl \
	        >$(NETLIST_SIM_DIR)/placed/thp_$$level.log 2>&1 || { tail -5 $(NETLIST_SIM_DIR)/placed/thp_$$level.log; exit 1; }; \
	done

# ============================================================================
# Scan shift
# ============================================================================

netlist-sim-scan-slice:
	@$(call netlist_sim_need,$(NETLIST_SIM_SLICE))
	$(NETLIST_SIM_MAKE) $(NETLIST_SIM_DIR)/scan_slice/Vscan_slice_tb
	$(NETLIST_SIM_DIR)/scan_slice/Vscan_slice_tb >$(NETLIST_SIM_DIR)/scan_slice.log 2>&1; \
	status=$$?; grep -v "^- " $(NETLIST_SIM_DIR)/scan_slice.log; \
	[ $$status -eq 0 ] && grep -q "^SCAN SHIFT PASS" $(NETLIST_SIM_DIR)/scan_slice.log

netlist-sim-scan:
	@$(call netlist_sim_need,$(NETLIST_SIM_SLICE) $(NETLIST_SIM_TOP))
	$(NETLIST_SIM_MAKE) $(NETLIST_SIM_DIR)/scan_top/Vscan_top_tb
	$(NETLIST_SIM_DIR)/scan_top/Vscan_top_tb >$(NETLIST_SIM_DIR)/scan_top.log 2>&1; \
	status=$$?; grep -v "^- " $(NETLIST_SIM_DIR)/scan_top.log; \
	[ $$status -eq 0 ] && grep -q "^SCAN SHIFT PASS" $(NETLIST_SIM_DIR)/scan_top.log

$(NETLIST_SIM_DIR)/scan_slice/Vscan_slice_tb: $(NETLIST_SIM_CELLS) $(NETLIST_SIM_MODELS) $(NETLIST_SIM_SLICE) \
        tb/netlist/scan_checker.sv tb/netlist/scan_slice_tb.sv
	$(call netlist_sim_build,$(@D),scan_slice_tb,$^)

$(NETLIST_SIM_DIR)/scan_top/Vscan_top_tb: $(NETLIST_SIM_CELLS) $(NETLIST_SIM_MODELS) $(NETLIST_SIM_SLICE) \
        $(NETLIST_SIM_TOP) tb/netlist/scan_checker.sv tb/netlist/scan_top_tb.sv
	$(call netlist_sim_build,$(@D),scan_top_tb,$^)

# ============================================================================
# Chain lengths
# ============================================================================

# Both read the lengths that the scan shift simulation measured.
netlist-sim-chains-slice: $(NETLIST_SIM_CELLS)
	@$(call netlist_sim_need,$(NETLIST_SIM_SLICE))
	$(PYTHON) $(NETLIST_SIM_SCRIPTS)/scan_chains.py --slice $(NETLIST_SIM_SLICE) \
	    --models $(NETLIST_SIM_CELLS) $(NETLIST_SIM_MODELS) \
	    --simulated $(NETLIST_SIM_DIR)/scan_slice.log --out-dir $(NETLIST_SIM_DIR)/slice_chains

netlist-sim-chains: $(NETLIST_SIM_CELLS)
	@$(call netlist_sim_need,$(NETLIST_SIM_SLICE) $(NETLIST_SIM_TOP))
	$(PYTHON) $(NETLIST_SIM_SCRIPTS)/scan_chains.py --slice $(NETLIST_SIM_SLICE) --top $(NETLIST_SIM_TOP) \
	    --models $(NETLIST_SIM_CELLS) $(NETLIST_SIM_MODELS) \
	    --simulated $(NETLIST_SIM_DIR)/scan_top.log --out-dir $(NETLIST_SIM_DIR)

netlist-sim-chain-order: $(NETLIST_SIM_CELLS)
	@$(call netlist_sim_need,$(NETLIST_SIM_SLICE) $(NETLIST_SIM_TOP))
	$(PYTHON) $(NETLIST_SIM_SCRIPTS)/scan_chains.py --order-only --slice $(NETLIST_SIM_SLICE) --top $(NETLIST_SIM_TOP) \
	    --models $(NETLIST_SIM_CELLS) $(NETLIST_SIM_MODELS) --out-dir $(NETLIST_SIM_DIR)

# ============================================================================
# Scan capture against the RTL
# ============================================================================

# Every pattern loads all chains, captures once with scan_en low and is
# compared on unload with the next state of the RTL, set to the loaded
# state and clocked once. Each level's RTL is that of its design
# description. The RTL runs without assertions, because a loaded state
# need not be one that the design can reach.
NETLIST_SIM_PATTERNS ?= 8
NETLIST_SIM_SEED     ?= 1
NETLIST_SIM_SLICE_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/thp_slice.json'))['files']))")
NETLIST_SIM_TOP_RTL   := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/thp_top.json'))['files']))")
NETLIST_SIM_RTL_CELLS := $(sort $(wildcard tb/cells/*.v))
NETLIST_SIM_CAPTURE   := $(NETLIST_SIM_SCRIPTS)/capture_patterns.py --patterns $(NETLIST_SIM_PATTERNS) \
    --seed $(NETLIST_SIM_SEED)
NETLIST_SIM_CAPTURE_SCRIPTS := $(NETLIST_SIM_SCRIPTS)/capture_patterns.py $(NETLIST_SIM_SCRIPTS)/rtl_state.py \
    $(NETLIST_SIM_SCRIPTS)/scan_chains.py

# Elaborated RTL tree: $(call netlist_sim_tree,DIR,TOP,FILES)
netlist_sim_tree = mkdir -p $(1) && verilator --json-only -Wno-fatal -Wno-lint -Wno-style --top-module $(2) \
    --Mdir $(1) $(3) >$(1)/tree.log 2>&1 || (tail -30 $(1)/tree.log; exit 1)

# Capture testbench: $(call netlist_sim_capture_build,DIR,TOP,FILES,OPTIONS)
netlist_sim_capture_build = $(call netlist_sim_build,$(1),$(2),$(4) +incdir+$(abspath $(1)/..) +incdir+tb/netlist $(3))

# Patterns, the RTL's responses, and the netlist's load, capture and unload
netlist_sim_capture_run = cat $(1)/patterns.log; \
    $(1)/netlist/V$(2) +capture_dir=$(1) >$(1)/capture.log 2>&1; \
    status=$$?; grep -v "^- \|^mismatch" $(1)/capture.log; \
    $(PYTHON) $(NETLIST_SIM_SCRIPTS)/capture_patterns.py annotate --out-dir $(1) --log $(1)/capture.log; \
    [ $$status -eq 0 ] && grep -q "^SCAN CAPTURE PASS" $(1)/capture.log

netlist_sim_capture_expect = $(PYTHON) $(NETLIST_SIM_CAPTURE) settle --out-dir $(1) --rtl-sim $(1)/rtl/V$(2) \
    >$(1)/patterns.log 2>&1 && $(PYTHON) $(NETLIST_SIM_CAPTURE) expect --out-dir $(1) >>$(1)/patterns.log 2>&1 \
    || (cat $(1)/patterns.log; exit 1)

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

NETLIST_SIM_CAPTURE_SLICE := $(NETLIST_SIM_DIR)/capture_slice

netlist-sim-capture-slice:
	@$(call netlist_sim_need,$(NETLIST_SIM_SLICE))
	$(NETLIST_SIM_MAKE) $(NETLIST_SIM_CAPTURE_SLICE)/scan_expect.mem $(NETLIST_SIM_CAPTURE_SLICE)/netlist/Vcapture_slice_tb
	@$(call netlist_sim_capture_run,$(NETLIST_SIM_CAPTURE_SLICE),capture_slice_tb)

$(NETLIST_SIM_CAPTURE_SLICE)/tree/Vthp_slice.tree.json: $(NETLIST_SIM_SLICE_RTL) $(NETLIST_SIM_MODELS) \
        $(NETLIST_SIM_RTL_CELLS)
	$(call netlist_sim_tree,$(@D),thp_slice,$^)

$(NETLIST_SIM_CAPTURE_SLICE)/capture_map.json: $(NETLIST_SIM_CELLS) $(NETLIST_SIM_MODELS) $(NETLIST_SIM_SLICE) \
        $(NETLIST_SIM_CAPTURE_SLICE)/tree/Vthp_slice.tree.json $(NETLIST_SIM_CAPTURE_SCRIPTS)
	$(PYTHON) $(NETLIST_SIM_CAPTURE) prepare --design thp_slice --slice $(NETLIST_SIM_SLICE) \
	    --models $(NETLIST_SIM_CELLS) $(NETLIST_SIM_MODELS) --rtl-tree $(@D)/tree/Vthp_slice.tree.json --out-dir $(@D)

$(NETLIST_SIM_CAPTURE_SLICE)/rtl/Vcapture_slice_tb: $(NETLIST_SIM_CAPTURE_SLICE)/capture_map.json \
        $(NETLIST_SIM_SLICE_RTL) $(NETLIST_SIM_MODELS) $(NETLIST_SIM_RTL_CELLS) tb/netlist/capture_rtl.svh \
        tb/netlist/capture_slice_tb.sv
	$(call netlist_sim_capture_build,$(@D),capture_slice_tb,$(filter %.v %.sv,$^),--no-assert -DCAPTURE_RTL)

$(NETLIST_SIM_CAPTURE_SLICE)/scan_expect.mem: $(NETLIST_SIM_CAPTURE_SLICE)/rtl/Vcapture_slice_tb
	$(call netlist_sim_capture_expect,$(@D),capture_slice_tb)

$(NETLIST_SIM_CAPTURE_SLICE)/netlist/Vcapture_slice_tb: $(NETLIST_SIM_CAPTURE_SLICE)/capture_map.json \
        $(NETLIST_SIM_CELLS) $(NETLIST_SIM_MODELS) $(NETLIST_SIM_SLICE) tb/netlist/scan_capture.sv \
        tb/netlist/capture_slice_tb.sv
	$(call netlist_sim_capture_build,$(@D),capture_slice_tb,$(filter %.v %.sv,$^))

# ----------------------------------------------------------------------------
# Top with its slices
# ----------------------------------------------------------------------------

# test_mode is set through the TAP in the netlist and held at 1 in the RTL,
# and the BIST request keeps its TAP reset value.
NETLIST_SIM_CAPTURE_TOP := $(NETLIST_SIM_DIR)/capture_top

netlist-sim-capture:
	@$(call netlist_sim_need,$(NETLIST_SIM_SLICE) $(NETLIST_SIM_TOP))
	$(NETLIST_SIM_MAKE) $(NETLIST_SIM_CAPTURE_TOP)/scan_expect.mem $(NETLIST_SIM_CAPTURE_TOP)/netlist/Vcapture_top_tb
	@$(call netlist_sim_capture_run,$(NETLIST_SIM_CAPTURE_TOP),capture_top_tb)

$(NETLIST_SIM_CAPTURE_TOP)/tree/Vthp_top.tree.json: $(NETLIST_SIM_TOP_RTL) $(NETLIST_SIM_MODELS) \
        $(NETLIST_SIM_RTL_CELLS)
	$(call netlist_sim_tree,$(@D),thp_top,$^)

$(NETLIST_SIM_CAPTURE_TOP)/capture_map.json: $(NETLIST_SIM_CELLS) $(NETLIST_SIM_MODELS) $(NETLIST_SIM_SLICE) \
        $(NETLIST_SIM_TOP) $(NETLIST_SIM_CAPTURE_TOP)/tree/Vthp_top.tree.json $(NETLIST_SIM_CAPTURE_SCRIPTS)
	$(PYTHON) $(NETLIST_SIM_CAPTURE) prepare --design thp_top --slice $(NETLIST_SIM_SLICE) --top $(NETLIST_SIM_TOP) \
	    --models $(NETLIST_SIM_CELLS) $(NETLIST_SIM_MODELS) --rtl-tree $(@D)/tree/Vthp_top.tree.json \
	    --fixed u_tap.test_mode=1 u_tap.mbist_request=0 --out-dir $(@D)

$(NETLIST_SIM_CAPTURE_TOP)/rtl/Vcapture_top_tb: $(NETLIST_SIM_CAPTURE_TOP)/capture_map.json \
        $(NETLIST_SIM_TOP_RTL) $(NETLIST_SIM_MODELS) $(NETLIST_SIM_RTL_CELLS) tb/netlist/capture_rtl.svh \
        tb/netlist/capture_top_tb.sv
	$(call netlist_sim_capture_build,$(@D),capture_top_tb,$(filter %.v %.sv,$^),--no-assert -DCAPTURE_RTL)

$(NETLIST_SIM_CAPTURE_TOP)/scan_expect.mem: $(NETLIST_SIM_CAPTURE_TOP)/rtl/Vcapture_top_tb
	$(call netlist_sim_capture_expect,$(@D),capture_top_tb)

$(NETLIST_SIM_CAPTURE_TOP)/netlist/Vcapture_top_tb: $(NETLIST_SIM_CAPTURE_TOP)/capture_map.json \
        $(NETLIST_SIM_CELLS) $(NETLIST_SIM_MODELS) $(NETLIST_SIM_SLICE) $(NETLIST_SIM_TOP) \
        tb/netlist/scan_capture.sv tb/netlist/capture_top_tb.sv
	$(call netlist_sim_capture_build,$(@D),capture_top_tb,$(filter %.v %.sv,$^))

# ============================================================================
# Four-state reset (Icarus)
# ============================================================================

netlist-sim-reset:
	@$(call netlist_sim_need,$(NETLIST_SIM_SLICE) $(NETLIST_SIM_TOP))
	$(NETLIST_SIM_MAKE) $(NETLIST_SIM_DIR)/reset/reset_top_tb.vvp
	vvp -n $(NETLIST_SIM_DIR)/reset/reset_top_tb.vvp >$(NETLIST_SIM_DIR)/reset.log 2>&1; \
	status=$$?; cat $(NETLIST_SIM_DIR)/reset.log; \
	[ $$status -eq 0 ] && [ "$$(grep '^RESET X' $(NETLIST_SIM_DIR)/reset.log)" = "RESET X PASS" ]

$(NETLIST_SIM_DIR)/reset/reset_top_tb.vvp: $(NETLIST_SIM_CELLS) $(NETLIST_SIM_MODELS) $(NETLIST_SIM_SLICE) \
        $(NETLIST_SIM_TOP) tb/netlist/reset_top_tb.sv
	mkdir -p $(@D)
	iverilog -g2012 -o $@ -s reset_top_tb $^ >$(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; exit 1)

# ============================================================================
# BIST through the TAP
# ============================================================================

# The testbench of the RTL runs its BIST case on the netlists. Its core
# clock is the specification's, so the March test runs at speed.
NETLIST_SIM_MBIST_ARGS ?=

netlist-sim-mbist:
	@$(call netlist_sim_need,$(NETLIST_SIM_SLICE) $(NETLIST_SIM_TOP))
	$(NETLIST_SIM_MAKE) $(NETLIST_SIM_DIR)/mbist/Vthp_tb
	$(NETLIST_SIM_DIR)/mbist/Vthp_tb +test=mbist $(NETLIST_SIM_MBIST_ARGS) +period_ns=0.8889 \
	    >$(NETLIST_SIM_DIR)/mbist.log 2>&1; \
	status=$$?; grep -v "^- " $(NETLIST_SIM_DIR)/mbist.log | tail -20; \
	[ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(NETLIST_SIM_DIR)/mbist.log | tail -1)" = "BENCH PASS" ]

$(NETLIST_SIM_DIR)/mbist/Vthp_tb: $(NETLIST_SIM_CELLS) $(NETLIST_SIM_MODELS) $(NETLIST_SIM_SLICE) $(NETLIST_SIM_TOP) \
        tb/thp_tb.sv
	$(call netlist_sim_build,$(@D),thp_tb,$^)

# ============================================================================
# All checks on the final netlists
# ============================================================================

netlist-sim:
	$(NETLIST_SIM_MAKE) netlist-sim-scan
	$(NETLIST_SIM_MAKE) netlist-sim-chains
	$(NETLIST_SIM_MAKE) netlist-sim-chain-order
	$(NETLIST_SIM_MAKE) netlist-sim-capture
	$(NETLIST_SIM_MAKE) netlist-sim-reset
	$(NETLIST_SIM_MAKE) netlist-sim-mbist

# ============================================================================
# Failures on bad inputs
# ============================================================================

# Each check must fail on a broken input, for the reason given: a chain cut
# in the slice, a gate of another function ahead of a slice flop, a control
# output of the top left floating, a memory fault under BIST, a netlist that
# does not parse and one that is missing. The fault sits in a word of the
# bit-allocation macro that only profile 0 uses, so that the BIST case's
# traffic still passes and only MBIST_STATUS shows it.
netlist_sim_expect_fail = if $(1) >$(2) 2>&1; then echo "FAIL  $(3): passed on a bad input"; exit 1; \
    elif grep -q "$(4)" $(2); then echo "pass  $(3) fails on a bad input: $$(grep -m1 "$(4)" $(2))"; \
    else echo "FAIL  $(3): failed without \"$(4)\""; tail -5 $(2); exit 1; fi

netlist-sim-bad: $(NETLIST_SIM_CELLS)
	@$(call netlist_sim_need,$(NETLIST_SIM_SLICE) $(NETLIST_SIM_TOP))
	mkdir -p $(NETLIST_SIM_BAD)
	$(PYTHON) $(NETLIST_SIM_SCRIPTS)/bad_netlists.py cut --netlist $(NETLIST_SIM_SLICE) --chain 2 \
	    --models $(NETLIST_SIM_CELLS) $(NETLIST_SIM_MODELS) --out $(NETLIST_SIM_BAD)/slice_cut.v
	$(PYTHON) $(NETLIST_SIM_SCRIPTS)/bad_netlists.py float --netlist $(NETLIST_SIM_TOP) --port ifft_valid \
	    --models $(NETLIST_SIM_CELLS) $(NETLIST_SIM_MODELS) $(NETLIST_SIM_SLICE) --out $(NETLIST_SIM_BAD)/top_float.v
	@$(call netlist_sim_expect_fail,$(NETLIST_SIM_MAKE) netlist-sim-scan-slice \
	    NETLIST_SIM_SLICE=$(NETLIST_SIM_BAD)/slice_cut.v NETLIST_SIM_DIR=$(NETLIST_SIM_BAD)/cut, \
	    $(NETLIST_SIM_BAD)/scan.out,scan shift,^chain  2  length  none)
	@$(call netlist_sim_expect_fail,$(NETLIST_SIM_MAKE) netlist-sim-chains-slice \
	    NETLIST_SIM_SLICE=$(NETLIST_SIM_BAD)/slice_cut.v NETLIST_SIM_DIR=$(NETLIST_SIM_BAD)/cut, \
	    $(NETLIST_SIM_BAD)/chains.out,chain lengths,slice segment 2 ends)
	@$(call netlist_sim_expect_fail,$(NETLIST_SIM_MAKE) netlist-sim-chains-slice \
	    NETLIST_SIM_SLICE=tests/cases/netlist_sim/unparsed_slice.v NETLIST_SIM_DIR=$(NETLIST_SIM_BAD)/unparsed, \
	    $(NETLIST_SIM_BAD)/unparsed.out,chain lengths,unparsed netlist)
	@$(call netlist_sim_expect_fail,$(NETLIST_SIM_MAKE) netlist-sim-chain-order \
	    NETLIST_SIM_SLICE=$(NETLIST_SIM_BAD)/slice_cut.v NETLIST_SIM_DIR=$(NETLIST_SIM_BAD)/cut, \
	    $(NETLIST_SIM_BAD)/order.out,chain order,slice segment 2 ends)
	$(NETLIST_SIM_MAKE) netlist-sim-capture-bad
	@$(call netlist_sim_expect_fail,$(NETLIST_SIM_MAKE) netlist-sim-reset \
	    NETLIST_SIM_TOP=$(NETLIST_SIM_BAD)/top_float.v NETLIST_SIM_DIR=$(NETLIST_SIM_BAD)/float, \
	    $(NETLIST_SIM_BAD)/reset.out,four-state reset,ifft_valid is [xz] after reset)
	@$(call netlist_sim_expect_fail,$(NETLIST_SIM_MAKE) netlist-sim-mbist \
	    NETLIST_SIM_MBIST_ARGS=+sram_fault=fakeram7_256x32, \
	    $(NETLIST_SIM_BAD)/mbist.out,BIST,MBIST_STATUS reads)
	@$(call netlist_sim_expect_fail,$(NETLIST_SIM_MAKE) netlist-sim-scan \
	    NETLIST_SIM_TOP=$(NETLIST_SIM_BAD)/missing.v, \
	    $(NETLIST_SIM_BAD)/missing.out,missing netlist,missing netlist)

# A two-input gate at a flop's data input in slice segment 3 takes the
# opposite function (AND and OR, NAND and NOR, XOR and XNOR).
netlist-sim-capture-bad: $(NETLIST_SIM_CELLS)
	@$(call netlist_sim_need,$(NETLIST_SIM_SLICE))
	mkdir -p $(NETLIST_SIM_BAD)
	$(PYTHON) $(NETLIST_SIM_SCRIPTS)/bad_netlists.py gate --netlist $(NETLIST_SIM_SLICE) --chain 3 \
	    --models $(NETLIST_SIM_CELLS) $(NETLIST_SIM_MODELS) --out $(NETLIST_SIM_BAD)/slice_gate.v
	@$(call netlist_sim_expect_fail,$(NETLIST_SIM_MAKE) netlist-sim-capture-slice \
	    NETLIST_SIM_SLICE=$(NETLIST_SIM_BAD)/slice_gate.v NETLIST_SIM_DIR=$(NETLIST_SIM_BAD)/gate, \
	    $(NETLIST_SIM_BAD)/capture.out,scan capture,^mismatch pattern)
