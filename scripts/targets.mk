# ------------------------------------------------------------------
# targets.mk  flat timing and the targets sign-off does not measure
# ------------------------------------------------------------------
# Included from the project's root. Every input is a variable, so the
# checks run on the final files by default and on the placed layouts
# through the *-placed targets. Sessions take one thread each, so
# make -j 2 runs two side by side.

FLOW_HOME      ?= /opt/orfs/flow
CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
CHECK_OPENROAD ?= openroad -no_splash -threads 1 -exit
CHECK_STA      ?= sta -no_splash -exit
CHECK_TCLSH    ?= tclsh
CHECK_MACROS   ?= fakeram_256x128 fakeram7_256x32
CHECK_OUT      ?= build/checks

# Sign-off writes the netlist of each level to layout/final.v and its
# extraction to parasitics/CORNER.spef under its output folder. The word
# CORNER in a path below is replaced by SS, TT or FF.
SIGNOFF_SLICE_OUT ?= build/signoff/hiz_slice
SIGNOFF_TOP_OUT   ?= build/signoff/quincy_hiz

# kit macros of the slice
CHECK_MACRO_LEFS  = $(foreach macro,$(CHECK_MACROS),$(CHECK_PLATFORM)/lef/$(macro).lef)
CHECK_MACRO_LIBS  = $(foreach macro,$(CHECK_MACROS),$(CHECK_PLATFORM)/lib/NLDM/$(macro).lib)

# lower-case corner of the slice's timing views
check_view_corner = $(subst SS,ss,$(subst TT,tt,$(subst FF,ff,$(1))))

# ==================================================================
# Flat timing
# ==================================================================

FLAT_TOP_NETLIST   ?= $(SIGNOFF_TOP_OUT)/layout/final.v
FLAT_SLICE_NETLIST ?= $(SIGNOFF_SLICE_OUT)/layout/final.v
FLAT_TOP_SPEF      ?= $(SIGNOFF_TOP_OUT)/parasitics/CORNER.spef
FLAT_SLICE_SPEF    ?= $(SIGNOFF_SLICE_OUT)/parasitics/CORNER.spef
FLAT_SDC           ?= constraints/quincy_hiz.sdc
FLAT_CLOCKS        ?= propagated
FLAT_SLICES        ?= 8
FLAT_MODES         ?= func shift
FLAT_CORNERS       ?= SS TT FF
FLAT_OUT           ?= $(CHECK_OUT)/flat

# Setup and hold are judged in every session, and each mode must have
# been timed at the slow and the fast corner.
FLAT_REQUIRED      ?= $(foreach mode,$(FLAT_MODES),$(mode)_SS $(mode)_FF)

FLAT_REPORTS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_OUT)/$(mode)_$(corner).rpt))

# One session a mode and corner. An old report is removed first, so that
# a session that stops leaves nothing to pass.
define flat_session
flat-timing-$(1)-$(2):
	@mkdir -p $(FLAT_OUT)
	@rm -f $(FLAT_OUT)/$(1)_$(2).rpt
	PLATFORM_DIR=$(CHECK_PLATFORM) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_CLOCKS=$(FLAT_CLOCKS) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	FLAT_TOP_SPEF=$(subst CORNER,$(2),$(FLAT_TOP_SPEF)) FLAT_SLICE_SPEF=$(subst CORNER,$(2),$(FLAT_SLICE_SPEF)) \
	FLAT_SDC=$(FLAT_SDC) FLAT_SLICES=$(FLAT_SLICES) FLAT_REPORT=$(FLAT_OUT)/$(1)_$(2).rpt \
	    $(CHECK_STA) scripts/flat_timing.tcl > $(FLAT_OUT)/$(1)_$(2).log 2>&1 \
	    || { grep -v '^Warning' $(FLAT_OUT)/$(1)_$(2).log | tail -5; exit 1; }
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

flat-timing: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner)))
	FLAT_REPORTS="$(FLAT_REPORTS)" FLAT_REQUIRED="$(FLAT_REQUIRED)" FLAT_SUMMARY=$(FLAT_OUT)/summary.txt \
	    $(CHECK_TCLSH) scripts/flat_timing_summary.tcl

# Until the layouts are routed: netlists written from the placed DEFs,
# parasitics estimated from the placement, ideal clocks.
FLAT_PLACED         ?= $(CHECK_OUT)/flat-placed
FLAT_PLACED_SLICE   ?= build/hiz_slice/placed.def
FLAT_PLACED_TOP     ?= build/quincy_hiz/placed.def
FLAT_PLACED_VIEWS   ?= build/quincy_hiz/slice

flat-timing-placed-inputs:
	@mkdir -p $(FLAT_PLACED)/inputs
	PLATFORM_DIR=$(CHECK_PLATFORM) INPUT_DEF=$(FLAT_PLACED_SLICE) \
	INPUT_LEFS="$(CHECK_MACRO_LEFS)" INPUT_LIBS="$(CHECK_MACRO_LIBS)" \
	INPUT_NETLIST=$(FLAT_PLACED)/inputs/hiz_slice.v INPUT_SPEF=$(FLAT_PLACED)/inputs/hiz_slice.spef \
	    $(CHECK_OPENROAD) scripts/flat_timing_inputs.tcl > $(FLAT_PLACED)/inputs/hiz_slice.log 2>&1 \
	    || { tail -5 $(FLAT_PLACED)/inputs/hiz_slice.log; exit 1; }
	PLATFORM_DIR=$(CHECK_PLATFORM) INPUT_DEF=$(FLAT_PLACED_TOP) \
	INPUT_LEFS=$(FLAT_PLACED_VIEWS)/hiz_slice.lef INPUT_LIBS=$(FLAT_PLACED_VIEWS)/hiz_slice_ss.lib \
	INPUT_NETLIST=$(FLAT_PLACED)/inputs/quincy_hiz.v INPUT_SPEF=$(FLAT_PLACED)/inputs/quincy_hiz.spef \
	    $(CHECK_OPENROAD) scripts/flat_timing_inputs.tcl > $(FLAT_PLACED)/inputs/quincy_hiz.log 2>&1 \
	    || { tail -5 $(FLAT_PLACED)/inputs/quincy_hiz.log; exit 1; }

flat-timing-placed: flat-timing-placed-inputs
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing FLAT_OUT=$(FLAT_PLACED) FLAT_CLOCKS=ideal \
	    FLAT_TOP_NETLIST=$(FLAT_PLACED)/inputs/quincy_hiz.v FLAT_SLICE_NETLIST=$(FLAT_PLACED)/inputs/hiz_slice.v \
	    FLAT_TOP_SPEF=$(FLAT_PLACED)/inputs/quincy_hiz.spef FLAT_SLICE_SPEF=$(FLAT_PLACED)/inputs/hiz_slice.spef

# ==================================================================
# Target checks
# ==================================================================

TARGET_SLICE_DEF     ?= build/hiz_slice/final.def
TARGET_TOP_DEF       ?= build/quincy_hiz/final.def
TARGET_SLICE_NETLIST ?= build/hiz_slice/synth.v
TARGET_VIEWS         ?= build/hiz_slice/views
TARGET_ABSTRACT      ?= $(TARGET_VIEWS)/hiz_slice.lef
TARGET_SLICE_SPEF    ?= $(FLAT_SLICE_SPEF)
TARGET_TOP_SPEF      ?= $(FLAT_TOP_SPEF)
TARGET_CORNERS       ?= SS TT FF
TARGET_OUT           ?= $(CHECK_OUT)/targets

# The slice's clock ports are timed at the transition that the top's
# tree gives at the slice pins, read from the top's session at the same
# corner. A slice judged alone sets constraints here, and keeps the
# driving cell of its constraints.
TARGET_CLOCK_DRIVE   ?= top

TARGET_CLOCKS = $(foreach level,slice top,$(foreach corner,$(TARGET_CORNERS),$(TARGET_OUT)/clock_$(level)_$(corner).txt))

# utilization, SLVT share and the reserved M6 bands of the slice
check-targets-slice:
	@mkdir -p $(TARGET_OUT)
	@rm -f $(TARGET_OUT)/slice.txt
	PLATFORM_DIR=$(CHECK_PLATFORM) TARGET_LEVEL=slice TARGET_DEF=$(TARGET_SLICE_DEF) \
	TARGET_LEFS="$(CHECK_MACRO_LEFS)" TARGET_NETLIST=$(TARGET_SLICE_NETLIST) \
	TARGET_ABSTRACT=$(TARGET_ABSTRACT) TARGET_RESULTS=$(TARGET_OUT)/slice.txt \
	    $(CHECK_OPENROAD) scripts/check_targets.tcl > $(TARGET_OUT)/slice.log 2>&1 \
	    || { tail -5 $(TARGET_OUT)/slice.log; exit 1; }

# SLVT share of the top and the channels between slices
check-targets-top:
	@mkdir -p $(TARGET_OUT)
	@rm -f $(TARGET_OUT)/top.txt
	PLATFORM_DIR=$(CHECK_PLATFORM) TARGET_LEVEL=top TARGET_DEF=$(TARGET_TOP_DEF) \
	TARGET_LEFS=$(TARGET_ABSTRACT) TARGET_NETLIST= TARGET_ABSTRACT= TARGET_RESULTS=$(TARGET_OUT)/top.txt \
	    $(CHECK_OPENROAD) scripts/check_targets.tcl > $(TARGET_OUT)/top.log 2>&1 \
	    || { tail -5 $(TARGET_OUT)/top.log; exit 1; }

# clock insertion delay and skew, one level and corner a session
define clock_session
check-targets-clock-$(1)-$(2): $(4)
	@mkdir -p $(TARGET_OUT)
	@rm -f $(TARGET_OUT)/clock_$(1)_$(2).txt
	PLATFORM_DIR=$(CHECK_PLATFORM) TARGET_LEVEL=$(1) TARGET_CORNER=$(2) \
	TARGET_RESULTS=$(TARGET_OUT)/clock_$(1)_$(2).txt $(3) \
	    $(CHECK_OPENROAD) scripts/check_targets_clock.tcl > $(TARGET_OUT)/clock_$(1)_$(2).log 2>&1 \
	    || { tail -5 $(TARGET_OUT)/clock_$(1)_$(2).log; exit 1; }
endef
$(foreach corner,$(TARGET_CORNERS),$(eval $(call clock_session,slice,$(corner),\
    TARGET_DEF=$(TARGET_SLICE_DEF) TARGET_LEFS="$(CHECK_MACRO_LEFS)" TARGET_LIBS="$(CHECK_MACRO_LIBS)" \
    TARGET_SDC=constraints/hiz_slice.sdc TARGET_SPEF=$(subst CORNER,$(corner),$(TARGET_SLICE_SPEF)) \
    TARGET_CLOCK_DRIVE=$(if $(filter top,$(TARGET_CLOCK_DRIVE)),$(TARGET_OUT)/clock_top_$(corner).txt,constraints),\
    $(if $(filter top,$(TARGET_CLOCK_DRIVE)),check-targets-clock-top-$(corner)))))
$(foreach corner,$(TARGET_CORNERS),$(eval $(call clock_session,top,$(corner),\
    TARGET_DEF=$(TARGET_TOP_DEF) TARGET_LEFS=$(TARGET_ABSTRACT) \
    TARGET_LIBS=$(TARGET_VIEWS)/hiz_slice_$(call check_view_corner,$(corner)).lib \
    TARGET_SDC=constraints/quincy_hiz.sdc TARGET_SPEF=$(subst CORNER,$(corner),$(TARGET_TOP_SPEF)))))

check-targets: check-targets-slice check-targets-top \
               $(foreach level,slice top,$(foreach corner,$(TARGET_CORNERS),check-targets-clock-$(level)-$(corner)))
	TARGET_SLICE=$(TARGET_OUT)/slice.txt TARGET_TOP=$(TARGET_OUT)/top.txt \
	TARGET_CLOCKS="$(TARGET_CLOCKS)" TARGET_CORNERS="$(TARGET_CORNERS)" TARGET_SUMMARY=$(TARGET_OUT)/summary.txt \
	    $(CHECK_TCLSH) scripts/check_targets_summary.tcl

# Until the layouts are routed: the placed DEFs, parasitics estimated
# from the placement.
check-targets-placed:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-targets TARGET_OUT=$(CHECK_OUT)/targets-placed \
	    TARGET_SLICE_DEF=build/hiz_slice/placed.def TARGET_TOP_DEF=build/quincy_hiz/placed.def \
	    TARGET_SLICE_SPEF=estimate TARGET_TOP_SPEF=estimate

# Drop-analysis sources of the top at the chip's M8 crossings. The
# file is committed, so rerun this after a change to the top's grid.
IR_SOURCES_DEF ?= build/quincy_hiz/final.def

top-ir-sources:
	python3 scripts/ir_sources.py $(IR_SOURCES_DEF) signoff/quincy_hiz.sources.toml

.PHONY: top-ir-sources flat-timing flat-timing-placed flat-timing-placed-inputs check-targets check-targets-placed \
        check-targets-slice check-targets-top \
        $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner))) \
        $(foreach level,slice top,$(foreach corner,$(TARGET_CORNERS),check-targets-clock-$(level)-$(corner)))

# ==================================================================
# Cells by class
# ==================================================================

# What each level's placed cell count holds, read from its routed DEF
# and its synthesized netlist. It builds nothing.
.PHONY: cell-classes
cell-classes:
	@mkdir -p build/checks
	python3 scripts/cell_classes.py $(SLICE)/final.def $(SLICE)/synth.v | tee build/checks/cell_classes_hiz_slice.txt
	python3 scripts/cell_classes.py $(TOP)/final.def $(TOP)/synth.v | tee build/checks/cell_classes_quincy_hiz.txt

# ==================================================================
# Global-route reads of the top
# ==================================================================

# Nets across each cut of the spine, wire in the reserved bands and a
# map of horizontal wire against tracks, from the top's global-route
# database. GROUTE_READS names the output; the map is a PNG beside it.
GROUTE_DB    ?= build/quincy_hiz/9_global_route.odb
GROUTE_READS ?= build/checks/groute/quincy_hiz

top-groute-reads:
	@mkdir -p $(dir $(GROUTE_READS))
	STAGE_IN=$(GROUTE_DB) READS_OUT=$(GROUTE_READS) $(PLACE_ROUTE) scripts/groute_reads.tcl > $(GROUTE_READS).log 2>&1 \
	    || { tail -5 $(GROUTE_READS).log; exit 1; }
	magick $(GROUTE_READS).ppm -scale 400%x100% -resize 450x -strip -colors 32 $(GROUTE_READS).png
	cat $(GROUTE_READS).txt

.PHONY: top-groute-reads

# The top's signal pins before and after a change of its floorplan, for
# the integration notes. PIN_MOVES_OLD_DEF is the earlier release's
# routed top; the table is committed, so rerun this after a change.
PIN_MOVES_OLD_DEF  ?= build-1.0/quincy_hiz/final.def
PIN_MOVES_OLD_NAME ?= release 1.0's routed top (commit a0cb987)
PIN_MOVES_NEW_NAME ?= this release's routed top

top-pin-moves:
	python3 scripts/pin_moves.py $(PIN_MOVES_OLD_DEF) $(TOP)/final.def doc/quincy_hiz_pins.csv \
	    "$(PIN_MOVES_OLD_NAME)" "$(PIN_MOVES_NEW_NAME)"

.PHONY: top-pin-moves

# ==================================================================
# Hold buffers by path class
# ==================================================================

# The top's hold buffers sorted by the path that each one fixes, read
# from its routed DEF with the slice's abstract and fast view. It
# builds nothing.
HOLD_CLASSES_DEF   ?= $(TOP)/final.def
HOLD_CLASSES_VIEWS ?= $(TOP)/slice
HOLD_CLASSES_OUT   ?= $(CHECK_OUT)/hold

.PHONY: hold-classes
hold-classes:
	@mkdir -p $(HOLD_CLASSES_OUT)
	@rm -f $(HOLD_CLASSES_OUT)/classes.txt
	PLATFORM_DIR=$(CHECK_PLATFORM) HOLD_DEF=$(HOLD_CLASSES_DEF) HOLD_LEFS=$(HOLD_CLASSES_VIEWS)/hiz_slice.lef \
	HOLD_LIBS=$(HOLD_CLASSES_VIEWS)/hiz_slice_ff.lib HOLD_SDC=constraints/quincy_hiz.sdc \
	HOLD_LIST=$(HOLD_CLASSES_OUT)/buffers.txt HOLD_SUMMARY=$(HOLD_CLASSES_OUT)/classes.txt \
	    $(CHECK_OPENROAD) scripts/hold_classes.tcl > $(HOLD_CLASSES_OUT)/classes.log 2>&1 \
	    || { grep -v 'Warning\|STA-1212\|ODB-0' $(HOLD_CLASSES_OUT)/classes.log | tail -5; exit 1; }
	@cat $(HOLD_CLASSES_OUT)/classes.txt

# ==================================================================
# Parasitics of the top
# ==================================================================

# Sign-off's extraction of the routed top against the layout flow's own
# extraction and its global-route estimate, net by net, with the wire
# and vias of each net read from the routed DEF. The two SPEFs of the
# layout flow are made elsewhere and must be named. The via resistances
# are the platform's layer RC settings, which the flow reads.
PARASITICS_SIGNOFF  ?= $(subst CORNER,SS,$(FLAT_TOP_SPEF))
PARASITICS_FLOW     ?=
PARASITICS_ESTIMATE ?=
PARASITICS_DEF      ?= $(TOP)/final.def
PARASITICS_LEF      ?= $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef
PARASITICS_VIA_OHMS ?= V1=17.2 V2=17.2 V3=17.2 V4=11.8 V5=11.8 V6=8.2 V7=8.2 V8=6.3
PARASITICS_OUT      ?= $(CHECK_OUT)/parasitics

.PHONY: parasitics-compare
parasitics-compare:
	@test -n "$(PARASITICS_FLOW)" -a -n "$(PARASITICS_ESTIMATE)" \
	    || { echo "parasitics-compare: PARASITICS_FLOW and PARASITICS_ESTIMATE must name SPEF files"; exit 1; }
	@mkdir -p $(PARASITICS_OUT)
	@rm -f $(PARASITICS_OUT)/compare.rst $(PARASITICS_OUT)/compare.csv
	python3 scripts/parasitics_compare.py --signoff $(PARASITICS_SIGNOFF) --flow $(PARASITICS_FLOW) \
	    --estimate $(PARASITICS_ESTIMATE) --def $(PARASITICS_DEF) --lef $(PARASITICS_LEF) \
	    --via-ohms "$(PARASITICS_VIA_OHMS)" --out $(PARASITICS_OUT)/compare.rst --csv $(PARASITICS_OUT)/compare.csv

# ==================================================================
# Extractions of one level in one timer
# ==================================================================

# Each level's routed netlist timed on each SPEF named in
# VIEW_TIMING_SPEFS (NAME=FILE words), at SS and FF, by
# scripts/view_timing.tcl, one session a SPEF and corner; sign-off's
# extraction of the level is always one of them. The top reads the
# slice's hand-off timing models. The reports go to
# build/checks/view-timing/LEVEL_NAME_CORNER.rpt, with every endpoint's
# slack beside them (.slacks), and the summary lists the worst setup at
# SS and hold at FF of each, and each SPEF's endpoint slacks against
# sign-off's (scripts/slack_compare.py).
VIEW_TIMING_LEVEL  ?= top
VIEW_TIMING_SPEFS  ?=
VIEW_TIMING_PATHS  ?= 10
VIEW_TIMING_OUT    ?= $(CHECK_OUT)/view-timing
VIEW_TIMING_VIEWS  ?= $(TARGET_VIEWS)
VIEW_TIMING_CORNERS = SS FF
view_timing_netlist = $(if $(filter top,$(1)),$(TARGET_TOP_DEF:.def=.v),$(TARGET_SLICE_DEF:.def=.v))
view_timing_module  = $(if $(filter top,$(1)),quincy_hiz,hiz_slice)
view_timing_sdc     = $(if $(filter top,$(1)),constraints/quincy_hiz.sdc,constraints/hiz_slice.sdc)
view_timing_signoff = $(if $(filter top,$(1)),$(FLAT_TOP_SPEF),$(FLAT_SLICE_SPEF))

.PHONY: view-timing
view-timing:
	@mkdir -p $(VIEW_TIMING_OUT)
	@rm -f $(VIEW_TIMING_OUT)/$(VIEW_TIMING_LEVEL)_summary.txt
	@for spef in signoff=$(call view_timing_signoff,$(VIEW_TIMING_LEVEL)) $(VIEW_TIMING_SPEFS); do \
	    name=$${spef%%=*}; file=$${spef#*=}; \
	    for corner in $(VIEW_TIMING_CORNERS); do \
	        report=$(VIEW_TIMING_OUT)/$(VIEW_TIMING_LEVEL)_$${name}_$$corner.rpt; \
	        echo "view-timing: $(VIEW_TIMING_LEVEL) on $$name at $$corner"; \
	        PLATFORM_DIR=$(CHECK_PLATFORM) VIEW_CORNER=$$corner \
	        VIEW_NETLIST=$(call view_timing_netlist,$(VIEW_TIMING_LEVEL)) \
	        VIEW_TOP=$(call view_timing_module,$(VIEW_TIMING_LEVEL)) \
	        VIEW_LIBS="$(if $(filter top,$(VIEW_TIMING_LEVEL)),$(VIEW_TIMING_VIEWS)/hiz_slice_$$(echo $$corner | tr A-Z a-z).lib,$(CHECK_MACRO_LIBS))" \
	        VIEW_SDC=$(call view_timing_sdc,$(VIEW_TIMING_LEVEL)) VIEW_SPEF=$${file/CORNER/$$corner} \
	        VIEW_PATHS=$(VIEW_TIMING_PATHS) VIEW_REPORT=$$report VIEW_SLACKS=$${report%.rpt}.slacks \
	            $(CHECK_STA) scripts/view_timing.tcl > $${report%.rpt}.log 2>&1 \
	            || { tail -5 $${report%.rpt}.log; exit 1; }; \
	        test -s $$report || { echo "view-timing: $$report was not written"; exit 1; }; \
	    done; \
	    setup=$$(sed -n 's/^view_timing: worst setup \(.*\) ps$$/\1/p' $(VIEW_TIMING_OUT)/$(VIEW_TIMING_LEVEL)_$${name}_SS.rpt); \
	    hold=$$(sed -n 's/^view_timing: worst hold \(.*\) ps$$/\1/p' $(VIEW_TIMING_OUT)/$(VIEW_TIMING_LEVEL)_$${name}_FF.rpt); \
	    test -n "$$setup" -a -n "$$hold" || { echo "view-timing: no worst slack in the reports of $$name"; exit 1; }; \
	    printf '%-12s setup SS %8s ps   hold FF %8s ps\n' $$name $$setup $$hold >> $(VIEW_TIMING_OUT)/$(VIEW_TIMING_LEVEL)_summary.txt; \
	done
	@for spef in $(VIEW_TIMING_SPEFS); do \
	    name=$${spef%%=*}; base=$(VIEW_TIMING_OUT)/$(VIEW_TIMING_LEVEL); \
	    python3 scripts/slack_compare.py $$name $${base}_signoff_SS.slacks $${base}_$${name}_SS.slacks \
	        $${base}_signoff_FF.slacks $${base}_$${name}_FF.slacks >> $${base}_summary.txt || exit 1; \
	done
	@cat $(VIEW_TIMING_OUT)/$(VIEW_TIMING_LEVEL)_summary.txt

# ==================================================================
# Timing models compared
# ==================================================================

# Two timing models of one block, table by table, by
# scripts/liberty_compare.py: LIBERTY_COMPARE names the two files, such
# as a level's model of the first and of the second revision.
LIBERTY_COMPARE ?=

.PHONY: liberty-compare
liberty-compare:
	@test $(words $(LIBERTY_COMPARE)) -eq 2 || { echo "liberty-compare: LIBERTY_COMPARE must name two Liberty files"; exit 1; }
	python3 scripts/liberty_compare.py $(LIBERTY_COMPARE)
