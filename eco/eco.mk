# ------------------------------------------------------------------
# eco.mk  second revision: patched copies of the frozen sources
# ------------------------------------------------------------------
# The frozen RTL and benches stay as they are. The second revision's
# sources are copies under build/revb, with the patches of eco/
# applied; a copy is made again only when the content of its sources
# or of its patch changes.

REVB            ?= build/revb
REVB_RTL_PATCH   = eco/revb_rtl.patch
REVB_RTL_SOURCES = $(wildcard rtl/*.v) $(wildcard rtl/*.vh)
REVB_RTL         = $(patsubst rtl/%,$(REVB)/rtl/%,$(REVB_RTL_SOURCES))

# patched RTL
$(REVB)/rtl.sum: FORCE
	$(call sum_inputs,$(REVB_RTL_SOURCES) $(REVB_RTL_PATCH),revb-rtl)
$(REVB)/rtl/.patched: $(REVB)/rtl.sum
	@rm -rf $(REVB)/rtl
	@mkdir -p $(REVB)
	cp -r rtl $(REVB)/rtl
	patch -p1 -s -d $(REVB) --no-backup-if-mismatch < $(REVB_RTL_PATCH)
	@touch $@
$(REVB_RTL): $(REVB)/rtl/.patched

.PHONY: revb-rtl
revb-rtl: $(REVB)/rtl/.patched

# ==================================================================
# Synthesis of the second revision
# ==================================================================

# The slice's synthesis rule of flow/flow.mk, run on the patched copy
# into build/revb/hiz_slice. Its netlist is the second revision's
# synthesized netlist for sign-off, and the source of the ECO's cells.
REVB_SLICE       = $(REVB)/hiz_slice
REVB_SLICE_RTL   = $(patsubst rtl/%,$(REVB)/rtl/%,$(SLICE_RTL))
REVB_SLICE_VARS  = SLICE=$(REVB_SLICE) SLICE_RTL="$(REVB_SLICE_RTL)" \
                   SLICE_HEADERS=$(REVB)/rtl/hiz_params.vh SLICE_INCLUDE=$(REVB)/rtl

.PHONY: revb-synth
revb-synth: $(REVB)/rtl/.patched
	$(MAKE) --no-print-directory $(REVB_SLICE)/synth.v $(REVB_SLICE_VARS)

