# ------------------------------------------------------------------
# xreset.mk  four-state reset runs in poppy
# ------------------------------------------------------------------

# Every run starts from X, without random values.
XRESET_SIMULATE    ?= poppy sim --threads 1
XRESET_DIR         ?= build/dft/xreset
XRESET_NETLIST     ?= build/dft/hiz_slice_placed.v
XRESET_TOP_NETLIST ?= build/dft/quincy_hiz_placed.v
XRESET_RTL_DIR     ?= rtl

XRESET_MODELS    := tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v tb/models/icg_cell.v
XRESET_SLICE_RTL := $(filter-out %/quincy_hiz.v,$(wildcard $(XRESET_RTL_DIR)/*.v))
XRESET_KINDS     := together stagger

# xreset_run NAME FILES OPTIONS: one run a reset order, false when one fails
define xreset_run
	@mkdir -p $(XRESET_DIR)
	@printf '%s\n' +incdir+$(XRESET_RTL_DIR) $(2) tb/hiz_xreset_tb.sv > $(XRESET_DIR)/$(1).f
	@failed=0; \
	for kind in $(XRESET_KINDS); do \
	    log=$(XRESET_DIR)/$(1)-$$kind.log; \
	    start=$$(date +%s); \
	    $(XRESET_SIMULATE) -f $(XRESET_DIR)/$(1).f --top hiz_xreset_tb --seed 1 $(3) +$$kind > $$log 2>&1; \
	    status=$$?; \
	    seconds=$$(( $$(date +%s) - start )); \
	    if [ $$status -eq 0 ] && grep -q '^XRESET PASS' $$log; then \
	        printf '%-28s %4s s  %s\n' $(1)-$$kind $$seconds "$$(grep -m 1 '^XRESET PASS' $$log)"; \
	    else \
	        printf '%-28s %4s s  FAIL  %s\n' $(1)-$$kind $$seconds "$$(grep -m 1 -e '^ERROR' -e 'XRESET FAIL' $$log | cut -c 1-200)"; \
	        failed=1; \
	    fi; \
	done; \
	exit $$failed
endef

.PHONY: xreset xreset-slice xreset-top xreset-slice-netlist xreset-top-netlist

xreset: xreset-slice xreset-top

xreset-slice:
	$(call xreset_run,slice,$(XRESET_MODELS) $(XRESET_SLICE_RTL),)

xreset-top:
	$(call xreset_run,top,$(XRESET_MODELS) $(XRESET_SLICE_RTL) $(XRESET_RTL_DIR)/quincy_hiz.v,+define+XRESET_TOP)

# Cells from Liberty, without delays. SCAN_CELLS and the placed netlists
# come from scripts/checks.mk, which must be included first.
xreset-slice-netlist: $(XRESET_NETLIST) $(SCAN_CELLS)
	$(call xreset_run,slice-netlist,$(SCAN_CELLS) $(XRESET_MODELS) $(XRESET_NETLIST),-nospecify)

xreset-top-netlist: $(XRESET_NETLIST) $(XRESET_TOP_NETLIST) $(SCAN_CELLS)
	$(call xreset_run,top-netlist,$(SCAN_CELLS) $(XRESET_MODELS) $(XRESET_NETLIST) $(XRESET_TOP_NETLIST),-nospecify +define+XRESET_TOP)
