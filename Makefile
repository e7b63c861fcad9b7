# ------------------------------------------------------------------
# Makefile  quincy-hiz builds, checks and landing tests
# ------------------------------------------------------------------

SHELL := /bin/bash

include tools/tools.mk
include flow/flow.mk
include flow/top.mk
include tb/bench.mk
include tools/bench.mk
include scripts/checks.mk
include tools/xreset.mk
include scripts/targets.mk
include tools/equiv.mk
include model/model.mk
include eco/eco.mk
include eco/top.mk

SIGNOFF    ?= signoff
SIGNOFF_OUT = build/signoff

.DEFAULT_GOAL := ci

# ==================================================================
# Simulation and models
# ==================================================================

.PHONY: sim xsim
sim:   sim-slice sim-top
xsim: xsim-slice xsim-top

# ==================================================================
# Landing tests
# ==================================================================

# Checks of the stage logs: a constraint that names nothing is reported
# by the timer as a warning, so the flow itself would go on.
UNMATCHED = \[WARNING STA-0(36[0-9]|471)\]

.PHONY: ci ci-function ci-function-slice ci-function-top ci-mutants-top ci-bench-top \
        ci-coverage ci-coverage-slice ci-coverage-top ci-place ci-logs ci-equiv \
        ci-early ci-early-slice ci-early-top

# The parts are independent, and make -j starts them in the order below.
# The top's mutant check takes most of the time, because its model with
# every mutant is built on one thread and then compiled on four (run
# ci-clean-4). It therefore starts first, and the other parts run beside it
# while that model is built.
ci: ci-mutants-top ci-function-slice ci-early ci-bench-top ci-coverage ci-place ci-equiv

# Every part but the top's mutant check has minutes to spare, so its
# sign-off calls run at a lower priority and never slow that check.
SIGNOFF_NICE = nice -n 10 $(SIGNOFF)

# bench, design description and mutants at both levels
SIGNOFF_CORES ?= 4

ci-function: ci-function-slice ci-function-top

ci-function-slice:
	$(SIGNOFF_NICE) run signoff/hiz_slice.toml  --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/ci-hiz_slice

ci-function-top: ci-mutants-top ci-bench-top

# In the top's mutant check each mutant first gets a proof of about 20 s
# on one core. Eight cores take seven mutants at a time, so that they are
# done before the analysis of the draw's survivor ends. A call with the
# bench as well gives the bench's compile the cores first, and the mutant
# model then waits for it (run ci-clean-4).
TOP_MUTANT_CORES ?= 8

ci-mutants-top:
	$(SIGNOFF) run signoff/quincy_hiz.toml --only mutants -j $(TOP_MUTANT_CORES) --out $(SIGNOFF_OUT)/ci-mutants-quincy_hiz

ci-bench-top:
	$(SIGNOFF_NICE) run signoff/quincy_hiz.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/ci-quincy_hiz

# line and branch coverage of the RTL over every bench run
COVERAGE_CORES ?= 2

ci-coverage: ci-coverage-top ci-coverage-slice

ci-coverage-slice:
	$(SIGNOFF_NICE) run signoff/hiz_slice.toml  --only coverage -j $(COVERAGE_CORES) --out $(SIGNOFF_OUT)/ci-coverage-hiz_slice

ci-coverage-top:
	$(SIGNOFF_NICE) run signoff/quincy_hiz.toml --only coverage -j $(COVERAGE_CORES) --out $(SIGNOFF_OUT)/ci-coverage-quincy_hiz

# slice flow through placement, held to its floorplan and scan targets
ci-place: hiz_slice-place ci-logs hiz_slice-check-floorplan

ci-logs: hiz_slice-place
	@if grep -E -H '$(UNMATCHED)' $(SLICE)/logs/*.log; then \
	    echo "ci-logs: a constraint matches nothing"; exit 1; \
	fi
	@echo "ci-logs: every constraint matches"

ci-equiv: hiz_slice-equiv

# constraints and taps of both levels before routing; the slice's check
# runs while the slice is routed for the top's timing views
ci-early: ci-early-slice ci-early-top

ci-early-slice: hiz_slice-place
	$(SIGNOFF_NICE) run signoff/hiz_slice.toml  --early $(SLICE)/placed.def --out $(SIGNOFF_OUT)/early-hiz_slice

ci-early-top: quincy_hiz-synth hiz_slice-views
	$(SIGNOFF_NICE) run signoff/quincy_hiz.toml --early $(TOP)/synth.v      --out $(SIGNOFF_OUT)/early-quincy_hiz

# ==================================================================
# Sign-off
# ==================================================================

# Both revisions of both levels from their sources to GDS (the second
# revision's slice by the ECO stage on the first's routed database), the
# whole sign-off of each, and the project's own checks on the final
# files. Every part runs even when an earlier one fails, and the target
# fails unless all four runs read SIGNOFF PASS and every own check
# passes.
#
# The target must fit the machine by itself (15 cores, 47 GB): nothing
# else should run meanwhile. The sign-off runs go one after the other,
# the slices first, since each top's levels check reads its slice's run.
# The top's run peaked near 40 GB at 12 jobs and took 70 minutes when
# alone on the machine (record top-signoff-5), most of it in DRC and the
# drop analysis; it keeps 12. The own checks that
# read no sign-off output (scan shift and four-state reset runs, the
# macro check, and the second revision's bench runs with the probes that
# hold each head's wait to four cycles) run beside the slices' runs, and
# those that read the
# sign-off runs' netlists and extractions (flat timing and the targets)
# run last. A sampler writes the memory in use every 30 s to
# build/signoff/memory.log, and the peak is printed at the end; each own
# check's output goes to a log of its own under build/signoff.
SIGNOFF_JOBS_SLICE ?= 12
SIGNOFF_JOBS_TOP   ?= 12

# The checks are called through a variable of their own, so that make -n
# prints this recipe instead of running it.
CHECK_MAKE    = make --no-print-directory

# signoff_level CONFIG NAME JOBS: whole run into build/signoff/NAME. A
# configuration with no row in runs/signoff.csv yet records its figures
# there, as sign-off's record check asks of a first run; the file is then
# committed, and later runs are compared with it.
define signoff_level
echo "signoff: $(2) from $$(date -u +%H:%M:%S)"; \
record=; grep -q '^$(2),' runs/signoff.csv || { record=--record; echo "signoff: $(2) records its figures"; }; \
$(SIGNOFF) run $(1) -j $(3) $$record || status=1; \
grep -q '"verdict": "PASS"' $(SIGNOFF_OUT)/$(2)/report.json || { echo "signoff: $(2) is not signed off"; status=1; };
endef

# own_checks NAME TARGETS: one make call into build/signoff/NAME.log
define own_checks
{ $(CHECK_MAKE) $(2) > $(SIGNOFF_OUT)/$(1).log 2>&1 && echo "signoff: own checks $(1) pass" \
  || { echo "signoff: own checks $(1) FAIL (build/signoff/$(1).log)"; false; }; }
endef

OWN_CHECKS_EARLY = scan-shift xreset xreset-slice-netlist xreset-top-netlist \
                   SCAN_SLICE_NETLIST=$(SLICE)/final.v SCAN_TOP_NETLIST=$(TOP)/final.v \
                   XRESET_NETLIST=$(SLICE)/final.v XRESET_TOP_NETLIST=$(TOP)/final.v
OWN_CHECKS_EARLY_REVB = revb-check-macros revb-scan-shift revb-xreset revb-top-scan-shift revb-top-xreset \
                        sim-slice-revb sim-top-revb
OWN_CHECKS_LATE  = -j 6 flat-timing check-targets
OWN_CHECKS_LATE_REVB = revb-flat-timing revb-top-check-targets revb-check-targets

.PHONY: signoff

signoff: hiz_slice-final hiz_slice-views quincy_hiz-final revb quincy_hiz_revb-final
	@status=0; mkdir -p $(SIGNOFF_OUT); \
	( while :; do echo "$$(date -u +%H:%M:%S) $$(free -m | awk '/^Mem:/{print $$3}')"; sleep 30; done ) > $(SIGNOFF_OUT)/memory.log & sampler=$$!; \
	echo "signoff: own checks before sign-off from $$(date -u +%H:%M:%S)"; \
	( status=0; $(call own_checks,own-checks-early,$(OWN_CHECKS_EARLY)) || status=1; \
	  $(call own_checks,own-checks-early-revb,$(OWN_CHECKS_EARLY_REVB)) || status=1; exit $$status ) & early=$$!; \
	$(call signoff_level,signoff/hiz_slice.toml,hiz_slice,$(SIGNOFF_JOBS_SLICE)) \
	$(call signoff_level,signoff/hiz_slice_revb.toml,hiz_slice_revb,$(SIGNOFF_JOBS_SLICE)) \
	wait $$early || status=1; \
	$(call signoff_level,signoff/quincy_hiz.toml,quincy_hiz,$(SIGNOFF_JOBS_TOP)) \
	$(call signoff_level,signoff/quincy_hiz_revb.toml,quincy_hiz_revb,$(SIGNOFF_JOBS_TOP)) \
	echo "signoff: own checks after sign-off from $$(date -u +%H:%M:%S)"; \
	$(call own_checks,own-checks-late,$(OWN_CHECKS_LATE)) || status=1; \
	$(call own_checks,own-checks-late-revb,$(OWN_CHECKS_LATE_REVB)) || status=1; \
	kill $$sampler; \
	echo "signoff: ended $$(date -u +%H:%M:%S), peak memory in use $$(sort -k2 -n $(SIGNOFF_OUT)/memory.log | tail -1 | cut -d' ' -f2) MB"; \
	exit $$status
