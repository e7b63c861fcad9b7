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

# Each run clears the results of the last, so that none of them can
# stand for this one. Only exit 0 of the checker passes.
hiz_slice-equiv: $(SLICE)/9_detailed_place.odb $(SLICE_RTL) $(SLICE_HEADERS) \
                 tools/equiv_ref.tcl tools/equiv_net.tcl tools/equiv_job.yaml
	rm -rf $(EQUIV_DIR)/in $(EQUIV_DIR)/logs $(EQUIV_DIR)/report.json $(EQUIV_DIR)/eqcheck.log
	mkdir -p $(EQUIV_DIR)/in $(EQUIV_DIR)/logs

# reference from the RTL
	PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" EQUIV_TOP=$(DESIGN) \
	EQUIV_RTL="$(SLICE_RTL)" EQUIV_INCLUDE=$(SLICE_INCLUDE) \
	EQUIV_REMOVE_PORTS="$(EQUIV_REMOVE_PORTS)" EQUIV_REF=$(EQUIV_DIR)/in/ref.v \
	    $(EQUIV_REFERENCE) > $(EQUIV_DIR)/logs/reference.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/logs/reference.log; exit 1; }

# netlist of the detailed placement, without the scan outputs
	EQUIV_DB=$(SLICE)/9_detailed_place.odb EQUIV_REMOVE_PORTS="$(EQUIV_REMOVE_PORTS)" \
	EQUIV_NETLIST=$(EQUIV_DIR)/in/net.v \
	    $(EQUIV_WRITE_NETLIST) > $(EQUIV_DIR)/logs/netlist.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/logs/netlist.log; exit 1; }

# job
	sed -e "s|@TOP@|$(DESIGN)|" -e "s|@LIBERTY@|$(EQUIV_LIBERTY_LIST)|" \
	    -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET_WALL_S@|$(EQUIV_BUDGET_WALL_S)|" \
	    tools/equiv_job.yaml > $(EQUIV_DIR)/in/job.yaml

# proof
	cd $(EQUIV_DIR) && $(EQUIV_CHECK) > logs/check.log 2>&1; \
	status=$$?; \
	grep -h 'Verdict' $(EQUIV_DIR)/logs/check.log | sed 's/^.*\] //'; \
	if [ $$status -ne 0 ]; then echo "hiz_slice-equiv: the checker exited $$status"; exit 1; fi

.PHONY: hiz_slice-equiv
