# ------------------------------------------------------------------
# checks.mk  scan shift simulation of the slice and top netlists
# ------------------------------------------------------------------

FLOW_HOME          ?= /opt/orfs/flow
PLATFORM_DIR       ?= $(FLOW_HOME)/platforms/asap7
MACROS             ?= fakeram_256x128 fakeram7_256x32
SLICE              ?= build/hiz_slice
TOP                ?= build/quincy_hiz

DFT_DIR            ?= build/dft
SCAN_THREADS       ?= 2
SCAN_LAYOUT         = openroad -no_splash -exit
SCAN_VERILATOR     ?= verilator

# The placed netlists by default. The final ones are given on the command
# line, for example SCAN_SLICE_NETLIST=build/hiz_slice/final.v.
SCAN_SLICE_NETLIST ?= $(DFT_DIR)/hiz_slice_placed.v
SCAN_TOP_NETLIST   ?= $(DFT_DIR)/quincy_hiz_placed.v

# ==================================================================
# Netlists and cell models
# ==================================================================

# The placed netlists are written again whenever their DEF is newer.
# The DEFs are not prerequisites, so that a check never starts the flow.
# placed_netlist DEF OUT LEFS
define placed_netlist
	@mkdir -p $(dir $(2))
	@if [ ! -f $(2) ] || [ $(1) -nt $(2) ]; then \
	    echo "writing $(2) from $(1)"; \
	    PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" NETLIST_LEFS="$(3)" NETLIST_DEF=$(1) NETLIST_OUT=$(2) \
	        $(SCAN_LAYOUT) scripts/def_netlist.tcl > $(2).log 2>&1 || { tail -20 $(2).log; rm -f $(2); exit 1; }; \
	fi
endef

$(DFT_DIR)/hiz_slice_placed.v: scan-force
	$(call placed_netlist,$(SLICE)/placed.def,$@,)

$(DFT_DIR)/quincy_hiz_placed.v: scan-force
	$(call placed_netlist,$(TOP)/placed.def,$@,$(TOP)/slice/hiz_slice.lef)

# Cell models from the kit's typical Liberty. The clock gate has no
# function there, so its model and the SRAMs' come from tb/models.
SCAN_LIBERTY := $(foreach vt,LVT RVT SLVT, \
                    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
                    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
                    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
                    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
                    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
SCAN_MODELS  := tb/models/icg_cell.v tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v

$(DFT_DIR)/cells.v:
	@mkdir -p $(@D)
	yosys -q -l $@.log -p "$(foreach lib,$(SCAN_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# Taps, fill and decap have no signal pin and no function: empty modules.
$(DFT_DIR)/physical_cells.v:
	@mkdir -p $(@D)
	awk '$$1 == "MACRO" { name = $$2; signal = 0 } \
	     $$1 == "PIN" && $$2 != "VDD" && $$2 != "VSS" { signal = 1 } \
	     $$1 == "END" && $$2 == name && !signal { print "module " name " (); endmodule" }' \
	    $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) > $@

SCAN_CELLS := $(DFT_DIR)/cells.v $(DFT_DIR)/physical_cells.v

# ==================================================================
# Shift simulation
# ==================================================================

# scan_level LEVEL TOP NETLISTS: trace the chains, build and run
define scan_level
	@mkdir -p $(DFT_DIR)/scan-$(1)
	PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" SCAN_NETLISTS="$(3)" SCAN_TOP=$(2) \
	SCAN_EXPECT=$(DFT_DIR)/scan-$(1)/scan_chains.svh \
	    $(SCAN_LAYOUT) scripts/scan_chains.tcl > $(DFT_DIR)/scan-$(1)/trace.log 2>&1 \
	    || { tail -20 $(DFT_DIR)/scan-$(1)/trace.log; exit 1; }
	@grep '^scan_chains:' $(DFT_DIR)/scan-$(1)/trace.log | tail -n 1
	$(SCAN_VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
	    -j $(SCAN_THREADS) --top-module scan_shift_tb -DSCAN_DUT=$(2) -I$(DFT_DIR)/scan-$(1) \
	    -Mdir $(DFT_DIR)/scan-$(1)/obj -o scan_shift_tb scripts/scan_shift.vlt \
	    $(SCAN_CELLS) $(SCAN_MODELS) $(3) scripts/scan_shift_tb.sv \
	    > $(DFT_DIR)/scan-$(1)/build.log 2>&1 || { tail -40 $(DFT_DIR)/scan-$(1)/build.log; exit 1; }
	$(DFT_DIR)/scan-$(1)/obj/scan_shift_tb +verilator+rand+reset+2 > $(DFT_DIR)/scan-$(1)/shift.log 2>&1; \
	    status=$$?; cat $(DFT_DIR)/scan-$(1)/shift.log; \
	    [ $$status -eq 0 ] && grep -q '^SCAN SHIFT PASS' $(DFT_DIR)/scan-$(1)/shift.log
endef

.PHONY: scan-shift scan-shift-slice scan-shift-top scan-force

scan-force:

scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice: $(SCAN_SLICE_NETLIST) $(SCAN_CELLS)
	$(call scan_level,slice,hiz_slice,$(SCAN_SLICE_NETLIST))

scan-shift-top: $(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST) $(SCAN_CELLS)
	$(call scan_level,top,quincy_hiz,$(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST))
