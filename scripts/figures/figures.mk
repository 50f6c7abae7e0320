# ============================================================================
# figures.mk : flat timing and the figure checks of the lane
# ============================================================================

FIGURES_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FIGURES_BUILD  := $(FIGURES_ROOT)/build/figures
FIGURES_JOBS   ?= 2
FIGURES_PYTHON ?= python3
FLOW_HOME      ?= /opt/orfs/flow

# ============================================================================
# Inputs, by default the final sign-off outputs of both levels
# ============================================================================

FIGURES_SIGNOFF_TOP     ?= $(FIGURES_ROOT)/build/signoff/thp_top
FIGURES_SIGNOFF_SLICE   ?= $(FIGURES_ROOT)/build/signoff/thp_slice
FIGURES_TOP_NETLIST     ?= $(FIGURES_SIGNOFF_TOP)/layout/final.v
FIGURES_SLICE_NETLIST   ?= $(FIGURES_SIGNOFF_SLICE)/layout/final.v
FIGURES_TOP_REPORT      ?= $(FIGURES_SIGNOFF_TOP)/report.json
FIGURES_SLICE_REPORT    ?= $(FIGURES_SIGNOFF_SLICE)/report.json
FIGURES_TOP_INSTANCES   ?= $(FIGURES_SIGNOFF_TOP)/power/instances.tsv
FIGURES_SLICE_INSTANCES ?= $(FIGURES_SIGNOFF_SLICE)/power/instances.tsv
FIGURES_TOP_ODB         ?= $(FIGURES_SIGNOFF_TOP)/layout/final.odb
FIGURES_SLICE_ODB       ?= $(FIGURES_SIGNOFF_SLICE)/layout/final.odb

# Parasitics of a corner: parasitics/CORNER.spef, or the file named after
# the kit's corner (SS, FF, TT). A path that does not exist is passed on,
# so that the check fails on it.
FIGURES_KIT_slow    ?= SS
FIGURES_KIT_fast    ?= FF
FIGURES_KIT_typical ?= TT
figures_spef = $(or $(firstword $(wildcard $(1)/parasitics/$(2).spef $(1)/parasitics/$(FIGURES_KIT_$(2))*.spef)),$(1)/parasitics/$(2).spef)

FLAT_MODES   ?= func shift capture
FLAT_CORNERS ?= slow fast

.PHONY: figures figures-flat figures-layout figures-power figures-ir figures-table figures-bad

figures:
	status=0; \
	$(MAKE) --no-print-directory -f $(FIGURES_ROOT)/scripts/figures/figures.mk figures-flat || status=1; \
	$(MAKE) --no-print-directory -f $(FIGURES_ROOT)/scripts/figures/figures.mk figures-table || status=1; \
	[ $$status -eq 0 ]

# ============================================================================
# Flat timing
# ============================================================================

# One sta session for each mode and corner, FIGURES_JOBS at a time. Each
# session runs even when another fails, and the summary fails on any FAIL
# line or missing report.
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

figures-flat:
	mkdir -p $(FIGURES_BUILD)/flat
	rm -f $(FIGURES_BUILD)/flat/*.rpt
	-$(MAKE) --no-print-directory -k -j $(FIGURES_JOBS) -f $(FIGURES_ROOT)/scripts/figures/figures.mk \
	    $(foreach session,$(FLAT_SESSIONS),$(FIGURES_BUILD)/flat/$(session).rpt)
	$(FIGURES_PYTHON) $(FIGURES_ROOT)/scripts/figures/flat_summary.py --reports $(FIGURES_BUILD)/flat \
	    --modes "$(FLAT_MODES)" --corners "$(FLAT_CORNERS)" --out $(FIGURES_BUILD)/flat_timing.txt

$(FIGURES_BUILD)/flat/%.rpt:
	FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	FLAT_TOP_NETLIST=$(FIGURES_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FIGURES_SLICE_NETLIST) \
	FLAT_TOP_SPEF=$(call figures_spef,$(FIGURES_SIGNOFF_TOP),$(word 2,$(subst _, ,$*))) \
	FLAT_SLICE_SPEF=$(call figures_spef,$(FIGURES_SIGNOFF_SLICE),$(word 2,$(subst _, ,$*))) \
	FLAT_REPORT=$@ \
	sta -no_init -no_splash -exit $(FIGURES_ROOT)/scripts/flat_timing.tcl >$(FIGURES_BUILD)/flat/$*.log 2>&1

# ============================================================================
# Utilization, die and SLVT share
# ============================================================================

figures-layout:
	mkdir -p $(FIGURES_BUILD)
	FIGURES_SLICE_ODB=$(FIGURES_SLICE_ODB) FIGURES_TOP_ODB=$(FIGURES_TOP_ODB) \
	FIGURES_OUT=$(FIGURES_BUILD)/layout.txt \
	openroad -no_init -no_splash -exit $(FIGURES_ROOT)/scripts/figures/layout_figures.tcl \
	    >$(FIGURES_BUILD)/layout.log 2>&1 || (tail -5 $(FIGURES_BUILD)/layout.log; exit 1)

# ============================================================================
# Idle standard-cell power
# ============================================================================

# The workload runs on the final netlists of both levels, first whole for
# its windows and its verdict, then once for each window with a SAIF.
FIGURES_SIM      := $(FIGURES_BUILD)/sim
FIGURES_LIB_DIR  ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
FIGURES_PERIOD   ?= 0.8889
FIGURES_CORNER   ?= typical
FIGURES_RELEASES := AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib
FIGURES_LIBS      = $(wildcard $(foreach release,$(FIGURES_RELEASES),$(foreach flavour,L R SL,\
                        $(FIGURES_LIB_DIR)/asap7sc7p5t_$(subst %,$(flavour)VT_TT_nldm,$(release)))))

# Kit cells as Verilog from their Liberty functions, and empty modules for
# fill, decap and taps. The clock gate has only a statetable there and the
# lockup latch must close on the flop's edge, so both come from the
# testbench's own models, the clock gate's under every size and flavor.
$(FIGURES_SIM)/cells.v: $(FIGURES_ROOT)/scripts/figures/cell_models.awk
	mkdir -p $(FIGURES_SIM)/lib
	[ $(words $(FIGURES_LIBS)) -eq 15 ] || (echo "FAIL found $(words $(FIGURES_LIBS)) typical kit libraries, expected 15"; exit 1)
	for library in $(FIGURES_LIBS); do \
	    case $$library in *.gz) zcat $$library ;; *) cat $$library ;; esac \
	        >$(FIGURES_SIM)/lib/$$(basename $$library .gz); \
	done
	yosys -q -l $(FIGURES_SIM)/cells.log -p "$(foreach library,$(FIGURES_LIBS),read_liberty -ignore_miss_func -ignore_miss_dir $(FIGURES_SIM)/lib/$(notdir $(library:.gz=));) \
	    delete $(basename $(notdir $(wildcard $(FIGURES_ROOT)/tb/cells/*.v))); write_verilog -noattr $@.body"
	(awk -f $(FIGURES_ROOT)/scripts/figures/cell_models.awk $@.body; \
	 awk '$$1 == "MACRO" && $$2 ~ /^(FILLER|DECAP|TAPCELL)/ {print "module " $$2 "; endmodule"}' \
	     $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) >$@
	for cell in $$(grep -ho "cell (ICG[A-Za-z0-9_]*" $(FIGURES_SIM)/lib/* | sed 's/cell (//' | sort -u \
	        | grep -v '^ICGx4_ASAP7_75t_R$$'); do \
	    sed "s/module ICGx4_ASAP7_75t_R/module $$cell/" $(FIGURES_ROOT)/tb/cells/ICGx4_ASAP7_75t_R.v; \
	done >>$@
	rm $@.body

# Every cell pin is traced, the unnamed nets too. The C++ is built without
# optimization: at this size -Os takes hours, while the workload runs in
# seconds either way.
FIGURES_BENCH = $(sort $(wildcard $(FIGURES_ROOT)/tb/cells/*.v)) $(sort $(wildcard $(FIGURES_ROOT)/models/*.v)) \
                $(FIGURES_ROOT)/tb/thp_tb.sv $(FIGURES_ROOT)/scripts/figures/activity_window.sv

$(FIGURES_SIM)/Vpower: $(FIGURES_SIM)/cells.v $(FIGURES_TOP_NETLIST) $(FIGURES_SLICE_NETLIST) $(FIGURES_BENCH)
	verilator --binary --timing -j $(FIGURES_JOBS) -Wno-fatal --trace-saif --trace-underscore \
	    --top-module activity_window \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	    --Mdir $(FIGURES_SIM)/obj -o ../Vpower \
	    $(FIGURES_TOP_NETLIST) $(FIGURES_SLICE_NETLIST) $(FIGURES_SIM)/cells.v $(FIGURES_BENCH) \
	    >$(FIGURES_SIM)/build.log 2>&1 || (tail -20 $(FIGURES_SIM)/build.log; exit 1)

# The windows are the bench's own FIGURE lines of the workload run.
$(FIGURES_SIM)/workload.log: $(FIGURES_SIM)/Vpower
	cd $(FIGURES_ROOT) && $(FIGURES_SIM)/Vpower +test=workload +period_ns=$(FIGURES_PERIOD) >$@.part 2>&1
	[ "$$(grep -v '^- ' $@.part | tail -1)" = "BENCH PASS" ] || (tail -5 $@.part; echo "FAIL the workload does not pass on the final netlist"; exit 1)
	mv $@.part $@

figures_window = $(shell awk '$$1 == "FIGURE" && $$2 == "$(1)" {print $$3}' $(FIGURES_SIM)/workload.log)

# The first picosecond of each window is run again on its own, because it
# holds the transitions that Verilator counts when the trace starts.
figures_run_window = cd $(FIGURES_ROOT) && $(FIGURES_SIM)/Vpower +test=workload +period_ns=$(FIGURES_PERIOD) \
    +window_from_ns=$(1) +window_to_ns=$(2) +window_file=$(FIGURES_SIM)/$(3).saif >$(FIGURES_SIM)/$(3).log 2>&1
figures_window_ended = grep -q "^ACTIVITY end" $(FIGURES_SIM)/$(1).log \
    || (tail -5 $(FIGURES_SIM)/$(1).log; echo "FAIL the window $(1) did not end"; exit 1)

.PRECIOUS: $(FIGURES_SIM)/%.saif

$(FIGURES_SIM)/%.saif: $(FIGURES_SIM)/workload.log
	[ -n "$(call figures_window,$*_start_ns)" ] && [ -n "$(call figures_window,$*_end_ns)" ] \
	    || (echo "FAIL no $* window in the workload log"; exit 1)
	rm -f $(FIGURES_SIM)/$*_raw.* $(FIGURES_SIM)/$*_first.*
	$(call figures_run_window,$(call figures_window,$*_start_ns),$(call figures_window,$*_end_ns),$*_raw)
	$(call figures_window_ended,$*_raw)
	$(call figures_run_window,$(call figures_window,$*_start_ns),$(shell awk "BEGIN {printf \"%.3f\", $(call figures_window,$*_start_ns) + 0.001}"),$*_first)
	$(call figures_window_ended,$*_first)
	$(FIGURES_PYTHON) $(FIGURES_ROOT)/scripts/figures/saif_window.py $(FIGURES_SIM)/$*_raw.saif $@ \
	    --from-ns $(call figures_window,$*_start_ns) --to-ns $(call figures_window,$*_end_ns) \
	    --start $(FIGURES_SIM)/$*_first.saif

$(FIGURES_BUILD)/power/%.txt: $(FIGURES_SIM)/%.saif $(FIGURES_ROOT)/scripts/figures/window_power.tcl
	mkdir -p $(FIGURES_BUILD)/power
	POWER_WINDOW=$* POWER_SAIF=$< POWER_OUT=$@ POWER_CORNER=$(FIGURES_KIT_$(FIGURES_CORNER)) \
	POWER_TOP_NETLIST=$(FIGURES_TOP_NETLIST) POWER_SLICE_NETLIST=$(FIGURES_SLICE_NETLIST) \
	POWER_TOP_SPEF=$(call figures_spef,$(FIGURES_SIGNOFF_TOP),$(FIGURES_CORNER)) \
	POWER_SLICE_SPEF=$(call figures_spef,$(FIGURES_SIGNOFF_SLICE),$(FIGURES_CORNER)) \
	sta -no_init -no_splash -exit $(FIGURES_ROOT)/scripts/figures/window_power.tcl >$(FIGURES_BUILD)/power/$*.log 2>&1 \
	    || (tail -5 $(FIGURES_BUILD)/power/$*.log; exit 1)

figures-power:
	$(MAKE) --no-print-directory -j $(FIGURES_JOBS) -f $(FIGURES_ROOT)/scripts/figures/figures.mk \
	    $(FIGURES_BUILD)/power/full.txt $(FIGURES_BUILD)/power/idle.txt

# ============================================================================
# Results table
# ============================================================================

# Every figure is tried, and the table fails on any that is missing or off
# its limit.
figures-table:
	-$(MAKE) --no-print-directory -k -f $(FIGURES_ROOT)/scripts/figures/figures.mk figures-layout figures-power
	cd $(FIGURES_ROOT) && $(FIGURES_PYTHON) scripts/figures/figures_table.py \
	    --layout $(FIGURES_BUILD)/layout.txt \
	    --power-full $(FIGURES_BUILD)/power/full.txt --power-idle $(FIGURES_BUILD)/power/idle.txt \
	    --top-report $(FIGURES_TOP_REPORT) --slice-report $(FIGURES_SLICE_REPORT) \
	    --top-instances $(FIGURES_TOP_INSTANCES) --slice-instances $(FIGURES_SLICE_INSTANCES) \
	    --out $(FIGURES_BUILD)/results.txt

figures-ir:
	cd $(FIGURES_ROOT) && $(FIGURES_PYTHON) scripts/figures/figures_table.py --only ir \
	    --top-report $(FIGURES_TOP_REPORT) --slice-report $(FIGURES_SLICE_REPORT) \
	    --top-instances $(FIGURES_TOP_INSTANCES) --slice-instances $(FIGURES_SLICE_INSTANCES) \
	    --out $(FIGURES_BUILD)/ir.txt

# ============================================================================
# Checks shown failing on bad inputs
# ============================================================================

# Each check runs on an input from tests/cases/figures that must fail it.
# The target fails if any of them passes.
FIGURES_CASES := $(FIGURES_ROOT)/tests/cases/figures
figures_expect_fail = if $(1); then echo "UNEXPECTED PASS: $(2)"; exit 1; else echo "shown failing: $(2)"; fi

figures-bad:
	mkdir -p $(FIGURES_BUILD)/bad
	@$(call figures_expect_fail,FLAT_MODE=func FLAT_CORNER=slow \
	    FLAT_TOP_NETLIST=$(FIGURES_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FIGURES_SLICE_NETLIST) \
	    FLAT_TOP_SPEF=$(FIGURES_CASES)/parasitics_one_net.txt \
	    FLAT_SLICE_SPEF=$(call figures_spef,$(FIGURES_SIGNOFF_SLICE),slow) \
	    FLAT_REPORT=$(FIGURES_BUILD)/bad/flat.rpt \
	    sta -no_init -no_splash -exit $(FIGURES_ROOT)/scripts/flat_timing.tcl >$(FIGURES_BUILD)/bad/flat.log 2>&1,\
	    flat timing on a top SPEF of one net)
	@grep -m3 "^FAIL" $(FIGURES_BUILD)/bad/flat.rpt
	@$(call figures_expect_fail,FIGURES_SLICE_ODB=$(FIGURES_SLICE_ODB) FIGURES_TOP_ODB=$(FIGURES_CASES)/layout_not_a_database.txt \
	    FIGURES_OUT=$(FIGURES_BUILD)/bad/layout.txt \
	    openroad -no_init -no_splash -exit $(FIGURES_ROOT)/scripts/figures/layout_figures.tcl >$(FIGURES_BUILD)/bad/layout.log 2>&1,\
	    layout figures on a file that is not a database)
	@grep -m3 "^FAIL" $(FIGURES_BUILD)/bad/layout.txt
	@$(call figures_expect_fail,$(FIGURES_PYTHON) $(FIGURES_ROOT)/scripts/figures/saif_window.py \
	    $(FIGURES_CASES)/window_uneven.saif $(FIGURES_BUILD)/bad/window.saif --from-ns 1 --to-ns 3 \
	    --start $(FIGURES_CASES)/window_uneven.saif,\
	    SAIF window whose nets do not add up)
	@$(call figures_expect_fail,POWER_WINDOW=full POWER_SAIF=$(FIGURES_CASES)/window_uneven.saif \
	    POWER_OUT=$(FIGURES_BUILD)/bad/power.txt POWER_CORNER=$(FIGURES_KIT_$(FIGURES_CORNER)) \
	    POWER_TOP_NETLIST=$(FIGURES_TOP_NETLIST) POWER_SLICE_NETLIST=$(FIGURES_SLICE_NETLIST) \
	    POWER_TOP_SPEF=$(call figures_spef,$(FIGURES_SIGNOFF_TOP),$(FIGURES_CORNER)) \
	    POWER_SLICE_SPEF=$(call figures_spef,$(FIGURES_SIGNOFF_SLICE),$(FIGURES_CORNER)) \
	    sta -no_init -no_splash -exit $(FIGURES_ROOT)/scripts/figures/window_power.tcl >$(FIGURES_BUILD)/bad/power.log 2>&1,\
	    window power on a SAIF that covers almost no pin)
	@grep -m3 "^FAIL" $(FIGURES_BUILD)/bad/power.txt
	@$(call figures_expect_fail,cd $(FIGURES_ROOT) && $(FIGURES_PYTHON) scripts/figures/figures_table.py \
	    --layout $(FIGURES_CASES)/layout_slvt_over.txt \
	    --power-full $(FIGURES_CASES)/power_full.txt --power-idle $(FIGURES_CASES)/power_idle_over.txt \
	    --top-report $(FIGURES_CASES)/report_without_ir.json --slice-report $(FIGURES_CASES)/report_without_ir.json \
	    --top-instances $(FIGURES_TOP_INSTANCES) --slice-instances $(FIGURES_SLICE_INSTANCES) \
	    --out $(FIGURES_BUILD)/bad/results.txt,\
	    the results table on figures off their limits)
