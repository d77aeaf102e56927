# the metal-only respin: the base's RTL and bench with the patches of eco/ applied, the
# resynthesized netlist, and the base's final database rewired onto its spare cells
ECO_DESIGN = adelaide_ibp_eco
ECO_DIR = build/$(ECO_DESIGN)
ECO_RTL = $(RTL_FILES:rtl/%=$(ECO_DIR)/rtl/%)
ECO_BENCH = $(ECO_DIR)/tb/adelaide_ibp_tb.sv

.PHONY: eco_sources
eco_sources: $(ECO_DIR)/sources.sum

# The copies are patched in a scratch folder and moved in only where their text changed,
# so a later stage is redone only when the patched sources differ.
$(ECO_DIR)/sources.sum: $(RTL_FILES) tb/adelaide_ibp_tb.sv $(wildcard eco/*.patch) eco/eco.mk
	@rm -rf $(ECO_DIR)/patching && mkdir -p $(ECO_DIR)/patching $(ECO_DIR)/rtl $(ECO_DIR)/tb
	cp -r rtl tb $(ECO_DIR)/patching/
	cd $(ECO_DIR)/patching && patch -p1 --no-backup-if-mismatch -F0 < $(CURDIR)/eco/rtl.patch
	if [ -s eco/tb.patch ]; then cd $(ECO_DIR)/patching && patch -p1 --no-backup-if-mismatch -F0 < $(CURDIR)/eco/tb.patch; fi
	@for file in $(RTL_FILES) tb/adelaide_ibp_tb.sv; do \
		cmp -s $(ECO_DIR)/patching/$$file $(ECO_DIR)/$$file || cp $(ECO_DIR)/patching/$$file $(ECO_DIR)/$$file; done
	@rm -rf $(ECO_DIR)/patching
	@sha256sum $(ECO_RTL) $(ECO_BENCH) > $@
