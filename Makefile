# pucch_det build

include flow/config.mk
include tools/flow.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

DESIGN_JSON = design.json
RTL_FILES := $(shell python3 scripts/design_files.py $(DESIGN_JSON))
SIGNOFF_CONFIG = signoff/pucch_det.toml
LIMITS = signoff/pucch_det.limits.toml
KEYS = $(BUILD)/keys
SYNTH_RESULTS = $(BUILD)/synth
SYNTH_REPORTS = $(BUILD)/reports
SYNTH_NETLIST = $(SYNTH_RESULTS)/synth.v

export DESIGN_TOP FLOW_THREADS BUILD RTL_FILES
export TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS SLOW_LIBS RC_SETTINGS TRACKS SITE TAP_CELL
export FUNC_SDC SDC_HELPER_DIR DONT_USE_CELLS SLVT_MAX_PCT
export SYNTH_RESULTS SYNTH_REPORTS SYNTH_NETLIST
export LIMITS CORE_UTILIZATION UTILIZATION_MAX CORE_ASPECT CORE_MARGIN CORE_WIDTH CORE_HEIGHT MACRO_HALO PAIR_CHANNEL TABLE_CHANNEL
export PIN_LAYER SOUTH_PIN_ORDER NORTH_PIN_ORDER NORTH_PIN_SPAN MIN_SIGNAL_LAYER MAX_SIGNAL_LAYER TAP_DISTANCE
export M5_PITCH M5_OFFSET M6_PITCH M7_PITCH TOP_STRAP_PITCH TOP_STRAP_WIDTH M8_OFFSET M9_OFFSET
export PLACE_DENSITY LAYOUT_DONT_USE CORE_CHAINS CFG_CHAINS
export SPARE_TABLE SPARE_PITCH SPARE_ROW_WIDTH SPARE_CHANNEL_ISLANDS SPARE_GRID_MACRO SPARE_GATED_UNITS
export FAST_LIBS SHIFT_SDC CTS_ROOT_BUFFER CTS_BUFFERS CTS_MAX_SKEW CTS_MAX_SLEW SETUP_MARGIN HOLD_MARGIN
export ROUND_HOLD_MARGIN ROUND_SCAN_ENABLE_MARGIN ROUND_SETUP_MARGIN ROUND_SKEW_BUFFER ROUND_HOOK ROUND_AREA_PER_PERIOD ECO_HOLD_MARGIN SCAN_ENABLE_REPAIR_ARGS HOLD_CELLS SRAM_CLOCK_BUFFERS SRAM_CLOCK_REACH SRAM_CLOCK_TOLERANCE PORT_CLOCK_REACH PORT_CLOCK_TOLERANCE CTS_TOOL_ARGS TREE_HOOK PORT_REPAIR_ARGS WIRING_HOOK
export MIN_CLOCK_LAYER ROUTE_ADJUSTMENT ROUTE_ITERATIONS RCX_RULES FILL_CELLS

.PHONY: FORCE synth floorplan pdn scan_swap place place-ci spares stitch detail_place image
.PHONY: cts cts_repair global_route detail_route eco final gds views routed-image unit-image
.PHONY: clock-report clock-report-shift equivalence-final four-state scan-shift power vt-share utilization signoff-run signoff
.PHONY: bench early early-ci equivalence check-floorplan ci ci-function ci-flow clean-flow

# Stage keys: each holds the hash of the stage's files, its settings and
# the key of the stage before, so that a stage reruns only when one of its
# inputs changes in content.
LAYOUT_VARS = DESIGN_TOP FLOW_THREADS TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS MACRO_LIBS RC_SETTINGS LAYOUT_DONT_USE
SYNTH_VARS = DESIGN_TOP FLOW_THREADS TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS MACRO_LIBS DONT_USE_CELLS SDC_HELPER_DIR
FLOORPLAN_VARS = $(LAYOUT_VARS) SITE TRACKS TAP_CELL TAP_DISTANCE CORE_UTILIZATION CORE_ASPECT CORE_MARGIN \
  CORE_WIDTH CORE_HEIGHT MACRO_HALO PAIR_CHANNEL TABLE_CHANNEL PIN_LAYER NORTH_PIN_SPAN M5_PITCH M5_OFFSET
PDN_VARS = $(LAYOUT_VARS) MACRO_HALO M5_PITCH M5_OFFSET M6_PITCH M7_PITCH TOP_STRAP_PITCH TOP_STRAP_WIDTH M8_OFFSET M9_OFFSET
PLACE_VARS = $(LAYOUT_VARS) PLACE_DENSITY MIN_SIGNAL_LAYER MAX_SIGNAL_LAYER
SPARE_VARS = $(LAYOUT_VARS) MACRO_HALO SPARE_PITCH SPARE_ROW_WIDTH SPARE_CHANNEL_ISLANDS SPARE_GRID_MACRO SPARE_GATED_UNITS
STITCH_VARS = $(LAYOUT_VARS) CORE_CHAINS CFG_CHAINS
TREE_VARS = $(LAYOUT_VARS) FAST_LIBS MIN_SIGNAL_LAYER MAX_SIGNAL_LAYER SETUP_MARGIN HOLD_MARGIN ECO_HOLD_MARGIN HOLD_CELLS
CTS_VARS = $(TREE_VARS) CTS_ROOT_BUFFER CTS_BUFFERS CTS_MAX_SKEW CTS_MAX_SLEW CTS_TOOL_ARGS TREE_HOOK
ROUTE_VARS = $(TREE_VARS) MIN_CLOCK_LAYER ROUTE_ADJUSTMENT ROUTE_ITERATIONS RCX_RULES
FINAL_VARS = $(TREE_VARS) RCX_RULES FILL_CELLS
GDS_VARS = TECH_LEF CELL_LEFS MACRO_LEFS KLAYOUT_TECH CELL_GDS GDS_ALLOW_EMPTY
TREE_SCRIPTS = $(FUNC_SDC) flow/common.tcl flow/common_cts.tcl
stage_key = KEY_EXTRA='$(TOOL_VERSIONS) $(foreach name,$(1),$(name)=$($(name)))' scripts/content_key.sh

$(KEYS)/synth.key: FORCE
	@$(call stage_key,$(SYNTH_VARS)) $@ $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl

$(KEYS)/floorplan.key: $(KEYS)/synth.key FORCE
	@$(call stage_key,$(FLOORPLAN_VARS)) $@ $< $(FUNC_SDC) flow/common.tcl flow/floorplan.tcl $(SOUTH_PIN_ORDER) $(NORTH_PIN_ORDER)

$(KEYS)/pdn.key: $(KEYS)/floorplan.key FORCE
	@$(call stage_key,$(PDN_VARS)) $@ $< flow/common.tcl flow/pdn.tcl

$(KEYS)/scan_swap.key: $(KEYS)/pdn.key FORCE
	@$(call stage_key,$(LAYOUT_VARS)) $@ $< flow/common.tcl flow/scan_swap.tcl

$(KEYS)/place.key: $(KEYS)/scan_swap.key FORCE
	@$(call stage_key,$(PLACE_VARS)) $@ $< $(FUNC_SDC) flow/common.tcl flow/place.tcl

$(KEYS)/spares.key: $(KEYS)/place.key FORCE
	@$(call stage_key,$(SPARE_VARS)) $@ $< flow/common.tcl flow/spares.tcl $(SPARE_TABLE)

$(KEYS)/stitch.key: $(KEYS)/spares.key FORCE
	@$(call stage_key,$(STITCH_VARS)) $@ $< $(RTL_FILES) flow/common.tcl flow/stitch.tcl scripts/reset_flops.py

$(KEYS)/detail_place.key: $(KEYS)/stitch.key FORCE
	@$(call stage_key,$(PLACE_VARS) PORT_REPAIR_ARGS) $@ $< $(FUNC_SDC) flow/common.tcl flow/detail_place.tcl

$(KEYS)/cts.key: $(KEYS)/detail_place.key FORCE
	@$(call stage_key,$(CTS_VARS)) $@ $< $(TREE_SCRIPTS) flow/cts.tcl $(TREE_HOOK)

$(KEYS)/cts_repair.key: $(KEYS)/cts.key FORCE
	@$(call stage_key,$(TREE_VARS) SRAM_CLOCK_BUFFERS SRAM_CLOCK_REACH SRAM_CLOCK_TOLERANCE PORT_CLOCK_REACH PORT_CLOCK_TOLERANCE) $@ $< $(TREE_SCRIPTS) flow/sram_clock.tcl flow/port_clock.tcl flow/cts_repair.tcl

$(KEYS)/global_route.key: $(KEYS)/cts_repair.key FORCE
	@$(call stage_key,$(ROUTE_VARS)) $@ $< $(TREE_SCRIPTS) flow/global_route.tcl

$(KEYS)/detail_route.key: $(KEYS)/global_route.key FORCE
	@$(call stage_key,$(ROUTE_VARS) WIRING_HOOK) $@ $< $(TREE_SCRIPTS) flow/detail_route.tcl $(WIRING_HOOK)

$(KEYS)/eco.key: $(KEYS)/detail_route.key FORCE
	@$(call stage_key,$(ROUTE_VARS) SCAN_ENABLE_REPAIR_ARGS) $@ $< $(TREE_SCRIPTS) flow/eco.tcl

# Repair round on sign-off's parasitics of the routed layout. Sign-off
# extracts and times the layout before the round, which then repairs hold
# and setup on those wires and routes what it changed.
ROUND_HOLD_MARGIN = 10

# A scan enable pin under this hold slack (ps) gets a delay cell of its own.
# Each pad takes its pin off the leaf net of the scan_en tree, and the net,
# routed again, is lighter, so its other pins arrive earlier. Pins at 10 to
# 14 ps that were not padded lost up to 4.0 ps that way in run r21, so pins
# are padded up to 16 ps to leave them above 10 ps.
ROUND_SCAN_ENABLE_MARGIN = 16
ROUND_SETUP_MARGIN = 30
ROUND_SKEW_BUFFER = BUFx2_ASAP7_75t_L
ROUND_SIGNOFF_JOBS = 8
ROUND_FAST_SPEF = FF.spef
ROUND_VARS = $(ROUTE_VARS) SCAN_ENABLE_REPAIR_ARGS ROUND_HOLD_MARGIN ROUND_SCAN_ENABLE_MARGIN ROUND_SETUP_MARGIN ROUND_SKEW_BUFFER HOLD_CELLS ROUND_AREA_PER_PERIOD
$(KEYS)/round1.key: $(KEYS)/eco.key FORCE
	@$(call stage_key,$(ROUND_VARS)) $@ $< $(TREE_SCRIPTS) flow/signoff_round.tcl $(ROUND_HOOK)

FINAL_START = 12_round1
$(KEYS)/final.key: $(KEYS)/round1.key FORCE
	@$(call stage_key,$(FINAL_VARS) FINAL_START) $@ $< $(TREE_SCRIPTS) flow/final.tcl

$(KEYS)/gds.key: $(KEYS)/final.key FORCE
	@$(call stage_key,$(GDS_VARS)) $@ $< scripts/def_to_gds.py

$(KEYS)/views.key: $(KEYS)/final.key FORCE
	@$(call stage_key,$(TREE_VARS)) $@ $< $(TREE_SCRIPTS) $(SHIFT_SDC) flow/liberty.tcl flow/mode_sdc.tcl

$(KEYS)/physical_views.key: $(KEYS)/final.key FORCE
	@$(call stage_key,$(LAYOUT_VARS) MAX_SIGNAL_LAYER) $@ $< flow/common.tcl flow/abstract.tcl scripts/pin_tables.py \
	  $(SOUTH_PIN_ORDER) $(NORTH_PIN_ORDER)

# stages
$(SYNTH_NETLIST): $(KEYS)/synth.key
	@mkdir -p $(BUILD)/logs
	$(run_synthesis) 2>&1 | tee $(BUILD)/logs/synth.log
	python3 scripts/cell_count.py $(SYNTH_NETLIST) | tee $(SYNTH_REPORTS)/synth_count.txt

$(BUILD)/2_floorplan.odb: $(KEYS)/floorplan.key | $(SYNTH_NETLIST)
	@mkdir -p $(BUILD)/logs
	$(call run_layout,flow/floorplan.tcl,floorplan)

$(BUILD)/3_pdn.odb: $(KEYS)/pdn.key | $(BUILD)/2_floorplan.odb
	$(call run_layout,flow/pdn.tcl,pdn)

$(BUILD)/4_scan_swap.odb: $(KEYS)/scan_swap.key | $(BUILD)/3_pdn.odb
	$(call run_layout,flow/scan_swap.tcl,scan_swap)

$(BUILD)/5_place.odb: $(KEYS)/place.key | $(BUILD)/4_scan_swap.odb
	$(call run_layout,flow/place.tcl,place)

$(BUILD)/5_spares.odb: $(KEYS)/spares.key | $(BUILD)/5_place.odb
	$(call run_layout,flow/spares.tcl,spares)

# Chains end on flops with a reset, which the RTL names.
$(BUILD)/6_stitch.odb: $(KEYS)/stitch.key | $(BUILD)/5_spares.odb
	python3 scripts/reset_flops.py $(DESIGN_JSON) $(DESIGN_TOP) $(BUILD)/5_place.v $(BUILD)/reports/reset_flops.txt
	RESET_FLOPS=$(BUILD)/reports/reset_flops.txt $(call run_layout,flow/stitch.tcl,stitch)

$(BUILD)/7_detail_place.odb: $(KEYS)/detail_place.key | $(BUILD)/6_stitch.odb
	$(call run_layout,flow/detail_place.tcl,detail_place)

$(BUILD)/8_cts.odb: $(KEYS)/cts.key | $(BUILD)/7_detail_place.odb
	$(call run_layout,flow/cts.tcl,cts)

$(BUILD)/9_cts_repair.odb: $(KEYS)/cts_repair.key | $(BUILD)/8_cts.odb
	$(call run_layout,flow/cts_repair.tcl,cts_repair)

$(BUILD)/10_global_route.odb: $(KEYS)/global_route.key | $(BUILD)/9_cts_repair.odb
	$(call run_layout,flow/global_route.tcl,global_route)

$(BUILD)/11_detail_route.odb: $(KEYS)/detail_route.key | $(BUILD)/10_global_route.odb
	$(call run_layout,flow/detail_route.tcl,detail_route)

$(BUILD)/12_eco.odb: $(KEYS)/eco.key | $(BUILD)/11_detail_route.odb
	$(call run_layout,flow/eco.tcl,eco)

# sign-off's parasitics and slack of the layout before the round
$(BUILD)/signoff_round1/parasitics/SS.spef: $(KEYS)/eco.key | $(BUILD)/12_eco.odb
	@echo "round1: sign-off's parasitics and slack of 12_eco"
	signoff run $(SIGNOFF_CONFIG) --only slack -D layout=12_eco -j $(ROUND_SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff_round1 > $(BUILD)/logs/signoff_round1.log 2>&1 || true
	tail -n 3 $(BUILD)/logs/signoff_round1.log
	@test -s $@ || { echo "round1: sign-off wrote no parasitics"; exit 1; }

$(BUILD)/12_round1.odb: $(KEYS)/round1.key $(BUILD)/signoff_round1/parasitics/SS.spef
	ROUND=round1 ROUND_START=12_eco ROUND_SPEF_SLOW=$(BUILD)/signoff_round1/parasitics/SS.spef \
	  ROUND_SPEF_FAST=$(BUILD)/signoff_round1/parasitics/$(ROUND_FAST_SPEF) $(call run_layout,flow/signoff_round.tcl,round1)

$(BUILD)/13_final.odb: $(KEYS)/final.key | $(BUILD)/12_round1.odb
	FINAL_START=$(FINAL_START) $(call run_layout,flow/final.tcl,final)

# GDS of the final DEF with the cells' layouts
$(BUILD)/final.gds: $(KEYS)/gds.key | $(BUILD)/13_final.odb
	$(GDS_PYTHON) scripts/def_to_gds.py --def $(BUILD)/final.def --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --top $(DESIGN_TOP) $@ 2>&1 | tee $(BUILD)/logs/gds.log

# hand-off views, one session for each corner and for each mode
VIEWS = $(BUILD)/views
VIEW_FILES = $(DESIGN_TOP).lef $(DESIGN_TOP)_slow.lib $(DESIGN_TOP)_fast.lib $(DESIGN_TOP)_func.sdc \
  $(DESIGN_TOP)_shift.sdc south_pins.csv north_pins.csv
.PHONY: views-commit view-timing view-timing-slow view-timing-fast

$(VIEWS)/$(DESIGN_TOP).lef: $(KEYS)/physical_views.key | $(BUILD)/13_final.odb
	@mkdir -p $(VIEWS)
	$(call run_layout,flow/abstract.tcl,abstract)

$(VIEWS)/$(DESIGN_TOP)_%.lib: $(KEYS)/views.key | $(BUILD)/13_final.odb
	@mkdir -p $(VIEWS)
	VIEW_CORNER=$* $(call run_layout,flow/liberty.tcl,liberty_$*)

$(VIEWS)/$(DESIGN_TOP)_%.sdc: $(KEYS)/views.key | $(BUILD)/13_final.odb
	@mkdir -p $(VIEWS)
	VIEW_MODE=$* $(call run_layout,flow/mode_sdc.tcl,sdc_$*)

# pin tables of the south and north edges for the front-end neighbor
PIN_ORDER_south = $(SOUTH_PIN_ORDER)
PIN_ORDER_north = $(NORTH_PIN_ORDER)
$(VIEWS)/%_pins.csv: $(KEYS)/physical_views.key | $(BUILD)/13_final.odb
	@mkdir -p $(VIEWS)
	python3 scripts/pin_tables.py --edge $* --order $(PIN_ORDER_$*) $(BUILD)/final.def $@

# Copy the built views into views/, where they are committed. Sign-off's
# rebuilt check compares the two.
views-commit: views
	cp $(addprefix $(VIEWS)/,$(VIEW_FILES)) views/

# Liberty views against flat timing at the ports: the flat layout in the
# router's timer, the view alone in OpenSTA, one corner at a time
VIEW_TIMING = $(BUILD)/reports/view_timing
VIEW_TIMING_LIMIT = 2.0
view-timing: view-timing-slow view-timing-fast
view-timing-slow view-timing-fast: view-timing-%: $(VIEWS)/$(DESIGN_TOP)_%.lib $(VIEWS)/$(DESIGN_TOP)_func.sdc \
  | $(BUILD)/13_final.odb
	@mkdir -p $(VIEW_TIMING)/$*
	rm -f $(VIEW_TIMING)/$*/flat.txt $(VIEW_TIMING)/$*/view.txt
	python3 scripts/view_timing.py constraints $(VIEWS)/$(DESIGN_TOP)_func.sdc $(VIEW_TIMING)/$*
	python3 scripts/view_timing.py wrapper $(VIEWS)/$(DESIGN_TOP)_$*.lib $(VIEW_TIMING)/$*/wrapper.v
	VIEW_SIDE=flat VIEW_CORNER=$* VIEW_CONSTRAINTS=$(VIEW_TIMING)/$* VIEW_REPORT=$(VIEW_TIMING)/$*/flat.txt \
	  $(call run_layout,scripts/view_timing.tcl,view_timing_flat_$*)
	VIEW_SIDE=view VIEW_CORNER=$* VIEW_CONSTRAINTS=$(VIEW_TIMING)/$* VIEW_REPORT=$(VIEW_TIMING)/$*/view.txt \
	  VIEW_LIB=$(VIEWS)/$(DESIGN_TOP)_$*.lib VIEW_WRAPPER=$(VIEW_TIMING)/$*/wrapper.v \
	  sta -no_splash -exit scripts/view_timing.tcl 2>&1 | tee $(BUILD)/logs/view_timing_view_$*.log
	python3 scripts/view_timing.py compare --corner $* --limit $(VIEW_TIMING_LIMIT) $(VIEW_TIMING)/$* \
	  $(VIEW_TIMING)/$*/flat.txt $(VIEW_TIMING)/$*/view.txt | tee $(VIEW_TIMING)/$*/compare.txt

synth: $(SYNTH_NETLIST)
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
scan_swap: $(BUILD)/4_scan_swap.odb
place place-ci: $(BUILD)/5_place.odb
spares: $(BUILD)/5_spares.odb
stitch: $(BUILD)/6_stitch.odb
detail_place: $(BUILD)/7_detail_place.odb
cts: $(BUILD)/8_cts.odb
cts_repair: $(BUILD)/9_cts_repair.odb
global_route: $(BUILD)/10_global_route.odb
detail_route: $(BUILD)/11_detail_route.odb
eco: $(BUILD)/12_eco.odb
round1: $(BUILD)/12_round1.odb
final: $(BUILD)/13_final.odb
gds: $(BUILD)/final.gds
views: $(BUILD)/final.gds $(addprefix $(VIEWS)/,$(VIEW_FILES))

# picture of the placed layout, drawn at 0.25 um a pixel so that rows show,
# then halved into a small grey PNG
image: $(BUILD)/placed.png
$(BUILD)/placed.png: $(BUILD)/7_detail_place.odb flow/image.tcl scripts/shrink_png.py
	IMAGE_DEF=$(BUILD)/7_detail_place.def IMAGE_PNG=$(BUILD)/placed_full.png IMAGE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/image.tcl 2>&1 | tee $(BUILD)/logs/image.log
	python3 scripts/shrink_png.py $(BUILD)/placed_full.png $@ 2

# picture of the placed layout with every unit in its own colour
unit-image: $(BUILD)/placed_units.png
$(BUILD)/placed_units.png: $(BUILD)/7_detail_place.odb scripts/unit_image.py
	python3 scripts/unit_image.py $(BUILD)/7_detail_place.def $@ $(CELL_LEFS) $(MACRO_LEFS) 2>&1 | tee $(BUILD)/logs/unit_image.log

# picture of the final layout with the spare-cell islands in red
.PHONY: spare-image
spare-image: $(BUILD)/spare_islands.png
$(BUILD)/spare_islands.png: $(BUILD)/13_final.odb scripts/unit_image.py
	python3 scripts/unit_image.py $(BUILD)/final.def $@ $(CELL_LEFS) $(MACRO_LEFS) --mark-spares 2>&1 | tee $(BUILD)/logs/spare_image.log

# picture of the routed layout with its signal wires
routed-image: $(BUILD)/routed.png
$(BUILD)/routed.png: $(BUILD)/13_final.odb flow/image.tcl scripts/shrink_png.py
	IMAGE_DEF=$(BUILD)/final.def IMAGE_ROUTING=1 IMAGE_PNG=$(BUILD)/routed_full.png IMAGE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/image.tcl 2>&1 | tee $(BUILD)/logs/routed_image.log
	python3 scripts/shrink_png.py $(BUILD)/routed_full.png $@ 2

# Testbench on the RTL with release 1.2's cases. The locked Verilator
# script runs only release 1.1's cases, so the simulator runs these.
bench:
	tools/simulator.sh

# the committed cases against the model
.PHONY: cases-check
cases-check:
	rm -rf $(BUILD)/cases
	python3 model/gen_cases.py --cases $(BUILD)/cases > /dev/null
	@status=0; for folder in $(BUILD)/cases/*; do \
	  if diff -r -q $$folder tests/cases/$$(basename $$folder) > /dev/null; then \
	    echo "cases: $$(basename $$folder) equal"; \
	  else \
	    echo "cases: $$(basename $$folder) DIFFERS from the model"; status=1; \
	  fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "cases: FAIL"; exit 1; fi; echo "cases: PASS"

# sign-off's early checks on the placed design, and on the one that CI places
early: $(BUILD)/7_detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/7_detail_place.def

early-ci: $(BUILD)/5_spares.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/5_spares.def

# equivalence of the last netlist of the flow with the RTL
LAST_STAGE = 7_detail_place
equivalence: $(BUILD)/$(LAST_STAGE).odb
	$(run_equivalence) $(BUILD)/$(LAST_STAGE).v

# floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/$(LAST_STAGE).odb
	python3 scripts/check_floorplan.py $(if $(filter 7_%,$(LAST_STAGE)),--stitched --legal) $(BUILD)/$(LAST_STAGE).def

# the project's own checks on the final layout
clock-report: $(BUILD)/13_final.odb
	CLOCK_STAGE=13_final CLOCK_SPEF=$(BUILD)/final.spef CLOCK_REPORT=$(BUILD)/reports/clock_report.txt \
	  $(call run_layout,scripts/clock_report.tcl,clock_report)

# the same in shift, where every SRAM clock pin must still be clocked
clock-report-shift: $(BUILD)/13_final.odb
	CLOCK_STAGE=13_final CLOCK_SPEF=$(BUILD)/final.spef CLOCK_SDC=$(SHIFT_SDC) CLOCK_REPORT=$(BUILD)/reports/clock_report_shift.txt \
	  $(call run_layout,scripts/clock_report.tcl,clock_report_shift)

equivalence-final: $(BUILD)/13_final.odb
	$(run_equivalence) $(BUILD)/final.v

four-state: $(BUILD)/13_final.odb
	tests/four_state/run.sh --netlist $(BUILD)/final.v

scan-shift: $(BUILD)/13_final.odb
	tests/scan_shift/run.sh --netlist $(BUILD)/final.v --report $(BUILD)/reports/scan_chains.txt

power: $(BUILD)/13_final.odb
	@test -x scripts/power/measure.sh || { echo "power: scripts/power/measure.sh is missing"; exit 1; }
	scripts/power/measure.sh --netlist $(BUILD)/final.v --spef $(BUILD)/final.spef --case-prefix grp_

# power by unit, group and corner, the SRAMs and the clock gating, on the
# final layout
.PHONY: power-analysis
power-analysis: $(BUILD)/13_final.odb
	@test -f $(POWER_WORK)/idle.saif || $(MAKE) power
	scripts/power/analysis.sh --netlist $(BUILD)/final.v --spef $(BUILD)/final.spef \
	  --work build/power_analysis --report $(BUILD)/reports/power_analysis.txt --activity $(POWER_WORK)

# spare-cell islands against their table, on the final layout and, in CI,
# on the stitched placement
SPARE_CHECK = python3 scripts/check_spares.py --table $(SPARE_TABLE) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
.PHONY: spares-check spares-check-placed built-spares
spares-check: $(BUILD)/13_final.odb
	$(MAKE) built-spares

spares-check-placed: $(BUILD)/6_stitch.odb
	$(SPARE_CHECK) --report $(BUILD)/reports/spares_placed.txt $(BUILD)/6_stitch.def

built-spares:
	$(SPARE_CHECK) --report $(BUILD)/reports/spares_check.txt $(BUILD)/final.def

# island table of the physical design document, from the final layout
.PHONY: spare-table
spare-table: $(BUILD)/13_final.odb
	$(SPARE_CHECK) --report $(BUILD)/reports/spares_check.txt --island-table doc/spare_islands.rst $(BUILD)/final.def

vt-share: $(BUILD)/13_final.odb
	@test -f scripts/vt_share.py || { echo "vt-share: scripts/vt_share.py is missing"; exit 1; }
	python3 scripts/vt_share.py $(BUILD)/final.v

utilization: $(BUILD)/13_final.odb
	@test -f scripts/utilization.py || { echo "utilization: scripts/utilization.py is missing"; exit 1; }
	python3 scripts/utilization.py $(BUILD)/final.def

# Sign-off runs every check on the routed layout. Six cores keep it near
# 31 GB. Give SIGNOFF_FLAGS=--record to write its figures to runs/.
# Sign-off's faults check plants its power faults in the power measurement's
# outputs, so a build without them measures power first.
SIGNOFF_OUT = build/signoff_run
SIGNOFF_JOBS = 6
SIGNOFF_FLAGS =
signoff-run: views
	@test -f $(POWER_WORK)/idle.json || $(MAKE) power
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# The block from its sources to GDS with its own checks and sign-off at the
# release bars. The own checks come first, because sign-off's faults check
# plants its faults in their outputs. Every check runs even if one before it
# fails, and the target fails if any did.
OWN_CHECKS = power clock-report clock-report-shift equivalence-final four-state scan-shift spares-check vt-share utilization gating
signoff: views
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  echo "signoff: $$check"; \
	  $(MAKE) $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	echo "signoff: sign-off release run"; \
	$(MAKE) signoff-run SIGNOFF_FLAGS=--release || { echo "signoff: sign-off release run failed"; status=1; }; \
	exit $$status

# clock gating test on the bench's traffic; it names no stage, so that
# sign-off's faults check can run it in a copy of the project
.PHONY: gating unit-back-end
gating:
	tests/gating/run.sh

# back-end unit test at every size from 4 to 12 lanes
unit-back-end:
	python3 tests/unit/back_end/run.py --build $(CURDIR)/build/back_end

# worst paths of the final layout, one session for each corner and mode,
# with every endpoint's slack for the comparison with sign-off
PATHS = $(BUILD)/reports/paths
PATH_RUNS = func_slow func_fast shift_fast shift_slow
.PHONY: worst-paths timing-gap
worst-paths: $(BUILD)/13_final.odb
	@mkdir -p $(PATHS)
	@for run in $(PATH_RUNS); do \
	  PATHS_MODE=$${run%_*} PATHS_CORNER=$${run#*_} PATHS_REPORT=$(PATHS)/$$run.txt PATHS_ENDPOINTS=$(PATHS)/endpoints \
	    $(call run_layout,scripts/worst_paths.tcl,worst_paths_$$run) > /dev/null || exit 1; \
	done
	cat $(PATHS)/func_slow.txt $(PATHS)/func_fast.txt $(PATHS)/shift_fast.txt | tee $(BUILD)/reports/worst_paths.txt

# gap between the flow's timing and a sign-off run
timing-gap: worst-paths
	python3 scripts/timing_gap.py $(BUILD) $(SIGNOFF_OUT)

# continuous integration
# The sign-off function checks and the flow run side by side, on four
# cores and eight, so that CI stays near its time budget.
CI_SIGNOFF_JOBS = 4
ci:
	$(MAKE) -j 2 ci-function ci-flow

ci-function:
	$(MAKE) cases-check
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(CI_SIGNOFF_JOBS) --out $(BUILD)/signoff_ci

ci-flow:
	$(MAKE) place-ci
	$(MAKE) spares-check-placed
	$(MAKE) equivalence LAST_STAGE=5_spares
	$(MAKE) early-ci
	$(MAKE) check-floorplan LAST_STAGE=5_spares

clean-flow:
	rm -rf $(BUILD)

# own checks on built files, without rebuilding
# These name no stage as a prerequisite, because a copy of the build has
# other dates and would start the flow again. Sign-off's faults run them.
BUILT_THREADS = 2
POWER_WORK = build/power
.PHONY: built-power-ratios built-vt-share built-utilization built-clock-report built-scan-shift built-four-state

built-power-ratios:
	python3 scripts/power/ratios.py --full $(POWER_WORK)/workload --partial $(POWER_WORK)/partial --idle $(POWER_WORK)/idle

built-vt-share:
	python3 scripts/vt_share.py $(BUILD)/final.v

built-utilization:
	python3 scripts/utilization.py $(BUILD)/final.def

built-clock-report: FLOW_THREADS = $(BUILT_THREADS)
built-clock-report:
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	CLOCK_STAGE=13_final CLOCK_SPEF=$(BUILD)/final.spef CLOCK_REPORT=$(BUILD)/reports/clock_report.txt \
	  $(call run_layout,scripts/clock_report.tcl,clock_report)

built-scan-shift:
	tests/scan_shift/run.sh --netlist $(BUILD)/final.v --report $(BUILD)/reports/scan_chains.txt

built-four-state:
	tests/four_state/run.sh --netlist $(BUILD)/final.v

