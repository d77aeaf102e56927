SHELL = /bin/bash
DESIGN = adelaide_ibp
BUILD_DIR ?= build/$(DESIGN)
RTL_FILES ?= $(sort $(wildcard rtl/*.v rtl/*.sv))
MODE ?= func

SYNTH_THREADS ?= 4
SYNTH_EFFORT ?= medium
PNR_THREADS ?= 8

include tools/tools.mk
include tools/equiv.mk
include tools/sim.mk

SG13G2 = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_KINDS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

export FLOW_TOP = $(DESIGN)
export FLOW_RTL = $(RTL_FILES)
export FLOW_SDC = constraints/$(MODE).sdc
export FLOW_TECH_LEF = $(SG13G2)/sg13g2_stdcell/lef/sg13g2_tech.lef
export FLOW_CELL_LEFS = $(SG13G2)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(SRAM_KINDS:%=$(SG13G2)/sg13g2_sram/lef/%.lef)
export FLOW_LIBS_SLOW = $(SG13G2)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_KINDS:%=$(SG13G2)/sg13g2_sram/lib/%_slow_1p08V_125C.lib)
export FLOW_RESULTS = $(BUILD_DIR)
export FLOW_REPORTS = $(BUILD_DIR)/reports
export FLOW_HOOKS = $(PNR_HOOKS)
export SIGNOFF_HELPER_DIR = /opt/signoff
export SYNTH_THREADS SYNTH_EFFORT PNR_THREADS FLOW_PARAMETERS
export SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl*

export FLOOR_FROM ?=
export FLOOR_UTILIZATION ?= 0.53
export FLOOR_ASPECT ?= 1.6
export FLOOR_GROWTH ?= 0.04
export FLOOR_SPARES ?= 0.065
export FLOOR_HALO ?= 20
export FLOOR_CHANNEL ?= 100
export FLOOR_STRIP ?= 30
# a measured ratio of placed to estimated area, a channel beside the middle zone other than the
# face-to-face one, and another level's floorplan whose pin order along each edge is kept
export FLOOR_PLACED_RATIO ?=
export FLOOR_SIDE_CHANNEL ?=
export FLOOR_PIN_ORDER ?=
export FLOOR_NORTH_WEST_STRIP ?=
export FLOOR_DELAY_CHANNEL ?=
export FLOOR_STRIP_SOUTH_NORTH ?=
# The base keeps the core of its first release, 4889 sites by 388 rows, so that a new layout
# takes the same place on the chip and the speed grade, which takes the base's outline, keeps
# the die that its limits give. The derivative computes its own.
export FLOOR_CORE ?= 2346.72 1466.64
export PLACE_DENSITY ?= 0.62
# TopMetal1 straps at the offset that crosses the most row length with both nets ("rows"), or
# at the released levels' 13.6 um (empty)
export PDN_STRAP_OFFSET ?=
# soft blockages over the face-to-face channels during global placement (empty: none)
export PLACE_CHANNEL_BLOCKAGES ?=
export PLACE_LOOP_SLACK ?= 1.5
export SPARE_PITCH ?= 160
export SPARE_SIDE_PITCH ?= 120
export SPARE_APB_RADIUS ?= 200
export SPARE_REACH ?= 150
export SPARE_SHARE ?= 3
# the reach (um) within which a wide macro's short side counts as facing the core's edge, for a
# spare group between them (empty: none)
export SPARE_EDGE_SITES ?=

STAMPS = $(BUILD_DIR)/stamps
LOGS = $(BUILD_DIR)/logs
# a level whose constraints lie in a folder of their own adds that folder's files
SDC_FILES = $(wildcard constraints/*.sdc) $(filter-out $(wildcard constraints/*.sdc),$(wildcard $(dir $(FLOW_SDC))*.sdc))
FLOW_COMMON = flow/setup.tcl $(SDC_FILES) $(PNR_HOOKS) tools/tools.mk

# A stamp holds the hashes of a stage's inputs and settings. It is rewritten only when they
# change, so a stage is redone when the content of its inputs changes, not their dates.
define stamp
	@mkdir -p $(dir $@)
	@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# each stage's wall time goes to $(LOGS)/times.txt
define run_stage
	@mkdir -p $(LOGS)
	@start=$$(date +%s); FLOW_STAGE=$(1) $(PNR) $(2) > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }; \
		echo "$(1) $$(( $$(date +%s) - start )) s" >> $(LOGS)/times.txt
endef

.PHONY: all synth floorplan scan power place image check clean FORCE
all: place

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
scan: $(BUILD_DIR)/3_scan.odb
power: $(BUILD_DIR)/4_power.odb
place: $(BUILD_DIR)/8_place.odb

$(STAMPS)/synth.sum: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl,$(SYNTH_VERSION) $(FLOW_PARAMETERS) $(SYNTH_EFFORT) $(SYNTH_DONT_USE) $(FLOW_LIBS_SLOW))

$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.sum
	@mkdir -p $(LOGS)
	@start=$$(date +%s); $(SYNTH) > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }; \
		echo "synth $$(( $$(date +%s) - start )) s" >> $(LOGS)/times.txt

$(STAMPS)/floorplan.sum: $(BUILD_DIR)/1_synth.v FORCE
	$(call stamp,$< $(FLOOR_FROM) $(FLOOR_PIN_ORDER) flow/floorplan.tcl $(FLOW_COMMON),$(PNR_VERSION) $(FLOOR_UTILIZATION) $(FLOOR_ASPECT) $(FLOOR_GROWTH) $(FLOOR_SPARES) $(FLOOR_HALO) $(FLOOR_CHANNEL) $(FLOOR_STRIP) $(FLOOR_PLACED_RATIO) $(FLOOR_SIDE_CHANNEL) $(FLOOR_NORTH_WEST_STRIP) $(FLOOR_DELAY_CHANNEL) $(FLOOR_STRIP_SOUTH_NORTH) $(FLOOR_CORE:%=core %))

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	$(call run_stage,floorplan,flow/floorplan.tcl)

$(STAMPS)/scan.sum: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call stamp,$< flow/scan.tcl $(FLOW_COMMON),$(PNR_VERSION))

$(BUILD_DIR)/3_scan.odb: $(STAMPS)/scan.sum
	$(call run_stage,scan,flow/scan.tcl)

$(STAMPS)/power.sum: $(BUILD_DIR)/3_scan.odb FORCE
	$(call stamp,$< flow/pdn.tcl $(FLOW_COMMON),$(PNR_VERSION) $(PDN_STRAP_OFFSET))

$(BUILD_DIR)/4_power.odb: $(STAMPS)/power.sum
	$(call run_stage,power,flow/pdn.tcl)

$(STAMPS)/global.sum: $(BUILD_DIR)/4_power.odb FORCE
	$(call stamp,$< flow/place.tcl $(FLOW_COMMON),$(PNR_VERSION) $(PLACE_DENSITY) $(PLACE_CHANNEL_BLOCKAGES))

$(BUILD_DIR)/5_global.odb: $(STAMPS)/global.sum
	$(call run_stage,global,flow/place.tcl)

$(STAMPS)/spares.sum: $(BUILD_DIR)/5_global.odb FORCE
	$(call stamp,$< flow/spares.tcl $(FLOW_COMMON),$(PNR_VERSION) $(SPARE_PITCH) $(SPARE_SIDE_PITCH) $(SPARE_APB_RADIUS) $(SPARE_EDGE_SITES))

$(BUILD_DIR)/5_spares.odb: $(STAMPS)/spares.sum
	$(call run_stage,spares,flow/spares.tcl)

$(STAMPS)/stitch.sum: $(BUILD_DIR)/5_spares.odb FORCE
	$(call stamp,$< flow/scan.tcl $(FLOW_COMMON),$(PNR_VERSION))

$(BUILD_DIR)/6_stitch.odb: $(STAMPS)/stitch.sum
	$(call run_stage,stitch,flow/scan.tcl)

$(STAMPS)/repair.sum: $(BUILD_DIR)/6_stitch.odb FORCE
	$(call stamp,$< flow/place.tcl $(FLOW_COMMON),$(PNR_VERSION) $(PLACE_LOOP_SLACK))

$(BUILD_DIR)/7_repair.odb: $(STAMPS)/repair.sum
	$(call run_stage,repair,flow/place.tcl)

$(STAMPS)/detail.sum: $(BUILD_DIR)/7_repair.odb FORCE
	$(call stamp,$< flow/place.tcl $(FLOW_COMMON),$(PNR_VERSION))

$(BUILD_DIR)/8_place.odb: $(STAMPS)/detail.sum
	$(call run_stage,detail,flow/place.tcl)

FORCE:

# the placed block against the floorplan and scan targets
CHECK_DESIGN ?= $(BUILD_DIR)/8_place.odb
check: $(CHECK_DESIGN)
	CHECK_DESIGN=$(CHECK_DESIGN) $(PNR) checks/floorplan_check.tcl 2>&1 | tee $(LOGS)/check.log | grep -v "^\[INFO\|^read \|^generated-by"; exit $${PIPESTATUS[0]}

# picture of the placed block, drawn by OpenROAD from the DEF
image: $(BUILD_DIR)/place.png

$(BUILD_DIR)/place.png: $(BUILD_DIR)/8_place.odb flow/image.tcl
	IMAGE_DEF=$(BUILD_DIR)/8_place.def IMAGE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/image.tcl > $(LOGS)/image.log 2>&1 < /dev/null
	@test -s $@ || { tail -5 $(LOGS)/image.log; exit 1; }

clean:
	rm -rf $(BUILD_DIR)

# from the clock tree on, stages time the slow, typical and fast corners together
export FLOW_LIBS_TYP = $(SG13G2)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_KINDS:%=$(SG13G2)/sg13g2_sram/lib/%_typ_1p20V_25C.lib)
export FLOW_LIBS_FAST = $(SG13G2)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_KINDS:%=$(SG13G2)/sg13g2_sram/lib/%_fast_1p32V_m55C.lib)
export FLOW_CELL_GDS = $(SG13G2)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(SRAM_KINDS:%=$(SG13G2)/sg13g2_sram/gds/%.gds)

export CTS_CLUSTER_SIZE ?= 8
export CTS_MAX_SKEW ?= 0.3
export CTS_SETUP_MARGIN ?= 0.2
export SRAM_HOLD_MARGIN ?= 0.1
export CTS_SRAM_EARLY ?=
export CTS_SRAM_EARLY_SPAN ?=
# stream port registers held to a table of the base's arrivals (empty: no guard); a delay buffer
# of the tree drives one clock cell within the reach (um)
export CTS_PORT_BASE ?=
export CTS_PORT_MARGIN ?=
export CTS_DELAY_REACH ?= 60
export CTS_SPEED_ROUNDS ?= 30
export CTS_PORT_BASE_ROUTED ?=
# setup slack (ns) that power recovery leaves at global route (empty: no recovery)
export ROUTE_RECOVER_MARGIN ?=
export ROUTE_LAYER_ADJUSTMENTS ?= Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export ROUTE_ANTENNA_MARGIN ?= 30
export CLOCK_MAX_INSERTION ?= 3.0
export CLOCK_MAX_SKEW ?= 0.6
PYTHON_EXE ?= python3

LATE_COMMON = flow/corners.tcl $(FLOW_COMMON)

.PHONY: cts groute route final gds clock_check spare_check
cts: $(BUILD_DIR)/9_cts.odb
groute: $(BUILD_DIR)/10_groute.odb
route: $(BUILD_DIR)/11_route.odb
final: $(BUILD_DIR)/12_final.odb
gds: $(BUILD_DIR)/final/$(DESIGN).gds

$(STAMPS)/cts.sum: $(BUILD_DIR)/8_place.odb FORCE
	$(call stamp,$< $(CTS_PORT_BASE) flow/cts.tcl flow/clock_balance.tcl $(LATE_COMMON),$(PNR_VERSION) $(CTS_CLUSTER_SIZE) $(CTS_MAX_SKEW) $(CTS_SETUP_MARGIN) $(SRAM_HOLD_MARGIN) $(PLACE_LOOP_SLACK) $(CTS_SRAM_EARLY) $(CTS_SRAM_EARLY_SPAN) $(CTS_PORT_MARGIN) $(CTS_PORT_BASE:%=ports $(CTS_DELAY_REACH) $(CTS_SPEED_ROUNDS)))

$(BUILD_DIR)/9_cts.odb: $(STAMPS)/cts.sum
	$(call run_stage,cts,flow/cts.tcl)

$(STAMPS)/groute.sum: $(BUILD_DIR)/9_cts.odb FORCE
	$(call stamp,$< $(CTS_PORT_BASE_ROUTED) flow/route.tcl flow/clock_balance.tcl $(LATE_COMMON),$(PNR_VERSION) $(ROUTE_LAYER_ADJUSTMENTS) $(ROUTE_ANTENNA_MARGIN) $(SRAM_HOLD_MARGIN) $(PLACE_LOOP_SLACK) $(CTS_PORT_BASE_ROUTED:%=ports $(CTS_PORT_MARGIN) $(CTS_DELAY_REACH) $(CTS_SPEED_ROUNDS)) $(ROUTE_RECOVER_MARGIN:%=recover %))

$(BUILD_DIR)/10_groute.odb: $(STAMPS)/groute.sum
	$(call run_stage,groute,flow/route.tcl)

$(STAMPS)/route.sum: $(BUILD_DIR)/10_groute.odb FORCE
	$(call stamp,$< flow/route.tcl $(LATE_COMMON),$(PNR_VERSION))

$(BUILD_DIR)/11_route.odb: $(STAMPS)/route.sum
	$(call run_stage,route,flow/route.tcl)

$(STAMPS)/final.sum: $(BUILD_DIR)/11_route.odb FORCE
	$(call stamp,$< flow/final.tcl $(LATE_COMMON),$(PNR_VERSION))

$(BUILD_DIR)/12_final.odb: $(STAMPS)/final.sum
	$(call run_stage,final,flow/final.tcl)

# the routed DEF with the kit's cell and SRAM layouts, and a picture of it, by KLayout
$(STAMPS)/gds.sum: $(BUILD_DIR)/12_final.odb FORCE
	$(call stamp,$(BUILD_DIR)/12_final.def flow/gds.py,$(FLOW_CELL_GDS))

$(BUILD_DIR)/final/$(DESIGN).gds: $(STAMPS)/gds.sum
	@start=$$(date +%s); $(PYTHON_EXE) flow/gds.py $(BUILD_DIR)/12_final.def $@ $(BUILD_DIR)/final.png > $(LOGS)/gds.log 2>&1 || { tail -5 $(LOGS)/gds.log; exit 1; }; \
		echo "gds $$(( $$(date +%s) - start )) s" >> $(LOGS)/times.txt

# insertion delay and skew at every sink of clk and apb_pclk, SRAM clock pins included, at each corner
CLOCK_DESIGN ?= $(BUILD_DIR)/12_final.odb
clock_check: $(CLOCK_DESIGN)
	CHECK_DESIGN=$(CLOCK_DESIGN) $(PNR) checks/clock_check.tcl 2>&1 | tee $(LOGS)/clock_check.log | grep -v "^\[INFO\|^\[WARNING ODB\|^read \|^generated-by"; exit $${PIPESTATUS[0]}

# distance from every core point to the nearest spare cell, and the spares' share of the cells
SPARE_DESIGN ?= $(BUILD_DIR)/12_final.odb
spare_check: $(SPARE_DESIGN)
	@mkdir -p $(LOGS)
	CHECK_DESIGN=$(SPARE_DESIGN) $(PNR) checks/spare_reach.tcl 2>&1 | tee $(LOGS)/spare_check.log | grep -v "^\[INFO\|^\[WARNING ODB\|^read \|^generated-by"; exit $${PIPESTATUS[0]}

# every spare cell with its kind, domain, clock and place, and the function of those in use
SPARE_NEAR ?= 300
.PHONY: spare_list
spare_list: $(FLOW_REPORTS)/spare_list.rpt

$(FLOW_REPORTS)/spare_list.rpt: $(BUILD_DIR)/12_final.odb checks/spare_list.tcl
	CHECK_DESIGN=$< SPARE_LIST=$@ SPARE_NEAR=$(SPARE_NEAR) $(PNR) checks/spare_list.tcl > $(LOGS)/spare_list.log 2>&1 || { tail -5 $(LOGS)/spare_list.log; exit 1; }
	@sed -n '/^kind/,$$p' $@

# continuous integration: model, sources and bench, placement, equivalence, early sign-off
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT = build/signoff

.PHONY: test model_test function early signoff
test: model_test function eco_function fast_function bench_periods check equiv early compact_place_check compact_early

model_test:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py

function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

early: $(BUILD_DIR)/8_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(BUILD_DIR)/8_place.def --out $(SIGNOFF_OUT)/early

# equivalence of the routed netlist with the RTL, in a folder of its own
.PHONY: equiv_final
equiv_final: $(BUILD_DIR)/12_final.v
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(BUILD_DIR)/12_final.v EQUIV_DIR=$(BUILD_DIR)/equiv_final

# the whole block from the sources to GDS, the sign-off command and the project's own checks;
# SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_FLAGS ?=
# The four levels are built and checked first, then each is signed off in a run of its own, and
# the grade's and the derivative's loop paths are reported on their sign-off parasitics.
signoff: bench_periods gds check clock_check spare_check scan_check reset_check equiv_final spare_list \
		eco_gds eco_equiv eco_checks eco_spare_list gds_compare fast_gds fast_equiv fast_spare_list \
		compact_gds compact_equiv compact_spare_list compact_power_sources_check
	$(MAKE) --no-print-directory fast_checks
	$(MAKE) --no-print-directory compact_checks
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(DESIGN)
	signoff run signoff/$(ECO_DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(ECO_DESIGN)
	signoff run signoff/$(FAST_DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(FAST_DESIGN)
	signoff run signoff/$(COMPACT_DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(COMPACT_DESIGN)
	$(MAKE) --no-print-directory fast_path_report
	$(MAKE) --no-print-directory compact_path_report

# power, cell area and registers of a level by group and unit, from its sign-off power run
POWER_LEVEL ?= $(DESIGN)
.PHONY: power_groups
power_groups:
	python3 checks/power_groups.py --power $(SIGNOFF_OUT)/$(POWER_LEVEL)/power/instances.tsv --netlist build/$(POWER_LEVEL)/12_final.v \
		--lef $(SG13G2)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(SRAM_KINDS:%=$(SG13G2)/sg13g2_sram/lef/%.lef) --label $(POWER_LEVEL)

# views of the finished block for the SoC: abstract, netlist, constraints, and Liberty and SPEF at each corner
HANDOFF = $(BUILD_DIR)/handoff
HANDOFF_WORK = $(BUILD_DIR)/handoff_work
HANDOFF_CORNERS = slow typ fast
# the constraint files handed over, and the one that the timing views are written from
HANDOFF_SDC_FILES ?= $(wildcard constraints/*.sdc)
HANDOFF_FUNC_SDC ?= $(MODE).sdc
HANDOFF_SDC = $(patsubst constraints/%,$(HANDOFF)/%,$(HANDOFF_SDC_FILES))

.PHONY: handoff
handoff: $(FLOW_REPORTS)/handoff.rpt $(HANDOFF_SDC)

# The views take 12_final.odb as it stands and never rebuild it, so the stamp hashes the
# database without a rule behind it and fails if there is none.
$(STAMPS)/handoff.sum: FORCE
	$(call stamp,$(BUILD_DIR)/12_final.odb flow/handoff.tcl $(LATE_COMMON),$(PNR_VERSION) $(FLOW_LIBS_SLOW) $(FLOW_LIBS_TYP) $(FLOW_LIBS_FAST))

$(HANDOFF)/$(DESIGN).lef: $(STAMPS)/handoff.sum
	@mkdir -p $(LOGS)
	HANDOFF_CORNER=abstract FLOW_STAGE=handoff_abstract $(PNR) flow/handoff.tcl > $(LOGS)/handoff_abstract.log 2>&1 || { tail -20 $(LOGS)/handoff_abstract.log; exit 1; }

# The clock port's driving cell would be counted into every arc of a timing view, so the views
# are timed from a copy of the constraints without set_driving_cell.
$(HANDOFF_WORK)/ports.sdc: $(HANDOFF_SDC_FILES)
	@mkdir -p $(dir $@)
	for file in $^; do mkdir -p $(HANDOFF_WORK)/$$(dirname $${file#constraints/}); \
		grep -v '^[[:space:]]*set_driving_cell' $$file > $(HANDOFF_WORK)/$${file#constraints/}; done
	! grep -rn 'set_driving_cell' $(HANDOFF_WORK) --include='*.sdc'

$(HANDOFF)/$(DESIGN)_%.lib: $(STAMPS)/handoff.sum $(HANDOFF_WORK)/ports.sdc
	@mkdir -p $(LOGS)
	HANDOFF_CORNER=$* FLOW_SDC=$(HANDOFF_WORK)/$(HANDOFF_FUNC_SDC) FLOW_STAGE=handoff_$* $(PNR) flow/handoff.tcl > $(LOGS)/handoff_$*.log 2>&1 || { tail -20 $(LOGS)/handoff_$*.log; exit 1; }

# the views read back by OpenROAD, all corners together
$(FLOW_REPORTS)/handoff.rpt: $(HANDOFF)/$(DESIGN).lef $(HANDOFF_CORNERS:%=$(HANDOFF)/$(DESIGN)_%.lib)
	HANDOFF_CORNER=readback HANDOFF_WORK=$(HANDOFF_WORK) openroad -no_init -threads $(PNR_THREADS) -exit flow/handoff.tcl > $(LOGS)/handoff_readback.log 2>&1 < /dev/null || { tail -20 $(LOGS)/handoff_readback.log; exit 1; }
	@cat $@

$(HANDOFF)/%.sdc: constraints/%.sdc
	@mkdir -p $(dir $@)
	cp $< $@

# the respin level; its own calls of the base rules leave it out, so that no rule is named twice
ifndef ECO_NESTED
include eco/eco.mk
include fast/fast.mk
include compact/compact.mk
endif

# worst paths of the routed block in each mode, timed on the sign-off's extracted parasitics
PATH_NETLIST ?= $(BUILD_DIR)/12_final.v
PATH_SPEF_DIR ?= $(SIGNOFF_OUT)/$(DESIGN)/parasitics
PATH_REPORT ?= $(FLOW_REPORTS)/path_report.rpt

.PHONY: path_report
path_report: PNR_THREADS = 4
path_report:
	PATH_NETLIST=$(PATH_NETLIST) PATH_SPEF_DIR=$(PATH_SPEF_DIR) PATH_REPORT=$(PATH_REPORT) PATH_LOOP_FLOP=$(PATH_LOOP_FLOP) PATH_NETS="$(PATH_NETS)" \
		PATH_SDC_FUNC=$(PATH_SDC_FUNC) PATH_LOOP_MIN=$(PATH_LOOP_MIN) $(PNR) checks/path_report.tcl

# Every bench run of the base and the respin at the ends of the clk period range and at the
# sign-off period, and of the speed grade at its own period, in the sign-off's bench simulator
# (Verilator); tools/bench.mk adds the same runs in the team's simulator. Each level's bench is
# rebuilt when the content of its sources changes, and the three builds run side by side.
BENCH_LEVELS = base eco fast
BENCH_PERIODS = 7.400 8.510 9.500
BENCH_DIR = build/bench_periods
BENCH_JOBS ?= 8
BENCH_MODELS = tb/models/sg13g2_slgcp_1.v $(SIM_SRAMS)
BENCH_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	--output-split-cfuncs 1000 --output-groups $(BENCH_JOBS) -j $(BENCH_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

BENCH_DESIGN_base = design.json
BENCH_DESIGN_eco = design_eco.json
BENCH_DESIGN_fast = design_fast.json
BENCH_PERIODS_base = $(BENCH_PERIODS)
BENCH_PERIODS_eco = $(BENCH_PERIODS)
BENCH_PERIODS_fast = 7.400

.PHONY: bench_periods bench_periods_verilator
bench_periods: bench_periods_verilator bench_periods_simulator
	status=0; $(foreach level,$(BENCH_LEVELS),python3 checks/bench_runs.py compare $(BENCH_DESIGN_$(level)) \
		--first $(BENCH_DIR)/$(level)/logs --second $(BENCH_DIR)/$(level)/sim_logs --periods $(call bench_sim_periods,$(level)) \
		--report $(BENCH_DIR)/$(level)-alike.rpt || status=1;) exit $$status

$(BENCH_DIR)/base/sources.sum: FORCE
	$(call stamp,design.json $(RTL_FILES) tb/adelaide_ibp_tb.sv $(wildcard tb/*.svh) $(BENCH_MODELS) checks/bench_runs.py,$(BENCH_VERILATOR))

$(BENCH_DIR)/eco/sources.sum: $(ECO_DIR)/sources.sum FORCE
	$(call stamp,design_eco.json $(ECO_RTL) $(ECO_BENCH) $(wildcard tb/*.svh) $(BENCH_MODELS) checks/bench_runs.py,$(BENCH_VERILATOR))

$(BENCH_DIR)/fast/sources.sum: $(FAST_DIR)/sources.sum FORCE
	$(call stamp,design_fast.json $(FAST_RTL) $(ECO_BENCH) $(wildcard tb/*.svh) $(BENCH_MODELS) checks/bench_runs.py,$(BENCH_VERILATOR))

$(BENCH_DIR)/%/obj/bench: $(BENCH_DIR)/%/sources.sum
	rm -rf $(BENCH_DIR)/$*/obj
	$(BENCH_VERILATOR) -I. --top-module adelaide_ibp_tb --Mdir $(BENCH_DIR)/$*/obj -o bench $(BENCH_MODELS) \
		$$(python3 checks/bench_runs.py files $(BENCH_DESIGN_$*)) > $(BENCH_DIR)/$*/build.log 2>&1 \
		|| { tail -20 $(BENCH_DIR)/$*/build.log; exit 1; }

# Verilator drops its own -j under a make jobserver and takes its compile jobs from it, so
# the builds share the slots of this make rather than two.
BENCH_BUILD_JOBS ?= 14

# every level runs before the target fails, so that one report shows every miss
bench_periods_verilator: $(ECO_DIR)/sources.sum $(FAST_DIR)/sources.sum
	$(MAKE) --no-print-directory -j$(BENCH_BUILD_JOBS) $(BENCH_LEVELS:%=$(BENCH_DIR)/%/obj/bench)
	status=0; $(foreach level,$(BENCH_LEVELS),rm -rf $(BENCH_DIR)/$(level)/logs; \
		python3 checks/bench_runs.py run $(BENCH_DESIGN_$(level)) --label $(level) --periods $(BENCH_PERIODS_$(level)) \
			--command "$(BENCH_DIR)/$(level)/obj/bench +verilator+seed+1" --jobs $(BENCH_JOBS) \
			--folder $(BENCH_DIR)/$(level)/logs --report $(BENCH_DIR)/$(level).rpt || status=1;) exit $$status

# the minimal case of the order in which the two simulators show a write made at a clock edge
.PHONY: simulator_order simulator_order_verilator
simulator_order: simulator_order_verilator simulator_order_simulator

simulator_order_verilator:
	@mkdir -p $(BENCH_DIR)/order
	verilator --binary --timing -Wno-fatal --top-module order_tb --Mdir $(BENCH_DIR)/order/obj -o order \
		tests/cases/simulator_order/order_tb.sv > $(BENCH_DIR)/order/build.log 2>&1 || { tail -20 $(BENCH_DIR)/order/build.log; exit 1; }
	@echo "Verilator: $$($(BENCH_DIR)/order/obj/order | grep '^enable')"

include tools/bench.mk
