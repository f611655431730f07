# Metal-only ECO tools
#
# A change list reconnects spare cells of the mainline's final layout, and
# only the nets that it touches are routed again. The patched copy of the
# sources, its cases and its reference synthesis come from the targets of
# the functional ECO tools (FECO_PATCH and the rest).

MECO_DIR = build/metal_eco
MECO_BUILD = $(MECO_DIR)/flow
MECO_KEYS = $(MECO_DIR)/keys
MECO_CHANGES = eco/group_check.changes
MECO_TOP_LAYER = M5

# the ports and clock trunks that the new wires keep away from, leaf nets
# excepted: from which layer up, over how many layers above and below their
# wires, and by how far in um
MECO_GUARD_NETS = core_clk cfg_clk scan_en clknet_*_core_clk clknet_*_cfg_clk
MECO_GUARD_LAYER = M3
MECO_GUARD_REACH = 2
MECO_GUARD_HALO = 0.3
MECO_LYP = $(PLATFORM_DIR)/KLayout/asap7.lyp

# Mask digests of the released base layout. They are written once from a
# rebuild whose final DEF has the release's checksum, and committed.
MECO_DIGESTS = eco/release_2.0_masks.txt
MECO_START_DEF_SHA256 = c7597ee7215d382ee9dd3e7e6e55f29e70e06d12d848563885f7b8f7eeeca3a5

.PHONY: metal-eco-digests metal-eco-start-check metal-eco-spare-count
metal-eco-digests: $(BUILD)/final.gds
	$(GDS_PYTHON) scripts/mask_digest.py write --gds $(BUILD)/final.gds --def $(BUILD)/final.def --lyp $(MECO_LYP) \
	  --expect-def-sha256 $(MECO_START_DEF_SHA256) --out $(MECO_DIGESTS)

# The start: the mainline's final layout, which must equal the released
# masks layer by layer and cell by cell
$(MECO_KEYS)/start.key: $(KEYS)/gds.key FORCE
	@$(call stage_key,) $@ $(KEYS)/gds.key $(MECO_DIGESTS) scripts/mask_digest.py

$(MECO_BUILD)/start.def: $(MECO_KEYS)/start.key | $(BUILD)/final.gds
	@mkdir -p $(MECO_BUILD)/logs $(MECO_BUILD)/reports
	$(MAKE) metal-eco-start-check MECO_START_GDS=$(BUILD)/final.gds MECO_START=$(BUILD)/final.def
	cp $(BUILD)/final.def $@

# the same check on given files, without a stage as a prerequisite
MECO_START_GDS = $(BUILD)/final.gds
MECO_START = $(BUILD)/final.def
metal-eco-start-check:
	$(GDS_PYTHON) scripts/mask_digest.py check --gds $(MECO_START_GDS) --def $(MECO_START) --digests $(MECO_DIGESTS)

# free spares by role near the changed registers, before the change list
metal-eco-spare-count: $(MECO_BUILD)/start.def
	python3 scripts/spare_count.py --table $(SPARE_TABLE) --lef $(CELL_LEFS) --changes $(MECO_CHANGES) \
	  $(MECO_BUILD)/start.def | tee $(MECO_BUILD)/reports/spare_count.txt

# the change list laid onto the start
$(MECO_KEYS)/connect.key: $(MECO_KEYS)/start.key FORCE
	@$(call stage_key,TECH_LEF CELL_LEFS MACRO_LEFS) $@ $< $(MECO_CHANGES) flow/metal_eco.tcl

$(MECO_BUILD)/eco_connected.def: $(MECO_KEYS)/connect.key | $(MECO_BUILD)/start.def
	BUILD=$(MECO_BUILD) ECO_START_DEF=$(MECO_BUILD)/start.def ECO_CHANGES=$(MECO_CHANGES) \
	  $(call run_layout_at,flow/metal_eco.tcl,metal_eco,$(MECO_BUILD))

# the touched nets routed in a scratch session with every other net held
$(MECO_KEYS)/route.key: $(MECO_KEYS)/connect.key FORCE
	@$(call stage_key,TECH_LEF CELL_LEFS MACRO_LEFS MIN_SIGNAL_LAYER MECO_TOP_LAYER MECO_GUARD_NETS MECO_GUARD_LAYER MECO_GUARD_REACH MECO_GUARD_HALO ROUTE_ITERATIONS) $@ $< \
	  flow/metal_eco_route.tcl scripts/def_splice.py

$(MECO_BUILD)/eco.def: $(MECO_KEYS)/route.key | $(MECO_BUILD)/eco_connected.def
	BUILD=$(MECO_BUILD) ECO_TOP_LAYER=$(MECO_TOP_LAYER) ECO_GUARD_NETS='$(MECO_GUARD_NETS)' ECO_GUARD_LAYER=$(MECO_GUARD_LAYER) \
	  ECO_GUARD_REACH=$(MECO_GUARD_REACH) ECO_GUARD_HALO=$(MECO_GUARD_HALO) \
	  $(call run_layout_at,flow/metal_eco_route.tcl,metal_eco_route,$(MECO_BUILD))
	python3 scripts/def_splice.py --base $(MECO_BUILD)/eco_connected.def --routed $(MECO_BUILD)/eco_routed.def \
	  --nets $(MECO_BUILD)/eco_touched_nets.txt --out $@

# extraction, timing and the final files; the fillers stay as they were
$(MECO_KEYS)/final.key: $(MECO_KEYS)/route.key FORCE
	@$(call stage_key,$(FINAL_VARS)) $@ $< $(TREE_SCRIPTS) flow/metal_eco_final.tcl

$(MECO_BUILD)/13_final.odb: $(MECO_KEYS)/final.key | $(MECO_BUILD)/eco.def
	BUILD=$(MECO_BUILD) $(call run_layout_at,flow/metal_eco_final.tcl,final,$(MECO_BUILD))

$(MECO_KEYS)/gds.key: $(MECO_KEYS)/final.key FORCE
	@$(call stage_key,$(GDS_VARS)) $@ $< scripts/def_to_gds.py

$(MECO_BUILD)/final.gds: $(MECO_KEYS)/gds.key | $(MECO_BUILD)/13_final.odb
	$(GDS_PYTHON) scripts/def_to_gds.py --def $(MECO_BUILD)/final.def --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --top $(DESIGN_TOP) $@ 2>&1 | tee $(MECO_BUILD)/logs/gds.log

# hand-off views of the ECO's layout, one session for each corner and mode
MECO_VIEWS = $(MECO_BUILD)/views
$(MECO_KEYS)/views.key: $(MECO_KEYS)/final.key FORCE
	@$(call stage_key,$(TREE_VARS)) $@ $< $(TREE_SCRIPTS) $(SHIFT_SDC) flow/liberty.tcl flow/mode_sdc.tcl

$(MECO_KEYS)/physical_views.key: $(MECO_KEYS)/final.key FORCE
	@$(call stage_key,$(LAYOUT_VARS) MAX_SIGNAL_LAYER) $@ $< flow/common.tcl flow/abstract.tcl scripts/pin_tables.py \
	  $(SOUTH_PIN_ORDER) $(NORTH_PIN_ORDER)

$(MECO_VIEWS)/$(DESIGN_TOP).lef: $(MECO_KEYS)/physical_views.key | $(MECO_BUILD)/13_final.odb
	@mkdir -p $(MECO_VIEWS)
	BUILD=$(MECO_BUILD) $(call run_layout_at,flow/abstract.tcl,abstract,$(MECO_BUILD))

$(MECO_VIEWS)/$(DESIGN_TOP)_%.lib: $(MECO_KEYS)/views.key | $(MECO_BUILD)/13_final.odb
	@mkdir -p $(MECO_VIEWS)
	BUILD=$(MECO_BUILD) VIEW_CORNER=$* $(call run_layout_at,flow/liberty.tcl,liberty_$*,$(MECO_BUILD))

$(MECO_VIEWS)/$(DESIGN_TOP)_%.sdc: $(MECO_KEYS)/views.key | $(MECO_BUILD)/13_final.odb
	@mkdir -p $(MECO_VIEWS)
	BUILD=$(MECO_BUILD) VIEW_MODE=$* $(call run_layout_at,flow/mode_sdc.tcl,sdc_$*,$(MECO_BUILD))

$(MECO_VIEWS)/%_pins.csv: $(MECO_KEYS)/physical_views.key | $(MECO_BUILD)/13_final.odb
	@mkdir -p $(MECO_VIEWS)
	python3 scripts/pin_tables.py --edge $* --order $(PIN_ORDER_$*) $(MECO_BUILD)/final.def $@

.PHONY: metal-eco-connect metal-eco-route metal-eco-final metal-eco-views metal-eco-views-commit
metal-eco-connect: $(MECO_BUILD)/eco_connected.def
metal-eco-route: $(MECO_BUILD)/eco.def
metal-eco-final: $(MECO_BUILD)/13_final.odb
metal-eco-views: $(MECO_BUILD)/final.gds $(addprefix $(MECO_VIEWS)/,$(VIEW_FILES))
metal-eco-views-commit: metal-eco-views
	cp $(addprefix $(MECO_VIEWS)/,$(VIEW_FILES)) views/

# The project's own checks on the ECO's layout. The equivalence tool gives
# no answer on the ECO's netlist against the patched RTL (run r20), so its
# target is not among them, and sign-off's proof against the reference
# synthesis stands alone.
MECO_POWER_WORK = build/metal_eco/power
MECO_OWN_CHECKS = mask-list spares-check lef-compare power clock-report clock-report-shift \
  four-state scan-shift vt-share utilization gating
.PHONY: $(addprefix metal-eco-,$(MECO_OWN_CHECKS)) metal-eco-checks metal-eco-signoff-run

# every layer below M1 equal to the released masks, the changed ones listed
metal-eco-mask-list: $(MECO_BUILD)/final.gds
	$(MAKE) metal-eco-built-mask-list

.PHONY: metal-eco-built-mask-list metal-eco-built-spares
metal-eco-built-mask-list:
	$(GDS_PYTHON) scripts/mask_digest.py list --gds $(MECO_BUILD)/final.gds --lyp $(MECO_LYP) \
	  --digests $(MECO_DIGESTS) --report $(MECO_BUILD)/reports/mask_list.txt

# the spares that the change list used are checked as connected
metal-eco-spares-check: $(MECO_BUILD)/13_final.odb
	$(MAKE) metal-eco-built-spares

metal-eco-built-spares:
	$(SPARE_CHECK) --used $(MECO_BUILD)/eco_used_spares.txt --report $(MECO_BUILD)/reports/spares_check.txt \
	  $(MECO_BUILD)/final.def

# island table of the integration notes, with the spares that the change used
.PHONY: metal-eco-spare-table
metal-eco-spare-table: $(MECO_BUILD)/13_final.odb
	$(SPARE_CHECK) --used $(MECO_BUILD)/eco_used_spares.txt --report $(MECO_BUILD)/reports/spares_check.txt \
	  --island-table doc/spare_islands_eco.rst $(MECO_BUILD)/final.def

# outline and pins of the ECO's abstract equal to the mainline's
metal-eco-lef-compare: $(MECO_VIEWS)/$(DESIGN_TOP).lef $(VIEWS)/$(DESIGN_TOP).lef
	python3 scripts/lef_compare.py $(VIEWS)/$(DESIGN_TOP).lef $(MECO_VIEWS)/$(DESIGN_TOP).lef

metal-eco-power: $(MECO_BUILD)/13_final.odb
	scripts/power/measure.sh --netlist $(MECO_BUILD)/final.v --spef $(MECO_BUILD)/final.spef \
	  --work $(MECO_POWER_WORK) --case-prefix $(FECO_CASE_PREFIX)

metal-eco-clock-report: $(MECO_BUILD)/13_final.odb
	$(MAKE) built-clock-report BUILD=$(MECO_BUILD)

metal-eco-clock-report-shift: $(MECO_BUILD)/13_final.odb
	BUILD=$(MECO_BUILD) CLOCK_STAGE=13_final CLOCK_SPEF=$(MECO_BUILD)/final.spef CLOCK_SDC=$(SHIFT_SDC) \
	  CLOCK_REPORT=$(MECO_BUILD)/reports/clock_report_shift.txt \
	  $(call run_layout_at,scripts/clock_report.tcl,clock_report_shift,$(MECO_BUILD))

# the final netlist against the patched RTL
metal-eco-equivalence-final: $(MECO_BUILD)/13_final.odb $(FECO_REFERENCE)/synth.v
	BUILD=$(MECO_BUILD) RTL_FILES='$(FECO_RTL_FILES)' SYNTH_RESULTS=$(FECO_REFERENCE) $(run_equivalence) $(MECO_BUILD)/final.v

metal-eco-four-state: $(MECO_BUILD)/13_final.odb $(FECO_SRC)/applied
	$(MAKE) metal-eco-built-four-state

.PHONY: metal-eco-built-four-state
metal-eco-built-four-state:
	tests/four_state/run.sh --netlist $(MECO_BUILD)/final.v \
	  $(foreach file,$(RTL_FILES) tests/four_state/four_state_tb.sv,--replace $(file)=$(FECO_SRC)/$(file))

# The scan chains are those of the mainline, because the used flop keeps
# its place in its chain.
metal-eco-scan-shift: $(MECO_BUILD)/13_final.odb
	$(MAKE) metal-eco-built-scan-shift

.PHONY: metal-eco-built-scan-shift
metal-eco-built-scan-shift:
	tests/scan_shift/run.sh --netlist $(MECO_BUILD)/final.v --report $(BUILD)/reports/scan_chains.txt

metal-eco-vt-share: $(MECO_BUILD)/13_final.odb
	python3 scripts/vt_share.py $(MECO_BUILD)/final.v

metal-eco-utilization: $(MECO_BUILD)/13_final.odb
	python3 scripts/utilization.py $(MECO_BUILD)/final.def

metal-eco-gating: $(FECO_SRC)/applied
	$(MAKE) functional-eco-gating

metal-eco-checks:
	@status=0; \
	for check in $(MECO_OWN_CHECKS); do \
	  echo "metal eco: $$check"; \
	  $(MAKE) metal-eco-$$check || { echo "metal eco: $$check failed"; status=1; }; \
	done; \
	exit $$status

# sign-off of the ECO's layout; give MECO_SIGNOFF_FLAGS=--release at the bars
MECO_SIGNOFF_OUT = build/metal_eco/signoff_run
MECO_SIGNOFF_FLAGS =
metal-eco-signoff-run: metal-eco-views $(FECO_REFERENCE)/synth.v
	@test -f $(MECO_POWER_WORK)/idle.json || $(MAKE) metal-eco-power
	signoff run $(FECO_CONFIG) -j $(SIGNOFF_JOBS) --out $(MECO_SIGNOFF_OUT) $(MECO_SIGNOFF_FLAGS)

# the ECO's paths on the final layout, on sign-off's parasitics where a
# sign-off run left them
MECO_PATHS = $(MECO_BUILD)/reports/eco_paths
.PHONY: metal-eco-paths
metal-eco-paths: $(MECO_BUILD)/13_final.odb
	@mkdir -p $(MECO_PATHS)
	@spef=$(MECO_SIGNOFF_OUT)/parasitics/SS.spef; [ -s $$spef ] || spef=$(MECO_BUILD)/final.spef; \
	for run in func_slow func_fast shift_slow shift_fast; do \
	  BUILD=$(MECO_BUILD) PATHS_MODE=$${run%_*} PATHS_CORNER=$${run#*_} PATHS_SPEF=$$spef \
	    PATHS_REPORT=$(MECO_PATHS)/worst_$$run.txt PATHS_ENDPOINTS=$(MECO_PATHS)/endpoints \
	    $(call run_layout_at,scripts/worst_paths.tcl,worst_paths_$$run,$(MECO_BUILD)) > /dev/null || exit 1; \
	  head -n 6 $(MECO_PATHS)/worst_$$run.txt; \
	done

# Pictures of the ECO's layout with the used spares in red and the wires
# of the touched nets in blue, the whole block and the change's window.
MECO_IMAGE_WINDOW = 115 180 165 212
.PHONY: metal-eco-image
metal-eco-image: $(MECO_BUILD)/eco_wires.png $(MECO_BUILD)/eco_wires_window.png
$(MECO_BUILD)/eco_wires.png: $(MECO_BUILD)/13_final.odb scripts/unit_image.py
	python3 scripts/unit_image.py $(MECO_BUILD)/final.def $@ $(CELL_LEFS) $(MACRO_LEFS) \
	  --mark-used $(MECO_BUILD)/eco_used_spares.txt --mark-nets $(MECO_BUILD)/eco_touched_nets.txt \
	  2>&1 | tee $(MECO_BUILD)/logs/eco_image.log

$(MECO_BUILD)/eco_wires_window.png: $(MECO_BUILD)/13_final.odb scripts/unit_image.py
	python3 scripts/unit_image.py $(MECO_BUILD)/final.def $@ $(CELL_LEFS) $(MACRO_LEFS) \
	  --mark-used $(MECO_BUILD)/eco_used_spares.txt --mark-nets $(MECO_BUILD)/eco_touched_nets.txt \
	  --window $(MECO_IMAGE_WINDOW) --pitch 0.1 2>&1 | tee $(MECO_BUILD)/logs/eco_image_window.log
