# ------------------------------------------------------------------
# flow.mk  slice synthesis to GDS, one target a stage
# ------------------------------------------------------------------
# Each stage reads the last stage's database and writes its own under
# build/hiz_slice. A stage runs again only when the content of one of
# its inputs or settings changes, because its sum file is rewritten
# only then.

ifndef PLACE_ROUTE
include tools/tools.mk
endif

FLOW_HOME ?= /opt/orfs/flow

# ==================================================================
# Settings
# ==================================================================

# design
export DESIGN            = hiz_slice
export FLOW_DIR          = flow
export PLATFORM_DIR      = $(FLOW_HOME)/platforms/asap7
export SDC_FILE          = constraints/hiz_slice.sdc
export SIGNOFF_MODE      = func
export MACROS            = fakeram_256x128 fakeram7_256x32
SLICE_RTL               ?= rtl/hiz_clock_gate.v rtl/hiz_sync.v rtl/hiz_bank_ram.v \
                           rtl/hiz_resid_ram.v rtl/hiz_ring_node.v rtl/hiz_tag.v \
                           rtl/hiz_update_pipe.v rtl/hiz_bank_xbar.v \
                           rtl/hiz_query_lane.v rtl/hiz_slice.v
SLICE_HEADERS           ?= rtl/hiz_params.vh
SLICE_INCLUDE           ?= rtl
SLICE                   ?= build/hiz_slice

# cells kept out of synthesis and repair
export DONT_USE_CELLS    = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* \
                           DFFASRHQNx1* DHL* DLL*

# floorplan
export CORE_UTILIZATION  = 52
export CORE_ASPECT       = 1.5
export CORE_MARGIN       = 1.08

# macros
export MACRO_HALO        = 1.0

# pins
export PIN_LAYER         = M5

# power grid
export M6_BAND_COUNT     = 5

# taps
export TAP_DISTANCE      = 25

# scan
export SCAN_FLOPS        = DFFHQNx1_ASAP7_75t_L:SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L:SDFHx2_ASAP7_75t_L \
                           DFFHQNx3_ASAP7_75t_L:SDFHx3_ASAP7_75t_L
export SCAN_SYNC_FIRST   = *meta_q*
export PARAMS_FILE       = $(SLICE_INCLUDE)/hiz_params.vh

# The chain count is the RTL's, and the ring_clk chain is the last one.
SCAN_CHAIN_COUNT        := $(shell sed -n 's/^ *localparam  *SCAN_CHAINS  *= *\([0-9][0-9]*\) *;.*/\1/p' $(PARAMS_FILE))
ifeq ($(SCAN_CHAIN_COUNT),)
$(error SCAN_CHAINS not found in $(PARAMS_FILE))
endif
export SCAN_RING_CHAIN  := $(shell echo $$(( $(SCAN_CHAIN_COUNT) - 1 )))

# placement
export PLACE_DENSITY     = 0.62
export PLACE_SEED        = 1

# Signals route on M2 to M6. M1 holds only the rails and cell pins.
export MIN_ROUTING_LAYER = M2
export MIN_CLOCK_LAYER   = M4
export MAX_ROUTING_LAYER = M6

# clock tree and timing repair, in ps
export CLOCK_PORT           = clk
export CTS_MAX_SKEW         = 30
export SETUP_MARGIN         = 5
export HOLD_MARGIN          = 6
export REGISTER_HOLD_MARGIN = 10

# global routing: share of each layer's capacity kept back
export GRT_ADJUSTMENTS   = M2 0.50 M3 0.30 M4 0.15 M5 0.15 M6 0.15

# fill, in each threshold, since a row takes the implant of its cells
export FILL_CELLS        = $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# GDS merge: the kit's technology file and layouts; the SRAMs have none
GDS_TECH                 = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_LEFS                 = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                           $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                           $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS                = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_EMPTY                = ^fakeram
MERGE_GDS                = klayout -zz -r scripts/merge_gds.py

# The stages from the clock tree on run on eight threads. The earlier
# ones keep the count that their databases were built with.
ROUTE_THREADS            = 8

# ==================================================================
# Stages
# ==================================================================

# Rewrites $@ with the sums of the files in $(1) and the words in $(2),
# leaving it untouched when nothing changed.
define sum_inputs
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@printf '%s\n' $(2) >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs stage $(1) of the layout, flow/$(1).tcl, from $(2) into $(3),
# with the further settings $(4).
define run_stage
	@mkdir -p $(SLICE)/logs $(SLICE)/reports
	$(4) STAGE_IN=$(2) STAGE_OUT=$(3) REPORTS=$(SLICE)/reports \
	    $(PLACE_ROUTE) $(FLOW_DIR)/$(1).tcl > $(SLICE)/logs/$(1).log 2>&1 \
	    || { tail -20 $(SLICE)/logs/$(1).log; exit 1; }
endef

LOAD    = $(FLOW_DIR)/load.tcl $(LAYOUT_HOOKS) $(SDC_FILE)
LIBSETS = $(PLATFORM_DIR) $(MACROS) $(DONT_USE_CELLS) $(SIGNOFF_MODE) \
          $(MIN_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(MAX_ROUTING_LAYER)

# synthesis
$(SLICE)/synth.sum: FORCE
	$(call sum_inputs,$(SLICE_RTL) $(SLICE_HEADERS) $(SDC_FILE) tools/synth.tcl,$(THREADS) $(PLATFORM_DIR) $(DONT_USE_CELLS))
$(SLICE)/synth.v: $(SLICE)/synth.sum
	@mkdir -p $(SLICE)/logs $(SLICE)/reports
	THREADS=$(THREADS) SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(SLICE_RTL)" SYNTH_INCLUDE=$(SLICE_INCLUDE) SYNTH_SDC=$(SDC_FILE) \
	SYNTH_OUT=$@ SYNTH_REPORTS=$(SLICE)/reports \
	    $(SYNTHESIZE) > $(SLICE)/logs/synth.log 2>&1 || { tail -20 $(SLICE)/logs/synth.log; exit 1; }

# floorplan
$(SLICE)/1_floorplan.sum: $(SLICE)/synth.v FORCE
	$(call sum_inputs,$< $(LOAD) $(FLOW_DIR)/floorplan.tcl,$(LIBSETS) $(CORE_UTILIZATION) $(CORE_ASPECT) $(CORE_MARGIN))
$(SLICE)/1_floorplan.odb: $(SLICE)/1_floorplan.sum
	$(call run_stage,floorplan,,$@,STAGE_NETLIST=$(SLICE)/synth.v)

# scan flops
$(SLICE)/2_scan_swap.sum: $(SLICE)/1_floorplan.odb FORCE
	$(call sum_inputs,$< $(LOAD) $(FLOW_DIR)/scan_swap.tcl,$(LIBSETS) $(SCAN_FLOPS))
$(SLICE)/2_scan_swap.odb: $(SLICE)/2_scan_swap.sum
	$(call run_stage,scan_swap,$(SLICE)/1_floorplan.odb,$@)

# macro placement
$(SLICE)/3_macros.sum: $(SLICE)/2_scan_swap.odb FORCE
	$(call sum_inputs,$< $(LOAD) $(FLOW_DIR)/macros.tcl,$(LIBSETS) $(MACRO_HALO))
$(SLICE)/3_macros.odb: $(SLICE)/3_macros.sum
	$(call run_stage,macros,$(SLICE)/2_scan_swap.odb,$@)

# pin placement
$(SLICE)/4_pins.sum: $(SLICE)/3_macros.odb FORCE
	$(call sum_inputs,$< $(LOAD) $(FLOW_DIR)/pins.tcl,$(LIBSETS) $(PIN_LAYER))
$(SLICE)/4_pins.odb: $(SLICE)/4_pins.sum
	$(call run_stage,pins,$(SLICE)/3_macros.odb,$@)

# taps
$(SLICE)/5_tapcells.sum: $(SLICE)/4_pins.odb FORCE
	$(call sum_inputs,$< $(LOAD) $(FLOW_DIR)/tapcells.tcl,$(LIBSETS) $(TAP_DISTANCE) $(MACRO_HALO))
$(SLICE)/5_tapcells.odb: $(SLICE)/5_tapcells.sum
	$(call run_stage,tapcells,$(SLICE)/4_pins.odb,$@)

# power grid
$(SLICE)/6_power.sum: $(SLICE)/5_tapcells.odb FORCE
	$(call sum_inputs,$< $(LOAD) $(FLOW_DIR)/power.tcl,$(LIBSETS) $(M6_BAND_COUNT))
$(SLICE)/6_power.odb: $(SLICE)/6_power.sum
	$(call run_stage,power,$(SLICE)/5_tapcells.odb,$@)

# scan chains, stitched after a first placement
$(SLICE)/7_scan_stitch.sum: $(SLICE)/6_power.odb FORCE
	$(call sum_inputs,$< $(LOAD) $(PARAMS_FILE) $(FLOW_DIR)/scan_stitch.tcl,$(LIBSETS) $(SCAN_RING_CHAIN) $(SCAN_SYNC_FIRST) $(PLACE_SEED))
$(SLICE)/7_scan_stitch.odb: $(SLICE)/7_scan_stitch.sum
	$(call run_stage,scan_stitch,$(SLICE)/6_power.odb,$@)

# global placement
$(SLICE)/8_global_place.sum: $(SLICE)/7_scan_stitch.odb FORCE
	$(call sum_inputs,$< $(LOAD) $(FLOW_DIR)/global_place.tcl,$(LIBSETS) $(PLACE_DENSITY) $(PLACE_SEED))
$(SLICE)/8_global_place.odb: $(SLICE)/8_global_place.sum
	$(call run_stage,global_place,$(SLICE)/7_scan_stitch.odb,$@)

# detailed placement, also as DEF
$(SLICE)/9_detailed_place.sum: $(SLICE)/8_global_place.odb FORCE
	$(call sum_inputs,$< $(LOAD) $(FLOW_DIR)/detailed_place.tcl,$(LIBSETS))
$(SLICE)/9_detailed_place.odb: $(SLICE)/9_detailed_place.sum
	$(call run_stage,detailed_place,$(SLICE)/8_global_place.odb,$@,PLACED_DEF=$(SLICE)/placed.def)
$(SLICE)/placed.def: $(SLICE)/9_detailed_place.odb

# settings of every stage from the clock tree on
LOAD_CORNERS = $(FLOW_DIR)/load_corners.tcl $(FLOW_DIR)/stage_reports.tcl $(LAYOUT_HOOKS) $(SDC_FILE)
ROUTESETS    = $(LIBSETS) $(ROUTE_THREADS) $(CLOCK_PORT) $(SETUP_MARGIN) $(HOLD_MARGIN)
ROUTED       = $(SLICE)/10_cts.odb $(SLICE)/11_shift_hold.odb $(SLICE)/12_global_route.odb \
               $(SLICE)/13_detailed_route.odb $(SLICE)/final.odb
$(ROUTED): private THREADS = $(ROUTE_THREADS)

# clock trees and timing repair
$(SLICE)/10_cts.sum: $(SLICE)/9_detailed_place.odb FORCE
	$(call sum_inputs,$< $(LOAD_CORNERS) $(FLOW_DIR)/cts.tcl,$(ROUTESETS) $(CTS_MAX_SKEW))
$(SLICE)/10_cts.odb: $(SLICE)/10_cts.sum
	$(call run_stage,cts,$(SLICE)/9_detailed_place.odb,$@)

# hold in scan shift mode
$(SLICE)/11_shift_hold.sum: $(SLICE)/10_cts.odb FORCE
	$(call sum_inputs,$< $(LOAD_CORNERS) $(FLOW_DIR)/shift_hold.tcl,$(ROUTESETS) shift)
$(SLICE)/11_shift_hold.odb: $(SLICE)/11_shift_hold.sum
	$(call run_stage,shift_hold,$(SLICE)/10_cts.odb,$@,SIGNOFF_MODE=shift)

# global routes, repair and antennas
$(SLICE)/12_global_route.sum: $(SLICE)/11_shift_hold.odb FORCE
	$(call sum_inputs,$< $(LOAD_CORNERS) $(FLOW_DIR)/global_route.tcl,$(ROUTESETS) $(GRT_ADJUSTMENTS) $(REGISTER_HOLD_MARGIN))
$(SLICE)/12_global_route.odb: $(SLICE)/12_global_route.sum
	$(call run_stage,global_route,$(SLICE)/11_shift_hold.odb,$@)

# detailed routes and fill
$(SLICE)/13_detailed_route.sum: $(SLICE)/12_global_route.odb FORCE
	$(call sum_inputs,$< $(LOAD_CORNERS) $(FLOW_DIR)/detailed_route.tcl,$(ROUTESETS) $(FILL_CELLS))
$(SLICE)/13_detailed_route.odb: $(SLICE)/13_detailed_route.sum
	$(call run_stage,detailed_route,$(SLICE)/12_global_route.odb,$@)

# final database, DEF, netlists and parasitics
FINAL_OUTPUTS = $(SLICE)/final.def $(SLICE)/final.v $(SLICE)/final_physical.v $(SLICE)/final.spef
$(SLICE)/final.sum: $(SLICE)/13_detailed_route.odb FORCE
	$(call sum_inputs,$< $(LOAD_CORNERS) $(FLOW_DIR)/final.tcl,$(ROUTESETS))
$(SLICE)/final.odb: $(SLICE)/final.sum
	$(call run_stage,final,$(SLICE)/13_detailed_route.odb,$@,FINAL_DEF=$(SLICE)/final.def \
	    FINAL_NETLIST=$(SLICE)/final.v FINAL_PHYSICAL_NETLIST=$(SLICE)/final_physical.v \
	    FINAL_SPEF=$(SLICE)/final.spef)
$(FINAL_OUTPUTS): $(SLICE)/final.odb

# GDS, merged from the DEF and the kit's cell layouts
$(SLICE)/final_gds.sum: $(SLICE)/final.def FORCE
	$(call sum_inputs,$< scripts/merge_gds.py,$(GDS_TECH) $(GDS_LEFS) $(GDS_CELLS) $(GDS_EMPTY))
$(SLICE)/final.gds: $(SLICE)/final_gds.sum
	GDS_TECH=$(GDS_TECH) GDS_DEF=$(SLICE)/final.def GDS_LEFS="$(GDS_LEFS)" GDS_CELLS="$(GDS_CELLS)" \
	GDS_EMPTY='$(GDS_EMPTY)' GDS_TOP=$(DESIGN) GDS_OUT=$@ \
	    $(MERGE_GDS) > $(SLICE)/logs/gds.log 2>&1 || { tail -20 $(SLICE)/logs/gds.log; exit 1; }

# ==================================================================
# Hand-off parasitics and views
# ==================================================================

# extract_layout DEF SPEF ABSTRACTS LOG: the routed DEF extracted by
# flow/extract.tcl, as sign-off extracts it, with the kit's rules.
EXTRACT = openroad -no_splash -threads 1 -exit
define extract_layout
	@mkdir -p $(dir $(2)) $(dir $(4))
	PLATFORM_DIR=$(PLATFORM_DIR) EXTRACT_LEFS="$(3)" EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) \
	    $(EXTRACT) $(FLOW_DIR)/extract.tcl > $(4) 2>&1 || { tail -20 $(4); exit 1; }
endef

# The slice's hand-off SPEF, of either revision's final DEF. The final
# stage's own SPEF (final.spef, the layout tool's extraction) stays
# the one that the top's layout flow and the second revision's ECO
# time on.
SLICE_MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
%/views/hiz_slice.spef: %/final.def $(FLOW_DIR)/extract.tcl
	$(call extract_layout,$<,$@,$(SLICE_MACRO_LEFS),$*/logs/extract_views.log)

# The slice's hand-off abstract and its timing models at SS, TT and FF,
# one corner a session, on that SPEF, by the rule of flow/top.mk that
# writes the top's flow views of the slice. Sign-off of the top reads
# these.
SLICE_HANDOFF = $(SLICE)/views

hiz_slice-views: $(SLICE_HANDOFF)/hiz_slice.spef
	$(MAKE) --no-print-directory top-slice-views SLICE_SPEF=$(SLICE_HANDOFF)/hiz_slice.spef \
	    SLICE_VIEWS=$(SLICE_HANDOFF) TOP=$(SLICE_HANDOFF)

# ==================================================================
# Floorplan and scan check
# ==================================================================

export CHECK_MAX_UTILIZATION = 62
export CHECK_CHANNEL_MIN     = 14
export CHECK_CHANNEL_MAX     = 22
export CHECK_CHAIN_MAX       = 700

# The check reads the placed DEF in a session of its own.
CHECK_LAYOUT  = openroad -no_splash -exit
CHECK_DEF    ?= $(SLICE)/placed.def

hiz_slice-check-floorplan: $(CHECK_DEF)
	CHECK_DEF=$(CHECK_DEF) CHECK_NETLIST=$(SLICE)/synth.v \
	    $(CHECK_LAYOUT) scripts/check_floorplan.tcl

# ==================================================================
# Targets
# ==================================================================

hiz_slice-synth:     $(SLICE)/synth.v
hiz_slice-floorplan: $(SLICE)/1_floorplan.odb
hiz_slice-place:     $(SLICE)/9_detailed_place.odb
hiz_slice-cts:       $(SLICE)/11_shift_hold.odb
hiz_slice-route:     $(SLICE)/13_detailed_route.odb
hiz_slice-final:     $(SLICE)/final.odb $(SLICE)/final.gds

# hand-off views, one target each
hiz_slice-gds:       $(SLICE)/final.gds
hiz_slice-netlist:   $(SLICE)/final.v $(SLICE)/final_physical.v
hiz_slice-spef:      $(SLICE_HANDOFF)/hiz_slice.spef
hiz_slice-sdc:       $(SDC_FILE)
hiz_slice-lef hiz_slice-lib: hiz_slice-views

.PHONY: FORCE hiz_slice-synth hiz_slice-floorplan hiz_slice-place hiz_slice-check-floorplan \
        hiz_slice-cts hiz_slice-route hiz_slice-final hiz_slice-gds hiz_slice-netlist \
        hiz_slice-spef hiz_slice-sdc hiz_slice-lef hiz_slice-lib hiz_slice-views
FORCE:
