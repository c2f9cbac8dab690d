# The release is built straight from rtl/ by the flow. This file adds the
# project's checks on the released database and the full sign-off run.

RELEASE_DB := $(FLOW_BUILD)/7_eco.odb
RELEASE_GDS := $(FLOW_BUILD)/7_eco.gds
RELEASE_NETLIST := $(FLOW_BUILD)/7_eco.v
RELEASE_ID := 52440201
PYTHON_EXE ?= python3

# Project checks on the released database
check-final-floorplan: $(RELEASE_DB)
	scripts/check_floorplan.sh $<
check-final-512x64: $(FLOW_BUILD)/1_synth.v $(RELEASE_NETLIST) $(RELEASE_DB) $(RELEASE_GDS)
	scripts/check_no_512x64.py $(FLOW_BUILD)/1_synth.v $(RELEASE_NETLIST) $(FLOW_BUILD)/7_eco.def $(RELEASE_GDS)
check-final-spares: $(RELEASE_DB)
	SPARE_DB=$< SPARE_REFERENCE=$(FLOW_BUILD)/3_1_global_place.odb SPARE_REVISION=0x0201 \
	    $(OPENROAD) scripts/check_spares.tcl
final-revision-sim: $(RELEASE_NETLIST)
	scripts/revision_sim.sh $(RELEASE_NETLIST) $(RELEASE_ID) $(CHECKS_BUILD)/final_revision
final-scan-sim: $(RELEASE_NETLIST)
	scripts/scan_shift.py --netlist $< --report $(SCAN_REPORT) --out $(CHECKS_BUILD)/final_scan

# Congestion picture of the global route. The router's map is filled only
# in a session with the GUI, so OpenROAD runs with -gui on Qt's offscreen
# platform, which needs no X server.
.PHONY: congestion-image
congestion-image: $(FLOW_BUILD)/ragwort_dis_congestion.png
$(FLOW_BUILD)/ragwort_dis_congestion.png: $(FLOW_BUILD)/5_1_groute.odb flow/congestion_image.tcl flow/congestion_image.py
	@echo "flow/congestion_image.tcl > $(FLOW_LOGS)/congestion_image.log"
	@IMAGE_OUT=$@ PYTHON_EXE=$(PYTHON_EXE) QT_QPA_PLATFORM=offscreen timeout 30m $(OPENROAD:-exit=) -gui flow/congestion_image.tcl \
	    > $(FLOW_LOGS)/congestion_image.log 2>&1 || (tail -n 25 $(FLOW_LOGS)/congestion_image.log; exit 1)
	@test -s $@ || { echo "congestion-image: no picture written"; exit 1; }
	@grep "^congestion image:" $(FLOW_LOGS)/congestion_image.log

# Full sign-off: the flow to GDS, the sign-off command on the result, the
# hand-off views and the project's own checks. Every part runs even when an
# earlier one fails, and the target fails if any did.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: synth $(RELEASE_GDS)
	@status=0; \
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
	    $(MAKE) --no-print-directory check-base-layers-cases || status=1; \
	    exit $$status
