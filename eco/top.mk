# ------------------------------------------------------------------
# top.mk  second revision at the top: slice views, GDS, hand-off views
# ------------------------------------------------------------------
# The top's own database does not change in the second revision. Its
# GDS merges the frozen top's DEF with the second revision's slice, and
# its timing views read that slice's views, written from the ECO'd
# slice database one corner a session, as the first revision's are.
# Included after flow/top.mk and eco/eco.mk.

REVB_SLICE       ?= $(REVB)/hiz_slice
REVB_TOP         ?= $(REVB)/quincy_hiz
REVB_SLICE_VIEWS  = $(REVB_TOP)/slice
REVB_SLICE_LEF    = $(REVB_SLICE_VIEWS)/hiz_slice.lef
REVB_SLICE_LIBS   = $(foreach corner,$(SLICE_CORNERS),$(REVB_SLICE_VIEWS)/hiz_slice_$(corner).lib)
REVB_TOP_HANDOFF  = $(REVB_TOP)/views

# revb_stage SCRIPT IN OUT SETTINGS LOG: one layout session, logged
define revb_stage
	@mkdir -p $(REVB)/logs
	$(TOP_ENV) $(4) STAGE_IN=$(2) STAGE_OUT=$(3) REPORTS=$(REVB)/reports \
	    $(PLACE_ROUTE) $(1) > $(REVB)/logs/$(5).log 2>&1 \
	    || { tail -20 $(REVB)/logs/$(5).log; exit 1; }
endef

# slice abstract and timing views, one session each
$(REVB_SLICE_VIEWS)/views.sum: $(REVB_SLICE)/final.odb FORCE
	$(call sum_inputs,$< $(REVB_SLICE)/final.spef $(SLICE_SDC) $(TOP_FLOW)/slice_views.tcl,$(TOP_PLATFORM) $(SLICE_CORNERS))
$(REVB_SLICE_LEF): $(REVB_SLICE_VIEWS)/views.sum
	$(call revb_stage,$(TOP_FLOW)/slice_views.tcl,$(REVB_SLICE)/final.odb,$@,VIEW=lef SLICE_SDC=$(SLICE_SDC) \
	    SLICE_SPEF=$(REVB_SLICE)/final.spef,slice_lef)
$(REVB_SLICE_VIEWS)/hiz_slice_%.lib: $(REVB_SLICE_VIEWS)/views.sum
	$(call revb_stage,$(TOP_FLOW)/slice_views.tcl,$(REVB_SLICE)/final.odb,$@,VIEW=$* SLICE_SDC=$(SLICE_SDC) \
	    SLICE_SPEF=$(REVB_SLICE)/final.spef,slice_$*)
$(REVB_SLICE_LEF) $(REVB_SLICE_LIBS): private THREADS = $(ROUTE_THREADS)

# top GDS: the frozen top's DEF, the cells' layouts and the second
# revision's slice
$(REVB_TOP)/final_gds.sum: $(TOP)/final.def FORCE
	$(call sum_inputs,$< $(REVB_SLICE_LEF) $(REVB_SLICE)/final.gds scripts/merge_gds.py,$(TOP_PLATFORM) $(TOP_GDS_EMPTY))
$(REVB_TOP)/final.gds: $(REVB_TOP)/final_gds.sum
	@mkdir -p $(REVB)/logs
	GDS_TECH=$(TOP_PLATFORM)/KLayout/asap7.lyt GDS_DEF=$(TOP)/final.def \
	GDS_LEFS="$(TOP_CELL_LEFS) $(REVB_SLICE_LEF)" GDS_CELLS="$(TOP_CELL_GDS) $(REVB_SLICE)/final.gds" \
	GDS_EMPTY='$(TOP_GDS_EMPTY)' GDS_TOP=quincy_hiz GDS_OUT=$@ \
	    klayout -zz -r scripts/merge_gds.py > $(REVB)/logs/top_gds.log 2>&1 \
	    || { tail -20 $(REVB)/logs/top_gds.log; exit 1; }

# top hand-off views: abstract, extracted wires (the frozen top's), and
# a timing model a corner over the second revision's slice views
$(REVB_TOP_HANDOFF)/views.sum: $(TOP)/final.odb FORCE
	$(call sum_inputs,$< $(TOP_SDC) $(REVB_SLICE_LEF) $(REVB_SLICE_LIBS) $(TOP_FLOW)/top_views.tcl,$(TOP_PLATFORM) $(SLICE_CORNERS))
$(REVB_TOP_HANDOFF)/quincy_hiz.lef: $(REVB_TOP_HANDOFF)/views.sum
	$(call revb_stage,$(TOP_FLOW)/top_views.tcl,$(TOP)/final.odb,$@,VIEW=lef SLICE_VIEWS=$(REVB_SLICE_VIEWS),top_lef)
$(REVB_TOP_HANDOFF)/quincy_hiz.spef: $(REVB_TOP_HANDOFF)/views.sum
	$(call revb_stage,$(TOP_FLOW)/top_views.tcl,$(TOP)/final.odb,$@,VIEW=spef SLICE_VIEWS=$(REVB_SLICE_VIEWS),top_spef)
$(REVB_TOP_HANDOFF)/quincy_hiz_%.lib: $(REVB_TOP_HANDOFF)/views.sum $(REVB_TOP_HANDOFF)/quincy_hiz.spef
	$(call revb_stage,$(TOP_FLOW)/top_views.tcl,$(TOP)/final.odb,$@,VIEW=$* SLICE_VIEWS=$(REVB_SLICE_VIEWS) \
	    TOP_SDC=$(TOP_SDC) TOP_SPEF=$(REVB_TOP_HANDOFF)/quincy_hiz.spef,top_$*)

# ==================================================================
# Targets
# ==================================================================

revb-slice-views:     $(REVB_SLICE_LEF) $(REVB_SLICE_LIBS)
quincy_hiz_revb-final: $(TOP)/final.odb $(REVB_TOP)/final.gds revb-slice-views

# hand-off views of the second revision's slice
hiz_slice_revb-lef:   $(REVB_SLICE_LEF)
hiz_slice_revb-lib:   $(REVB_SLICE_LIBS)

# hand-off views of the second revision's top; its netlist and SDC are
# the first revision's, since the top's own database does not change
quincy_hiz_revb-gds:  $(REVB_TOP)/final.gds
quincy_hiz_revb-netlist: $(TOP)/final.v
quincy_hiz_revb-sdc:  $(TOP_SDC)
quincy_hiz_revb-lef:  $(REVB_TOP_HANDOFF)/quincy_hiz.lef
quincy_hiz_revb-spef: $(REVB_TOP_HANDOFF)/quincy_hiz.spef
quincy_hiz_revb-lib:  $(foreach corner,$(SLICE_CORNERS),$(REVB_TOP_HANDOFF)/quincy_hiz_$(corner).lib)

.PHONY: revb-slice-views quincy_hiz_revb-final hiz_slice_revb-lef hiz_slice_revb-lib \
        quincy_hiz_revb-gds quincy_hiz_revb-netlist quincy_hiz_revb-sdc quincy_hiz_revb-lef \
        quincy_hiz_revb-spef quincy_hiz_revb-lib
