# ------------------------------------------------------------------
# top.mk  top synthesis, slice views, placement and routing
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

# slice views for the top's layout flow: abstract and timing from the
# slice's routed database and the final stage's own extraction, on
# which the top's layout was closed. Sign-off and the hand-off read the
# slice's hand-off views (hiz_slice-views of flow/flow.mk), whose
# timing models stand on the extraction that sign-off reads.
SLICE_DB          ?= build/hiz_slice/final.odb
SLICE_SPEF        ?= build/hiz_slice/final.spef
SLICE_SDC         ?= constraints/hiz_slice.sdc
SLICE_VIEWS       ?= $(TOP)/slice
SLICE_LEF         ?= $(SLICE_VIEWS)/hiz_slice.lef
SLICE_LIB         ?= $(SLICE_VIEWS)/hiz_slice_ss.lib
SLICE_CORNERS     ?= ss tt ff

# floorplan and taps: the shares of the spine's M4 and M6 tracks and
# of the slices' band tracks that the spine's height counts on
TOP_TAP_DISTANCE  ?= 25
TOP_BUS_SHARE     ?= 0.65
TOP_BAND_SHARE    ?= 0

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
TOP_CLOCK_LAYER   ?= M5
TOP_MAX_LAYER     ?= M7

# clock tree: LVT buffers, skew bound in ps
TOP_CTS_BUFFERS   ?= BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
TOP_CTS_ROOT      ?= BUFx16f_ASAP7_75t_L
TOP_CTS_SKEW      ?= 30

# buffer at ports that meet logic directly
TOP_PORT_BUFFER   ?= BUFx2_ASAP7_75t_L

# Design repair builds buffer trees from LVT and RVT cells; SLVT is left
# to setup repair on the paths that need it
TOP_REPAIR_DONT_USE ?= *_ASAP7_75t_SL

# repair behind the tree, corners and margins in ps: setup repair aims
# at the specification's +25 ps at sign-off, on estimates that read the
# long bus paths as sign-off does (record rc-correlation-1)
TOP_CORNERS       ?= ss ff
TOP_SETUP_MARGIN  ?= 25
TOP_HOLD_MARGIN   ?= 10
TOP_HOLD_CELLS    ?= HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
TOP_HOLD_BUFFERS  ?= 60

# SLVT cells made LVT on the routed layout where setup slack at the slow
# corner, on the extraction that sign-off reads, stays at least this,
# in ps; the specification asks for +25 ps at sign-off
TOP_VT_MARGIN     ?= 30

# calls of the detailed router, each going on from the last one's wires,
# until its own check is clean, and the seconds each may take: four calls
# of the default rounds left 2,963 and 3,468 violations in the middle of
# the spine (runs top-margin-7 and top-margin-8), where the router gave up
# without a time limit
TOP_ROUTE_CALLS   ?= 2
TOP_ROUTE_TIME    ?= 1200

# the routed DEF and its extraction for timing, by OpenROAD's extractor
TOP_ROUTED_DEF    ?= $(TOP)/10_detailed_route.def
TOP_ROUTED_SPEF   ?= $(TOP)/10_detailed_route.spef
TOP_ECO_DEF       ?= $(TOP)/12_routed_eco.def
TOP_ECO_SPEF      ?= $(TOP)/12_routed_eco.spef
TOP_ECO2_DEF      ?= $(TOP)/13_routed_eco.def
TOP_ECO2_SPEF     ?= $(TOP)/13_routed_eco.spef

# final views: the widest gap between cells that is filled, in sites,
# and the cells that the netlist leaves out
TOP_FILL_GAP      ?= 8
TOP_PHYSICAL      ?= TAPCELL_ASAP7_75t_L $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# GDS: the kit's cell layouts first, then the routed slice's
SLICE_GDS         ?= build/hiz_slice/final.gds
TOP_CELL_GDS      ?= $(foreach vt,L R SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_CELL_LEFS     ?= $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                     $(foreach vt,L R SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TOP_GDS_EMPTY     ?= ^fakeram

# global route: capacity given up per layer, slew margin in percent
TOP_LAYER_ADJUST  ?= M2 0.50 M3 0.30 M4 0.10 M5 0.10 M6 0.10 M7 0.10
TOP_SLEW_MARGIN   ?= 15

TOP_ENV = DESIGN=quincy_hiz FLOW_DIR=$(TOP_FLOW) PLATFORM_DIR=$(TOP_PLATFORM) \
          SDC_FILE=$(TOP_SDC) SIGNOFF_MODE=func \
          SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_LIB) \
          DONT_USE_CELLS="$(TOP_DONT_USE)" DESIGN_REPAIR_DONT_USE="$(TOP_REPAIR_DONT_USE)" \
          MIN_ROUTING_LAYER=$(TOP_MIN_LAYER) MIN_CLOCK_LAYER=$(TOP_CLOCK_LAYER) \
          MAX_ROUTING_LAYER=$(TOP_MAX_LAYER) \
          TAP_DISTANCE=$(TOP_TAP_DISTANCE) BAND_SHARE=$(TOP_BAND_SHARE) BUS_SHARE=$(TOP_BUS_SHARE) \
          SCAN_FLOPS="$(TOP_SCAN_FLOPS)" SCAN_SYNC_FIRST="$(TOP_SYNC_FIRST)" \
          PARAMS_FILE=$(TOP_HEADERS) PORT_INSET=$(TOP_PORT_INSET) \
          PLACE_DENSITY=$(TOP_DENSITY) PLACE_SEED=$(TOP_SEED)

TOP_SETTINGS = $(TOP_PLATFORM) $(TOP_DONT_USE) $(TOP_REPAIR_DONT_USE) $(TOP_MIN_LAYER) $(TOP_CLOCK_LAYER) $(TOP_MAX_LAYER)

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

# Runs script $(1) from $(2) into $(3), with the further settings $(4),
# logging to the output's stem or to $(5).
define top_stage
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(TOP_ENV) $(4) STAGE_IN=$(2) STAGE_OUT=$(3) REPORTS=$(TOP)/reports \
	    $(PLACE_ROUTE) $(1) > $(TOP)/logs/$(or $(5),$(notdir $(basename $(3)))).log 2>&1 \
	    || { tail -20 $(TOP)/logs/$(or $(5),$(notdir $(basename $(3)))).log; exit 1; }
endef

TOP_LOAD = $(TOP_FLOW)/load.tcl $(LAYOUT_HOOKS) $(TOP_SDC) $(SLICE_LEF) $(SLICE_LIB)

# slice abstract, from the slice database
$(SLICE_VIEWS)/views.sum: $(SLICE_DB) FORCE
	$(call top_sum,$< $(SLICE_SPEF) $(SLICE_SDC) $(TOP_FLOW)/slice_views.tcl,$(TOP_PLATFORM) $(SLICE_CORNERS))
$(SLICE_VIEWS)/hiz_slice.lef: $(SLICE_VIEWS)/views.sum
	$(call top_stage,$(TOP_FLOW)/slice_views.tcl,$(SLICE_DB),$@,VIEW=lef SLICE_SDC=$(SLICE_SDC) SLICE_SPEF=$(SLICE_SPEF))

# slice timing views, one session a corner
$(SLICE_VIEWS)/hiz_slice_%.lib: $(SLICE_VIEWS)/views.sum
	$(call top_stage,$(TOP_FLOW)/slice_views.tcl,$(SLICE_DB),$@,VIEW=$* SLICE_SDC=$(SLICE_SDC) SLICE_SPEF=$(SLICE_SPEF))

# The views run on the slice's routing thread count.
$(SLICE_VIEWS)/hiz_slice.lef:   private THREADS = $(ROUTE_THREADS)
$(SLICE_VIEWS)/hiz_slice_%.lib: private THREADS = $(ROUTE_THREADS)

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
	$(call top_sum,$< $(TOP_LOAD) $(TOP_FLOW)/floorplan.tcl,$(TOP_SETTINGS) $(TOP_TAP_DISTANCE) $(TOP_BAND_SHARE) $(TOP_BUS_SHARE))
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

# Every stage from the tree on times the slow and the fast corner, with
# the slice views of both, and prices clock wires as M5.
TOP_TIMED = CORNERS="$(TOP_CORNERS)" SLICE_VIEWS=$(SLICE_VIEWS) CLOCK_RC_LAYER=$(TOP_CLOCK_LAYER) \
            ROUTE_CALLS=$(TOP_ROUTE_CALLS) ROUTE_TIME=$(TOP_ROUTE_TIME)
TOP_VIEWS = $(foreach corner,$(TOP_CORNERS),$(SLICE_VIEWS)/hiz_slice_$(corner).lib)

# clock trees, then setup and hold repair
$(TOP)/8_cts.sum: $(TOP)/7_detailed_place.odb $(TOP_VIEWS) FORCE
	$(call top_sum,$< $(TOP_LOAD) $(TOP_VIEWS) $(TOP_FLOW)/cts.tcl,$(TOP_SETTINGS) $(TOP_CORNERS) \
	    $(TOP_CTS_BUFFERS) $(TOP_CTS_ROOT) $(TOP_CTS_SKEW) $(TOP_SETUP_MARGIN) $(TOP_HOLD_MARGIN) \
	    $(TOP_HOLD_CELLS) $(TOP_HOLD_BUFFERS) $(TOP_PORT_BUFFER))
$(TOP)/8_cts.odb: $(TOP)/8_cts.sum
	$(call top_stage,$(TOP_FLOW)/cts.tcl,$(TOP)/7_detailed_place.odb,$@,$(TOP_TIMED) \
	    CTS_BUFFERS="$(TOP_CTS_BUFFERS)" CTS_ROOT_BUFFER=$(TOP_CTS_ROOT) CTS_MAX_SKEW=$(TOP_CTS_SKEW) \
	    SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
	    HOLD_CELLS="$(TOP_HOLD_CELLS)" HOLD_BUFFER_PERCENT=$(TOP_HOLD_BUFFERS) PORT_BUFFER=$(TOP_PORT_BUFFER))

# global route, repair on its wires, antennas
$(TOP)/9_global_route.sum: $(TOP)/8_cts.odb FORCE
	$(call top_sum,$< $(TOP_LOAD) $(TOP_VIEWS) $(TOP_FLOW)/global_route.tcl,$(TOP_SETTINGS) $(TOP_CORNERS) \
	    $(TOP_LAYER_ADJUST) $(TOP_SLEW_MARGIN) $(TOP_SETUP_MARGIN) $(TOP_HOLD_MARGIN) $(TOP_HOLD_CELLS) $(TOP_HOLD_BUFFERS) \
	    $(TOP_PORT_BUFFER))
$(TOP)/9_global_route.odb: $(TOP)/9_global_route.sum
	$(call top_stage,$(TOP_FLOW)/global_route.tcl,$(TOP)/8_cts.odb,$@,$(TOP_TIMED) \
	    LAYER_ADJUSTMENTS="$(TOP_LAYER_ADJUST)" SLEW_MARGIN=$(TOP_SLEW_MARGIN) PORT_BUFFER=$(TOP_PORT_BUFFER) \
	    SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
	    HOLD_CELLS="$(TOP_HOLD_CELLS)" HOLD_BUFFER_PERCENT=$(TOP_HOLD_BUFFERS))

# detailed route
$(TOP)/10_detailed_route.sum: $(TOP)/9_global_route.odb FORCE
	$(call top_sum,$< $(TOP_LOAD) $(TOP_VIEWS) $(TOP_FLOW)/detailed_route.tcl,$(TOP_SETTINGS) $(TOP_CORNERS) $(TOP_ROUTE_CALLS) $(TOP_ROUTE_TIME))
$(TOP)/10_detailed_route.odb: $(TOP)/10_detailed_route.sum
	$(call top_stage,$(TOP_FLOW)/detailed_route.tcl,$(TOP)/9_global_route.odb,$@,$(TOP_TIMED) ROUTED_DEF=$(TOP_ROUTED_DEF))
$(TOP_ROUTED_DEF): $(TOP)/10_detailed_route.odb

# The routed wires extracted as sign-off extracts them (flow/extract.tcl
# by extract_layout of flow/flow.mk), one SPEF that the later stages
# read at both corners.
$(TOP)/%.spef: $(TOP)/%.def $(SLICE_LEF) flow/extract.tcl
	$(call extract_layout,$<,$@,$(SLICE_LEF),$(TOP)/logs/extract_$*.log)

# SLVT back to LVT where slack allows, on the routed layout
$(TOP)/11_vt_recover.sum: $(TOP)/10_detailed_route.odb $(TOP_ROUTED_SPEF) FORCE
	$(call top_sum,$< $(TOP_ROUTED_SPEF) $(TOP_LOAD) $(TOP_VIEWS) $(TOP_FLOW)/vt_recover.tcl,$(TOP_SETTINGS) $(TOP_CORNERS) \
	    $(TOP_VT_MARGIN))
$(TOP)/11_vt_recover.odb: $(TOP)/11_vt_recover.sum
	$(call top_stage,$(TOP_FLOW)/vt_recover.tcl,$(TOP)/10_detailed_route.odb,$@,$(TOP_TIMED) \
	    ROUTED_SPEF=$(TOP_ROUTED_SPEF) VT_MARGIN=$(TOP_VT_MARGIN))

# last setup and hold repair on the routed layout, its changes routed
$(TOP)/12_routed_eco.sum: $(TOP)/11_vt_recover.odb $(TOP_ROUTED_SPEF) FORCE
	$(call top_sum,$< $(TOP_ROUTED_SPEF) $(TOP_LOAD) $(TOP_VIEWS) $(TOP_FLOW)/routed_eco.tcl,$(TOP_SETTINGS) $(TOP_CORNERS) \
	    $(TOP_VT_MARGIN) $(TOP_HOLD_MARGIN) $(TOP_HOLD_CELLS) $(TOP_HOLD_BUFFERS) $(TOP_PORT_BUFFER))
$(TOP)/12_routed_eco.odb: $(TOP)/12_routed_eco.sum
	$(call top_stage,$(TOP_FLOW)/routed_eco.tcl,$(TOP)/11_vt_recover.odb,$@,$(TOP_TIMED) ROUTED_SPEF=$(TOP_ROUTED_SPEF) \
	    ROUTED_DEF=$(TOP_ECO_DEF) SETUP_MARGIN=$(TOP_VT_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
	    HOLD_CELLS="$(TOP_HOLD_CELLS)" HOLD_BUFFER_PERCENT=$(TOP_HOLD_BUFFERS) PORT_BUFFER=$(TOP_PORT_BUFFER))
$(TOP_ECO_DEF): $(TOP)/12_routed_eco.odb

# A second round on the first round's extraction: the first round's
# buffers and hold cells, once routed and extracted, can leave an end
# just under the margin (24.67 ps against 30 on the release 1.1
# floorplan), and the round after settles it.
$(TOP)/13_routed_eco.sum: $(TOP)/12_routed_eco.odb $(TOP_ECO_SPEF) FORCE
	$(call top_sum,$< $(TOP_ECO_SPEF) $(TOP_LOAD) $(TOP_VIEWS) $(TOP_FLOW)/routed_eco.tcl,$(TOP_SETTINGS) $(TOP_CORNERS) \
	    $(TOP_VT_MARGIN) $(TOP_HOLD_MARGIN) $(TOP_HOLD_CELLS) $(TOP_HOLD_BUFFERS) $(TOP_PORT_BUFFER))
$(TOP)/13_routed_eco.odb: $(TOP)/13_routed_eco.sum
	$(call top_stage,$(TOP_FLOW)/routed_eco.tcl,$(TOP)/12_routed_eco.odb,$@,$(TOP_TIMED) ROUTED_SPEF=$(TOP_ECO_SPEF) \
	    ROUTED_DEF=$(TOP_ECO2_DEF) SETUP_MARGIN=$(TOP_VT_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
	    HOLD_CELLS="$(TOP_HOLD_CELLS)" HOLD_BUFFER_PERCENT=$(TOP_HOLD_BUFFERS) PORT_BUFFER=$(TOP_PORT_BUFFER))
$(TOP_ECO2_DEF): $(TOP)/13_routed_eco.odb

# fillers, supplies, final database, DEF and netlist
$(TOP)/final.sum: $(TOP)/13_routed_eco.odb $(TOP_ECO2_SPEF) FORCE
	$(call top_sum,$< $(TOP_ECO2_SPEF) $(TOP_LOAD) $(TOP_VIEWS) $(TOP_FLOW)/final.tcl,$(TOP_SETTINGS) $(TOP_CORNERS) \
	    $(TOP_FILL_GAP) $(TOP_PHYSICAL))
$(TOP)/final.odb: $(TOP)/final.sum
	$(call top_stage,$(TOP_FLOW)/final.tcl,$(TOP)/13_routed_eco.odb,$@,$(TOP_TIMED) ROUTED_SPEF=$(TOP_ECO2_SPEF) \
	    FILL_GAP=$(TOP_FILL_GAP) TAP_CELL=TAPCELL_ASAP7_75t_L PHYSICAL_CELLS="$(TOP_PHYSICAL)" \
	    FINAL_DEF=$(TOP)/final.def FINAL_NETLIST=$(TOP)/final.v)
$(TOP)/final.def $(TOP)/final.v: $(TOP)/final.odb

# GDS, the DEF merged with the cells' and the slice's layouts
$(TOP)/final_gds.sum: $(TOP)/final.def FORCE
	$(call top_sum,$< $(SLICE_LEF) $(SLICE_GDS) scripts/merge_gds.py,$(TOP_PLATFORM) $(TOP_GDS_EMPTY))
$(TOP)/final.gds: $(TOP)/final_gds.sum
	GDS_TECH=$(TOP_PLATFORM)/KLayout/asap7.lyt GDS_DEF=$(TOP)/final.def \
	GDS_LEFS="$(TOP_CELL_LEFS) $(SLICE_LEF)" GDS_CELLS="$(TOP_CELL_GDS) $(SLICE_GDS)" \
	GDS_EMPTY='$(TOP_GDS_EMPTY)' GDS_TOP=quincy_hiz GDS_OUT=$@ \
	    klayout -zz -r scripts/merge_gds.py > $(TOP)/logs/final_gds.log 2>&1 \
	    || { tail -20 $(TOP)/logs/final_gds.log; exit 1; }

# Hand-off views of the top: its abstract, its final DEF extracted as
# sign-off extracts it, and a timing model a corner, one session each,
# on that SPEF and the slice's hand-off views. The slice's abstract is
# the same in both sets of slice views.
TOP_HANDOFF = $(TOP)/views
HANDOFF_SLICE_LEF  = $(SLICE_HANDOFF)/hiz_slice.lef
HANDOFF_SLICE_LIBS = $(foreach corner,$(SLICE_CORNERS),$(SLICE_HANDOFF)/hiz_slice_$(corner).lib)

$(TOP_HANDOFF)/quincy_hiz.spef: $(TOP)/final.def $(SLICE_LEF) flow/extract.tcl
	$(call extract_layout,$<,$@,$(SLICE_LEF),$(TOP)/logs/extract_views.log)

$(TOP_HANDOFF)/views.sum: $(TOP)/final.odb $(TOP_HANDOFF)/quincy_hiz.spef FORCE | hiz_slice-views
	$(call top_sum,$< $(TOP_HANDOFF)/quincy_hiz.spef $(TOP_SDC) $(HANDOFF_SLICE_LEF) $(HANDOFF_SLICE_LIBS) \
	    $(TOP_FLOW)/top_views.tcl,$(TOP_PLATFORM) $(SLICE_CORNERS))
$(TOP_HANDOFF)/quincy_hiz.lef: $(TOP_HANDOFF)/views.sum
	$(call top_stage,$(TOP_FLOW)/top_views.tcl,$(TOP)/final.odb,$@,VIEW=lef SLICE_VIEWS=$(SLICE_HANDOFF),quincy_hiz_lef)
$(TOP_HANDOFF)/quincy_hiz_%.lib: $(TOP_HANDOFF)/views.sum
	$(call top_stage,$(TOP_FLOW)/top_views.tcl,$(TOP)/final.odb,$@,VIEW=$* SLICE_VIEWS=$(SLICE_HANDOFF) \
	    TOP_SDC=$(TOP_SDC) TOP_SPEF=$(TOP_HANDOFF)/quincy_hiz.spef)

# ==================================================================
# Layout pictures
# ==================================================================

# Small pictures of both levels, placed and routed, drawn from their DEFs by the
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

$(PICTURES)/hiz_slice_routed.png: $(SLICE)/final.def scripts/layout_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_HIDE="" \
	PICTURE_LEFS="$(foreach macro,$(MACROS),$(TOP_PLATFORM)/lef/$(macro).lef)" \
	    $(PICTURE_LAYOUT) > $(SLICE)/logs/picture_routed.log 2>&1 || { tail -20 $(SLICE)/logs/picture_routed.log; exit 1; }

$(PICTURES)/quincy_hiz_routed.png: $(TOP)/final.def $(SLICE_LEF) scripts/layout_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_HIDE="M5 V4 V5" PICTURE_LEFS=$(SLICE_LEF) \
	    $(PICTURE_LAYOUT) > $(TOP)/logs/picture_routed.log 2>&1 || { tail -20 $(TOP)/logs/picture_routed.log; exit 1; }

pictures: $(PICTURES)/hiz_slice_placed.png $(PICTURES)/quincy_hiz_placed.png \
          $(PICTURES)/hiz_slice_routed.png $(PICTURES)/quincy_hiz_routed.png

# ==================================================================
# Targets
# ==================================================================

# Sign-off reads the slice's views at every corner, so each level's
# target brings all of them up to date with the placed slice.
quincy_hiz-synth:     $(TOP)/synth.v top-slice-views
quincy_hiz-floorplan: $(TOP)/1_floorplan.odb top-slice-views
quincy_hiz-place:     $(TOP)/7_detailed_place.odb top-slice-views
quincy_hiz-cts:       $(TOP)/8_cts.odb top-slice-views
quincy_hiz-route:     $(TOP)/10_detailed_route.odb top-slice-views
quincy_hiz-gds:       $(TOP)/final.gds top-slice-views
quincy_hiz-final:     $(TOP)/final.odb $(TOP)/final.gds top-slice-views

# hand-off views, one target each
quincy_hiz-netlist:   $(TOP)/final.v
quincy_hiz-spef:      $(TOP_HANDOFF)/quincy_hiz.spef
quincy_hiz-sdc:       $(TOP_SDC)
quincy_hiz-lef:       $(TOP_HANDOFF)/quincy_hiz.lef
quincy_hiz-lib:       $(foreach corner,$(SLICE_CORNERS),$(TOP_HANDOFF)/quincy_hiz_$(corner).lib)

.PHONY: FORCE pictures top-slice-views quincy_hiz-synth quincy_hiz-floorplan quincy_hiz-place \
        quincy_hiz-cts quincy_hiz-route quincy_hiz-gds quincy_hiz-final \
        quincy_hiz-netlist quincy_hiz-spef quincy_hiz-sdc quincy_hiz-lef quincy_hiz-lib
FORCE:
