# Tool commands of the flow

TOOL_VERSIONS := $(shell gatesyn --version 2>&1; laypnr --version 2>&1; eqcheck --version 2>&1)

# synthesis: gatesyn with the script beside this file
run_synthesis = gatesyn tools/synth.tcl

# synthesis of the functional ECO, which can write and follow the choices of a build
run_eco_synthesis = gatesyn tools/eco_synth.tcl

# layout stages: laypnr takes OpenROAD's Tcl
run_layout = laypnr -threads $(FLOW_THREADS) -no_splash -log $(BUILD)/logs/$(2).log -exit $(1)

# the same with the log in another build folder, the third argument
run_layout_at = laypnr -threads $(FLOW_THREADS) -no_splash -log $(3)/logs/$(2).log -exit $(1)

# Clock tree: laypnr's tree builder spends skew on timing unless -max_skew
# bounds it, and its repair_clock_tree evens the tree out once the SRAM
# clock pins hang on it.
CTS_TOOL_ARGS = -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW)
TREE_HOOK = tools/tree_hook.tcl

# check the routed wires for opens and loops
WIRING_HOOK = tools/wiring_hook.tcl

# setup repair of the rounds on sign-off's parasitics may spend area
ROUND_HOOK = tools/round_hook.tcl
ROUND_AREA_PER_PERIOD = 20

# design repair also buffers ports that case analysis holds (scan_en)
PORT_REPAIR_ARGS = -case_ports

# hold repair of the scan_en paths: only the ends that miss the margin
SCAN_ENABLE_REPAIR_ARGS = -hold_missed_only

# equivalence: eqcheck on a job that tools/equivalence.sh writes
run_equivalence = tools/equivalence.sh

# stop early where a tool of the flow is missing
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr eqcheck openroad signoff verilator; do \
	  command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done
	@echo "tools: $(TOOL_VERSIONS)"
