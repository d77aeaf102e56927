SIM_SEED ?= 1
SIM_THREADS ?= 4
SIM = poppy sim --seed $(SIM_SEED) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

SIM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_CELLS = $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIM_SRAMS = $(SRAM_KINDS:%=$(SIM_KIT)/sg13g2_sram/verilog/%.v) \
	$(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# The kit's cell models run without their specify blocks, so every cell is zero delay, and
# FUNCTIONAL selects the SRAM models without timing checks.
define sim_list
	@mkdir -p $(dir $(1))
	@printf '%s\n' +define+FUNCTIONAL -nospecify $(2) $(SIM_CELLS) $(SIM_SRAMS) > $(1)
endef

# The run passes only on exit status 0 and the testbench's closing line with no failure,
# so a run that stops early fails as well.
define sim_run
	$(SIM) -f $(1) --top $(2) > $(3) 2>&1; status=$$?; cat $(3); \
		if [ $$status -ne 0 ] || ! grep -q '^$(4): [0-9]* passed, 0 failed$$' $(3); then \
			echo "$(4) failed, exit status $$status, log $(3)"; exit 1; fi
endef

.PHONY: scan_check reset_check

# scan shift through every chain of the routed netlist, against the chains traced from it
SCAN_NETLIST ?= $(BUILD_DIR)/12_final.v
SCAN_STITCH_REPORT ?= $(BUILD_DIR)/reports/scan.rpt
SCAN_LIBERTY ?= $(SIM_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SCAN_DIR ?= $(BUILD_DIR)/scan_check

$(BUILD_DIR)/12_final.v: $(BUILD_DIR)/12_final.odb ;

scan_check: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)
	python3 checks/scan_chains.py --netlist $(SCAN_NETLIST) --liberty $(SCAN_LIBERTY) \
		$(if $(SCAN_STITCH_REPORT),--stitch-report $(SCAN_STITCH_REPORT)) \
		--report $(SCAN_DIR)/chains.rpt --include $(SCAN_DIR)/chains.svh
	$(call sim_list,$(SCAN_DIR)/shift.f,+incdir+$(SCAN_DIR) checks/scan_shift_tb.sv $(SCAN_NETLIST))
	$(call sim_run,$(SCAN_DIR)/shift.f,scan_shift_tb,$(SCAN_DIR)/shift.log,scan shift)

# four-state run from reset of the RTL and of the routed netlist
RESET_RTL ?= $(RTL_FILES)
RESET_NETLIST ?= $(BUILD_DIR)/12_final.v
RESET_DIR ?= $(BUILD_DIR)/reset_check

reset_check: $(RESET_RTL) $(RESET_NETLIST)
	@echo "reset check of the RTL"
	$(call sim_list,$(RESET_DIR)/rtl.f,checks/reset_check_tb.sv $(RESET_RTL))
	$(call sim_run,$(RESET_DIR)/rtl.f,reset_check_tb,$(RESET_DIR)/rtl.log,reset check)
ifneq ($(RESET_NETLIST),)
	@echo "reset check of $(RESET_NETLIST)"
	$(call sim_list,$(RESET_DIR)/netlist.f,checks/reset_check_tb.sv $(RESET_NETLIST))
	$(call sim_run,$(RESET_DIR)/netlist.f,reset_check_tb,$(RESET_DIR)/netlist.log,reset check)
else
	@echo "reset check: routed netlist not simulated (RESET_NETLIST is empty)"
endif
