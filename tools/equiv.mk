EQUIV_DIR ?= $(BUILD_DIR)/equiv
EQUIV_NETLIST ?= $(BUILD_DIR)/8_place.v
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 600

empty :=
space := $(empty) $(empty)
comma := ,

.PHONY: equiv
equiv: $(EQUIV_DIR)/passed
	@cat $<

$(BUILD_DIR)/8_place.v: $(BUILD_DIR)/8_place.odb flow/netlist.tcl
	$(call run_stage,netlist,flow/netlist.tcl)

# functional copy of the netlist, without the scan outputs
$(EQUIV_DIR)/in/placed.v: export NETLIST_IN = $(EQUIV_NETLIST)
$(EQUIV_DIR)/in/placed.v: export NETLIST_OUT = $(EQUIV_DIR)/in/placed.v
$(EQUIV_DIR)/in/placed.v: $(EQUIV_NETLIST) flow/netlist.tcl
	@mkdir -p $(dir $@)
	$(call run_stage,functional,flow/netlist.tcl)

# reference from the RTL, without the scan outputs
$(EQUIV_DIR)/in/reference.v: $(RTL_FILES) $(BUILD_DIR)/1_synth.v tools/equiv.mk
	@mkdir -p $(dir $@) $(LOGS)
	gatesyn ref --top $(DESIGN) $(FLOW_PARAMETERS:%=-G %) $(FLOW_LIBS_SLOW:%=--lib %) \
		--remove-port scan_out --threads $(EQUIV_THREADS) \
		--findings $(EQUIV_DIR)/reference.findings -o $@ $(RTL_FILES) > $(LOGS)/reference.log 2>&1 \
		|| { tail -20 $(LOGS)/reference.log; exit 1; }

# Scan is held off and both clocks are listed. The two clocks are asynchronous, so
# control_rule must be off, and glitches and clock crossings are not checked here.
define EQUIV_JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/placed.v', 'in/reference.v.boxes']
verilog_design1_top: '$(DESIGN)'
verilog_design2_top: '$(DESIGN)'
liberty_files: [$(subst $(space),$(comma)$(space),$(FLOW_LIBS_SLOW:%='%'))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'apb_pclk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
threads: $(EQUIV_THREADS)
budget_wall_s: $(EQUIV_WALL_S)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef
export EQUIV_JOB

# rewritten only when its text changes, such as a new budget
$(EQUIV_DIR)/job.yaml: FORCE
	@mkdir -p $(dir $@)
	@echo "$$EQUIV_JOB" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The checker refuses a path through a link and inputs in its own folder, so it runs in the
# real path of the folder above in/. Only exit status 0 is a proof, and 2 (no answer within
# the budget) fails like a difference.
$(EQUIV_DIR)/passed: $(EQUIV_DIR)/job.yaml $(EQUIV_DIR)/in/reference.v $(EQUIV_DIR)/in/placed.v
	@rm -f $@
	folder=$$(realpath -e $(EQUIV_DIR)) || exit 1; cd $$folder; \
		eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -15 run.log; \
		if [ $$status -ne 0 ]; then echo "equivalence not proved, exit status $$status"; exit 1; fi; \
		grep -o 'Verdict: .*' run.log > passed

# the flow's own first target stays the default goal
.DEFAULT_GOAL :=
