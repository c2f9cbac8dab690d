# Scan shift simulation, four-state reset check and gate-level ID read, with their bad cases

CHECKS_BUILD := build/checks
CHECKS_OPENROAD := openroad -no_init -no_splash -threads 2 -exit
SCAN_REPORT := $(FLOW_BUILD)/reports/3_1_scan_chains.txt
SCAN_NETLIST := $(CHECKS_BUILD)/scan/ragwort_dis_place.v
SCAN_CASE := $(CHECKS_BUILD)/scan_cases
XCHECK_CASE := $(CHECKS_BUILD)/xcheck_cases
REVISION_CASE := $(CHECKS_BUILD)/revision_cases

.PHONY: scan-sim xcheck check-scan-cases check-xcheck-cases revision-sim check-revision-cases

# Netlist of the placed database
$(SCAN_NETLIST): $(FLOW_BUILD)/3_place.odb scripts/scan_shift.tcl
	@mkdir -p $(dir $@)
	@echo "write_verilog $< > $@"
	@SCAN_DB=$< SCAN_NETLIST=$@.tmp $(CHECKS_OPENROAD) scripts/scan_shift.tcl > $(CHECKS_BUILD)/scan/write_verilog.log 2>&1 \
	    || (tail -n 20 $(CHECKS_BUILD)/scan/write_verilog.log; rm -f $@.tmp; exit 1)
	@mv $@.tmp $@

scan-sim: $(SCAN_NETLIST)
	scripts/scan_shift.py --netlist $< --report $(SCAN_REPORT) --out $(CHECKS_BUILD)/scan

xcheck:
	scripts/xcheck.sh $(CHECKS_BUILD)/xcheck

# The bad netlist is made from the real one: one flop cut out of chain_5 and
# one flop of chain_3 held in reset. Each line of expected.txt holds two
# strings that one failure line must contain.
check-scan-cases: $(SCAN_NETLIST)
	@rm -rf $(SCAN_CASE)
	@mkdir -p $(SCAN_CASE)
	tests/cases/scan_bad_netlist.py $< $(SCAN_REPORT) $(SCAN_CASE)/ragwort_dis_bad.v $(SCAN_CASE)/expected.txt
	@scripts/scan_shift.py --netlist $(SCAN_CASE)/ragwort_dis_bad.v --report $(SCAN_REPORT) --out $(SCAN_CASE)/run \
	    > $(SCAN_CASE)/scan_shift.out 2>&1; \
	    status=$$?; grep -E "FAIL|PASS" $(SCAN_CASE)/scan_shift.out; \
	    test $$status -eq 1 || { echo "check-scan-cases: the bad netlist did not fail"; exit 1; }; \
	    while IFS='|' read -r first second; do \
	        grep -F -- "$$first" $(SCAN_CASE)/scan_shift.out | grep -qF -- "$$second" \
	            || { echo "check-scan-cases: no failure with $$first and $$second"; exit 1; }; \
	    done < $(SCAN_CASE)/expected.txt
	@echo "check-scan-cases: the scan shift simulation fails on the cut chain and the flop held in reset"

# RTL copy with the reset of tcp_tid removed, which must fail on tcp_tid alone
check-xcheck-cases:
	@rm -rf $(XCHECK_CASE)
	@mkdir -p $(XCHECK_CASE)
	@cp -r rtl $(XCHECK_CASE)/rtl
	patch -s -d $(XCHECK_CASE) -p1 < tests/cases/xcheck_tcp_tid_no_reset.patch
	@scripts/xcheck.sh $(XCHECK_CASE)/run $(XCHECK_CASE)/rtl/files.f > $(XCHECK_CASE)/xcheck.out 2>&1; \
	    status=$$?; grep -E "^xcheck: (control|data) output|FAIL|PASS" $(XCHECK_CASE)/xcheck.out; \
	    test $$status -eq 1 || { echo "check-xcheck-cases: the bad RTL did not fail"; exit 1; }; \
	    grep -q "^xcheck: outputs checked:" $(XCHECK_CASE)/xcheck.out \
	        || { echo "check-xcheck-cases: the bad RTL was not simulated"; exit 1; }; \
	    grep -qE "^xcheck: control output tcp_tid X in [0-9]+ samples \(reset [0-9]+, idle [1-9][0-9]*, enabled [1-9]" \
	        $(XCHECK_CASE)/xcheck.out \
	        || { echo "check-xcheck-cases: tcp_tid was not unknown while idle and enabled"; exit 1; }; \
	    test $$(grep -c "^xcheck: control output" $(XCHECK_CASE)/xcheck.out) -eq 1 \
	        || { echo "check-xcheck-cases: other control outputs failed as well"; exit 1; }
	@echo "check-xcheck-cases: xcheck fails on tcp_tid without its reset"

# ID register of a netlist after reset: make revision-sim EXPECTED=52440101 [NETLIST=...]
NETLIST ?= $(RELEASE_NETLIST)
EXPECTED ?=
expected_hex = $(patsubst 0x%,%,$(EXPECTED))

revision-sim:
	@test -n "$(EXPECTED)" || { echo "revision-sim: set EXPECTED to the ID in hex"; exit 1; }
	scripts/revision_sim.sh $(NETLIST) $(EXPECTED) $(CHECKS_BUILD)/revision

# The same netlist asked for its ID with bit 1 inverted, which must fail on
# the value alone after reading the true ID
check-revision-cases:
	@test -n "$(EXPECTED)" || { echo "check-revision-cases: set EXPECTED to the netlist's ID in hex"; exit 1; }
	@rm -rf $(REVISION_CASE)
	@mkdir -p $(REVISION_CASE)
	@wrong=$$(printf '%08x' $$(( 0x$(expected_hex) ^ 2 ))); \
	    scripts/revision_sim.sh $(NETLIST) $$wrong $(REVISION_CASE)/run > $(REVISION_CASE)/revision_sim.out 2>&1; \
	    status=$$?; grep -E "^revision_sim: ID|FAIL|PASS" $(REVISION_CASE)/revision_sim.out; \
	    test $$status -eq 1 || { echo "check-revision-cases: asking for 0x$$wrong did not fail"; exit 1; }; \
	    grep -qix "revision_sim: ID 0x$(expected_hex)" $(REVISION_CASE)/revision_sim.out \
	        || { echo "check-revision-cases: the netlist did not read 0x$(expected_hex)"; exit 1; }; \
	    grep -qi "is not the expected 0x$$wrong" $(REVISION_CASE)/revision_sim.out \
	        || { echo "check-revision-cases: the failure was not the ID mismatch"; exit 1; }
	@echo "check-revision-cases: the ID read fails when asked for another value"
