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

# the patched RTL through synthesis, as the reference of the respin's netlist
.PHONY: eco_synth eco_route eco_final eco_gds
eco_synth: $(ECO_DIR)/synth/1_synth.v

$(ECO_DIR)/synth/1_synth.v: $(ECO_DIR)/sources.sum FORCE
	$(MAKE) --no-print-directory synth ECO_NESTED=1 BUILD_DIR=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL)"

# the spare rewiring and the reroute of the touched nets, on a copy of the base's final database
ECO_FLOW = FLOW_RESULTS=$(ECO_DIR) FLOW_REPORTS=$(ECO_DIR)/reports
ECO_LOGS = $(ECO_DIR)/logs

define eco_stage
	@mkdir -p $(ECO_LOGS)
	@start=$$(date +%s); FLOW_STAGE=$(1) $(ECO_FLOW) $(PNR) $(2) > $(ECO_LOGS)/$(1).log 2>&1 || { tail -20 $(ECO_LOGS)/$(1).log; exit 1; }; \
		echo "$(1) $$(( $$(date +%s) - start )) s" >> $(ECO_LOGS)/times.txt
endef

eco_route: $(ECO_DIR)/11_route.odb
eco_final: $(ECO_DIR)/12_final.odb
eco_gds: $(ECO_DIR)/final/$(DESIGN).gds

$(ECO_DIR)/stamps/eco.sum: $(BUILD_DIR)/12_final.odb FORCE
	$(call stamp,$< flow/eco.tcl $(LATE_COMMON),$(PNR_VERSION))

$(ECO_DIR)/11_route.odb: $(ECO_DIR)/stamps/eco.sum
	cp $(BUILD_DIR)/12_final.odb $(ECO_DIR)/12_base.odb
	$(call eco_stage,eco,flow/eco.tcl)

$(ECO_DIR)/stamps/final.sum: $(ECO_DIR)/11_route.odb FORCE
	$(call stamp,$< flow/final.tcl $(LATE_COMMON),$(PNR_VERSION))

$(ECO_DIR)/12_final.odb: $(ECO_DIR)/stamps/final.sum
	$(call eco_stage,final,flow/final.tcl)

$(ECO_DIR)/12_final.v: $(ECO_DIR)/12_final.odb ;

$(ECO_DIR)/stamps/gds.sum: $(ECO_DIR)/12_final.odb FORCE
	$(call stamp,$(ECO_DIR)/12_final.def flow/gds.py,$(FLOW_CELL_GDS))

$(ECO_DIR)/final/$(DESIGN).gds: $(ECO_DIR)/stamps/gds.sum
	@start=$$(date +%s); $(PYTHON_EXE) flow/gds.py $(ECO_DIR)/12_final.def $@ $(ECO_DIR)/final.png > $(ECO_LOGS)/gds.log 2>&1 || { tail -5 $(ECO_LOGS)/gds.log; exit 1; }; \
		echo "gds $$(( $$(date +%s) - start )) s" >> $(ECO_LOGS)/times.txt

# equivalence of the respin's routed netlist with the patched RTL. Its spare flops carry other
# names than the RTL's registers, and the search for their relation took 4 minutes on 8 threads
# where 4 threads ran out of a 600 s budget.
.PHONY: eco_equiv
eco_equiv: $(ECO_DIR)/12_final.v $(ECO_DIR)/synth/1_synth.v
	$(MAKE) --no-print-directory equiv ECO_NESTED=1 BUILD_DIR=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL)" EQUIV_THREADS=8 EQUIV_WALL_S=1500 \
		EQUIV_NETLIST=$(ECO_DIR)/12_final.v EQUIV_DIR=$(ECO_DIR)/equiv_final
