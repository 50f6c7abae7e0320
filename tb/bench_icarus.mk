# ============================================================================
# bench_icarus.mk : testbench runs under Icarus Verilog
# ============================================================================

BENCH_ICARUS_DIR     := build/bench_icarus
BENCH_ICARUS_CASES   ?= tests/cases
BENCH_ICARUS_PENDING ?= tb/icarus_misses
BENCH_ICARUS_TIMEOUT ?= 1800
BENCH_ICARUS_RESULTS := $(patsubst %,$(BENCH_ICARUS_DIR)/%.result,$(BENCH_RUNS))

BENCH_ICARUS_ARGS_mbist       := +sram_collision=fakeregfile_32x46,fakeregfile_128x64
BENCH_ICARUS_ARGS_mbist_fault := +sram_fault=fakeram7_256x32,fakeregfile_128x64,fakeregfile_32x46,fakeregfile_64x64 \
    +sram_coupling=fakeram7_128x64 +fault_mask=1ffffffff

.PHONY: bench-icarus $(BENCH_ICARUS_RESULTS)

# ============================================================================
# Build
# ============================================================================

$(BENCH_ICARUS_DIR)/thp_tb.vvp: $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES)
	mkdir -p $(BENCH_ICARUS_DIR)
	iverilog -g2012 -s thp_tb -o $@ $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) >$(BENCH_ICARUS_DIR)/build.log 2>&1 \
	    || (tail -30 $(BENCH_ICARUS_DIR)/build.log; exit 1)

# ============================================================================
# Runs
# ============================================================================

# Icarus ends with its own "$finish called at" line, which is skipped. It
# reports a failed assertion as an ERROR line and carries on, where the
# Verilator bench stops, so any such line fails the run.
$(BENCH_ICARUS_RESULTS): $(BENCH_ICARUS_DIR)/%.result: $(BENCH_ICARUS_DIR)/thp_tb.vvp
	@rm -f $@; \
	start=$$(date +%s); \
	timeout $(BENCH_ICARUS_TIMEOUT) vvp -N $< +test=$* +cases=$(BENCH_ICARUS_CASES) $(BENCH_ICARUS_ARGS_$*) \
	    +period_ns=0.8889 >$(BENCH_ICARUS_DIR)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	last=$$(grep -v -e '^- ' -e ': \$$finish called at ' $(BENCH_ICARUS_DIR)/$*.log | tail -1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q '^ERROR: ' $(BENCH_ICARUS_DIR)/$*.log; then \
	    echo "pass $$seconds" >$@; \
	else \
	    echo "fail $$seconds" >$@; \
	fi

# ============================================================================
# Verdict
# ============================================================================

# A run listed in the pending file must still fail, and every listed name
# must be a run, so the list cannot go stale.
bench-icarus: $(BENCH_ICARUS_RESULTS)
	@if [ ! -f $(BENCH_ICARUS_PENDING) ]; then echo "FAIL  no pending list $(BENCH_ICARUS_PENDING)"; exit 1; fi; \
	pending=$$(awk 'NF { print $$1 }' $(BENCH_ICARUS_PENDING)); \
	pass=0; known=0; fail=0; \
	for name in $$pending; do \
	    case " $(BENCH_RUNS) " in \
	        *" $$name "*) ;; \
	        *) fail=$$((fail+1)); echo "FAIL  $$name is listed in $(BENCH_ICARUS_PENDING) but is no bench run";; \
	    esac; \
	done; \
	for run in $(BENCH_RUNS); do \
	    verdict=fail; seconds=0; \
	    if [ -f $(BENCH_ICARUS_DIR)/$$run.result ]; then read verdict seconds <$(BENCH_ICARUS_DIR)/$$run.result; fi; \
	    listed=no; \
	    for name in $$pending; do if [ $$name = $$run ]; then listed=yes; fi; done; \
	    if [ $$verdict = pass ] && [ $$listed = no ]; then \
	        pass=$$((pass+1)); echo "pass     $$run  $$seconds s"; \
	    elif [ $$verdict = fail ] && [ $$listed = yes ]; then \
	        known=$$((known+1)); echo "pending  $$run  $$seconds s"; \
	    elif [ $$verdict = pass ]; then \
	        fail=$$((fail+1)); echo "FAIL     $$run passes but is listed in $(BENCH_ICARUS_PENDING)"; \
	    else \
	        fail=$$((fail+1)); echo "FAIL     $$run  $$seconds s"; tail -5 $(BENCH_ICARUS_DIR)/$$run.log; \
	    fi; \
	done; \
	echo "$$pass passed, $$known pending, $$fail failed"; \
	[ $$fail -eq 0 ]
