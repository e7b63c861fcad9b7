# ------------------------------------------------------------------
# bench.mk  testbench runs in poppy
# ------------------------------------------------------------------
# Takes its file and run lists from tb/bench.mk, which must be included
# first. Every run is four-state from an unknown start; the reset runs
# are repeated from a random two-state start of the design under test.

SIMULATE ?= poppy sim --threads 1

RESET_RUNS := test=reset,kind=core,seed=2 test=reset,kind=ring,seed=2 test=reset,kind=both,seed=2

$(BENCH_DIR)/poppy/slice.f: $(BENCH_SLICE_FILES) $(BENCH_HEADERS)
	@mkdir -p $(@D)
	@printf '%s\n' +incdir+rtl $(BENCH_SLICE_FILES) > $@

$(BENCH_DIR)/poppy/top.f: $(BENCH_TOP_FILES) $(BENCH_HEADERS)
	@mkdir -p $(@D)
	@printf '%s\n' +incdir+rtl $(BENCH_TOP_FILES) > $@

.PHONY: xsim-slice xsim-top xsim-probe

xsim-slice: $(BENCH_DIR)/poppy/slice.f
	@status=0; \
	$(call run_bench,$(SIMULATE) -f $< --top hiz_slice_tb --seed $$seed,$(BENCH_DIR)/poppy/slice,$(SLICE_RUNS)) || status=1; \
	$(call run_bench,$(SIMULATE) -f $< --top hiz_slice_tb --seed $$seed --two-state=random:$$seed --two-state-module hiz_slice,$(BENCH_DIR)/poppy/slice_random,$(RESET_RUNS)) || status=1; \
	exit $$status

xsim-top: $(BENCH_DIR)/poppy/top.f
	@status=0; \
	$(call run_bench,$(SIMULATE) -f $< --top quincy_hiz_tb --seed $$seed,$(BENCH_DIR)/poppy/top,$(TOP_RUNS)) || status=1; \
	$(call run_bench,$(SIMULATE) -f $< --top quincy_hiz_tb --seed $$seed --two-state=random:$$seed --two-state-module quincy_hiz,$(BENCH_DIR)/poppy/top_random,$(RESET_RUNS)) || status=1; \
	exit $$status

# review cases with probes inside the slice
$(BENCH_DIR)/poppy/probe.f: $(BENCH_SLICE_FILES) $(BENCH_HEADERS) tb/hiz_slice_probe.sv
	@mkdir -p $(@D)
	@printf '%s\n' +incdir+rtl $(BENCH_SLICE_FILES) tb/hiz_slice_probe.sv > $@

# The probes print their counts after the bench's verdict, so the run is
# judged on the exit status, the bench's pass line and a clean probe count.
xsim-probe: $(BENCH_DIR)/poppy/probe.f
	@log=$(BENCH_DIR)/poppy/probe.log; \
	$(SIMULATE) -f $< --top hiz_slice_probe --seed 1 +test=review +seed=1 +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log && grep -q '^probe errors 0$$' $$log; then \
	    echo "test=review with probes  pass"; \
	else \
	    echo "test=review with probes  FAIL  $$(grep -m 1 'BENCH FAIL' $$log | cut -c 1-300)"; exit 1; \
	fi
