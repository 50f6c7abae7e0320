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

include flow/flow.mk

.PHONY: all model cases cases-check bench lint ci signoff signoff-slice signoff-top clean

all: bench

# ============================================================================
# Reference model and vectors
# ============================================================================

model:
	$(PYTHON) model/thp_schedule.py

cases:
	$(PYTHON) model/gen_cases.py

# The committed vectors must be what the generator writes now.
cases-check:
	rm -rf build/cases && mkdir -p build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r tests/cases build/cases

# ============================================================================
# Testbench on the RTL (Verilator)
# ============================================================================

build/bench/Vthp_tb: $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES)
	mkdir -p build/bench
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal --assert \
	    --top-module thp_tb --Mdir build/bench -o Vthp_tb \
	    $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) >build/bench/build.log 2>&1 \
	    || (tail -40 build/bench/build.log; exit 1)

bench: build/bench/Vthp_tb
	@pass=0; fail=0; \
	for run in $(BENCH_RUNS); do \
	    extra=""; \
	    if [ $$run = mbist_fault ]; then extra="+sram_fault=fakeram7_256x32 +fault_bit=24"; fi; \
	    build/bench/Vthp_tb +test=$$run $$extra +period_ns=0.8889 >build/bench/$$run.log 2>&1; \
	    if [ "$$(grep -v "^- " build/bench/$$run.log | tail -1)" = "BENCH PASS" ]; then \
	        pass=$$((pass+1)); echo "pass  $$run"; \
	    else \
	        fail=$$((fail+1)); echo "FAIL  $$run"; tail -5 build/bench/$$run.log; \
	    fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module thp_top $(RTL_FILES) $(MODEL_FILES) tb/cells/*.v

clean:
	rm -rf build/bench build/cases build/signoff
