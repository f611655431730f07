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
