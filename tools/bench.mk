# every bench run of each level under Poppy at those of its periods that are also in
# BENCH_SIM_PERIODS; the first run of each level fills the compile cache for the others
BENCH_SIM_PERIODS = 7.400 8.510
BENCH_SIM = poppy sim --top adelaide_ibp_tb --seed 1 --threads 1 --build-threads 2

bench_sim_periods = $(filter $(BENCH_SIM_PERIODS),$(BENCH_PERIODS_$(1)))

.PHONY: bench_periods_simulator
bench_periods_simulator: $(BENCH_LEVELS:%=$(BENCH_DIR)/%/sources.sum)
	status=0; $(foreach level,$(BENCH_LEVELS),mkdir -p $(BENCH_DIR)/$(level); rm -rf $(BENCH_DIR)/$(level)/sim_logs; \
		printf '%s\n' +define+FUNCTIONAL -nospecify +incdir+$(CURDIR) $(BENCH_MODELS) \
			$$(python3 checks/bench_runs.py files $(BENCH_DESIGN_$(level))) > $(BENCH_DIR)/$(level)/sim.f; \
		$(BENCH_SIM) -f $(BENCH_DIR)/$(level)/sim.f --cache $(BENCH_DIR)/$(level)/sim_cache --lint-only \
			> $(BENCH_DIR)/$(level)/sim_build.log 2>&1 || { tail -20 $(BENCH_DIR)/$(level)/sim_build.log; exit 1; }; \
		python3 checks/bench_runs.py run $(BENCH_DESIGN_$(level)) --label $(level)-simulator \
			--periods $(call bench_sim_periods,$(level)) \
			--command "$(BENCH_SIM) -f $(BENCH_DIR)/$(level)/sim.f --cache $(BENCH_DIR)/$(level)/sim_cache" \
			--jobs $(BENCH_JOBS) --folder $(BENCH_DIR)/$(level)/sim_logs \
			--report $(BENCH_DIR)/$(level)-simulator.rpt || status=1;) exit $$status

.PHONY: simulator_order_simulator
simulator_order_simulator:
	@echo "Poppy: $$(poppy sim tests/cases/simulator_order/order_tb.sv --top order_tb | grep '^enable')"
