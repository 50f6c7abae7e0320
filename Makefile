# ============================================================================
# Makefile : build, test and sign-off of Redbud-THP
# ============================================================================

PYTHON     ?= python3
BENCH_JOBS ?= 4
SIGNOFF_J  ?= 8

RTL_FILES   := $(sort $(wildcard rtl/*.v))
MODEL_FILES := $(sort $(wildcard models/*.v))
BENCH_FILES := $(sort $(wildcard tb/*.sv)) $(sort $(wildcard tb/cells/*.v))
BENCH_RUNS  := workload partial gaps reconfig errors reset_core reset_tap park mbist mbist_fault tap random
BENCH_EXTRA := full_load

include flow/flow.mk
include scripts/netlist_sim/netlist_sim.mk
include scripts/figures/figures.mk
include tb/bench_icarus.mk

.PHONY: all model cases cases-check bench bench-extra bench-negative bench-icarus-runs lint ci signoff signoff-slice signoff-top clean

all: bench

# ============================================================================
# Reference model and vectors
# ============================================================================

model:
	$(PYTHON) model/thp_schedule.py

cases:
	$(PYTHON) model/gen_cases.py

# The committed vectors must be what the generator writes now. Folders of
# tests/cases that hold no vectors (no meta.hex) are other checks' inputs.
cases-check:
	rm -rf build/cases && mkdir -p build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	for case in tests/cases/*/meta.hex build/cases/*/meta.hex; do \
	    name=$$(basename $$(dirname $$case)); \
	    diff -r tests/cases/$$name build/cases/$$name || exit 1; \
	done

# ============================================================================
# Testbench on the RTL (Verilator)
# ============================================================================

build/bench/Vthp_tb: $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES)
	mkdir -p build/bench
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal --assert \
	    --top-module thp_tb --Mdir build/bench -o Vthp_tb \
	    $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) >build/bench/build.log 2>&1 \
	    || (tail -40 build/bench/build.log; exit 1)

# Runs of the bench: $(call bench_runs,RUNS)
define bench_runs
	@pass=0; fail=0; \
	for run in $(1); do \
	    extra=""; \
	    if [ $$run = mbist ]; then extra="+sram_collision=fakeregfile_32x46,fakeregfile_128x64"; fi; \
	    if [ $$run = mbist_fault ]; then extra="+sram_fault=fakeram7_256x32,fakeregfile_128x64,fakeregfile_32x46,fakeregfile_64x64 +sram_coupling=fakeram7_128x64 +fault_mask=1ffffffff"; fi; \
	    build/bench/Vthp_tb +test=$$run $$extra +period_ns=0.8889 >build/bench/$$run.log 2>&1; \
	    if [ "$$(grep -v "^- " build/bench/$$run.log | tail -1)" = "BENCH PASS" ]; then \
	        pass=$$((pass+1)); echo "pass  $$run"; \
	    else \
	        fail=$$((fail+1)); echo "FAIL  $$run"; grep -v "^- " build/bench/$$run.log | tail -8; \
	    fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]
endef

bench: build/bench/Vthp_tb
	$(call bench_runs,$(BENCH_RUNS))

# Runs outside the sign-off bench, which allows twelve: full_load starts a
# stream of 40 full-load packets from each of the 60 grid phases (about
# 120,000 cycles), too long for the netlist and Icarus runs.
bench-extra: build/bench/Vthp_tb
	$(call bench_runs,$(BENCH_EXTRA))

# The bench must fail on a TAP sequence that breaks the protocol.
bench-negative: build/bench/Vthp_tb
	build/bench/Vthp_tb +test=tap_negative +period_ns=0.8889 | grep -q "^BENCH FAIL event"

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module thp_top $(RTL_FILES) $(MODEL_FILES) tb/cells/*.v

clean:
	rm -rf build/bench build/cases build/signoff build/netlist_sim build/figures

# ============================================================================
# Sign-off of every level from a clean checkout
# ============================================================================

# The steps run in lanes. Once the slice's views are written, the slice is
# signed off beside the top's flow, and the netlist simulations run beside
# the top's sign-off, which must follow the slice's because its check of
# levels reads the slice's report. The Icarus runs need no layout and go
# beside everything. Every step runs, a verdict of FAIL included, and the
# target fails at the end if any step failed (build/signoff/failed lists
# them). The netlist simulations beside the top's sign-off read the flow's
# final netlists, which the top's ECO stage has written by then: sign-off
# writes its own copy of them (layout/final.v, the same file) only some
# time after it starts, and a first clean run's simulations, started
# beside it, stopped on the missing file.
SIGNOFF_MAKE := $(MAKE) --no-print-directory
SIGNOFF_NETLISTS := NETLIST_SIM_SLICE=$(slice_final)/6_final.v NETLIST_SIM_TOP=$(top_final)/6_final.v

signoff:
	@mkdir -p build/signoff; rm -f build/signoff/failed; \
	step() { echo "=== $$*"; "$$@" || { echo "FAIL  $$*"; echo "$$*" >>build/signoff/failed; }; }; \
	step $(SIGNOFF_MAKE) bench-extra; \
	step $(SIGNOFF_MAKE) bench-icarus-runs & icarus=$$!; \
	step $(SIGNOFF_MAKE) slice-abstract; \
	step signoff run signoff/thp_slice.toml -j $(SIGNOFF_J) $(SIGNOFF_FLAGS) & slice=$$!; \
	step $(SIGNOFF_MAKE) top-eco; \
	wait $$slice; \
	step signoff run signoff/thp_top.toml -j $(SIGNOFF_J) $(SIGNOFF_FLAGS) & top=$$!; \
	step $(SIGNOFF_MAKE) netlist-sim $(SIGNOFF_NETLISTS); \
	wait $$top; \
	step $(SIGNOFF_MAKE) figures; \
	wait $$icarus; \
	if [ -s build/signoff/failed ]; then echo "failed steps:"; cat build/signoff/failed; exit 1; fi

# Every bench run under Icarus as well, four at a time
bench-icarus-runs:
	$(MAKE) --no-print-directory -j$(BENCH_JOBS) bench-icarus

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the figures.
signoff-slice: slice-abstract
	signoff run signoff/thp_slice.toml -j $(SIGNOFF_J) $(SIGNOFF_FLAGS)

signoff-top: top-eco
	signoff run signoff/thp_top.toml -j $(SIGNOFF_J) $(SIGNOFF_FLAGS)

# ============================================================================
# Continuous integration
# ============================================================================

# Every step runs; the summary line counts them and the target fails on any
# failed step. The early sign-off of the slice reads its globally placed
# database, that of the top its synthesized netlist. The steps run in two
# lanes: the flow lane (the slice to global placement, then both early
# sign-offs) on FLOW_CORES threads, and beside it the simulation lane (both
# benches and the mutants) on CI_SIM_J, so that the two together stay
# within the machine's cores. Each step's log and time in seconds are kept
# in build/ci.
CI_FLOW_STEPS := ci-lock ci-cases ci-flow-slice ci-early-slice ci-early-top
CI_SIM_STEPS  := ci-bench-top ci-bench-slice ci-mutants ci-bench-extra
CI_STEPS      := $(CI_FLOW_STEPS) $(CI_SIM_STEPS)
CI_SIM_J      ?= 6

.PHONY: ci $(CI_STEPS)

ci:
	@mkdir -p build/ci; rm -f build/ci/*.status build/ci/*.time; \
	lane() { for step in "$$@"; do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step >build/ci/$$step.log 2>&1; then \
	        echo pass >build/ci/$$step.status; else echo fail >build/ci/$$step.status; fi; \
	    echo $$(( $$(date +%s) - start )) >build/ci/$$step.time; \
	    echo "$$(cat build/ci/$$step.status)  $$step  $$(cat build/ci/$$step.time) s"; \
	done; }; \
	lane $(CI_FLOW_STEPS) & flow=$$!; \
	SIGNOFF_J=$(CI_SIM_J) lane $(CI_SIM_STEPS) & sim=$$!; \
	wait $$flow; wait $$sim; \
	for step in $(CI_STEPS); do \
	    if ! grep -q pass build/ci/$$step.status 2>/dev/null; then echo "FAIL  $$step"; tail -25 build/ci/$$step.log; fi; \
	done; \
	pass=$$(grep -l pass build/ci/*.status | wc -l); fail=$$(grep -L pass build/ci/*.status | wc -l); \
	missing=$$(( $(words $(CI_STEPS)) - pass - fail )); \
	echo "$$pass passed, $$fail failed, $$missing without a result"; \
	[ $$fail -eq 0 ] && [ $$missing -eq 0 ]

ci-lock:
	signoff lock

ci-cases: cases-check
	$(PYTHON) model/thp_schedule.py
	$(MAKE) --no-print-directory grt-gate-check

ci-bench-top:
	signoff run signoff/thp_top.toml --only lock,design,bench --out build/signoff/ci_bench_top -j $(SIGNOFF_J)

ci-bench-slice:
	signoff run signoff/thp_slice.toml --only lock,design,bench --out build/signoff/ci_bench_slice -j $(SIGNOFF_J)

ci-bench-extra: bench-extra

# Coverage joins the mutants from RTL freeze on.
ci-mutants:
	signoff run signoff/thp_top.toml --only mutants,coverage --out build/signoff/ci_mutants -j $(SIGNOFF_J)

ci-flow-slice: ci-flow

ci-early-slice:
	signoff run signoff/thp_slice.toml --early $(slice_results)/3_3_place_gp.odb --out build/signoff/ci_early_slice -j $(SIGNOFF_J)

# The top is synthesized against the views of the globally placed slice.
ci-early-top:
	$(MAKE) --no-print-directory top-synth FLOW_ABSTRACT_STAGE=3_3_place_gp
	signoff run signoff/thp_top.toml --early $(FLOW_BUILD)/top/results/asap7/thp_top/3_3_place_gp/1_2_yosys.v \
	    -D slice_views=build/flow/slice/views/3_3_place_gp --out build/signoff/ci_early_top -j $(SIGNOFF_J)
