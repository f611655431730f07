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
export M5_PITCH M6_PITCH M7_PITCH TOP_STRAP_PITCH TOP_STRAP_WIDTH
export PLACE_DENSITY LAYOUT_DONT_USE CORE_CHAINS CFG_CHAINS

.PHONY: FORCE synth floorplan pdn scan_swap place place-ci stitch detail_place image
.PHONY: bench early early-ci eqcheck check-floorplan ci clean-flow

# Stage keys: each holds the hash of the stage's files, its settings and
# the key of the stage before, so that a stage reruns only when one of its
# inputs changes in content.
LAYOUT_VARS = DESIGN_TOP FLOW_THREADS TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS MACRO_LIBS RC_SETTINGS LAYOUT_DONT_USE
SYNTH_VARS = DESIGN_TOP FLOW_THREADS TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS MACRO_LIBS DONT_USE_CELLS SDC_HELPER_DIR
FLOORPLAN_VARS = $(LAYOUT_VARS) SITE TRACKS TAP_CELL TAP_DISTANCE CORE_UTILIZATION CORE_ASPECT CORE_MARGIN \
  CORE_WIDTH CORE_HEIGHT MACRO_HALO PAIR_CHANNEL TABLE_CHANNEL PIN_LAYER NORTH_PIN_SPAN
PDN_VARS = $(LAYOUT_VARS) MACRO_HALO M5_PITCH M6_PITCH M7_PITCH TOP_STRAP_PITCH TOP_STRAP_WIDTH
PLACE_VARS = $(LAYOUT_VARS) PLACE_DENSITY MIN_SIGNAL_LAYER MAX_SIGNAL_LAYER
STITCH_VARS = $(LAYOUT_VARS) CORE_CHAINS CFG_CHAINS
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

$(KEYS)/stitch.key: $(KEYS)/place.key FORCE
	@$(call stage_key,$(STITCH_VARS)) $@ $< flow/common.tcl flow/stitch.tcl

$(KEYS)/detail_place.key: $(KEYS)/stitch.key FORCE
	@$(call stage_key,$(PLACE_VARS)) $@ $< $(FUNC_SDC) flow/common.tcl flow/detail_place.tcl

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

$(BUILD)/6_stitch.odb: $(KEYS)/stitch.key | $(BUILD)/5_place.odb
	$(call run_layout,flow/stitch.tcl,stitch)

$(BUILD)/7_detail_place.odb: $(KEYS)/detail_place.key | $(BUILD)/6_stitch.odb
	$(call run_layout,flow/detail_place.tcl,detail_place)

synth: $(SYNTH_NETLIST)
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
scan_swap: $(BUILD)/4_scan_swap.odb
place place-ci: $(BUILD)/5_place.odb
stitch: $(BUILD)/6_stitch.odb
detail_place: $(BUILD)/7_detail_place.odb

# picture of the placed layout, drawn at 0.25 um a pixel so that rows show,
# then halved into a small grey PNG
image: $(BUILD)/placed.png
$(BUILD)/placed.png: $(BUILD)/7_detail_place.odb flow/image.tcl scripts/shrink_png.py
	IMAGE_DEF=$(BUILD)/7_detail_place.def IMAGE_PNG=$(BUILD)/placed_full.png IMAGE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/image.tcl 2>&1 | tee $(BUILD)/logs/image.log
	python3 scripts/shrink_png.py $(BUILD)/placed_full.png $@ 2

# testbench on the RTL
bench:
	tb/run_verilator.sh

# sign-off's early checks on the placed design, and on the one that CI places
early: $(BUILD)/7_detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/7_detail_place.def

early-ci: $(BUILD)/5_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/5_place.def

# equivalence of the last netlist of the flow with the RTL
LAST_STAGE = 7_detail_place
eqcheck: $(BUILD)/$(LAST_STAGE).odb
	$(run_equivalence) $(BUILD)/$(LAST_STAGE).v

# floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/$(LAST_STAGE).odb
	python3 scripts/check_floorplan.py $(if $(filter 7_%,$(LAST_STAGE)),--stitched --legal) $(BUILD)/$(LAST_STAGE).def

# continuous integration
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench
	$(MAKE) place-ci
	$(MAKE) eqcheck LAST_STAGE=5_place
	$(MAKE) early-ci
	$(MAKE) check-floorplan LAST_STAGE=5_place

clean-flow:
	rm -rf $(BUILD)
