# Functional ECO tools
#
# For a change after tape-out that is too large for the spare cells. The
# change stands as a patch of the sources, which these targets apply to a
# copy, synthesize, and lay onto the routed database of the mainline before
# fill. Give the patch, the design description of the patched copy, its
# sign-off configuration and the prefix of its new test cases on make's
# command line.

FECO_DIR = build/functional_eco
FECO_SRC = $(FECO_DIR)/src
FECO_PATCH ?=
FECO_DESIGN_JSON ?=
FECO_CONFIG ?=
FECO_CASE_PREFIX ?=
feco_settings = $(if $(and $(FECO_PATCH),$(FECO_DESIGN_JSON),$(FECO_CONFIG),$(FECO_CASE_PREFIX)),, \
  $(error functional eco: give FECO_PATCH, FECO_DESIGN_JSON, FECO_CONFIG and FECO_CASE_PREFIX))
FECO_KEYS = $(FECO_DIR)/keys
FECO_SYNTH = $(FECO_DIR)/synth
FECO_RTL_FILES = $(shell python3 scripts/design_files.py $(FECO_DESIGN_JSON))
FECO_COPIED = rtl model tests tb scripts doc design.json
FECO_CASE_RUNS = workload one_symbol partial idle core_reset cfg_reset backpressure hopping all_shifts errors ports random

.PHONY: functional-eco-source functional-eco-cases functional-eco-synth

# patched copy of the sources
$(FECO_KEYS)/source.key: FORCE
	@$(feco_settings)$(call stage_key,) $@ $(FECO_PATCH) $(shell git ls-files $(FECO_COPIED) | grep -v '^tests/cases/')

$(FECO_SRC)/applied: $(FECO_KEYS)/source.key
	rm -rf $(FECO_SRC)
	mkdir -p $(FECO_SRC)
	git ls-files $(FECO_COPIED) | grep -v '^tests/cases/' | tar -cf - -T - | tar -xf - -C $(FECO_SRC)
	patch -p1 --no-backup-if-mismatch -d $(FECO_SRC) < $(FECO_PATCH)
	@echo "functional eco: $(FECO_PATCH) applied to a copy in $(FECO_SRC)"
	touch $@

functional-eco-source: $(FECO_SRC)/applied

# Cases of the testbench from the patched model, committed under
# tests/cases/PREFIXRUN beside the locked cases. A prefix whose cases are
# committed already is refused.
functional-eco-cases: $(FECO_SRC)/applied
	@for run in $(FECO_CASE_RUNS); do \
	  if git ls-files --error-unmatch tests/cases/$(FECO_CASE_PREFIX)$$run > /dev/null 2>&1; then \
	    echo "functional eco: tests/cases/$(FECO_CASE_PREFIX)$$run is committed, choose another prefix"; exit 1; \
	  fi; \
	done
	rm -rf $(FECO_SRC)/tests/cases
	mkdir -p $(FECO_SRC)/tests/cases
	cd $(FECO_SRC) && python3 model/gen_cases.py $(FECO_CASE_RUNS)
	for run in $(FECO_CASE_RUNS); do \
	  cp -r $(FECO_SRC)/tests/cases/$$run tests/cases/$(FECO_CASE_PREFIX)$$run; \
	done
	@echo "functional eco: wrote tests/cases/$(FECO_CASE_PREFIX)* from the patched model"

# synthesis of the patched RTL, with the flow's script and settings
$(FECO_KEYS)/synth.key: $(FECO_SRC)/applied FORCE
	@$(call stage_key,$(SYNTH_VARS)) $@ $(FECO_RTL_FILES) $(FUNC_SDC) tools/synth.tcl

$(FECO_SYNTH)/synth.v: $(FECO_KEYS)/synth.key
	@mkdir -p $(FECO_DIR)/logs
	RTL_FILES='$(FECO_RTL_FILES)' SYNTH_RESULTS=$(FECO_SYNTH) SYNTH_REPORTS=$(FECO_DIR)/reports \
	  $(run_synthesis) 2>&1 | tee $(FECO_DIR)/logs/synth.log
	python3 scripts/cell_count.py $@ | tee $(FECO_DIR)/reports/synth_count.txt

# The choices of the mainline's synthesis: its RTL built again with
# the flow's settings, which must give the database's netlist byte for byte
FECO_CHOICES = $(FECO_DIR)/choices
$(FECO_KEYS)/choices.key: $(KEYS)/synth.key FORCE
	@$(call stage_key,$(SYNTH_VARS)) $@ $(KEYS)/synth.key tools/eco_synth.tcl

$(FECO_CHOICES)/choices.txt: $(FECO_KEYS)/choices.key | $(SYNTH_NETLIST)
	@mkdir -p $(FECO_DIR)/logs $(FECO_CHOICES)
	SYNTH_RESULTS=$(FECO_CHOICES) SYNTH_REPORTS=$(FECO_CHOICES)/reports SYNTH_CHOICES=$(FECO_CHOICES)/choices.partial \
	  $(run_eco_synthesis) > $(FECO_DIR)/logs/choices.log 2>&1
	@cmp -s $(FECO_CHOICES)/synth.v $(SYNTH_NETLIST) || \
	  { echo "functional eco: the choices run did not give the netlist of the mainline"; exit 1; }
	mv $(FECO_CHOICES)/choices.partial $@
	@echo "functional eco: the choices of the mainline's synthesis are in $@"

# Reference of the equivalence proof: the patched RTL built like the
# mainline, so that the logic that the change leaves alone maps as the
# database has it. Built without the choices, its operators in the transform
# and the DFT came out otherwise and 195 registers stayed undecided (run r17).
FECO_REFERENCE = $(FECO_DIR)/reference
$(FECO_KEYS)/reference.key: $(FECO_SRC)/applied $(FECO_KEYS)/choices.key FORCE
	@$(call stage_key,$(SYNTH_VARS)) $@ $(FECO_RTL_FILES) $(FUNC_SDC) tools/eco_synth.tcl $(FECO_KEYS)/choices.key

$(FECO_REFERENCE)/synth.v: $(FECO_KEYS)/reference.key | $(FECO_CHOICES)/choices.txt
	@mkdir -p $(FECO_DIR)/logs
	RTL_FILES='$(FECO_RTL_FILES)' SYNTH_RESULTS=$(FECO_REFERENCE) SYNTH_REPORTS=$(FECO_REFERENCE)/reports \
	  SYNTH_LIKE=$(FECO_CHOICES)/choices.txt $(run_eco_synthesis) > $(FECO_DIR)/logs/reference.log 2>&1
	@grep -h "FLOW-063" $(FECO_DIR)/logs/reference.log || true
	python3 scripts/cell_count.py $@ | tee $(FECO_REFERENCE)/reports/synth_count.txt

.PHONY: functional-eco-reference
functional-eco-reference: $(FECO_REFERENCE)/synth.v

functional-eco-synth: $(FECO_SYNTH)/synth.v

# The patch: the fan-in cones of the registers whose next state changed,
# from the patched RTL's netlist, cut where a net of the routed database
# carries the same function
FECO_BUILD = $(FECO_DIR)/flow
FECO_PATCH_TCL = $(FECO_BUILD)/patch.tcl
FECO_SETUP_MARGIN = 20
ECO_LIBS = $(SLOW_LIBS) $(MACRO_LIBS)
export ECO_SOURCE_BUILD = $(BUILD)

export ECO_SOURCE_STAGE = $(FINAL_START)

$(FECO_KEYS)/patch.key: $(FECO_KEYS)/synth.key $(KEYS)/final.key FORCE
	@$(call stage_key,$(LAYOUT_VARS)) $@ $(FECO_KEYS)/synth.key $(KEYS)/final.key flow/common.tcl flow/functional_eco_netlist.tcl scripts/eco_patch.py

$(FECO_PATCH_TCL): $(FECO_KEYS)/patch.key | $(FECO_SYNTH)/synth.v $(BUILD)/$(FINAL_START).odb
	@mkdir -p $(FECO_BUILD)/logs $(FECO_BUILD)/reports
	ECO_OLD_NETLIST=$(FECO_BUILD)/12_eco_source.v ECO_START_DEF=$(FECO_BUILD)/start.def $(call run_layout_at,flow/functional_eco_netlist.tcl,functional_eco_netlist,$(FECO_BUILD))
	python3 scripts/eco_patch.py --old $(FECO_BUILD)/12_eco_source.v --new $(FECO_SYNTH)/synth.v \
	  --liberty $(ECO_LIBS) --tcl $@ --report $(FECO_BUILD)/reports/patch.txt 2>&1 | tee $(FECO_BUILD)/logs/patch.log

# the patch laid onto the routed database, placed, stitched, clocked and routed
$(FECO_KEYS)/layout.key: $(FECO_KEYS)/patch.key FORCE
	@$(call stage_key,$(ROUTE_VARS) FECO_SETUP_MARGIN) $@ $< $(TREE_SCRIPTS) flow/functional_eco.tcl

$(FECO_BUILD)/12_patch.odb: $(FECO_KEYS)/layout.key | $(FECO_PATCH_TCL)
	BUILD=$(FECO_BUILD) ECO_PATCH_TCL=$(FECO_PATCH_TCL) ECO_SETUP_MARGIN=$(FECO_SETUP_MARGIN) $(call run_layout_at,flow/functional_eco.tcl,functional_eco,$(FECO_BUILD))

# Repair rounds on sign-off's parasitics. Each round has sign-off extract
# and time the layout before it, then repairs hold and setup on those
# wires with every cell of the mainline held, and routes what it changed.
# The flow's extraction read up to 11.4 ps more hold than sign-off at the
# grid SRAM write-data pins of release 1.1. One round met both margins at
# sign-off on run r17 (setup +26.6 ps, hold +8.8 ps); FECO_ROUNDS = round1
# round2 runs a second.
FECO_ROUNDS = round1
FECO_SIGNOFF_JOBS = 8
FECO_HOLD_MARGIN = 10
FECO_ROUND_SETUP_MARGIN = 30
FECO_ROUND_START_round1 = 12_patch
FECO_ROUND_START_round2 = 12_round1

$(FECO_KEYS)/round1.key: $(FECO_KEYS)/layout.key FORCE
	@$(call stage_key,$(ROUTE_VARS) SCAN_ENABLE_REPAIR_ARGS FECO_HOLD_MARGIN FECO_ROUND_SETUP_MARGIN HOLD_CELLS) $@ $< $(TREE_SCRIPTS) \
	  flow/functional_eco_repair.tcl

$(FECO_KEYS)/round2.key: $(FECO_KEYS)/round1.key FORCE
	@$(call stage_key,$(ROUTE_VARS) SCAN_ENABLE_REPAIR_ARGS FECO_HOLD_MARGIN FECO_ROUND_SETUP_MARGIN HOLD_CELLS) $@ $< $(TREE_SCRIPTS) \
	  flow/functional_eco_repair.tcl

# sign-off's parasitics and slack of the layout before each round
$(FECO_DIR)/signoff_round1/parasitics/SS.spef: $(FECO_KEYS)/layout.key | $(FECO_BUILD)/12_patch.odb
$(FECO_DIR)/signoff_round2/parasitics/SS.spef: $(FECO_KEYS)/round1.key | $(FECO_BUILD)/12_round1.odb
$(FECO_DIR)/signoff_%/parasitics/SS.spef:
	@echo "functional eco: $*, sign-off's parasitics and slack of $(FECO_ROUND_START_$*)"
	signoff run $(FECO_CONFIG) --only slack -D layout=$(FECO_ROUND_START_$*) -j $(FECO_SIGNOFF_JOBS) \
	  --out $(FECO_DIR)/signoff_$* > $(FECO_BUILD)/logs/signoff_$*.log 2>&1 || true
	tail -n 3 $(FECO_BUILD)/logs/signoff_$*.log
	@test -s $@ || { echo "functional eco: $*, sign-off wrote no parasitics"; exit 1; }

$(FECO_BUILD)/12_round1.odb: $(FECO_KEYS)/round1.key $(FECO_DIR)/signoff_round1/parasitics/SS.spef
$(FECO_BUILD)/12_round2.odb: $(FECO_KEYS)/round2.key $(FECO_DIR)/signoff_round2/parasitics/SS.spef
$(addprefix $(FECO_BUILD)/12_,$(addsuffix .odb,$(FECO_ROUNDS))): $(FECO_BUILD)/12_%.odb:
	BUILD=$(FECO_BUILD) ECO_ROUND=$* ECO_ROUND_START=$(FECO_ROUND_START_$*) \
	  ECO_ROUND_SPEF=$(FECO_DIR)/signoff_$*/parasitics/SS.spef ECO_OLD_CELLS=$(FECO_BUILD)/old_cells.txt \
	  ECO_HOLD_MARGIN=$(FECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(FECO_ROUND_SETUP_MARGIN) \
	  $(call run_layout_at,flow/functional_eco_repair.tcl,functional_eco_$*,$(FECO_BUILD))

# The last round is the ECO's routed database before fill, under the name
# that the fill stage opens.
FECO_LAST = $(lastword $(FECO_ROUNDS))
$(FECO_BUILD)/12_eco.odb: $(FECO_BUILD)/12_$(FECO_LAST).odb
	cp $< $@
	cp $(FECO_BUILD)/12_$(FECO_LAST).spef $(FECO_BUILD)/12_eco.spef

# fill, extraction and the final files, with the flow's own stage
$(FECO_KEYS)/final.key: $(FECO_KEYS)/$(FECO_LAST).key FORCE
	@$(call stage_key,$(FINAL_VARS)) $@ $< $(TREE_SCRIPTS) flow/final.tcl

$(FECO_BUILD)/13_final.odb: $(FECO_KEYS)/final.key | $(FECO_BUILD)/12_eco.odb
	BUILD=$(FECO_BUILD) FINAL_START=12_eco $(call run_layout_at,flow/final.tcl,final,$(FECO_BUILD))

$(FECO_KEYS)/gds.key: $(FECO_KEYS)/final.key FORCE
	@$(call stage_key,$(GDS_VARS)) $@ $< scripts/def_to_gds.py

$(FECO_BUILD)/final.gds: $(FECO_KEYS)/gds.key | $(FECO_BUILD)/13_final.odb
	$(GDS_PYTHON) scripts/def_to_gds.py --def $(FECO_BUILD)/final.def --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --top $(DESIGN_TOP) $@ 2>&1 | tee $(FECO_BUILD)/logs/gds.log

# hand-off views of the ECO's layout, one session for each corner and mode
FECO_VIEWS = $(FECO_BUILD)/views
$(FECO_KEYS)/views.key: $(FECO_KEYS)/final.key FORCE
	@$(call stage_key,$(TREE_VARS)) $@ $< $(TREE_SCRIPTS) $(SHIFT_SDC) flow/liberty.tcl flow/mode_sdc.tcl

$(FECO_KEYS)/physical_views.key: $(FECO_KEYS)/final.key FORCE
	@$(call stage_key,$(LAYOUT_VARS) MAX_SIGNAL_LAYER) $@ $< flow/common.tcl flow/abstract.tcl scripts/pin_tables.py \
	  $(SOUTH_PIN_ORDER) $(NORTH_PIN_ORDER)

$(FECO_VIEWS)/$(DESIGN_TOP).lef: $(FECO_KEYS)/physical_views.key | $(FECO_BUILD)/13_final.odb
	@mkdir -p $(FECO_VIEWS)
	BUILD=$(FECO_BUILD) $(call run_layout_at,flow/abstract.tcl,abstract,$(FECO_BUILD))

$(FECO_VIEWS)/$(DESIGN_TOP)_%.lib: $(FECO_KEYS)/views.key | $(FECO_BUILD)/13_final.odb
	@mkdir -p $(FECO_VIEWS)
	BUILD=$(FECO_BUILD) VIEW_CORNER=$* $(call run_layout_at,flow/liberty.tcl,liberty_$*,$(FECO_BUILD))

$(FECO_VIEWS)/$(DESIGN_TOP)_%.sdc: $(FECO_KEYS)/views.key | $(FECO_BUILD)/13_final.odb
	@mkdir -p $(FECO_VIEWS)
	BUILD=$(FECO_BUILD) VIEW_MODE=$* $(call run_layout_at,flow/mode_sdc.tcl,sdc_$*,$(FECO_BUILD))

$(FECO_VIEWS)/%_pins.csv: $(FECO_KEYS)/physical_views.key | $(FECO_BUILD)/13_final.odb
	@mkdir -p $(FECO_VIEWS)
	python3 scripts/pin_tables.py --edge $* --order $(PIN_ORDER_$*) $(FECO_BUILD)/final.def $@

.PHONY: functional-eco-patch functional-eco-layout functional-eco-final functional-eco-views functional-eco-views-commit
functional-eco-patch: $(FECO_PATCH_TCL)
functional-eco-layout: $(FECO_BUILD)/12_patch.odb
functional-eco-final: $(FECO_BUILD)/13_final.odb
functional-eco-views: $(FECO_BUILD)/final.gds $(addprefix $(FECO_VIEWS)/,$(VIEW_FILES))
functional-eco-views-commit: functional-eco-views
	cp $(addprefix $(FECO_VIEWS)/,$(VIEW_FILES)) views/

# the project's own checks on the ECO's layout
FECO_POWER_WORK = build/functional_eco/power
FECO_OWN_CHECKS = power clock-report clock-report-shift equivalence-final four-state scan-shift spares-check vt-share utilization gating
.PHONY: $(addprefix functional-eco-,$(FECO_OWN_CHECKS)) functional-eco-checks functional-eco-signoff-run

functional-eco-power: $(FECO_BUILD)/13_final.odb
	scripts/power/measure.sh --netlist $(FECO_BUILD)/final.v --spef $(FECO_BUILD)/final.spef \
	  --work $(FECO_POWER_WORK) --case-prefix $(FECO_CASE_PREFIX)

functional-eco-clock-report: $(FECO_BUILD)/13_final.odb
	$(MAKE) built-clock-report BUILD=$(FECO_BUILD)

functional-eco-clock-report-shift: $(FECO_BUILD)/13_final.odb
	BUILD=$(FECO_BUILD) CLOCK_STAGE=13_final CLOCK_SPEF=$(FECO_BUILD)/final.spef CLOCK_SDC=$(SHIFT_SDC) \
	  CLOCK_REPORT=$(FECO_BUILD)/reports/clock_report_shift.txt \
	  $(call run_layout_at,scripts/clock_report.tcl,clock_report_shift,$(FECO_BUILD))

# the final netlist against the patched RTL
functional-eco-equivalence-final: $(FECO_BUILD)/13_final.odb
	BUILD=$(FECO_BUILD) RTL_FILES='$(FECO_RTL_FILES)' SYNTH_RESULTS=$(FECO_SYNTH) \
	  $(run_equivalence) $(FECO_BUILD)/final.v

functional-eco-four-state: $(FECO_BUILD)/13_final.odb
	$(MAKE) functional-eco-built-four-state

# the same without a stage as a prerequisite, for sign-off's faults check
.PHONY: functional-eco-built-four-state
functional-eco-built-four-state:
	tests/four_state/run.sh --netlist $(FECO_BUILD)/final.v \
	  $(foreach file,$(RTL_FILES),--replace $(file)=$(FECO_SRC)/$(file))

# The mainline's chain report, with each new flop where the ECO stitched it
$(FECO_BUILD)/reports/scan_chains.txt: $(FECO_BUILD)/13_final.odb scripts/eco_scan_chains.py
	python3 scripts/eco_scan_chains.py $(FECO_BUILD)/final.v $(BUILD)/reports/scan_chains.txt $@

functional-eco-scan-shift: $(FECO_BUILD)/reports/scan_chains.txt
	tests/scan_shift/run.sh --netlist $(FECO_BUILD)/final.v --report $(FECO_BUILD)/reports/scan_chains.txt

functional-eco-spares-check: $(FECO_BUILD)/13_final.odb
	$(MAKE) built-spares BUILD=$(FECO_BUILD)

functional-eco-vt-share: $(FECO_BUILD)/13_final.odb
	python3 scripts/vt_share.py $(FECO_BUILD)/final.v

functional-eco-utilization: $(FECO_BUILD)/13_final.odb
	python3 scripts/utilization.py $(FECO_BUILD)/final.def

functional-eco-checks:
	@status=0; \
	for check in $(FECO_OWN_CHECKS); do \
	  echo "functional eco: $$check"; \
	  $(MAKE) functional-eco-$$check || { echo "functional eco: $$check failed"; status=1; }; \
	done; \
	exit $$status

# sign-off of the ECO's layout; give FECO_SIGNOFF_FLAGS=--release at the bars
FECO_SIGNOFF_OUT = build/functional_eco/signoff_run
FECO_SIGNOFF_FLAGS =
functional-eco-signoff-run: functional-eco-views $(FECO_REFERENCE)/synth.v
	@test -f $(FECO_POWER_WORK)/idle.json || $(MAKE) functional-eco-power
	signoff run $(FECO_CONFIG) -j $(SIGNOFF_JOBS) --out $(FECO_SIGNOFF_OUT) $(FECO_SIGNOFF_FLAGS)

# the ECO's new and changed paths on the final layout, one session for each
# corner and mode, on sign-off's parasitics where a sign-off run left them
FECO_PATHS = $(FECO_BUILD)/reports/eco_paths
.PHONY: functional-eco-paths
functional-eco-paths: $(FECO_BUILD)/13_final.odb
	@mkdir -p $(FECO_PATHS)
	@spef=$(FECO_SIGNOFF_OUT)/parasitics/SS.spef; [ -s $$spef ] || spef=$(FECO_BUILD)/final.spef; \
	for run in func_slow func_fast shift_slow shift_fast; do \
	  BUILD=$(FECO_BUILD) PATHS_MODE=$${run%_*} PATHS_CORNER=$${run#*_} PATHS_SPEF=$$spef \
	    PATHS_REPORT=$(FECO_PATHS)/$$run.txt \
	    $(call run_layout_at,scripts/eco_paths.tcl,eco_paths_$$run,$(FECO_BUILD)) > /dev/null || exit 1; \
	  head -n 6 $(FECO_PATHS)/$$run.txt; \
	  BUILD=$(FECO_BUILD) PATHS_MODE=$${run%_*} PATHS_CORNER=$${run#*_} PATHS_SPEF=$$spef \
	    PATHS_REPORT=$(FECO_PATHS)/worst_$$run.txt PATHS_ENDPOINTS=$(FECO_PATHS)/endpoints \
	    $(call run_layout_at,scripts/worst_paths.tcl,worst_paths_$$run,$(FECO_BUILD)) > /dev/null || exit 1; \
	done

# power by unit, group and corner on the ECO's layout, from the activity of
# the power check
.PHONY: functional-eco-power-analysis
functional-eco-power-analysis: $(FECO_BUILD)/13_final.odb
	scripts/power/analysis.sh --netlist $(FECO_BUILD)/final.v --spef $(FECO_BUILD)/final.spef \
	  --work build/functional_eco/power_analysis --report $(FECO_BUILD)/reports/power_analysis.txt \
	  --activity $(FECO_POWER_WORK)

# picture of the ECO's layout with the cells that the mainline lacks in red
# and its cells of another master in blue
.PHONY: functional-eco-image
functional-eco-image: $(FECO_BUILD)/eco_cells.png
$(FECO_BUILD)/eco_cells.png: $(FECO_BUILD)/13_final.odb scripts/unit_image.py
	python3 scripts/unit_image.py $(FECO_BUILD)/final.def $@ $(CELL_LEFS) $(MACRO_LEFS) \
	  --mark-new $(FECO_BUILD)/start.def 2>&1 | tee $(FECO_BUILD)/logs/eco_image.log
