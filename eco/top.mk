# ------------------------------------------------------------------
# top.mk  second revision at the top: slice views, GDS, hand-off views
# ------------------------------------------------------------------
# The top's own database does not change in the second revision. Its
# GDS merges the frozen top's DEF with the second revision's slice, and
# its timing views read that slice's hand-off views (revb-slice-views
# of eco/eco.mk, written from the ECO'd slice one corner a session, as
# the first revision's are). Included after flow/top.mk and eco/eco.mk.

REVB_SLICE       ?= $(REVB)/hiz_slice
REVB_TOP         ?= $(REVB)/quincy_hiz
REVB_SLICE_VIEWS  = $(REVB_VIEWS)
REVB_SLICE_LEF    = $(REVB_SLICE_VIEWS)/hiz_slice.lef
REVB_SLICE_LIBS   = $(foreach corner,$(SLICE_CORNERS),$(REVB_SLICE_VIEWS)/hiz_slice_$(corner).lib)
REVB_TOP_HANDOFF  = $(REVB_TOP)/views

# revb_top_stage SCRIPT IN OUT SETTINGS LOG: one layout session, logged
define revb_top_stage
	@mkdir -p $(REVB)/logs
	$(TOP_ENV) $(4) STAGE_IN=$(2) STAGE_OUT=$(3) REPORTS=$(REVB)/reports \
	    $(PLACE_ROUTE) $(1) > $(REVB)/logs/$(5).log 2>&1 \
	    || { tail -20 $(REVB)/logs/$(5).log; exit 1; }
endef

# The second revision's top DEF is the frozen top's, under a first line
# that names it, so that its sign-off can hold it to the frozen one by a
# [frozen] table: sign-off refuses a start that is the final layout
# itself, byte for byte.
$(REVB_TOP)/final.def: $(TOP)/final.def
	@mkdir -p $(@D)
	{ echo "# quincy_hiz, second revision: the first revision's routed top, unchanged"; cat $<; } > $@

# top GDS: that DEF, the cells' layouts and the second revision's slice
$(REVB_TOP)/final_gds.sum: $(REVB_TOP)/final.def revb-slice-views FORCE
	$(call sum_inputs,$< $(REVB_SLICE_LEF) $(REVB_SLICE)/final.gds scripts/merge_gds.py,$(TOP_PLATFORM) $(TOP_GDS_EMPTY))
$(REVB_TOP)/final.gds: $(REVB_TOP)/final_gds.sum
	@mkdir -p $(REVB)/logs
	GDS_TECH=$(TOP_PLATFORM)/KLayout/asap7.lyt GDS_DEF=$(REVB_TOP)/final.def \
	GDS_LEFS="$(TOP_CELL_LEFS) $(REVB_SLICE_LEF)" GDS_CELLS="$(TOP_CELL_GDS) $(REVB_SLICE)/final.gds" \
	GDS_EMPTY='$(TOP_GDS_EMPTY)' GDS_TOP=quincy_hiz GDS_OUT=$@ \
	    klayout -zz -r scripts/merge_gds.py > $(REVB)/logs/top_gds.log 2>&1 \
	    || { tail -20 $(REVB)/logs/top_gds.log; exit 1; }

# top hand-off views: abstract, the second revision's top DEF extracted
# as sign-off extracts it (the frozen top's wires), and a timing model a
# corner on that SPEF and the second revision's slice views
$(REVB_TOP_HANDOFF)/quincy_hiz.spef: $(REVB_TOP)/final.def $(SLICE_LEF) flow/extract.tcl
	$(call extract_layout,$<,$@,$(SLICE_LEF),$(REVB)/logs/extract_top_views.log)

$(REVB_TOP_HANDOFF)/views.sum: $(TOP)/final.odb $(REVB_TOP_HANDOFF)/quincy_hiz.spef FORCE | revb-slice-views
	$(call sum_inputs,$< $(REVB_TOP_HANDOFF)/quincy_hiz.spef $(TOP_SDC) $(REVB_SLICE_LEF) $(REVB_SLICE_LIBS) \
	    $(TOP_FLOW)/top_views.tcl,$(TOP_PLATFORM) $(SLICE_CORNERS))
$(REVB_TOP_HANDOFF)/quincy_hiz.lef: $(REVB_TOP_HANDOFF)/views.sum
	$(call revb_top_stage,$(TOP_FLOW)/top_views.tcl,$(TOP)/final.odb,$@,VIEW=lef SLICE_VIEWS=$(REVB_SLICE_VIEWS),top_lef)
$(REVB_TOP_HANDOFF)/quincy_hiz_%.lib: $(REVB_TOP_HANDOFF)/views.sum
	$(call revb_top_stage,$(TOP_FLOW)/top_views.tcl,$(TOP)/final.odb,$@,VIEW=$* SLICE_VIEWS=$(REVB_SLICE_VIEWS) \
	    TOP_SDC=$(TOP_SDC) TOP_SPEF=$(REVB_TOP_HANDOFF)/quincy_hiz.spef,top_$*)

# ==================================================================
# Targets
# ==================================================================

quincy_hiz_revb-final: $(TOP)/final.odb $(REVB_TOP)/final.def $(REVB_TOP)/final.gds revb-slice-views

# hand-off views of the second revision's slice
hiz_slice_revb-gds:     $(REVB_SLICE)/final.gds
hiz_slice_revb-lef:     revb-slice-views
hiz_slice_revb-lib:     revb-slice-views
hiz_slice_revb-netlist: $(REVB_SLICE)/final.v $(REVB_SLICE)/final_physical.v
hiz_slice_revb-spef:    $(REVB_VIEWS)/hiz_slice.spef
hiz_slice_revb-sdc:     $(SLICE_SDC)

# hand-off views of the second revision's top; its netlist and SDC are
# the first revision's, since the top's own database does not change
quincy_hiz_revb-gds:  $(REVB_TOP)/final.gds
quincy_hiz_revb-netlist: $(TOP)/final.v
quincy_hiz_revb-sdc:  $(TOP_SDC)
quincy_hiz_revb-lef:  $(REVB_TOP_HANDOFF)/quincy_hiz.lef
quincy_hiz_revb-spef: $(REVB_TOP_HANDOFF)/quincy_hiz.spef
quincy_hiz_revb-lib:  $(foreach corner,$(SLICE_CORNERS),$(REVB_TOP_HANDOFF)/quincy_hiz_$(corner).lib)

.PHONY: quincy_hiz_revb-final hiz_slice_revb-gds hiz_slice_revb-lef hiz_slice_revb-lib \
        hiz_slice_revb-netlist hiz_slice_revb-spef hiz_slice_revb-sdc \
        quincy_hiz_revb-gds quincy_hiz_revb-netlist quincy_hiz_revb-sdc quincy_hiz_revb-lef \
        quincy_hiz_revb-spef quincy_hiz_revb-lib

# ==================================================================
# Own checks of the second revision's top
# ==================================================================

# The scan shift simulation through all 97 chains and the four-state
# reset runs of the top, with the second revision's slice netlist in
# every slice, each into a folder of its own under build/revb.
revb-top-scan-shift: $(REVB_SLICE)/final.v $(TOP)/final.v
	$(MAKE) --no-print-directory scan-shift-top SCAN_SLICE_NETLIST=$(REVB_SLICE)/final.v \
	    SCAN_TOP_NETLIST=$(TOP)/final.v DFT_DIR=$(REVB_DFT)

revb-top-xreset: $(REVB_SLICE)/final.v $(TOP)/final.v $(REVB)/rtl/.patched
	$(MAKE) --no-print-directory xreset-top xreset-top-netlist XRESET_NETLIST=$(REVB_SLICE)/final.v \
	    XRESET_TOP_NETLIST=$(TOP)/final.v XRESET_RTL_DIR=$(REVB)/rtl DFT_DIR=$(REVB_DFT) \
	    XRESET_DIR=$(REVB_DFT)/xreset

.PHONY: revb-top-scan-shift revb-top-xreset

# Flat timing across both levels and the unit's target checks on the
# second revision, from its two sign-off runs' netlists and extractions.
REVB_SIGNOFF_TOP_OUT ?= build/signoff/quincy_hiz_revb

revb-flat-timing:
	$(MAKE) --no-print-directory -j 6 flat-timing SIGNOFF_SLICE_OUT=$(REVB_SIGNOFF_OUT) \
	    SIGNOFF_TOP_OUT=$(REVB_SIGNOFF_TOP_OUT) FLAT_OUT=$(REVB)/checks/flat

revb-top-check-targets: revb-slice-views
	$(MAKE) --no-print-directory -j 6 check-targets SIGNOFF_SLICE_OUT=$(REVB_SIGNOFF_OUT) \
	    SIGNOFF_TOP_OUT=$(REVB_SIGNOFF_TOP_OUT) TARGET_SLICE_DEF=$(REVB_SLICE)/final.def \
	    TARGET_SLICE_NETLIST=$(REVB_SLICE)/synth.v TARGET_VIEWS=$(REVB_SLICE_VIEWS) \
	    TARGET_OUT=$(REVB)/checks/targets-unit

.PHONY: revb-flat-timing revb-top-check-targets

# picture of the second revision's routed slice, drawn as the first's
$(PICTURES)/hiz_slice_revb_routed.png: $(REVB_SLICE)/final.def scripts/layout_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_HIDE="" \
	PICTURE_LEFS="$(foreach macro,$(MACROS),$(TOP_PLATFORM)/lef/$(macro).lef)" \
	    $(PICTURE_LAYOUT) > $(REVB)/logs/picture_routed.log 2>&1 || { tail -20 $(REVB)/logs/picture_routed.log; exit 1; }

revb-picture: $(PICTURES)/hiz_slice_revb_routed.png

.PHONY: revb-picture
