# Function tests of release 1.2

# The copy's gating test runs on the copy's RTL. The bench reads the cases
# of release 1.2 from tests/cases in the project root, so it runs from
# there. These targets name no stage, so that sign-off's faults can run them
# in a copy of the project without starting the flow.
FECO_GATING_BUILD = build/gating/functional_eco
FECO_UNIT_BUILD = build/back_end/functional_eco

.PHONY: functional-eco-gating functional-eco-unit-back-end
functional-eco-gating:
	$(FECO_SRC)/tests/gating/run.sh --root $(CURDIR) --build $(CURDIR)/$(FECO_GATING_BUILD)

# back-end unit test of the copy, at 4, 8 and 12 lanes
functional-eco-unit-back-end:
	python3 $(FECO_SRC)/tests/unit/back_end/run.py --build $(CURDIR)/$(FECO_UNIT_BUILD)

# Function tests of release 2.1, the sequence group check

# The copy's bench: the testbench on the patched RTL, once for each run of
# the copy's design description (the twelve runs of FECO_CASE_PREFIX), from
# the project root where the cases stand. Like the targets above it names no
# stage, so that sign-off's faults can run it on a planted copy of
# $(FECO_SRC) without making the copy again or starting the flow.
FECO_BENCH_BUILD = $(FECO_DIR)/bench
FECO_BENCH_JOBS = 4
FECO_BENCH_PERIOD_NS = 0.889

.PHONY: functional-eco-bench functional-eco-cases-check ci-eco-function
functional-eco-bench:
	@mkdir -p $(FECO_BENCH_BUILD)
	@for file in $(FECO_RTL_FILES); do \
	  [ -f $$file ] || { echo "bench: FAIL, $$file is missing, make functional-eco-source first"; exit 1; }; \
	done
	@echo "bench: RTL of $(FECO_DESIGN_JSON), building in $(FECO_BENCH_BUILD)"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module pucch_det_tb -Mdir $(FECO_BENCH_BUILD)/obj -j $(FECO_BENCH_JOBS) -CFLAGS -O1 -o bench \
	  $(FECO_RTL_FILES) tb/cells/*.sv tb/macros/*.sv tb/pucch_det_tb.sv > $(FECO_BENCH_BUILD)/build.log 2>&1 || \
	  { tail -n 20 $(FECO_BENCH_BUILD)/build.log; echo "bench: FAIL, the build failed, see $(FECO_BENCH_BUILD)/build.log"; exit 1; }
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(FECO_DESIGN_JSON) > $(FECO_BENCH_BUILD)/runs.txt
	@passed=0; failed=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
	  log=$(FECO_BENCH_BUILD)/$$name.log; status=0; \
	  timeout 120 $(FECO_BENCH_BUILD)/obj/bench +verilator+seed+1 $$run +period_ns=$(FECO_BENCH_PERIOD_NS) \
	    > $$log 2>&1 < /dev/null || status=$$?; \
	  last=$$(grep -v '^- \|^\s*$$' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); printf 'bench: %-26s pass\n' "$$name"; \
	  else \
	    failed=$$((failed + 1)); printf 'bench: %-26s FAIL, exit %d, see %s\n' "$$name" $$status $$log; \
	    grep -m 3 'BENCH FAIL' $$log || tail -n 3 $$log; \
	  fi; \
	done < $(FECO_BENCH_BUILD)/runs.txt; \
	echo "bench: $$passed passed, $$failed failed"; \
	if [ $$failed -eq 0 ] && [ $$passed -gt 0 ]; then echo "bench: PASS"; else echo "bench: FAIL"; exit 1; fi

# The committed cases of the prefix against the patched model: the twelve
# runs written again into $(FECO_DIR)/cases and compared with
# tests/cases/$(FECO_CASE_PREFIX)*, like the mainline's cases-check
functional-eco-cases-check: $(FECO_SRC)/applied
	@rm -rf $(FECO_DIR)/cases
	@mkdir -p $(FECO_DIR)/cases
	python3 $(FECO_SRC)/model/gen_cases.py --cases $(FECO_DIR)/cases --prefix $(FECO_CASE_PREFIX) \
	  $(FECO_CASE_RUNS) > $(FECO_DIR)/cases.log
	@status=0; for run in $(FECO_CASE_RUNS); do \
	  folder=$(FECO_CASE_PREFIX)$$run; \
	  if [ ! -d tests/cases/$$folder ]; then \
	    echo "cases: $$folder is MISSING from tests/cases"; status=1; \
	  elif diff -r -q $(FECO_DIR)/cases/$$folder tests/cases/$$folder > /dev/null; then \
	    echo "cases: $$folder equal"; \
	  else \
	    echo "cases: $$folder DIFFERS from the patched model"; status=1; \
	  fi; \
	done; \
	for folder in tests/cases/$(FECO_CASE_PREFIX)*; do \
	  [ -d $(FECO_DIR)/cases/$$(basename $$folder) ] || { echo "cases: $$folder is not a run of the patched model"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "cases: FAIL"; exit 1; fi; echo "cases: PASS"

# CI of the patched copy: the copy, its cases, and sign-off's function
# checks on it; no layout stage is started
ci-eco-function:
	$(MAKE) functional-eco-source
	$(MAKE) functional-eco-cases-check
	signoff run $(FECO_CONFIG) --only lock,design,bench,mutants,coverage -j $(CI_SIGNOFF_JOBS) --out $(FECO_DIR)/signoff_ci
