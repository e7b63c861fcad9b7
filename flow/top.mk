# ------------------------------------------------------------------
# top.mk  top synthesis, slice views and placement
# ------------------------------------------------------------------
# Each stage reads the last stage's database and writes its own under
# build/quincy_hiz. Settings reach the scripts on each command line,
# so they never mix with the slice's.

ifndef PLACE_ROUTE
include tools/tools.mk
endif
ifndef SYNTHESIZE_TOP
include tools/top.mk
endif

FLOW_HOME ?= /opt/orfs/flow

# ==================================================================
# Settings
# ==================================================================

# design
TOP               ?= build/quincy_hiz
TOP_FLOW          ?= flow/top
TOP_SDC           ?= constraints/quincy_hiz.sdc
TOP_RTL           ?= rtl/hiz_sync.v rtl/quincy_hiz.v
TOP_HEADERS       ?= rtl/hiz_params.vh
TOP_INCLUDE       ?= rtl
TOP_PLATFORM      ?= $(FLOW_HOME)/platforms/asap7
TOP_DONT_USE      ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL*

# slice views: abstract and timing from the slice's placed database
SLICE_DB          ?= build/hiz_slice/9_detailed_place.odb
SLICE_SDC         ?= constraints/hiz_slice.sdc
SLICE_VIEWS       ?= $(TOP)/slice
SLICE_LEF         ?= $(SLICE_VIEWS)/hiz_slice.lef
SLICE_LIB         ?= $(SLICE_VIEWS)/hiz_slice_ss.lib
SLICE_CORNERS     ?= ss tt ff

# floorplan and taps
TOP_TAP_DISTANCE  ?= 25

# scan
TOP_SCAN_FLOPS    ?= DFFHQNx1_ASAP7_75t_L:SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L:SDFHx2_ASAP7_75t_L \
                     DFFHQNx3_ASAP7_75t_L:SDFHx3_ASAP7_75t_L
TOP_SYNC_FIRST    ?= *reset_sync*meta_q*

# port registers: distance of their regions from the edge, in um
TOP_PORT_INSET    ?= 100

# placement
TOP_DENSITY       ?= 0.60
TOP_SEED          ?= 1

# routing layers
TOP_MIN_LAYER     ?= M2
TOP_CLOCK_LAYER   ?= M4
TOP_MAX_LAYER     ?= M7

TOP_ENV = DESIGN=quincy_hiz FLOW_DIR=$(TOP_FLOW) PLATFORM_DIR=$(TOP_PLATFORM) \
          SDC_FILE=$(TOP_SDC) SIGNOFF_MODE=func \
          SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_LIB) \
          DONT_USE_CELLS="$(TOP_DONT_USE)" \
          MIN_ROUTING_LAYER=$(TOP_MIN_LAYER) MIN_CLOCK_LAYER=$(TOP_CLOCK_LAYER) \
          MAX_ROUTING_LAYER=$(TOP_MAX_LAYER) \
          TAP_DISTANCE=$(TOP_TAP_DISTANCE) \
          SCAN_FLOPS="$(TOP_SCAN_FLOPS)" SCAN_SYNC_FIRST="$(TOP_SYNC_FIRST)" \
          PARAMS_FILE=$(TOP_HEADERS) PORT_INSET=$(TOP_PORT_INSET) \
          PLACE_DENSITY=$(TOP_DENSITY) PLACE_SEED=$(TOP_SEED)

TOP_SETTINGS = $(TOP_PLATFORM) $(TOP_DONT_USE) $(TOP_MIN_LAYER) $(TOP_CLOCK_LAYER) $(TOP_MAX_LAYER)

# ==================================================================
# Stages
# ==================================================================

# Rewrites $@ with the sums of the files in $(1) and the words in $(2),
# leaving it untouched when nothing changed.
define top_sum
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@printf '%s\n' $(2) >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs script $(1) from $(2) into $(3), with the further settings $(4).
define top_stage
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(TOP_ENV) $(4) STAGE_IN=$(2) STAGE_OUT=$(3) REPORTS=$(TOP)/reports \
	    $(PLACE_ROUTE) $(1) > $(TOP)/logs/$(notdir $(basename $(3))).log 2>&1 \
	    || { tail -20 $(TOP)/logs/$(notdir $(basename $(3))).log; exit 1; }
endef

TOP_LOAD = $(TOP_FLOW)/load.tcl $(TOP_SDC) $(SLICE_LEF) $(SLICE_LIB)

# slice abstract, from the slice database
$(SLICE_VIEWS)/views.sum: $(SLICE_DB) FORCE
	$(call top_sum,$< $(SLICE_SDC) $(TOP_FLOW)/slice_views.tcl,$(TOP_PLATFORM) $(SLICE_CORNERS))
$(SLICE_VIEWS)/hiz_slice.lef: $(SLICE_VIEWS)/views.sum
	$(call top_stage,$(TOP_FLOW)/slice_views.tcl,$(SLICE_DB),$@,VIEW=lef SLICE_SDC=$(SLICE_SDC))

# slice timing views, one session a corner
$(SLICE_VIEWS)/hiz_slice_%.lib: $(SLICE_VIEWS)/views.sum
	$(call top_stage,$(TOP_FLOW)/slice_views.tcl,$(SLICE_DB),$@,VIEW=$* SLICE_SDC=$(SLICE_SDC))

top-slice-views: $(SLICE_VIEWS)/hiz_slice.lef $(foreach corner,$(SLICE_CORNERS),$(SLICE_VIEWS)/hiz_slice_$(corner).lib)

# synthesis, the slices as cells of their timing view
$(TOP)/synth.sum: $(SLICE_LEF) $(SLICE_LIB) FORCE
	$(call top_sum,$(TOP_RTL) $(TOP_HEADERS) $(TOP_SDC) $(SLICE_LEF) $(SLICE_LIB) tools/synth_top.tcl,$(THREADS) $(TOP_PLATFORM))
$(TOP)/synth.v: $(TOP)/synth.sum
	@mkdir -p $(TOP)/logs $(TOP)/reports
	THREADS=$(THREADS) SYNTH_TOP=quincy_hiz SYNTH_RTL="$(TOP_RTL)" SYNTH_INCLUDE=$(TOP_INCLUDE) \
	SYNTH_SDC=$(TOP_SDC) SYNTH_OUT=$@ SYNTH_REPORTS=$(TOP)/reports PLATFORM_DIR=$(TOP_PLATFORM) \
	SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_LIB) \
	    $(SYNTHESIZE_TOP) > $(TOP)/logs/synth.log 2>&1 || { tail -20 $(TOP)/logs/synth.log; exit 1; }

# floorplan: outline, slice rows, spine, pins and taps
$(TOP)/1_floorplan.sum: $(TOP)/synth.v FORCE
	$(call top_sum,$< $(TOP_LOAD) $(TOP_FLOW)/floorplan.tcl,$(TOP_SETTINGS) $(TOP_TAP_DISTANCE))
$(TOP)/1_floorplan.odb: $(TOP)/1_floorplan.sum
	$(call top_stage,$(TOP_FLOW)/floorplan.tcl,,$@,STAGE_NETLIST=$(TOP)/synth.v)

# scan flops, by the slice's script
$(TOP)/2_scan_swap.sum: $(TOP)/1_floorplan.odb FORCE
	$(call top_sum,$< $(TOP_LOAD) flow/scan_swap.tcl,$(TOP_SETTINGS) $(TOP_SCAN_FLOPS))
$(TOP)/2_scan_swap.odb: $(TOP)/2_scan_swap.sum
	$(call top_stage,flow/scan_swap.tcl,$(TOP)/1_floorplan.odb,$@)

# port registers at the ends of the spine
$(TOP)/3_port_regions.sum: $(TOP)/2_scan_swap.odb FORCE
	$(call top_sum,$< $(TOP_LOAD) $(TOP_FLOW)/port_regions.tcl,$(TOP_SETTINGS) $(TOP_PORT_INSET))
$(TOP)/3_port_regions.odb: $(TOP)/3_port_regions.sum
	$(call top_stage,$(TOP_FLOW)/port_regions.tcl,$(TOP)/2_scan_swap.odb,$@)

# power grid
$(TOP)/4_power.sum: $(TOP)/3_port_regions.odb FORCE
	$(call top_sum,$< $(TOP_LOAD) $(TOP_FLOW)/power.tcl,$(TOP_SETTINGS))
$(TOP)/4_power.odb: $(TOP)/4_power.sum
	$(call top_stage,$(TOP_FLOW)/power.tcl,$(TOP)/3_port_regions.odb,$@)

# scan chains, stitched after a first placement
$(TOP)/5_scan_stitch.sum: $(TOP)/4_power.odb FORCE
	$(call top_sum,$< $(TOP_LOAD) $(TOP_HEADERS) $(TOP_FLOW)/scan_stitch.tcl,$(TOP_SETTINGS) $(TOP_SYNC_FIRST) $(TOP_DENSITY) $(TOP_SEED))
$(TOP)/5_scan_stitch.odb: $(TOP)/5_scan_stitch.sum
	$(call top_stage,$(TOP_FLOW)/scan_stitch.tcl,$(TOP)/4_power.odb,$@)

# global placement
$(TOP)/6_global_place.sum: $(TOP)/5_scan_stitch.odb FORCE
	$(call top_sum,$< $(TOP_LOAD) $(TOP_FLOW)/global_place.tcl,$(TOP_SETTINGS) $(TOP_DENSITY) $(TOP_SEED))
$(TOP)/6_global_place.odb: $(TOP)/6_global_place.sum
	$(call top_stage,$(TOP_FLOW)/global_place.tcl,$(TOP)/5_scan_stitch.odb,$@)

# detailed placement, also as DEF
$(TOP)/7_detailed_place.sum: $(TOP)/6_global_place.odb FORCE
	$(call top_sum,$< $(TOP_LOAD) $(TOP_FLOW)/detailed_place.tcl,$(TOP_SETTINGS))
$(TOP)/7_detailed_place.odb: $(TOP)/7_detailed_place.sum
	$(call top_stage,$(TOP_FLOW)/detailed_place.tcl,$(TOP)/6_global_place.odb,$@,PLACED_DEF=$(TOP)/placed.def)
$(TOP)/placed.def: $(TOP)/7_detailed_place.odb

# ==================================================================
# Layout pictures
# ==================================================================

# Small pictures of both placed levels, drawn from their DEFs by the
# open viewer. The top hides its dense M5 straps and their vias, so
# that its cells show between the M6 and M7 straps.
PICTURES       ?= doc/images
PICTURE_WIDTH  ?= 800
PICTURE_LAYOUT  = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(TOP_PLATFORM) PICTURE_WIDTH=$(PICTURE_WIDTH) \
                  openroad -no_splash -exit scripts/layout_picture.tcl

$(PICTURES)/hiz_slice_placed.png: $(SLICE)/placed.def scripts/layout_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_HIDE="" \
	PICTURE_LEFS="$(foreach macro,$(MACROS),$(TOP_PLATFORM)/lef/$(macro).lef)" \
	    $(PICTURE_LAYOUT) > $(SLICE)/logs/picture.log 2>&1 || { tail -20 $(SLICE)/logs/picture.log; exit 1; }

$(PICTURES)/quincy_hiz_placed.png: $(TOP)/placed.def $(SLICE_LEF) scripts/layout_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_HIDE="M5 V4 V5" PICTURE_LEFS=$(SLICE_LEF) \
	    $(PICTURE_LAYOUT) > $(TOP)/logs/picture.log 2>&1 || { tail -20 $(TOP)/logs/picture.log; exit 1; }

pictures: $(PICTURES)/hiz_slice_placed.png $(PICTURES)/quincy_hiz_placed.png

# ==================================================================
# Targets
# ==================================================================

# Sign-off reads the slice's views at every corner, so each level's
# target brings all of them up to date with the placed slice.
quincy_hiz-synth:     $(TOP)/synth.v top-slice-views
quincy_hiz-floorplan: $(TOP)/1_floorplan.odb top-slice-views
quincy_hiz-place:     $(TOP)/7_detailed_place.odb top-slice-views

.PHONY: FORCE pictures top-slice-views quincy_hiz-synth quincy_hiz-floorplan quincy_hiz-place
FORCE:
