# the compact derivative: the respin's RTL as it stands, laid out anew at 8.510 ns in a smaller
# outline at 70 % utilization of the placed layout
COMPACT_DESIGN = adelaide_ibp_compact
COMPACT_DIR = build/$(COMPACT_DESIGN)
COMPACT_RTL = $(ECO_RTL)

.PHONY: compact_sources
compact_sources: $(COMPACT_DIR)/sources.sum

# The derivative has no sources of its own; this stamp of the respin's patched copies is
# rewritten only where their text changed, so a later stage is redone only when they differ.
$(COMPACT_DIR)/sources.sum: $(ECO_DIR)/sources.sum compact/compact.mk
	@mkdir -p $(COMPACT_DIR)
	@sha256sum $(COMPACT_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Outline: 70 % of the placed area in a 1.6:1 core. The floorplan's allowances for repair and
# spares came out 3.3 % under the placed area in the base (858,794 against 831,062 um2), so the
# estimate is corrected by that ratio.
COMPACT_UTILIZATION ?= 0.70
# the base's floorplan, whose pin order along each edge the derivative keeps
COMPACT_PIN_ORDER ?= $(BUILD_DIR)/2_floorplan.def
COMPACT_PLACED_RATIO ?= 1.033
# face-to-face channels of 84 um and a strip of 7 um with the 20 um halo between the macros and
# the core's edges, so that macros set on the row grid keep 80 and 25 um; at least 50 um beside
# the middle zone
COMPACT_CHANNEL ?= 84
COMPACT_STRIP ?= 7
COMPACT_SIDE_CHANNEL ?= 50
# The north-west pair stands 45 um from the west edge: at 25 um the router's first layout
# overflowed by 420 tracks, nearly all upright along that edge beside the pair, where its
# channel's read and write buses turn down to the input band (run compact1). Beside the pair the
# middle zone holds no macro, so the delay lines keep their side gaps.
COMPACT_NORTH_WEST_STRIP ?= 25
# The delay lines' channel is 102 um: at 82 um its rows were full, and the window's clock gate,
# which the tree builder sets among its registers, got a tree that crossed the north delay line
# twice, 0.6 ns later than the rest (skew 1.05 ns, run compact2). The middle zone above them
# holds no macro.
COMPACT_DELAY_CHANNEL ?= 102
# Strips of 16 um with rows along the south and north edges, where the macros' long sides face
# them: at 7 um no row was left outside the halos for the spare groups along those sides, and
# points there lay 282 um from a spare (run compact2).
COMPACT_STRIP_SOUTH_NORTH ?= 16
# spare groups beside the short sides of wide macros that face the core's edge
COMPACT_SPARE_EDGE_SITES ?= 60
# TopMetal1 straps at the offset that crosses the most row length with a strap of each net: at
# the base's 13.6 um neither net's strap crossed the 59 um of rows beside the delay lines on the
# east, whose VDD rails were fed through a short piece of strap, and the static drop on VDD was
# 1.48 % there against 0.09 % on VSS (run compact6)
COMPACT_STRAP_OFFSET ?= rows
# The base derates Metal2 and Metal3 by 0.65 and 0.5 to shorten detailed routing; in this outline
# the rows are 67 % full and the derating left 90 tracks of overflow (run compact1).
COMPACT_LAYER_ADJUSTMENTS ?= Metal2 0.4 Metal3 0.3 Metal4 0.15 Metal5 0.15
# Soft blockages keep all but the flops held beside the pins out of the face-to-face channels
# during global placement: logic that the placer had put there reached the rest of its unit
# only round the macros (a net of 946 um from the delay lines' channel to the multiplier above
# them, setup -0.030 ns at slow, run compact3). Without the channels the rows outside the halos
# hold about 1.20 mm2 for 0.86 mm2 of cells, a mean of 0.71, so the target density is 0.76.
COMPACT_CHANNEL_BLOCKAGES ?= soft
COMPACT_DENSITY ?= 0.76

COMPACT_FLOW = ECO_NESTED=1 BUILD_DIR=$(COMPACT_DIR) RTL_FILES="$(COMPACT_RTL)" FLOOR_CORE= \
	FLOOR_UTILIZATION=$(COMPACT_UTILIZATION) FLOOR_PLACED_RATIO=$(COMPACT_PLACED_RATIO) \
	FLOOR_CHANNEL=$(COMPACT_CHANNEL) FLOOR_STRIP=$(COMPACT_STRIP) FLOOR_SIDE_CHANNEL=$(COMPACT_SIDE_CHANNEL) FLOOR_NORTH_WEST_STRIP=$(COMPACT_NORTH_WEST_STRIP) FLOOR_DELAY_CHANNEL=$(COMPACT_DELAY_CHANNEL) FLOOR_STRIP_SOUTH_NORTH=$(COMPACT_STRIP_SOUTH_NORTH) SPARE_EDGE_SITES=$(COMPACT_SPARE_EDGE_SITES) PDN_STRAP_OFFSET=$(COMPACT_STRAP_OFFSET) \
	FLOOR_PIN_ORDER=$(COMPACT_PIN_ORDER) PLACE_DENSITY=$(COMPACT_DENSITY) PLACE_CHANNEL_BLOCKAGES=$(COMPACT_CHANNEL_BLOCKAGES) \
	ROUTE_LAYER_ADJUSTMENTS="$(COMPACT_LAYER_ADJUSTMENTS)"

.PHONY: compact_synth compact_floorplan compact_place compact_cts compact_groute compact_route compact_final compact_gds
compact_floorplan compact_place compact_cts compact_groute compact_route compact_final compact_gds: $(BUILD_DIR)/2_floorplan.odb
compact_synth compact_floorplan compact_place compact_cts compact_groute compact_route compact_final compact_gds: $(COMPACT_DIR)/sources.sum
	$(MAKE) --no-print-directory $(@:compact_%=%) $(COMPACT_FLOW)

# the project's own checks of the derivative's routed database and netlist
COMPACT_CHECK = CHECK_FLOOR_UTILIZATION="0.69 0.71" CHECK_UTILIZATION="69 71" CHECK_ASPECT_TOLERANCE=0.01 \
	CHECK_EDGE_GAP=25 CHECK_PIN_ORDER=$(BUILD_DIR)/2_floorplan.def

.PHONY: compact_checks compact_place_check compact_equiv compact_path_report compact_spare_list compact_early
# the placed layout against the floorplan's rules, before the tree (utilization is judged on the
# routed layout only)
compact_place_check: $(COMPACT_DIR)/8_place.odb
	$(MAKE) --no-print-directory check $(COMPACT_FLOW) CHECK_DESIGN=$< $(COMPACT_CHECK) CHECK_UTILIZATION="60 71"

$(COMPACT_DIR)/8_place.odb $(COMPACT_DIR)/8_place.def: compact_place ;

# Every check runs before the target fails, so that one run shows every miss. Each call names the
# derivative's sources and settings, since a call without them would rebuild its folder from
# the base's RTL.
compact_checks: $(COMPACT_DIR)/12_final.odb $(COMPACT_DIR)/sources.sum
	status=0; \
	$(MAKE) --no-print-directory check $(COMPACT_FLOW) CHECK_DESIGN=$(COMPACT_DIR)/12_final.odb $(COMPACT_CHECK) || status=1; \
	$(MAKE) --no-print-directory clock_check $(COMPACT_FLOW) CLOCK_DESIGN=$(COMPACT_DIR)/12_final.odb || status=1; \
	$(MAKE) --no-print-directory spare_check $(COMPACT_FLOW) SPARE_DESIGN=$(COMPACT_DIR)/12_final.odb || status=1; \
	$(MAKE) --no-print-directory scan_check $(COMPACT_FLOW) SCAN_NETLIST=$(COMPACT_DIR)/12_final.v SCAN_DIR=$(COMPACT_DIR)/scan_check \
		SCAN_STITCH_REPORT=$(COMPACT_DIR)/reports/scan.rpt || status=1; \
	$(MAKE) --no-print-directory reset_check $(COMPACT_FLOW) RESET_RTL="$(COMPACT_RTL)" RESET_NETLIST=$(COMPACT_DIR)/12_final.v \
		RESET_DIR=$(COMPACT_DIR)/reset_check || status=1; \
	exit $$status

$(COMPACT_DIR)/12_final.odb $(COMPACT_DIR)/12_final.v: compact_final ;

# equivalence of the derivative's routed netlist with the respin's RTL
COMPACT_EQUIV_THREADS ?= 8
compact_equiv: $(COMPACT_DIR)/12_final.v
	$(MAKE) --no-print-directory equiv $(COMPACT_FLOW) EQUIV_THREADS=$(COMPACT_EQUIV_THREADS) EQUIV_WALL_S=1500 \
		EQUIV_NETLIST=$(COMPACT_DIR)/12_final.v EQUIV_DIR=$(COMPACT_DIR)/equiv_final

# worst paths on the derivative's sign-off parasitics, the 2P 512x32 read paths among them; the
# unwrapper loop must keep the base's reserve
COMPACT_LOOP_MIN ?= 1.5
COMPACT_SPEF_DIR ?= $(SIGNOFF_OUT)/$(COMPACT_DESIGN)/parasitics
compact_path_report:
	$(MAKE) --no-print-directory path_report ECO_NESTED=1 BUILD_DIR=$(COMPACT_DIR) \
		PATH_SPEF_DIR=$(COMPACT_SPEF_DIR) PATH_LOOP_FLOP='u_unwrap.hold*' PATH_LOOP_MIN=$(COMPACT_LOOP_MIN)

compact_spare_list: $(COMPACT_DIR)/12_final.odb
	$(MAKE) --no-print-directory spare_list $(COMPACT_FLOW)

# continuous integration: the derivative's constraints and taps on its placed layout
compact_early: $(COMPACT_DIR)/8_place.def
	signoff run signoff/$(COMPACT_DESIGN).toml -j $(SIGNOFF_JOBS) --early $< --out $(SIGNOFF_OUT)/compact_early

# the derivative's views for the SoC: abstract, netlist, Liberty and SPEF at each corner, each
# corner in a session of its own, the constraints, the GDS and the spare list
.PHONY: compact_handoff
compact_handoff: $(COMPACT_DIR)/12_final.odb compact_gds
	$(MAKE) --no-print-directory handoff ECO_NESTED=1 BUILD_DIR=$(COMPACT_DIR)
	$(MAKE) --no-print-directory compact_spare_list
	cp $(COMPACT_DIR)/final/$(DESIGN).gds $(COMPACT_DIR)/reports/spare_list.rpt $(COMPACT_DIR)/handoff/
	@ls $(COMPACT_DIR)/handoff

# the chip's TopMetal2 landing points on the derivative's TopMetal1 straps, for the IR drop
.PHONY: compact_power_sources compact_power_sources_check
compact_power_sources: $(COMPACT_DIR)/12_final.odb
	python3 flow/power_sources.py $(COMPACT_DIR)/12_final.def signoff/power_sources_compact.toml

# the committed landing points against those of the layout as built
compact_power_sources_check: $(COMPACT_DIR)/12_final.odb
	python3 flow/power_sources.py $(COMPACT_DIR)/12_final.def $(COMPACT_DIR)/power_sources.toml
	cmp signoff/power_sources_compact.toml $(COMPACT_DIR)/power_sources.toml || \
		{ echo "signoff/power_sources_compact.toml differs from the layout's straps: make compact_power_sources"; exit 1; }

# pictures of the derivative's placement with the router's congestion report, for the run records
.PHONY: compact_map
compact_map: $(COMPACT_DIR)/10_groute.odb
	python3 checks/layout_map.py $(COMPACT_DIR)/8_place.def $(SG13G2)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
		$(SRAM_KINDS:%=$(SG13G2)/sg13g2_sram/lef/%.lef) --out $(COMPACT_DIR)/congestion.png \
		$(if $(wildcard $(COMPACT_DIR)/reports/congestion.rpt),--congestion $(COMPACT_DIR)/reports/congestion.rpt) \
		--groute-log $(COMPACT_DIR)/logs/groute.log

$(COMPACT_DIR)/10_groute.odb: compact_groute ;
