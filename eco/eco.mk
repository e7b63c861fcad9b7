# ------------------------------------------------------------------
# eco.mk  second revision: patched copies of the frozen sources
# ------------------------------------------------------------------
# The frozen RTL and benches stay as they are. The second revision's
# sources are copies under build/revb, with the patches of eco/
# applied; a copy is made again only when the content of its sources
# or of its patch changes.

REVB            ?= build/revb
REVB_RTL_PATCH   = eco/revb_rtl.patch
REVB_RTL_SOURCES = $(wildcard rtl/*.v) $(wildcard rtl/*.vh)
REVB_RTL         = $(patsubst rtl/%,$(REVB)/rtl/%,$(REVB_RTL_SOURCES))

# patched RTL
$(REVB)/rtl.sum: FORCE
	$(call sum_inputs,$(REVB_RTL_SOURCES) $(REVB_RTL_PATCH),revb-rtl)
$(REVB)/rtl/.patched: $(REVB)/rtl.sum
	@rm -rf $(REVB)/rtl
	@mkdir -p $(REVB)
	cp -r rtl $(REVB)/rtl
	patch -p1 -s -d $(REVB) --no-backup-if-mismatch < $(REVB_RTL_PATCH)
	@touch $@
$(REVB_RTL): $(REVB)/rtl/.patched

.PHONY: revb-rtl
revb-rtl: $(REVB)/rtl/.patched

# patched benches
# Every hunk must match its context exactly, so that a bench changed since
# the patch was made stops the build instead of taking a loose match.
REVB_TB_PATCH   = eco/revb_tb.patch
REVB_TB_SOURCES = $(wildcard tb/*.sv tb/*.mk tb/models/*.v)

$(REVB)/tb.sum: FORCE
	$(call sum_inputs,$(REVB_TB_SOURCES) $(REVB_TB_PATCH),revb-tb)
$(REVB)/tb/.patched: $(REVB)/tb.sum
	@rm -rf $(REVB)/tb
	@mkdir -p $(REVB)
	cp -r tb $(REVB)/tb
	patch -p1 -s -d $(REVB) --no-backup-if-mismatch --fuzz=0 < $(REVB_TB_PATCH)
	@touch $@

.PHONY: revb-tb
revb-tb: $(REVB)/tb/.patched

# ==================================================================
# Second-revision benches
# ==================================================================

# Both benches run under a probe wrapper that holds the head of every
# slice's write buffer to the wait limit of the second revision.
REVB_BENCH       = $(REVB)/bench
REVB_MODELS      = $(patsubst tb/%,$(REVB)/tb/%,$(BENCH_MODELS))
REVB_RTL_FILES   = $(filter %.v,$(REVB_RTL))
REVB_SLICE_FILES = $(REVB_MODELS) $(filter-out $(REVB)/rtl/quincy_hiz.v,$(REVB_RTL_FILES)) \
                   $(REVB)/tb/hiz_ref_model.sv $(REVB)/tb/hiz_slice_tb.sv \
                   $(REVB)/tb/hiz_head_watch.sv $(REVB)/tb/hiz_slice_probe.sv
REVB_TOP_FILES   = $(REVB_MODELS) $(REVB_RTL_FILES) \
                   $(REVB)/tb/hiz_ref_model.sv $(REVB)/tb/quincy_hiz_tb.sv \
                   $(REVB)/tb/hiz_head_watch.sv $(REVB)/tb/quincy_hiz_probe.sv
REVB_VERILATOR   = $(VERILATOR) $(filter-out -Irtl,$(VERILATOR_FLAGS)) -I$(REVB)/rtl

# the stalled form of the review run stands alone as well
REVB_SLICE_RUNS := $(SLICE_RUNS) test=review,review_only=6
REVB_TOP_RUNS   := $(TOP_RUNS)

# run_probed COMMAND LOGDIR RUNS: as run_bench, but the probes print their
# counts after the bench's verdict, so a run passes on a clean exit, the
# bench's pass line, no failure line and a probe count of zero
define run_probed
( mkdir -p $(2); failed=0; \
  for run in $(3); do \
      seed=1; case ,$$run, in *,seed=*) seed=$$(echo ,$$run, | sed 's/.*,seed=\([0-9]*\),.*/\1/');; esac; \
      args="+$$(echo $$run | sed 's/,/ +/g')"; \
      case ,$$run, in *,seed=*) ;; *) args="$$args +seed=$$seed";; esac; \
      log=$(2)/$$run.log; \
      start=$$(date +%s%N); \
      $(1) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
      status=$$?; \
      ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
      if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log && grep -q '^probe errors 0$$' $$log; then \
          printf '%-24s %6s ms  pass\n' $$run $$ms; \
      else \
          printf '%-24s %6s ms  FAIL  %s\n' $$run $$ms "$$(grep -m 1 'BENCH FAIL' $$log | cut -c 1-300)"; \
          failed=1; \
      fi; \
  done; \
  grep -h '^FIGURE ' $(2)/test=workload.log 2>/dev/null; \
  grep -h -e '^stress' -e '^head watch' $(2)/*stress*.log 2>/dev/null; \
  exit $$failed )
endef

$(REVB_BENCH)/slice/hiz_slice_probe: $(REVB)/rtl/.patched $(REVB)/tb/.patched
	@mkdir -p $(@D)
	$(REVB_VERILATOR) --top-module hiz_slice_probe -Mdir $(@D) -o hiz_slice_probe $(REVB_SLICE_FILES) > $(@D).build.log 2>&1 \
	    || (tail -n 40 $(@D).build.log; exit 1)

$(REVB_BENCH)/top/quincy_hiz_probe: $(REVB)/rtl/.patched $(REVB)/tb/.patched
	@mkdir -p $(@D)
	$(REVB_VERILATOR) --top-module quincy_hiz_probe -Mdir $(@D) -o quincy_hiz_probe $(REVB_TOP_FILES) > $(@D).build.log 2>&1 \
	    || (tail -n 40 $(@D).build.log; exit 1)

.PHONY: sim-slice-revb sim-top-revb

sim-slice-revb: $(REVB_BENCH)/slice/hiz_slice_probe
	@$(call run_probed,$<,$(REVB_BENCH)/slice/runs,$(REVB_SLICE_RUNS))

sim-top-revb: $(REVB_BENCH)/top/quincy_hiz_probe
	@$(call run_probed,$<,$(REVB_BENCH)/top/runs,$(REVB_TOP_RUNS))
