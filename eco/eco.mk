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
