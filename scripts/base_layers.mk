# Base-layer XOR between a release GDS and a metal-only change of it, with its cases

PYTHON_EXE ?= python3
BASE_LAYERS_CHECK = $(PYTHON_EXE) scripts/check_base_layers.py
BASE_LAYERS_CASE = $(FLOW_BUILD)/cases

.PHONY: check-base-layers check-base-layers-cases

check-base-layers:
	@test -n "$(RELEASE_GDS)" && test -n "$(CHANGED_GDS)" \
	    || { echo "check-base-layers: set RELEASE_GDS and CHANGED_GDS"; exit 1; }
	$(BASE_LAYERS_CHECK) $(RELEASE_GDS) $(CHANGED_GDS)

# The bad copy has an Activ box in the keep-out, one logic cell moved by a site
# and a Metal2 box. Each line of its expected file holds two strings that one
# line of the check's output must contain, and no other base layer may fail.
# The metal-only copy adds a Metal2 wire and a Via1 and must pass.
check-base-layers-cases: $(RELEASE_GDS)
	@mkdir -p $(BASE_LAYERS_CASE)
	$(PYTHON_EXE) tests/cases/base_layers_bad.py $< $(BASE_LAYERS_CASE)/base_layers_bad.gds \
	    --expected $(BASE_LAYERS_CASE)/base_layers_bad.expected
	@$(BASE_LAYERS_CHECK) $< $(BASE_LAYERS_CASE)/base_layers_bad.gds > $(BASE_LAYERS_CASE)/base_layers_bad.out 2>&1; \
	    status=$$?; grep -E "^FAIL|^changed|^check_base_layers" $(BASE_LAYERS_CASE)/base_layers_bad.out; \
	    test $$status -eq 1 || { echo "check-base-layers-cases: the bad copy did not fail"; exit 1; }; \
	    grep -q "^check_base_layers: FAIL (" $(BASE_LAYERS_CASE)/base_layers_bad.out \
	        || { echo "check-base-layers-cases: the bad copy ended without a verdict"; exit 1; }; \
	    while IFS='|' read -r first second; do \
	        grep -F -- "$$first" $(BASE_LAYERS_CASE)/base_layers_bad.out | grep -qF -- "$$second" \
	            || { echo "check-base-layers-cases: no line with $$first and $$second"; exit 1; }; \
	    done < $(BASE_LAYERS_CASE)/base_layers_bad.expected; \
	    test $$(grep -c "^FAIL base layer" $(BASE_LAYERS_CASE)/base_layers_bad.out) \
	        -eq $$(grep -c "^FAIL base layer" $(BASE_LAYERS_CASE)/base_layers_bad.expected) \
	        || { echo "check-base-layers-cases: other base layers failed as well"; exit 1; }
	$(PYTHON_EXE) tests/cases/base_layers_metal.py $< $(BASE_LAYERS_CASE)/base_layers_metal.gds
	@$(BASE_LAYERS_CHECK) $< $(BASE_LAYERS_CASE)/base_layers_metal.gds > $(BASE_LAYERS_CASE)/base_layers_metal.out 2>&1; \
	    status=$$?; grep -E "^FAIL|^changed|^check_base_layers" $(BASE_LAYERS_CASE)/base_layers_metal.out; \
	    test $$status -eq 0 || { echo "check-base-layers-cases: the metal-only copy did not pass"; exit 1; }; \
	    grep -qE "^check_base_layers: PASS \([0-9]+ base layers identical; metal and via layers changed: Metal2 10/0, Via1 19/0\)$$" \
	        $(BASE_LAYERS_CASE)/base_layers_metal.out \
	        || { echo "check-base-layers-cases: the metal-only copy did not list exactly Metal2 and Via1"; exit 1; }
	@echo "check-base-layers-cases: the check fails on the Activ box and the moved cell, and passes the metal-only change"
