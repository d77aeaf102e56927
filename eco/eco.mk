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

# the two revisions' GDS layer by layer: nothing below Metal1 may differ
.PHONY: gds_compare gds_compare_fault
gds_compare: $(ECO_DIR)/reports/gds_compare.rpt

$(ECO_DIR)/reports/gds_compare.rpt: $(BUILD_DIR)/final/$(DESIGN).gds $(ECO_DIR)/final/$(DESIGN).gds checks/gds_compare.py
	$(PYTHON_EXE) checks/gds_compare.py $(BUILD_DIR)/final/$(DESIGN).gds $(ECO_DIR)/final/$(DESIGN).gds \
		--report $@.new > $(ECO_LOGS)/gds_compare.log 2>&1; status=$$?; \
		if [ $$status -ne 0 ]; then tail -5 $(ECO_LOGS)/gds_compare.log; echo "gds comparison failed"; exit 1; fi; tail -1 $@.new
	mv $@.new $@

# the comparison must fail on the respin's GDS with one cell moved by a site
gds_compare_fault: $(BUILD_DIR)/final/$(DESIGN).gds $(ECO_DIR)/final/$(DESIGN).gds checks/gds_compare.py checks/move_cell.py
	@mkdir -p $(ECO_DIR)/fault
	$(PYTHON_EXE) checks/move_cell.py $(ECO_DIR)/final/$(DESIGN).gds $(ECO_DIR)/fault/moved.gds
	if $(PYTHON_EXE) checks/gds_compare.py $(BUILD_DIR)/final/$(DESIGN).gds $(ECO_DIR)/fault/moved.gds \
		--report $(ECO_DIR)/fault/gds_compare.rpt > $(ECO_LOGS)/gds_compare_fault.log 2>&1; then \
		echo "the comparison passed a GDS with a moved cell"; exit 1; fi
	grep -A3 "^placements" $(ECO_DIR)/fault/gds_compare.rpt; tail -1 $(ECO_DIR)/fault/gds_compare.rpt

.PHONY: eco_spare_list
eco_spare_list: $(ECO_DIR)/reports/spare_list.rpt

$(ECO_DIR)/reports/spare_list.rpt: $(ECO_DIR)/12_final.odb checks/spare_list.tcl
	CHECK_DESIGN=$< SPARE_LIST=$@ SPARE_NEAR=$(SPARE_NEAR) $(PNR) checks/spare_list.tcl > $(ECO_LOGS)/spare_list.log 2>&1 || { tail -5 $(ECO_LOGS)/spare_list.log; exit 1; }
	@sed -n '/^kind/,$$p' $@

# the project's own checks on the respin's routed netlist and database
.PHONY: eco_checks eco_handoff
eco_checks: $(ECO_DIR)/12_final.odb $(ECO_DIR)/sources.sum
	$(MAKE) --no-print-directory clock_check CLOCK_DESIGN=$(ECO_DIR)/12_final.odb LOGS=$(ECO_LOGS)
	$(MAKE) --no-print-directory scan_check SCAN_NETLIST=$(ECO_DIR)/12_final.v SCAN_DIR=$(ECO_DIR)/scan_check
	$(MAKE) --no-print-directory reset_check RESET_RTL="$(ECO_RTL)" RESET_NETLIST=$(ECO_DIR)/12_final.v RESET_DIR=$(ECO_DIR)/reset_check

# views of the respin, from its own final database, as for the base
eco_handoff: $(ECO_DIR)/12_final.odb
	$(MAKE) --no-print-directory handoff ECO_NESTED=1 BUILD_DIR=$(ECO_DIR)

# continuous integration: sources and bench of the respin on the patched RTL
.PHONY: eco_function
eco_function: $(ECO_DIR)/sources.sum
	signoff run signoff/$(ECO_DESIGN).toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/eco_function

# the respin's new wires in red over the base's wiring, around the unwrapper and register file
ECO_WINDOW ?= 1260 900 1860 1480
.PHONY: eco_picture
eco_picture: $(ECO_DIR)/eco_wires.png

$(ECO_DIR)/eco_wires.png: $(BUILD_DIR)/final/$(DESIGN).gds $(ECO_DIR)/final/$(DESIGN).gds checks/eco_picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) checks/eco_picture.py $(BUILD_DIR)/final/$(DESIGN).gds $(ECO_DIR)/final/$(DESIGN).gds $@ $(ECO_WINDOW) > $(ECO_LOGS)/eco_picture.log 2>&1 || { tail -5 $(ECO_LOGS)/eco_picture.log; exit 1; }

# worst paths of the respin on its sign-off's parasitics, with the hysteresis flop that the
# ECO report names for the function "hold"
.PHONY: eco_path_report
eco_path_report: $(ECO_DIR)/reports/eco.rpt
	flop=$$(awk '$$1 == "hold" {print $$2}' $<); \
	[ -n "$$flop" ] || { echo "eco_path_report: $< names no hold flop"; exit 1; }; \
	$(MAKE) --no-print-directory path_report ECO_NESTED=1 BUILD_DIR=$(ECO_DIR) \
		PATH_SPEF_DIR=$(SIGNOFF_OUT)/$(ECO_DESIGN)/parasitics PATH_LOOP_FLOP=$$flop

# nets outside the change that the router gave other wires, and their paths in both revisions
.PHONY: eco_wires
eco_wires: $(ECO_DIR)/reports/eco_wires.rpt
	nets="$$(tr "\n" " " < $(ECO_DIR)/reports/eco_wires.nets)"; [ -n "$$nets" ] || exit 0; \
	$(MAKE) --no-print-directory path_report PATH_NETS="$$nets" PATH_REPORT=$(ECO_DIR)/reports/eco_wires_base_paths.rpt && \
	$(MAKE) --no-print-directory path_report ECO_NESTED=1 BUILD_DIR=$(ECO_DIR) PATH_NETS="$$nets" \
		PATH_SPEF_DIR=$(SIGNOFF_OUT)/$(ECO_DESIGN)/parasitics PATH_REPORT=$(ECO_DIR)/reports/eco_wires_respin_paths.rpt

$(ECO_DIR)/reports/eco_wires.rpt: $(BUILD_DIR)/12_final.odb $(ECO_DIR)/12_final.odb checks/eco_wires.py
	$(PYTHON_EXE) checks/eco_wires.py $(BUILD_DIR)/12_final.def $(ECO_DIR)/12_final.def $(ECO_DIR)/reports/eco_nets.txt \
		--report $@ --nets $(ECO_DIR)/reports/eco_wires.nets
