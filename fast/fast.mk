# the speed grade: the respin's RTL as it stands, laid out anew at 7.400 ns
FAST_DESIGN = adelaide_ibp_fast
FAST_DIR = build/$(FAST_DESIGN)
FAST_RTL = $(ECO_RTL)

.PHONY: fast_sources
fast_sources: $(FAST_DIR)/sources.sum

# The grade has no sources of its own; this stamp of the respin's patched copies is rewritten
# only where their text changed, so a later stage is redone only when the sources differ.
$(FAST_DIR)/sources.sum: $(ECO_DIR)/sources.sum fast/fast.mk
	@mkdir -p $(FAST_DIR)
	@sha256sum $(FAST_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# continuous integration: sources and bench of the grade on the respin's RTL
.PHONY: fast_function
fast_function: $(FAST_DIR)/sources.sum
	signoff run signoff/$(FAST_DESIGN).toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/fast_function

# The respin's signed-off layout timed at the grade's period before any change to its RTL: every
# failing endpoint in each mode at each corner, by path group, on the respin sign-off's parasitics.
FAST_BASELINE_NETLIST ?= $(ECO_DIR)/12_final.v
FAST_BASELINE_SPEF ?= $(SIGNOFF_OUT)/$(ECO_DESIGN)/parasitics
FAST_SDC = func=constraints/fast/func.sdc capture=constraints/capture.sdc shift=constraints/shift.sdc

.PHONY: fast_baseline
fast_baseline: PNR_THREADS = 4
fast_baseline:
	GROUPS_NETLIST=$(FAST_BASELINE_NETLIST) GROUPS_SPEF_DIR=$(FAST_BASELINE_SPEF) GROUPS_SDC="$(FAST_SDC)" \
		GROUPS_REPORT=$(FAST_DIR)/reports/respin_at_7400.rpt $(PNR) checks/path_groups.tcl

# The tree builder's skew bound, judged again on each new placement because the registers'
# spread does not follow it in order. On the placement of run fast17 the routed trees spread
# the registers over 0.343, 0.403, 0.324, 0.191 and 0.267 ns at 0.1, 0.15, 0.2, 0.25 and 0.3 ns,
# and over 0.178 ns at 0.25 ns once the early leaves kept to the fanout rule (run fast19).
FAST_MAX_SKEW ?= 0.25
FAST_SRAM_EARLY ?= 0.35
FAST_SRAM_EARLY_SPAN ?= 0.15

# The stream port registers are held to the base's at the tree stage, on placement estimates
# against the base's tree, and at global route against the routed base.
FAST_PORT_BASE ?= $(FLOW_REPORTS)/clock_ports_cts.rpt
FAST_PORT_MARGIN ?= 0.0

# Power recovery at global route leaves 0.15 ns of setup slack, about what the slack loses from
# global route to sign-off (run fast12).
FAST_RECOVER_MARGIN ?= 0.15

# the grade's layout, by the base's flow with its own sources, constraints and settings, in the
# base's die with the base's macros and pins
FAST_FLOW = ECO_NESTED=1 BUILD_DIR=$(FAST_DIR) RTL_FILES="$(FAST_RTL)" FLOW_SDC=constraints/fast/func.sdc \
	FLOOR_FROM=$(BUILD_DIR)/2_floorplan.def CTS_MAX_SKEW=$(FAST_MAX_SKEW) CTS_SRAM_EARLY=$(FAST_SRAM_EARLY) CTS_SRAM_EARLY_SPAN=$(FAST_SRAM_EARLY_SPAN) \
	CTS_PORT_BASE=$(FAST_PORT_BASE) CTS_PORT_MARGIN=$(FAST_PORT_MARGIN) \
	CTS_PORT_BASE_ROUTED=$(FLOW_REPORTS)/clock_ports.rpt ROUTE_RECOVER_MARGIN=$(FAST_RECOVER_MARGIN)

.PHONY: fast_synth fast_place fast_cts fast_groute fast_route fast_final fast_gds
fast_synth: $(FAST_DIR)/sources.sum
	$(MAKE) --no-print-directory synth $(FAST_FLOW)

fast_synth fast_place: $(BUILD_DIR)/2_floorplan.odb
fast_cts fast_groute fast_route fast_final fast_gds: $(FAST_PORT_BASE)
fast_groute fast_route fast_final fast_gds: $(FLOW_REPORTS)/clock_ports.rpt
fast_place fast_cts fast_groute fast_route fast_final fast_gds: $(FAST_DIR)/sources.sum
	$(MAKE) --no-print-directory $(@:fast_%=%) $(FAST_FLOW)

# The base's stream port registers' clock arrivals, which the grade's must not exceed: from the
# routed block for the clock check, and from the built tree for the grade's tree stage, so that
# the tree is judged against estimates of its own kind.
$(FLOW_REPORTS)/clock_ports.rpt: $(BUILD_DIR)/12_final.odb checks/clock_check.tcl
	@mkdir -p $(LOGS)
	CHECK_DESIGN=$< CLOCK_PORT_TABLE=$@ $(PNR) checks/clock_check.tcl > $(LOGS)/clock_ports.log 2>&1 || { tail -5 $(LOGS)/clock_ports.log; exit 1; }

$(FLOW_REPORTS)/clock_ports_cts.rpt: $(BUILD_DIR)/9_cts.odb checks/clock_check.tcl
	@mkdir -p $(LOGS)
	CHECK_DESIGN=$< CLOCK_PORT_TABLE=$@ $(PNR) checks/clock_check.tcl > $(LOGS)/clock_ports_cts.log 2>&1 || { tail -5 $(LOGS)/clock_ports_cts.log; exit 1; }

# the project's own checks of the grade's routed database and netlist
FAST_LOGS = $(FAST_DIR)/logs
FAST_MAX_UTILIZATION ?= 57
# smp_ready leaves its register through logic in the grade, so its port budget holds it; the
# base of release 1.7 drives it from a register through buffers alone.
FAST_CLOCK = CLOCK_SRAM_EARLY=0.30 CLOCK_REGISTER_SPREAD=0.25 CLOCK_PORT_BASE=$(FLOW_REPORTS)/clock_ports.rpt \
	CLOCK_PORT_TABLE=$(FAST_DIR)/reports/clock_ports.rpt CLOCK_PORT_LOGIC=smp_ready

.PHONY: fast_checks fast_equiv fast_path_report fast_spare_list
# Every check runs before the target fails, so that one run shows every miss. Each call names the
# grade's sources and settings, since a call without them would rebuild the grade's folder from
# the base's RTL.
fast_checks: $(FAST_DIR)/12_final.odb $(FAST_DIR)/sources.sum $(FLOW_REPORTS)/clock_ports.rpt
	status=0; \
	$(MAKE) --no-print-directory check $(FAST_FLOW) CHECK_DESIGN=$(FAST_DIR)/12_final.odb FLOOR_MAX_UTILIZATION=$(FAST_MAX_UTILIZATION) || status=1; \
	$(MAKE) --no-print-directory clock_check $(FAST_FLOW) CLOCK_DESIGN=$(FAST_DIR)/12_final.odb $(FAST_CLOCK) || status=1; \
	$(MAKE) --no-print-directory spare_check $(FAST_FLOW) SPARE_DESIGN=$(FAST_DIR)/12_final.odb || status=1; \
	$(MAKE) --no-print-directory scan_check $(FAST_FLOW) SCAN_NETLIST=$(FAST_DIR)/12_final.v SCAN_DIR=$(FAST_DIR)/scan_check \
		SCAN_STITCH_REPORT=$(FAST_DIR)/reports/scan.rpt || status=1; \
	$(MAKE) --no-print-directory reset_check $(FAST_FLOW) RESET_RTL="$(FAST_RTL)" RESET_NETLIST=$(FAST_DIR)/12_final.v \
		RESET_DIR=$(FAST_DIR)/reset_check || status=1; \
	exit $$status

$(FAST_DIR)/12_final.odb $(FAST_DIR)/12_final.v: fast_final ;

# equivalence of the grade's routed netlist with its RTL
fast_equiv: $(FAST_DIR)/12_final.v
	$(MAKE) --no-print-directory equiv $(FAST_FLOW) EQUIV_THREADS=8 EQUIV_WALL_S=1500 \
		EQUIV_NETLIST=$(FAST_DIR)/12_final.v EQUIV_DIR=$(FAST_DIR)/equiv_final

# worst paths on the grade's sign-off parasitics; the unwrapper loop must keep its reserve
FAST_LOOP_MIN ?= 0.7
FAST_SPEF_DIR ?= $(SIGNOFF_OUT)/$(FAST_DESIGN)/parasitics
fast_path_report:
	$(MAKE) --no-print-directory path_report ECO_NESTED=1 BUILD_DIR=$(FAST_DIR) PATH_SDC_FUNC=constraints/fast/func.sdc \
		PATH_SPEF_DIR=$(FAST_SPEF_DIR) PATH_LOOP_FLOP='u_unwrap.hold*' PATH_LOOP_MIN=$(FAST_LOOP_MIN)

fast_spare_list: $(FAST_DIR)/12_final.odb
	$(MAKE) --no-print-directory spare_list $(FAST_FLOW)

# the grade's views for the SoC, timed from its own constraints
.PHONY: fast_handoff
fast_handoff: $(FAST_DIR)/12_final.odb
	$(MAKE) --no-print-directory handoff ECO_NESTED=1 BUILD_DIR=$(FAST_DIR) \
		HANDOFF_SDC_FILES="$(wildcard constraints/*.sdc) $(wildcard constraints/fast/*.sdc)" HANDOFF_FUNC_SDC=fast/func.sdc
