# Functional ECO on a copy of the routed database, from a change list in eco/,
# with the checks that make it metal-only. The revision bump is the first one.

ECO_NAME ?= revision_0102
ECO_REVISION ?= 0x0102
ECO_ID ?= 52440102
ECO_BUILD = build/eco/$(ECO_NAME)

.PHONY: functional-eco eco-signoff

functional-eco: $(FLOW_BUILD)/7_eco.odb $(FLOW_BUILD)/7_eco.gds $(FLOW_BUILD)/3_1_global_place.odb
	@rm -rf $(ECO_BUILD)
	@mkdir -p $(ECO_BUILD)
	@echo "flow/functional_eco.tcl (eco/$(ECO_NAME)) > $(ECO_BUILD)/functional_eco.log"
	@ECO_DB=$(FLOW_BUILD)/7_eco.odb ECO_CHANGES=eco/$(ECO_NAME)/changes.txt ECO_DIR=$(ECO_BUILD) \
	    $(OPENROAD) flow/functional_eco.tcl > $(ECO_BUILD)/functional_eco.log 2>&1 \
	    || (tail -n 25 $(ECO_BUILD)/functional_eco.log; exit 1)
	@grep "^functional eco:" $(ECO_BUILD)/functional_eco.log
	@GDS_DEF=$(ECO_BUILD)/ragwort_dis.def GDS_OUT=$(ECO_BUILD)/ragwort_dis.gds tclsh flow/gds.tcl > $(ECO_BUILD)/gds.log 2>&1 \
	    || (tail -n 25 $(ECO_BUILD)/gds.log; exit 1)
	$(PYTHON_EXE) scripts/check_base_layers.py $(FLOW_BUILD)/7_eco.gds $(ECO_BUILD)/ragwort_dis.gds
	SPARE_DB=$(ECO_BUILD)/ragwort_dis.odb SPARE_REFERENCE=$(FLOW_BUILD)/3_1_global_place.odb \
	    SPARE_CHANGES=eco/$(ECO_NAME)/changes.txt SPARE_REVISION=$(ECO_REVISION) \
	    $(OPENROAD) scripts/check_spares.tcl | grep -v ", intact$$"
	@rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb
	@cp -r rtl tb $(ECO_BUILD)/
	patch -s -d $(ECO_BUILD) -p1 < eco/$(ECO_NAME)/source.patch
	grep -q "16'h$(patsubst 0x%,%,$(ECO_REVISION))" $(ECO_BUILD)/rtl/rg_regs_core.sv
	scripts/revision_sim.sh $(ECO_BUILD)/ragwort_dis.v $(ECO_ID) $(ECO_BUILD)/sim

# Sign-off of the copy, against the patched RTL and bench and a netlist
# synthesized from them in the copy's own build folder
eco-signoff: functional-eco
	$(PYTHON_EXE) scripts/eco_design.py design.json $(ECO_BUILD) > $(ECO_BUILD)/design.json
	@mkdir -p $(ECO_BUILD)/build/flow
	@cp $(FLOW_BUILD)/memory_list.txt $(ECO_BUILD)/build/flow/
	@ln -sfn $(CURDIR)/flow $(ECO_BUILD)/flow
	@echo "flow/synth.tcl (eco/$(ECO_NAME)) > $(ECO_BUILD)/build/flow/1_synth.log"
	@cd $(ECO_BUILD) && $(YOSYS) -l build/flow/1_synth.log -c flow/synth.tcl > /dev/null \
	    || (tail -n 25 build/flow/1_synth.log; exit 1)
	signoff run signoff/ragwort_dis_$(ECO_NAME).toml -j $(NUM_CORES) --out build/signoff/$(ECO_NAME)
