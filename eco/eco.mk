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

# patched_copy FOLDER PATCH: copies FOLDER to $(REVB)/FOLDER and applies
# PATCH there. Every hunk must match its context exactly, so that a source
# changed since the patch was made stops the build instead of taking a
# loose match.
define patched_copy
	@rm -rf $(REVB)/$(1)
	@mkdir -p $(REVB)
	cp -r $(1) $(REVB)/$(1)
	patch -p1 -s -d $(REVB) --no-backup-if-mismatch --fuzz=0 < $(2)
	@touch $(REVB)/$(1)/.patched
endef

# patched RTL
$(REVB)/rtl.sum: FORCE
	$(call sum_inputs,$(REVB_RTL_SOURCES) $(REVB_RTL_PATCH),revb-rtl)
$(REVB)/rtl/.patched: $(REVB)/rtl.sum
	$(call patched_copy,rtl,$(REVB_RTL_PATCH))
$(REVB_RTL): $(REVB)/rtl/.patched

.PHONY: revb-rtl
revb-rtl: $(REVB)/rtl/.patched

# patched benches
REVB_TB_PATCH   = eco/revb_tb.patch
REVB_TB_SOURCES = $(wildcard tb/*.sv tb/*.mk tb/models/*.v)

$(REVB)/tb.sum: FORCE
	$(call sum_inputs,$(REVB_TB_SOURCES) $(REVB_TB_PATCH),revb-tb)
$(REVB)/tb/.patched: $(REVB)/tb.sum
	$(call patched_copy,tb,$(REVB_TB_PATCH))

.PHONY: revb-tb
revb-tb: $(REVB)/tb/.patched

# ==================================================================
# Synthesis of the second revision
# ==================================================================

# The slice's synthesis rule of flow/flow.mk, run on the patched copy
# into build/revb/hiz_slice. Its netlist is the second revision's
# synthesized netlist for sign-off, and the source of the ECO's cells.
REVB_SLICE       = $(REVB)/hiz_slice
REVB_SLICE_RTL   = $(patsubst rtl/%,$(REVB)/rtl/%,$(SLICE_RTL))
REVB_SLICE_VARS  = SLICE=$(REVB_SLICE) SLICE_RTL="$(REVB_SLICE_RTL)" \
                   SLICE_HEADERS=$(REVB)/rtl/hiz_params.vh SLICE_INCLUDE=$(REVB)/rtl

.PHONY: revb-synth
revb-synth: $(REVB)/rtl/.patched
	$(MAKE) --no-print-directory $(REVB_SLICE)/synth.v $(REVB_SLICE_VARS)

# ==================================================================
# ECO on the routed slice
# ==================================================================

# The edits start from the frozen routed database and never place or
# build a clock tree again. Routing repeats exactly only at a fixed
# thread count, so the stages pin their own.
REVB_THREADS     = 4
REVB_FROZEN_DB   = $(SLICE)/final.odb
REVB_FROZEN_SPEF = $(SLICE)/final.spef
REVB_SETS        = $(LIBSETS) $(REVB_THREADS) $(CLOCK_PORT) $(SETUP_MARGIN) $(HOLD_MARGIN) \
                   $(GRT_ADJUSTMENTS) $(CHECK_CHAIN_MAX) $(SCAN_SYNC_FIRST)
REVB_ROUTED      = $(REVB_SLICE)/1_revb_edit.odb $(REVB_SLICE)/2_revb_route.odb $(REVB_SLICE)/final.odb
$(REVB_ROUTED): private THREADS = $(REVB_THREADS)

# Runs layout script $(1) from $(2) into $(3), with the further
# settings $(4).
define revb_stage
	@mkdir -p $(REVB_SLICE)/logs $(REVB_SLICE)/reports
	$(4) STAGE_IN=$(2) STAGE_OUT=$(3) REPORTS=$(REVB_SLICE)/reports \
	    $(PLACE_ROUTE) $(1) > $(REVB_SLICE)/logs/$(notdir $(basename $(1))).log 2>&1 \
	    || { tail -20 $(REVB_SLICE)/logs/$(notdir $(basename $(1))).log; exit 1; }
endef

# new registers and grant logic, placed among the locked cells, with
# the touched nets routed globally again
$(REVB_SLICE)/1_revb_edit.sum: $(REVB_FROZEN_DB) FORCE
	$(call sum_inputs,$< $(REVB_FROZEN_SPEF) $(REVB_RTL_PATCH) $(LOAD_CORNERS) eco/revb_edit.tcl,$(REVB_SETS))
$(REVB_SLICE)/1_revb_edit.odb: $(REVB_SLICE)/1_revb_edit.sum
	$(call revb_stage,eco/revb_edit.tcl,$(REVB_FROZEN_DB),$@,REVB_FROZEN_SPEF=$(REVB_FROZEN_SPEF))

# detailed routes and fill, by the flow's own stage
$(REVB_SLICE)/2_revb_route.sum: $(REVB_SLICE)/1_revb_edit.odb FORCE
	$(call sum_inputs,$< $(LOAD_CORNERS) $(FLOW_DIR)/detailed_route.tcl,$(REVB_SETS) $(FILL_CELLS))
$(REVB_SLICE)/2_revb_route.odb: $(REVB_SLICE)/2_revb_route.sum
	$(call revb_stage,$(FLOW_DIR)/detailed_route.tcl,$(REVB_SLICE)/1_revb_edit.odb,$@)

# final database, DEF, netlists and parasitics, by the flow's own stage
REVB_OUTPUTS = $(REVB_SLICE)/final.def $(REVB_SLICE)/final.v $(REVB_SLICE)/final_physical.v $(REVB_SLICE)/final.spef
$(REVB_SLICE)/final.sum: $(REVB_SLICE)/2_revb_route.odb FORCE
	$(call sum_inputs,$< $(LOAD_CORNERS) $(FLOW_DIR)/final.tcl,$(REVB_SETS))
$(REVB_SLICE)/final.odb: $(REVB_SLICE)/final.sum
	$(call revb_stage,$(FLOW_DIR)/final.tcl,$(REVB_SLICE)/2_revb_route.odb,$@,FINAL_DEF=$(REVB_SLICE)/final.def \
	    FINAL_NETLIST=$(REVB_SLICE)/final.v FINAL_PHYSICAL_NETLIST=$(REVB_SLICE)/final_physical.v \
	    FINAL_SPEF=$(REVB_SLICE)/final.spef)
$(REVB_OUTPUTS): $(REVB_SLICE)/final.odb

# GDS, merged as the first revision's
$(REVB_SLICE)/final_gds.sum: $(REVB_SLICE)/final.def FORCE
	$(call sum_inputs,$< scripts/merge_gds.py,$(GDS_TECH) $(GDS_LEFS) $(GDS_CELLS) $(GDS_EMPTY))
$(REVB_SLICE)/final.gds: $(REVB_SLICE)/final_gds.sum
	GDS_TECH=$(GDS_TECH) GDS_DEF=$(REVB_SLICE)/final.def GDS_LEFS="$(GDS_LEFS)" GDS_CELLS="$(GDS_CELLS)" \
	GDS_EMPTY='$(GDS_EMPTY)' GDS_TOP=$(DESIGN) GDS_OUT=$@ \
	    $(MERGE_GDS) > $(REVB_SLICE)/logs/gds.log 2>&1 || { tail -20 $(REVB_SLICE)/logs/gds.log; exit 1; }

# paths through the new cells, on the final extraction, in both modes
revb-paths: $(REVB_SLICE)/final.odb
	$(call revb_stage,eco/revb_paths.tcl,$(REVB_SLICE)/final.odb,,REVB_SPEF=$(REVB_SLICE)/final.spef \
	    REVB_FROZEN_NETLIST=$(SLICE)/final.v)
	@mv $(REVB_SLICE)/logs/revb_paths.log $(REVB_SLICE)/logs/revb_paths_func.log
	$(call revb_stage,eco/revb_paths.tcl,$(REVB_SLICE)/final.odb,,SIGNOFF_MODE=shift REVB_SPEF=$(REVB_SLICE)/final.spef \
	    REVB_FROZEN_NETLIST=$(SLICE)/final.v)
	@mv $(REVB_SLICE)/logs/revb_paths.log $(REVB_SLICE)/logs/revb_paths_shift.log
	@grep -h -A5 '^revb_paths' $(REVB_SLICE)/logs/revb_paths_func.log $(REVB_SLICE)/logs/revb_paths_shift.log | grep -v '^--'

.PHONY: revb-edit revb-route revb-final revb-paths
revb-edit:  $(REVB_SLICE)/1_revb_edit.odb
revb-route: $(REVB_SLICE)/2_revb_route.odb
revb-final: $(REVB_SLICE)/final.odb $(REVB_SLICE)/final.gds

# ==================================================================
# Checks of the ECO
# ==================================================================

# Every macro of the frozen layout keeps its place and orientation.
revb-check-macros: $(REVB_SLICE)/final.def
	python3 eco/macro_places.py $(SLICE)/final.def $(REVB_SLICE)/final.def $(MACROS)

.PHONY: revb-check-macros

# The slice's own checks on the second revision's netlist and layout,
# each into a folder of its own under build/revb. The target checks
# take the parasitics of a sign-off run of the second revision, named
# by REVB_SIGNOFF_OUT.
REVB_DFT         = $(REVB)/dft
REVB_SIGNOFF_OUT ?= build/signoff/hiz_slice_revb

revb-scan-shift: $(REVB_SLICE)/final.v
	$(MAKE) --no-print-directory scan-shift-slice SCAN_SLICE_NETLIST=$(REVB_SLICE)/final.v DFT_DIR=$(REVB_DFT)

revb-xreset: $(REVB_SLICE)/final.v $(REVB)/rtl/.patched
	$(MAKE) --no-print-directory xreset-slice xreset-slice-netlist XRESET_NETLIST=$(REVB_SLICE)/final.v \
	    XRESET_RTL_DIR=$(REVB)/rtl DFT_DIR=$(REVB_DFT) XRESET_DIR=$(REVB_DFT)/xreset

.PHONY: revb-scan-shift revb-xreset

# ==================================================================
# Views for the top
# ==================================================================

# The second revision's hand-off views of the slice, as the first
# revision's (hiz_slice-views of flow/flow.mk): the ECO'd slice's final
# DEF extracted as sign-off extracts it, and the abstract with the M6
# bands open and Liberty at SS, TT and FF, one corner a session, on
# that SPEF. The top's sign-off and hand-off views of the second
# revision read these.
REVB_VIEWS = $(REVB_SLICE)/views

revb-slice-views: $(REVB_VIEWS)/hiz_slice.spef
	$(MAKE) --no-print-directory top-slice-views SLICE_DB=$(REVB_SLICE)/final.odb SLICE_SPEF=$(REVB_VIEWS)/hiz_slice.spef \
	    SLICE_VIEWS=$(REVB_VIEWS) TOP=$(REVB_VIEWS) THREADS=$(REVB_THREADS)

.PHONY: revb-slice-views

# Targets of the slice alone: its SLVT share, utilization and M6
# bands, and its clock insertion and skew at each corner. The unit's
# figures wait for the second revision's top, so the clock ports keep
# the driving cell of the slice's constraints here.
REVB_TARGET_OUT = $(REVB)/checks/targets

revb-check-targets: $(REVB_SLICE)/final.def revb-slice-views
	$(MAKE) --no-print-directory check-targets-slice \
	    $(foreach corner,$(TARGET_CORNERS),check-targets-clock-slice-$(corner)) \
	    TARGET_SLICE_DEF=$(REVB_SLICE)/final.def TARGET_SLICE_NETLIST=$(REVB_SLICE)/synth.v \
	    TARGET_ABSTRACT=$(REVB_VIEWS)/hiz_slice.lef TARGET_SLICE_SPEF=$(REVB_SIGNOFF_OUT)/parasitics/CORNER.spef \
	    TARGET_OUT=$(REVB_TARGET_OUT) TARGET_CLOCK_DRIVE=constraints
	TARGET_SLICE=$(REVB_TARGET_OUT)/slice.txt TARGET_TOP= \
	TARGET_CLOCKS="$(foreach corner,$(TARGET_CORNERS),$(REVB_TARGET_OUT)/clock_slice_$(corner).txt)" \
	TARGET_CORNERS="$(TARGET_CORNERS)" TARGET_SUMMARY=$(REVB_TARGET_OUT)/summary.txt \
	    $(CHECK_TCLSH) scripts/check_targets_summary.tcl

.PHONY: revb-check-targets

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
  for run in $(3); do \
      case $$run in *stress*) grep -h -e '^stress' -e '^head watch' $(2)/$$run.log;; esac; \
  done; \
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

# ==================================================================
# Targets
# ==================================================================

# The second revision's slice from the frozen one to GDS and views, with
# the patched benches that its sign-off reads, and its own checks.
revb: revb-tb revb-synth revb-final revb-slice-views
revb-checks: revb-check-macros revb-scan-shift revb-xreset revb-check-targets

.PHONY: revb revb-checks
