# Release 2.0 is built straight from rtl/ by the flow. This file adds the
# project's checks on the released database, the path for a late metal-only
# change on a copy of it, and the full sign-off run.

RELEASE_DB := $(FLOW_BUILD)/7_eco.odb
RELEASE_GDS := $(FLOW_BUILD)/7_eco.gds
RELEASE_NETLIST := $(FLOW_BUILD)/7_eco.v
RELEASE_ID := 52440200
PYTHON_EXE ?= python3

# The worked late change: revision 0x0200 to 0x0201 on metal alone
ECO_NAME := revision_0201
ECO_BUILD := build/eco/$(ECO_NAME)
ECO_REVISION := 0x0201
ECO_ID := 52440201
ECO_DB := $(ECO_BUILD)/ragwort_dis.odb
ECO_GDS := $(ECO_BUILD)/ragwort_dis.gds
ECO_NETLIST := $(ECO_BUILD)/ragwort_dis.v
ECO_SYNTH := $(ECO_BUILD)/build/flow/1_synth.v

.PHONY: functional-eco eco-synth eco-checks check-eco-base-layers check-eco-spares eco-id
.PHONY: eco-equiv check-eco-equiv-cases final-scan-sim final-revision-sim check-final-spares
.PHONY: signoff check-final-floorplan check-final-512x64 route-image

$(RELEASE_NETLIST): $(RELEASE_DB)
	@test -f $@

# Functional ECO, GDS and netlist of the copy
$(eval $(call flow_stamp,functional_eco,eco/$(ECO_NAME)/changes.txt flow/functional_eco.tcl flow/common.tcl \
    flow/setup.tcl flow/report.tcl flow/ragwort_dis.func.sdc flow/gds.tcl flow/gds.py))
functional-eco: $(ECO_DB)
$(ECO_DB): $(RELEASE_DB) $(RELEASE_GDS) $(FLOW_STAMPS)/functional_eco.sha256 $(MEMORY_LIST)
	@rm -rf $(ECO_BUILD)/ragwort_dis.* $(ECO_BUILD)/*.log
	@mkdir -p $(ECO_BUILD)
	@echo "flow/functional_eco.tcl (eco/$(ECO_NAME)) > $(ECO_BUILD)/functional_eco.log"
	@ECO_DB=$(RELEASE_DB) ECO_CHANGES=eco/$(ECO_NAME)/changes.txt ECO_DIR=$(ECO_BUILD) \
	    ECO_SCAN_REPORT=$(FLOW_BUILD)/reports/3_1_scan_chains.txt \
	    $(OPENROAD) flow/functional_eco.tcl > $(ECO_BUILD)/functional_eco.log 2>&1 \
	    || (tail -n 25 $(ECO_BUILD)/functional_eco.log; rm -f $@; exit 1)
	@grep "^functional eco:" $(ECO_BUILD)/functional_eco.log
	@GDS_DEF=$(ECO_BUILD)/ragwort_dis.def GDS_OUT=$(ECO_GDS) tclsh flow/gds.tcl > $(ECO_BUILD)/gds.log 2>&1 \
	    || (tail -n 25 $(ECO_BUILD)/gds.log; rm -f $@; exit 1)
	@tail -n 1 $(ECO_BUILD)/gds.log
	@touch $@
$(ECO_GDS) $(ECO_NETLIST): $(ECO_DB)
	@test -f $@

# The change's RTL side, a patch in eco/ applied to a copy of rtl/ and
# synthesized there by the flow's own script
eco-synth: $(ECO_SYNTH)
$(ECO_SYNTH): eco/$(ECO_NAME)/source.patch $(FLOW_BUILD)/1_synth.v $(MEMORY_LIST)
	@rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb $(ECO_BUILD)/build/flow
	@mkdir -p $(ECO_BUILD)/build/flow
	@cp -r rtl tb $(ECO_BUILD)/
	patch -s -d $(ECO_BUILD) -p1 < eco/$(ECO_NAME)/source.patch
	@grep -q "16'h$(patsubst 0x%,%,$(ECO_REVISION))" $(ECO_BUILD)/rtl/rg_regs_core.sv \
	    || { echo "eco-synth: the patched RTL does not hold revision $(ECO_REVISION)"; exit 1; }
	@cp $(MEMORY_LIST) $(ECO_BUILD)/build/flow/
	@ln -sfn $(CURDIR)/flow $(ECO_BUILD)/flow
	@echo "flow/synth.tcl (eco/$(ECO_NAME)) > $(ECO_BUILD)/build/flow/1_synth.log"
	@cd $(ECO_BUILD) && $(YOSYS) -l build/flow/1_synth.log -c flow/synth.tcl > /dev/null \
	    || (tail -n 25 build/flow/1_synth.log; exit 1)

# Nothing below the metal changed
check-eco-base-layers: $(ECO_GDS) $(RELEASE_GDS)
	$(PYTHON_EXE) scripts/check_base_layers.py $(RELEASE_GDS) $(ECO_GDS)

# Spares that the list uses, and no other change to a group
check-eco-spares: $(ECO_DB)
	SPARE_DB=$(ECO_DB) SPARE_REFERENCE=$(FLOW_BUILD)/3_1_global_place.odb \
	    SPARE_CHANGES=eco/$(ECO_NAME)/changes.txt SPARE_REVISION=$(ECO_REVISION) \
	    $(OPENROAD) scripts/check_spares.tcl

# ID at gate level
eco-id: $(ECO_NETLIST)
	scripts/revision_sim.sh $(ECO_NETLIST) $(ECO_ID) $(ECO_BUILD)/id

# Equivalence of the copy's netlist with the patched RTL, in functional mode
eco-equiv: $(ECO_SYNTH) $(ECO_NETLIST)
	scripts/eco_equiv.sh $(ECO_SYNTH) $(ECO_NETLIST) $(ECO_BUILD)/equiv

# The released netlist, which still reads 0x0200, must fail against the
# patched RTL at the ID read-back bit 0 and nowhere else
check-eco-equiv-cases: $(ECO_SYNTH) $(RELEASE_NETLIST)
	@scripts/eco_equiv.sh $(ECO_SYNTH) $(RELEASE_NETLIST) $(ECO_BUILD)/equiv_case > $(ECO_BUILD)/equiv_case.out 2>&1; \
	    status=$$?; cat $(ECO_BUILD)/equiv_case.out; \
	    test $$status -eq 1 || { echo "check-eco-equiv-cases: the unchanged netlist passed"; exit 1; }; \
	    grep -q "^eco equivalence: FAIL, 1 failures, .*: u_regs.core_rdata\[0\]" $(ECO_BUILD)/equiv_case.out \
	        || { echo "check-eco-equiv-cases: the failure was not core_rdata[0] alone"; exit 1; }
	@echo "check-eco-equiv-cases: the equivalence check fails on the netlist without the change"

eco-checks: check-eco-base-layers check-eco-spares eco-id eco-equiv check-eco-equiv-cases

# The copy's own sign-off, with the release's limits and a [frozen] table,
# against the patched RTL and bench and the netlist synthesized from them
.PHONY: eco-signoff
eco-signoff: $(ECO_DB) $(ECO_SYNTH)
	$(PYTHON_EXE) scripts/eco_design.py design.json $(ECO_BUILD) > $(ECO_BUILD)/design.json
	signoff run signoff/ragwort_dis_$(ECO_NAME).toml -j $(NUM_CORES) --out build/signoff/$(ECO_NAME)

# Picture of the change list's wires, the spares and the keep-out
.PHONY: eco-wires-image
eco-wires-image: $(ECO_BUILD)/ragwort_dis_eco_wires.png
$(ECO_BUILD)/ragwort_dis_eco_wires.png: $(ECO_DB) flow/eco_image.tcl flow/eco_image.py
	ECO_DIR=$(ECO_BUILD) ECO_CHANGES=eco/$(ECO_NAME)/changes.txt IMAGE_OUT=$@ $(OPENROAD) flow/eco_image.tcl

# Project checks on the released database
check-final-floorplan: $(RELEASE_DB)
	scripts/check_floorplan.sh $<
check-final-512x64: $(FLOW_BUILD)/1_synth.v $(RELEASE_NETLIST) $(RELEASE_DB) $(RELEASE_GDS)
	scripts/check_no_512x64.py $(FLOW_BUILD)/1_synth.v $(RELEASE_NETLIST) $(FLOW_BUILD)/7_eco.def $(RELEASE_GDS)
check-final-spares: $(RELEASE_DB)
	SPARE_DB=$< SPARE_REFERENCE=$(FLOW_BUILD)/3_1_global_place.odb SPARE_REVISION=0x0200 \
	    $(OPENROAD) scripts/check_spares.tcl
final-revision-sim: $(RELEASE_NETLIST)
	scripts/revision_sim.sh $(RELEASE_NETLIST) $(RELEASE_ID) $(CHECKS_BUILD)/final_revision
final-scan-sim: $(RELEASE_NETLIST)
	scripts/scan_shift.py --netlist $< --report $(SCAN_REPORT) --out $(CHECKS_BUILD)/final_scan

# Congestion picture of the global route. The router's map is filled only
# in a session with the GUI, so it runs under xvfb-run (Debian's xvfb).
.PHONY: congestion-image
congestion-image: $(FLOW_BUILD)/ragwort_dis_congestion.png
$(FLOW_BUILD)/ragwort_dis_congestion.png: $(FLOW_BUILD)/5_1_groute.odb flow/congestion_image.tcl flow/congestion_image.py
	@echo "flow/congestion_image.tcl > $(FLOW_LOGS)/congestion_image.log"
	@IMAGE_OUT=$@ PYTHON_EXE=$(PYTHON_EXE) timeout 30m xvfb-run -a $(OPENROAD:-exit=) -gui flow/congestion_image.tcl \
	    > $(FLOW_LOGS)/congestion_image.log 2>&1 || (tail -n 25 $(FLOW_LOGS)/congestion_image.log; exit 1)
	@test -s $@ || { echo "congestion-image: no picture written"; exit 1; }
	@grep "^congestion image:" $(FLOW_LOGS)/congestion_image.log

# Full sign-off: the flow to GDS, the sign-off command on the result, the
# hand-off views, the project's own checks and the late-change path. Every
# part runs even when an earlier one fails, and the target fails if any did.
# The late-change path works on its own copy and build folders, so it runs
# beside the main sign-off run, and its log is printed when both have ended.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
.PHONY: late-change signoff-tools

# Tools that only the end of the run needs, looked for before the flow starts
signoff-tools:
	@command -v xvfb-run > /dev/null || { echo "signoff: xvfb-run is missing (Debian package xvfb), and the congestion picture needs it"; exit 1; }

signoff: signoff-tools synth $(RELEASE_GDS)
	@$(MAKE) --no-print-directory late-change > build/late_change.log 2>&1 & late=$$!; \
	    status=0; \
	    signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out build/signoff/full || status=1; \
	    $(MAKE) --no-print-directory views || status=1; \
	    $(MAKE) --no-print-directory check-final-floorplan || status=1; \
	    $(MAKE) --no-print-directory check-final-512x64 || status=1; \
	    $(MAKE) --no-print-directory check-final-spares || status=1; \
	    $(MAKE) --no-print-directory final-revision-sim || status=1; \
	    $(MAKE) --no-print-directory check-revision-cases NETLIST=$(RELEASE_NETLIST) EXPECTED=$(RELEASE_ID) || status=1; \
	    $(MAKE) --no-print-directory final-scan-sim || status=1; \
	    $(MAKE) --no-print-directory xcheck || status=1; \
	    $(MAKE) --no-print-directory route-image || status=1; \
	    $(MAKE) --no-print-directory place-image || status=1; \
	    $(MAKE) --no-print-directory congestion-image || status=1; \
	    wait $$late || status=1; \
	    echo "late-change path, from build/late_change.log:"; \
	    cat build/late_change.log; \
	    exit $$status

late-change:
	@status=0; \
	    $(MAKE) --no-print-directory functional-eco || status=1; \
	    $(MAKE) --no-print-directory eco-checks || status=1; \
	    $(MAKE) --no-print-directory eco-wires-image || status=1; \
	    $(MAKE) --no-print-directory eco-signoff || status=1; \
	    $(MAKE) --no-print-directory check-base-layers-cases || status=1; \
	    test $$status -eq 0 && echo "late-change path: every step passed" || echo "late-change path: FAIL"; \
	    exit $$status
