# ------------------------------------------------------------------
# equiv.mk  placed slice against its RTL by equivalence
# ------------------------------------------------------------------
# Uses the slice settings of flow/flow.mk and THREADS of tools/tools.mk.

# ==================================================================
# Settings
# ==================================================================

# The budget also steers the search. At 600 to 1,000 s the checker took
# a search that found no relation between the registers of the slice
# and gave no answer after eight minutes, while at 1,200 s and more it
# proved the slice in under half a minute.
EQUIV_BUDGET_WALL_S ?= 1800
EQUIV_REMOVE_PORTS   = scan_out

# The checker refuses a path through a symbolic link, and build may be
# one, so the working folder is resolved. Its inputs lie in in/.
EQUIV_DIR            = $(shell realpath -m $(SLICE)/equiv)

# libraries of the layout stages
EQUIV_LIBDIR         = $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIBERTY        = $(foreach vt,LVT RVT SLVT, \
                           $(EQUIV_LIBDIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                           $(EQUIV_LIBDIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                           $(EQUIV_LIBDIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                           $(EQUIV_LIBDIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
                       $(EQUIV_LIBDIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
                       $(foreach macro,$(MACROS),$(EQUIV_LIBDIR)/$(macro).lib)
EQUIV_COMMA          = ,
EQUIV_LIBERTY_LIST   = $(subst ' ','$(EQUIV_COMMA) ',$(patsubst %,'%',$(strip $(EQUIV_LIBERTY))))

# command lines
EQUIV_REFERENCE      = gatesyn tools/equiv_ref.tcl
EQUIV_WRITE_NETLIST  = laypnr -threads $(THREADS) -no_splash -exit tools/equiv_net.tcl
EQUIV_CHECK          = eqcheck --config in/job.yaml

# ==================================================================
# Equivalence of the placed slice
# ==================================================================

# equiv_proof DIR DB RTL INCLUDE NAME: prove the netlist of database DB
# equal to RTL in working folder DIR, in four steps: the reference from
# the RTL, the netlist without the scan outputs, the job and the proof.
# Each run clears the results of the last, so that none of them can
# stand for this one. Only exit 0 of the checker passes.
define equiv_proof
	rm -rf $(1)/in $(1)/logs $(1)/report.json $(1)/eqcheck.log
	mkdir -p $(1)/in $(1)/logs

	PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" EQUIV_TOP=$(DESIGN) \
	EQUIV_RTL="$(3)" EQUIV_INCLUDE=$(4) \
	EQUIV_REMOVE_PORTS="$(EQUIV_REMOVE_PORTS)" EQUIV_REF=$(1)/in/ref.v \
	    $(EQUIV_REFERENCE) > $(1)/logs/reference.log 2>&1 \
	    || { tail -20 $(1)/logs/reference.log; exit 1; }

	EQUIV_DB=$(2) EQUIV_REMOVE_PORTS="$(EQUIV_REMOVE_PORTS)" \
	EQUIV_NETLIST=$(1)/in/net.v \
	    $(EQUIV_WRITE_NETLIST) > $(1)/logs/netlist.log 2>&1 \
	    || { tail -20 $(1)/logs/netlist.log; exit 1; }

	sed -e "s|@TOP@|$(DESIGN)|" -e "s|@LIBERTY@|$(EQUIV_LIBERTY_LIST)|" \
	    -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET_WALL_S@|$(EQUIV_BUDGET_WALL_S)|" \
	    tools/equiv_job.yaml > $(1)/in/job.yaml

	cd $(1) && $(EQUIV_CHECK) > logs/check.log 2>&1; \
	status=$$?; \
	grep -h 'Verdict' $(1)/logs/check.log | sed 's/^.*\] //'; \
	if [ $$status -ne 0 ]; then echo "$(5): the checker exited $$status"; exit 1; fi
endef

hiz_slice-equiv: $(SLICE)/9_detailed_place.odb $(SLICE_RTL) $(SLICE_HEADERS) \
                 tools/equiv_ref.tcl tools/equiv_net.tcl tools/equiv_job.yaml
	$(call equiv_proof,$(EQUIV_DIR),$(SLICE)/9_detailed_place.odb,$(SLICE_RTL),$(SLICE_INCLUDE),hiz_slice-equiv)

# ==================================================================
# Equivalence of the second revision
# ==================================================================

# The ECO'd routed slice against the patched copy of the RTL that
# eco/eco.mk writes under build/revb.
REVB                ?= build/revb
EQUIV_REVB_DB        = $(REVB)/hiz_slice/final.odb
EQUIV_REVB_RTL       = $(patsubst rtl/%,$(REVB)/rtl/%,$(SLICE_RTL))
EQUIV_REVB_DIR       = $(shell realpath -m $(REVB)/hiz_slice/equiv)

hiz_slice-revb-equiv: $(EQUIV_REVB_DB) $(REVB)/rtl/.patched \
                      tools/equiv_ref.tcl tools/equiv_net.tcl tools/equiv_job.yaml
	$(call equiv_proof,$(EQUIV_REVB_DIR),$(EQUIV_REVB_DB),$(EQUIV_REVB_RTL),$(REVB)/rtl,hiz_slice-revb-equiv)

.PHONY: hiz_slice-equiv hiz_slice-revb-equiv
