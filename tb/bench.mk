# ------------------------------------------------------------------
# bench.mk  testbench builds and runs in Verilator
# ------------------------------------------------------------------
# Included from the project's root. Every run passes when its last
# line of its own is BENCH PASS and no line reads BENCH FAIL.

BENCH_DIR      ?= build/bench
BENCH_PERIOD   ?= 0.909
BENCH_THREADS  ?= 4
VERILATOR      ?= verilator

# sources
BENCH_MODELS   := tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v tb/models/icg_cell.v
BENCH_RTL_TOP  := rtl/quincy_hiz.v
BENCH_RTL      := $(filter-out $(BENCH_RTL_TOP),$(wildcard rtl/*.v))
BENCH_HEADERS  := $(wildcard rtl/*.vh)
BENCH_SLICE_FILES := $(BENCH_MODELS) $(BENCH_RTL) tb/hiz_ref_model.sv tb/hiz_slice_tb.sv
BENCH_TOP_FILES   := $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_RTL_TOP) tb/hiz_ref_model.sv tb/quincy_hiz_tb.sv

# runs, each its plusargs joined by commas; seed 1 unless given. The reset
# runs of both benches start the design from random values (Verilator's own
# plusargs). The sign-off takes at most twelve runs of a bench, so
# test=stale shares a run with test=covered, with the residency RAM's
# unknown read data set to ones, and test=stress with test=conflict.
RANDOM_START := verilator+rand+reset+2
SLICE_RUNS := test=workload test=conflict+stress test=alloc test=ring test=bucket test=review \
              test=covered+stale,resid_unknown=ffffffff \
              test=reset,kind=core,$(RANDOM_START),verilator+seed+11 \
              test=reset,kind=ring,$(RANDOM_START),verilator+seed+12 \
              test=reset,kind=both,$(RANDOM_START),verilator+seed+13 \
              test=mixed,seed=1 test=mixed,seed=2
TOP_RUNS   := test=workload test=order test=mapping test=mixed,seed=1 test=ring test=sets test=edges test=kill test=stress \
              test=reset,kind=core,$(RANDOM_START),verilator+seed+21 \
              test=reset,kind=ring,$(RANDOM_START),verilator+seed+22 \
              test=reset,kind=both,$(RANDOM_START),verilator+seed+23

VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
                   -Irtl -j $(BENCH_THREADS)

# run_bench COMMAND LOGDIR RUNS: a log and a line a run, false when one
# fails; the command may use $$seed
define run_bench
( mkdir -p $(2); failed=0; \
  for run in $(3); do \
      seed=1; case ,$$run, in *,seed=*) seed=$$(echo ,$$run, | sed 's/.*,seed=\([0-9]*\),.*/\1/');; esac; \
      args="+$$(echo $$run | sed 's/,/ +/g')"; \
      case ,$$run, in *,seed=*) ;; *) args="$$args +seed=$$seed";; esac; \
      log=$(2)/$$run.log; \
      start=$$(date +%s%N); \
      $(1) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
      ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
      last=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | grep -v '^\s*$$' | tail -n 1); \
      if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
          printf '%-24s %6s ms  pass\n' $$run $$ms; \
      else \
          printf '%-24s %6s ms  FAIL  %s\n' $$run $$ms "$$(grep -m 1 'BENCH FAIL' $$log | cut -c 1-300)"; \
          failed=1; \
      fi; \
  done; \
  grep -h '^FIGURE ' $(2)/test=workload.log 2>/dev/null; \
  exit $$failed )
endef

$(BENCH_DIR)/slice/hiz_slice_tb: $(BENCH_SLICE_FILES) $(BENCH_HEADERS)
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module hiz_slice_tb -Mdir $(@D) -o hiz_slice_tb $(BENCH_SLICE_FILES) > $(@D).build.log 2>&1 \
	    || (tail -n 40 $(@D).build.log; exit 1)

$(BENCH_DIR)/top/quincy_hiz_tb: $(BENCH_TOP_FILES) $(BENCH_HEADERS)
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module quincy_hiz_tb -Mdir $(@D) -o quincy_hiz_tb $(BENCH_TOP_FILES) > $(@D).build.log 2>&1 \
	    || (tail -n 40 $(@D).build.log; exit 1)

.PHONY: sim-slice sim-top

sim-slice: $(BENCH_DIR)/slice/hiz_slice_tb
	@$(call run_bench,$<,$(BENCH_DIR)/slice/runs,$(SLICE_RUNS))

sim-top: $(BENCH_DIR)/top/quincy_hiz_tb
	@$(call run_bench,$<,$(BENCH_DIR)/top/runs,$(TOP_RUNS))
