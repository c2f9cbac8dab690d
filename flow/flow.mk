# Physical flow of ragwort_dis to GDS and its sign-off, run from the repository root.
# Each stage rebuilds when the content of its committed inputs changes.

FLOW_BUILD := build/flow
FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_LOGS := $(FLOW_BUILD)/logs
RTL_FILE_LIST ?= rtl/files.f
export RTL_FILE_LIST

# Runs are pinned to 8 threads so that they repeat exactly
export NUM_CORES := 8
OPENROAD := openroad -no_init -no_splash -threads $(NUM_CORES) -exit
YOSYS := yosys -q

FLOW_COMMON := flow/setup.tcl flow/common.tcl flow/ragwort_dis.func.sdc
MEMORY_LIST := $(FLOW_BUILD)/memory_list.txt

.PHONY: memory-list synth floorplan place dplace groute cts route eco gds place-image check-floorplan check-512x64 check-flow-cases \
    check-power-sources
.PHONY: route-image check-spares clean-flow
.PHONY: FLOW_FORCE
FLOW_FORCE:

$(FLOW_STAMPS) $(FLOW_LOGS):
	mkdir -p $@

# One OpenROAD session with its log; the log's tail is shown on failure
define flow_openroad
	@echo "$(1) > $(FLOW_LOGS)/$(2).log"
	@$(OPENROAD) $(1) > $(FLOW_LOGS)/$(2).log 2>&1 || (tail -n 25 $(FLOW_LOGS)/$(2).log; exit 1)
endef

# Write-if-changed: a stamp's time moves only when its inputs' content does
define flow_stamp
$(FLOW_STAMPS)/$(1).sha256: $(2) FLOW_FORCE | $(FLOW_STAMPS)
	@new=$$$$(mktemp $$@.XXXXXX) && sha256sum $(2) > $$$$new \
	    && if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@ && echo "$(1): inputs changed"; fi
endef

# Memory list, from the installed kit
memory-list: $(MEMORY_LIST)
$(MEMORY_LIST): scripts/memory_list.tcl FLOW_FORCE | $(FLOW_STAMPS)
	@new=$$(mktemp $@.XXXXXX) && tclsh scripts/memory_list.tcl $$new \
	    && if cmp -s $$new $@; then rm $$new; else mv $$new $@ && echo "memory list written"; fi

# Synthesis
RTL_SOURCES = $(sort $(shell find $(dir $(RTL_FILE_LIST)) -type f))
$(eval $(call flow_stamp,synth,$(RTL_SOURCES) flow/synth.tcl flow/setup.tcl $(MEMORY_LIST)))
synth: $(FLOW_BUILD)/1_synth.v
$(FLOW_BUILD)/1_synth.v: $(FLOW_STAMPS)/synth.sha256 | $(FLOW_LOGS)
	@echo "flow/synth.tcl > $(FLOW_LOGS)/1_synth.log"
	@$(YOSYS) -l $(FLOW_LOGS)/1_synth.log -c flow/synth.tcl > /dev/null || (tail -n 25 $(FLOW_LOGS)/1_synth.log; exit 1)
	@grep -A4 "Chip area" $(FLOW_BUILD)/reports/synth_stat.txt

# Floorplan and power grid
$(eval $(call flow_stamp,floorplan,$(FLOW_COMMON) $(MEMORY_LIST) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl))
floorplan: $(FLOW_BUILD)/2_floorplan.odb
$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/1_synth.v $(FLOW_STAMPS)/floorplan.sha256 | $(FLOW_LOGS)
	$(call flow_openroad,flow/floorplan.tcl,2_floorplan)
	@cat $(FLOW_BUILD)/reports/2_floorplan.cells.txt
	@grep -E "^(outline|keep-out|mouths):" $(FLOW_LOGS)/2_floorplan.log

# Global placement, scan stitching and legalization, which CI runs
$(eval $(call flow_stamp,place,$(FLOW_COMMON) flow/global_place.tcl flow/checks.tcl))
place: $(FLOW_BUILD)/3_1_global_place.odb
$(FLOW_BUILD)/3_1_global_place.odb: $(FLOW_BUILD)/2_floorplan.odb $(FLOW_STAMPS)/place.sha256 | $(FLOW_LOGS)
	$(call flow_openroad,flow/global_place.tcl,3_1_global_place)
	@grep -E "^(check:|tns|wns)" $(FLOW_LOGS)/3_1_global_place.log

# Design repair and detailed placement
$(eval $(call flow_stamp,dplace,$(FLOW_COMMON) flow/detail_place.tcl flow/checks.tcl))
dplace: $(FLOW_BUILD)/3_place.odb
$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_1_global_place.odb $(FLOW_STAMPS)/dplace.sha256 | $(FLOW_LOGS)
	$(call flow_openroad,flow/detail_place.tcl,3_place)
	@grep -E "^(check:|tns|wns)" $(FLOW_LOGS)/3_place.log

# Global route for the congestion map
$(eval $(call flow_stamp,groute,$(FLOW_COMMON) flow/global_route.tcl))
groute: $(FLOW_BUILD)/3_groute.odb
$(FLOW_BUILD)/3_groute.odb: $(FLOW_BUILD)/3_place.odb $(FLOW_STAMPS)/groute.sha256 | $(FLOW_LOGS)
	$(call flow_openroad,flow/global_route.tcl,3_groute)
	@sed -n '/Final congestion report/,/^Total /p' $(FLOW_LOGS)/3_groute.log
	@grep -E "^congestion:" $(FLOW_LOGS)/3_groute.log

# Clock trees, early macro clock, setup and hold repair
$(eval $(call flow_stamp,cts,$(FLOW_COMMON) flow/clock.tcl flow/report.tcl flow/checks.tcl))
cts: $(FLOW_BUILD)/4_cts.odb
$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/3_place.odb $(FLOW_STAMPS)/cts.sha256 | $(FLOW_LOGS)
	$(call flow_openroad,flow/clock.tcl,4_cts)
	@cat $(FLOW_BUILD)/reports/4_cts.clock.txt $(FLOW_BUILD)/reports/4_cts.port_registers.txt
	@head -n 2 $(FLOW_BUILD)/reports/4_cts.timing.txt

# Global route and repair on the routed lengths
$(eval $(call flow_stamp,groute_repair,$(FLOW_COMMON) flow/route_global.tcl flow/report.tcl))
$(FLOW_BUILD)/5_1_groute.odb: $(FLOW_BUILD)/4_cts.odb $(FLOW_STAMPS)/groute_repair.sha256 | $(FLOW_LOGS)
	$(call flow_openroad,flow/route_global.tcl,5_1_groute)
	@grep -E "^(placed:|5_groute)" $(FLOW_LOGS)/5_1_groute.log

# Fill, detailed route, antenna repair, and the final database, DEF, netlist and SPEF
$(eval $(call flow_stamp,route,$(FLOW_COMMON) flow/route.tcl flow/report.tcl))
route: $(FLOW_BUILD)/6_final.odb
$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/5_1_groute.odb $(FLOW_STAMPS)/route.sha256 | $(FLOW_LOGS)
	$(call flow_openroad,flow/route.tcl,5_route)
	@grep -E "^\[INFO DRT-0199\]" $(FLOW_LOGS)/5_route.log || true
	@head -n 2 $(FLOW_BUILD)/reports/6_final.timing.txt

# Fixes on the routed database, in rounds
$(eval $(call flow_stamp,eco,$(FLOW_COMMON) flow/eco.tcl flow/eco.sh flow/report.tcl))
eco: $(FLOW_BUILD)/7_eco.odb
$(FLOW_BUILD)/7_eco.odb: $(FLOW_BUILD)/6_final.odb $(FLOW_STAMPS)/eco.sha256 | $(FLOW_LOGS)
	@OPENROAD="$(OPENROAD)" flow/eco.sh

# GDS, streamed by KLayout
$(eval $(call flow_stamp,gds,flow/setup.tcl flow/gds.tcl flow/gds.py scripts/check_no_512x64.py $(MEMORY_LIST)))
gds: $(FLOW_BUILD)/7_eco.gds
$(FLOW_BUILD)/7_eco.gds: $(FLOW_BUILD)/7_eco.odb $(FLOW_STAMPS)/gds.sha256 | $(FLOW_LOGS)
	@echo "flow/gds.tcl > $(FLOW_LOGS)/7_gds.log"
	@tclsh flow/gds.tcl > $(FLOW_LOGS)/7_gds.log 2>&1 || (tail -n 25 $(FLOW_LOGS)/7_gds.log; exit 1)
	@tail -n 3 $(FLOW_LOGS)/7_gds.log

# IR-drop feed points for sign-off, at the chip grid's expected crossings of
# the supply stripes. The file is committed, so it is written again only by hand.
.PHONY: power-sources
power-sources: $(FLOW_BUILD)/2_floorplan.odb
	POWER_DB=$< POWER_OUT=signoff/ragwort_dis.power.toml $(OPENROAD) scripts/power_sources.tcl

# The committed feed points against the floorplan's stripes. A stripe that
# the grid no longer has would otherwise show only in sign-off's IR drop.
POWER_SOURCES ?= signoff/ragwort_dis.power.toml
check-power-sources: $(FLOW_BUILD)/2_floorplan.odb
	@POWER_DB=$< POWER_OUT=$(FLOW_BUILD)/power_sources.toml $(OPENROAD) scripts/power_sources.tcl \
	    > $(FLOW_LOGS)/power_sources.log 2>&1 || (tail -n 25 $(FLOW_LOGS)/power_sources.log; exit 1)
	@if diff $(POWER_SOURCES) $(FLOW_BUILD)/power_sources.toml > $(FLOW_BUILD)/power_sources.diff; then \
	    echo "power sources: $(POWER_SOURCES) matches the floorplan's stripes"; \
	else \
	    cat $(FLOW_BUILD)/power_sources.diff; \
	    echo "power sources: FAIL, $(POWER_SOURCES) differs from the floorplan (make power-sources writes it)"; \
	    exit 1; \
	fi

# Picture of the placed design
place-image: $(FLOW_BUILD)/ragwort_dis_place.png
$(FLOW_BUILD)/ragwort_dis_place.png: $(FLOW_BUILD)/3_place.odb flow/image.tcl flow/image.py
	$(call flow_openroad,flow/image.tcl,image)

# Picture of the routed design
route-image: $(FLOW_BUILD)/ragwort_dis_route.png
$(FLOW_BUILD)/ragwort_dis_route.png: $(FLOW_BUILD)/7_eco.gds flow/gds_image.tcl flow/gds_image.py
	tclsh flow/gds_image.tcl

# Flow-side checks, on the database that CI places
check-floorplan: $(FLOW_BUILD)/3_1_global_place.odb
	scripts/check_floorplan.sh $<
check-512x64: $(FLOW_BUILD)/1_synth.v $(FLOW_BUILD)/3_1_global_place.odb
	scripts/check_no_512x64.py $^
check-spares: $(FLOW_BUILD)/3_1_global_place.odb
	SPARE_DB=$< SPARE_REFERENCE=$< $(OPENROAD) scripts/check_spares.tcl

# Each check fails on its bad case in tests/cases
check-flow-cases: $(FLOW_BUILD)/3_1_global_place.odb
	@mkdir -p $(FLOW_BUILD)/cases
	@scripts/check_no_512x64.py tests/cases/flow_bad_512x64.v > $(FLOW_BUILD)/cases/flow_bad_512x64.out; \
	    status=$$?; cat $(FLOW_BUILD)/cases/flow_bad_512x64.out; \
	    test $$status -eq 1 && grep -q "1 instance(s) of RM_IHPSG13_1P_512x64_c2_bm_bist: u_mem" $(FLOW_BUILD)/cases/flow_bad_512x64.out
	@CASE_DB=$< $(OPENROAD) tests/cases/flow_bad_floorplan.tcl > $(FLOW_BUILD)/cases/flow_bad_floorplan.log 2>&1
	@scripts/check_floorplan.sh $(FLOW_BUILD)/cases/flow_bad_floorplan.odb > $(FLOW_BUILD)/cases/flow_bad_floorplan.out 2>&1; \
	    status=$$?; grep -E "^FAIL|^floorplan check" $(FLOW_BUILD)/cases/flow_bad_floorplan.out; \
	    test $$status -eq 1 \
	    && grep -q "u_rbuf/u_bank2/u_mem is R180, not MX" $(FLOW_BUILD)/cases/flow_bad_floorplan.out \
	    && grep -q "lies in the keep-out" $(FLOW_BUILD)/cases/flow_bad_floorplan.out \
	    && grep -q "port tcp_tvalid is on the west edge, not east" $(FLOW_BUILD)/cases/flow_bad_floorplan.out \
	    && grep -q "ahb_hsel has a wire on Metal2 in the keep-out" $(FLOW_BUILD)/cases/flow_bad_floorplan.out \
	    && grep -q "tcp_tready is routed on TopMetal1" $(FLOW_BUILD)/cases/flow_bad_floorplan.out \
	    && grep -q "tcp_tready has a Metal5 to TopMetal1 via (TopVia1EWNS)" $(FLOW_BUILD)/cases/flow_bad_floorplan.out
	@scripts/check_lef_keepout.py tests/cases/views_bad_keepout.lef > $(FLOW_BUILD)/cases/views_bad_keepout.out; \
	    status=$$?; cat $(FLOW_BUILD)/cases/views_bad_keepout.out; \
	    test $$status -eq 1 \
	    && test $$(grep -c "^FAIL" $(FLOW_BUILD)/cases/views_bad_keepout.out) -eq 2 \
	    && grep -q "PIN ahb_hsel has a Metal2 shape" $(FLOW_BUILD)/cases/views_bad_keepout.out \
	    && grep -q "OBS on Metal2 at 780.000 640.000 800.000 660.000" $(FLOW_BUILD)/cases/views_bad_keepout.out
	@CASE_DB=$< CASE_OUT=$(FLOW_BUILD)/cases/spares_bad.odb $(OPENROAD) tests/cases/spares_bad.tcl > $(FLOW_BUILD)/cases/spares_bad.log 2>&1 \
	    || (tail -n 20 $(FLOW_BUILD)/cases/spares_bad.log; exit 1)
	@SPARE_DB=$(FLOW_BUILD)/cases/spares_bad.odb SPARE_REFERENCE=$< $(OPENROAD) scripts/check_spares.tcl \
	    > $(FLOW_BUILD)/cases/spares_bad.out 2>&1; \
	    status=$$?; grep -E "^FAIL|^check_spares" $(FLOW_BUILD)/cases/spares_bad.out; \
	    test $$status -eq 1 \
	    && grep -q "spare_g03_mux2_1_0 of spare_g03 is sg13g2_mux2_1 .* placed as" $(FLOW_BUILD)/cases/spares_bad.out \
	    && grep -q "spare_g07_inv_1_0/A of spare_g07 is left open" $(FLOW_BUILD)/cases/spares_bad.out \
	    && grep -q "spare_g11_xor2_1_0 of spare_g11 is missing" $(FLOW_BUILD)/cases/spares_bad.out \
	    && grep -q "spare_g15_nand2_1_0/A of spare_g15 is on .*, not on one of its group's ties" $(FLOW_BUILD)/cases/spares_bad.out \
	    && grep -q "spare_g19_buf_8_0/X of spare_g19 drives spares_bad_used without a change list" $(FLOW_BUILD)/cases/spares_bad.out \
	    && grep -q "^check_spares: FAIL (9 failures, 5 of 40 groups broken)" $(FLOW_BUILD)/cases/spares_bad.out
	@awk '{ print } /^sources.VSS = \[/ { print "  [\"TopMetal1\", 965.900, 1175.000]," }' signoff/ragwort_dis.power.toml \
	    > $(FLOW_BUILD)/cases/power_sources_stale.toml
	@$(MAKE) --no-print-directory check-power-sources POWER_SOURCES=$(FLOW_BUILD)/cases/power_sources_stale.toml \
	    > $(FLOW_BUILD)/cases/power_sources_stale.out 2>&1; \
	    status=$$?; grep -E "^<|FAIL" $(FLOW_BUILD)/cases/power_sources_stale.out; \
	    test $$status -ne 0 \
	    && grep -q '^< *\["TopMetal1", 965.900, 1175.000\],' $(FLOW_BUILD)/cases/power_sources_stale.out \
	    && grep -q "power sources: FAIL" $(FLOW_BUILD)/cases/power_sources_stale.out
	@echo "check-flow-cases: the 512x64, floorplan, LEF keep-out, spare and feed point checks fail on their bad cases"

clean-flow:
	rm -rf $(FLOW_BUILD)
