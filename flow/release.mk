# Release 1.2 as a metal-only change of release 1.1. The base layers are
# built from the RTL of record with the 1.2 difference taken back out, in a
# tree of their own, so that their stage stamps name the same files with the
# same content as release 1.1's runs. The change list is then applied to the
# base's routed database, and the result is what sign-off reads and ships.

BASE_TREE := build/base
BASE_FLOW := $(BASE_TREE)/build/flow
BASE_PATCH := eco/data_ack/source.patch
BASE_RTL_SUMS := eco/data_ack/base_rtl.sha256
BASE_COMMIT := cdca221
ECO_NAME := data_ack
ECO_BUILD := build/eco/$(ECO_NAME)
ECO_REVISION := 0x0102
ECO_ID := 52440102
ECO_DB := $(ECO_BUILD)/ragwort_dis.odb
ECO_GDS := $(ECO_BUILD)/ragwort_dis.gds
ECO_NETLIST := $(ECO_BUILD)/ragwort_dis.v
ECO_CASE := $(ECO_BUILD)/cases
PYTHON_EXE ?= python3

.PHONY: base base-patch functional-eco eco-checks check-eco-base-layers check-eco-spares eco-id
.PHONY: eco-equiv check-eco-equiv-cases eco-scan-sim

# Both files are generated from release 1.1's commit: the RTL difference,
# and the checksums of release 1.1's RTL, which the base tree must match
base-patch:
	@{ echo "RTL of release 1.2 against release 1.1 (commit $(BASE_COMMIT)), written by make base-patch."; \
	    echo "make base applies it in reverse to rebuild release 1.1's base layers."; \
	    echo; git diff $(BASE_COMMIT) -- rtl; } > $(BASE_PATCH)
	@rm -rf build/base-sums && mkdir -p build/base-sums
	@git archive $(BASE_COMMIT) rtl | tar -x -C build/base-sums
	@cd build/base-sums && sha256sum $$(find rtl -type f | LC_ALL=C sort) > $(CURDIR)/$(BASE_RTL_SUMS)

# Base tree and its flow. The copy is refreshed on every call and its RTL
# checked against release 1.1's, and the flow's own stamps decide what runs.
base:
	@mkdir -p $(BASE_TREE)
	@cp -r Makefile design.json flow rtl scripts signoff tb tests eco $(BASE_TREE)/
	@patch -s -R -d $(BASE_TREE) -p1 < $(BASE_PATCH)
	@cd $(BASE_TREE) && sha256sum --quiet -c $(CURDIR)/$(BASE_RTL_SUMS) \
	    || { echo "base: the base tree's RTL is not release 1.1's"; exit 1; }
	@cd $(BASE_TREE) && test $$(find rtl -type f | wc -l) -eq $$(wc -l < $(CURDIR)/$(BASE_RTL_SUMS)) \
	    || { echo "base: the base tree has RTL files that release 1.1 does not have"; exit 1; }
	@echo "base: RTL of release 1.1 in $(BASE_TREE)"
	$(MAKE) -C $(BASE_TREE) --no-print-directory gds place

$(BASE_FLOW)/7_eco.odb $(BASE_FLOW)/7_eco.gds $(BASE_FLOW)/3_1_global_place.odb: base
	@test -f $@

# Functional ECO, GDS and netlist of the copy
$(eval $(call flow_stamp,functional_eco,eco/$(ECO_NAME)/changes.txt flow/functional_eco.tcl flow/common.tcl \
    flow/setup.tcl flow/report.tcl flow/ragwort_dis.func.sdc flow/gds.tcl flow/gds.py))
functional-eco: $(ECO_DB)
$(ECO_DB): $(BASE_FLOW)/7_eco.odb $(FLOW_STAMPS)/functional_eco.sha256 $(MEMORY_LIST)
	@rm -rf $(ECO_BUILD)
	@mkdir -p $(ECO_BUILD)
	@echo "flow/functional_eco.tcl (eco/$(ECO_NAME)) > $(ECO_BUILD)/functional_eco.log"
	@ECO_DB=$(BASE_FLOW)/7_eco.odb ECO_CHANGES=eco/$(ECO_NAME)/changes.txt ECO_DIR=$(ECO_BUILD) \
	    ECO_SCAN_REPORT=$(BASE_FLOW)/reports/3_1_scan_chains.txt \
	    $(OPENROAD) flow/functional_eco.tcl > $(ECO_BUILD)/functional_eco.log 2>&1 \
	    || (tail -n 25 $(ECO_BUILD)/functional_eco.log; rm -f $@; exit 1)
	@grep "^functional eco:" $(ECO_BUILD)/functional_eco.log
	@cat $(ECO_BUILD)/new_paths.txt
	@GDS_DEF=$(ECO_BUILD)/ragwort_dis.def GDS_OUT=$(ECO_GDS) tclsh flow/gds.tcl > $(ECO_BUILD)/gds.log 2>&1 \
	    || (tail -n 25 $(ECO_BUILD)/gds.log; rm -f $@; exit 1)
	@tail -n 1 $(ECO_BUILD)/gds.log
	@touch $@
$(ECO_GDS) $(ECO_NETLIST): $(ECO_DB)
	@test -f $@

# Nothing below the metal changed
check-eco-base-layers: $(ECO_GDS) $(BASE_FLOW)/7_eco.gds
	$(PYTHON_EXE) scripts/check_base_layers.py $(BASE_FLOW)/7_eco.gds $(ECO_GDS)

# Spares that the list uses, and no other change to a group
check-eco-spares: $(ECO_DB) $(BASE_FLOW)/3_1_global_place.odb
	SPARE_DB=$(ECO_DB) SPARE_REFERENCE=$(BASE_FLOW)/3_1_global_place.odb \
	    SPARE_CHANGES=eco/$(ECO_NAME)/changes.txt SPARE_REVISION=$(ECO_REVISION) \
	    $(OPENROAD) scripts/check_spares.tcl

# ID at gate level
eco-id: $(ECO_NETLIST)
	scripts/revision_sim.sh $(ECO_NETLIST) $(ECO_ID) $(ECO_BUILD)/id

# Scan shift through every chain of the copy, the DATA_ACK flop included
eco-scan-sim: $(ECO_NETLIST)
	scripts/scan_shift.py --netlist $(ECO_NETLIST) --report $(ECO_BUILD)/scan_chains.txt --out $(ECO_BUILD)/scan

eco-checks: check-eco-base-layers check-eco-spares eco-id eco-scan-sim eco-equiv check-eco-equiv-cases

# Picture of the released layout
eco-image: $(ECO_BUILD)/ragwort_dis_route.png
$(ECO_BUILD)/ragwort_dis_route.png: $(ECO_GDS) flow/gds_image.tcl flow/gds_image.py
	IMAGE_GDS=$(ECO_GDS) IMAGE_OUT=$@ tclsh flow/gds_image.tcl

# Picture of the change list's wires, the spares and the keep-out
eco-wires-image: $(ECO_BUILD)/ragwort_dis_eco_wires.png
$(ECO_BUILD)/ragwort_dis_eco_wires.png: $(ECO_DB) flow/eco_image.tcl flow/eco_image.py
	ECO_DIR=$(ECO_BUILD) ECO_CHANGES=eco/$(ECO_NAME)/changes.txt IMAGE_OUT=$@ $(OPENROAD) flow/eco_image.tcl

# Flow checks on the released database
check-final-floorplan: $(ECO_DB)
	scripts/check_floorplan.sh $<
check-final-512x64: $(FLOW_BUILD)/1_synth.v $(ECO_NETLIST) $(ECO_DB) $(ECO_GDS)
	scripts/check_no_512x64.py $(FLOW_BUILD)/1_synth.v $(ECO_NETLIST) $(ECO_BUILD)/ragwort_dis.def $(ECO_GDS)

# Full sign-off: release 1.1's base from its stages, the change list, the
# sign-off command on the result, the hand-off views, and the project's own
# checks. Every part runs even when an earlier one fails, and the target
# fails if any did. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
.PHONY: signoff eco-image eco-wires-image check-final-floorplan check-final-512x64
signoff: synth $(ECO_DB)
	@status=0; \
	    signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out build/signoff/full || status=1; \
	    $(MAKE) --no-print-directory views || status=1; \
	    $(MAKE) --no-print-directory check-final-floorplan || status=1; \
	    $(MAKE) --no-print-directory check-final-512x64 || status=1; \
	    $(MAKE) --no-print-directory check-eco-spares || status=1; \
	    $(MAKE) --no-print-directory check-eco-base-layers || status=1; \
	    $(MAKE) --no-print-directory check-base-layers-cases || status=1; \
	    $(MAKE) --no-print-directory eco-id || status=1; \
	    $(MAKE) --no-print-directory check-revision-cases NETLIST=$(ECO_NETLIST) EXPECTED=$(ECO_ID) || status=1; \
	    $(MAKE) --no-print-directory eco-equiv || status=1; \
	    $(MAKE) --no-print-directory check-eco-equiv-cases || status=1; \
	    $(MAKE) --no-print-directory eco-scan-sim || status=1; \
	    $(MAKE) --no-print-directory xcheck || status=1; \
	    $(MAKE) --no-print-directory eco-image || status=1; \
	    $(MAKE) --no-print-directory eco-wires-image || status=1; \
	    exit $$status

# Equivalence of the copy's netlist with the RTL of record, synthesized by
# the flow's own script, in functional mode
eco-equiv: $(FLOW_BUILD)/1_synth.v $(ECO_NETLIST)
	scripts/eco_equiv.sh $(FLOW_BUILD)/1_synth.v $(ECO_NETLIST) $(ECO_BUILD)/equiv

# The change list without the CTRL[1] read-back term, applied to the base's
# netlist alone, must fail at core_rdata[1] and nowhere else
check-eco-equiv-cases: $(FLOW_BUILD)/1_synth.v $(BASE_FLOW)/7_eco.odb $(MEMORY_LIST)
	@rm -rf $(ECO_CASE) && mkdir -p $(ECO_CASE)
	@sed '/^# CTRL read-back, bit 1/,/^$$/d' eco/$(ECO_NAME)/changes.txt > $(ECO_CASE)/changes.txt
	@! grep -q "_62963_" $(ECO_CASE)/changes.txt \
	    || { echo "check-eco-equiv-cases: the bad change list still has the read-back term"; exit 1; }
	@ECO_DB=$(BASE_FLOW)/7_eco.odb ECO_CHANGES=$(ECO_CASE)/changes.txt ECO_DIR=$(ECO_CASE) ECO_NETLIST_ONLY=1 \
	    ECO_SCAN_REPORT=$(BASE_FLOW)/reports/3_1_scan_chains.txt \
	    $(OPENROAD) flow/functional_eco.tcl > $(ECO_CASE)/functional_eco.log 2>&1 \
	    || (tail -n 25 $(ECO_CASE)/functional_eco.log; exit 1)
	@scripts/eco_equiv.sh $(FLOW_BUILD)/1_synth.v $(ECO_CASE)/ragwort_dis.v $(ECO_CASE)/equiv > $(ECO_CASE)/equiv.out 2>&1; \
	    status=$$?; cat $(ECO_CASE)/equiv.out; \
	    test $$status -eq 1 || { echo "check-eco-equiv-cases: the change list without the read-back term passed"; exit 1; }; \
	    grep -q "^eco equivalence: FAIL, 1 failures, .*: u_regs.core_rdata\[1\]\$$_DFFE_PP_.cut_next$$" $(ECO_CASE)/equiv.out \
	        || { echo "check-eco-equiv-cases: the failure was not core_rdata[1] alone"; exit 1; }
	@echo "check-eco-equiv-cases: the equivalence check fails on the change list without the read-back term"
