# Hand-off views of the released database, from the repository root into build/views

VIEWS_BUILD := build/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_FILES := $(VIEWS_BUILD)/ragwort_dis.lef \
    $(foreach corner,$(VIEW_CORNERS),$(foreach kind,lib spef sdc,$(VIEWS_BUILD)/ragwort_dis_$(corner).$(kind))) \
    $(VIEWS_BUILD)/ragwort_dis.v $(VIEWS_BUILD)/ragwort_dis.gds

.PHONY: views

views: $(VIEW_FILES)
	@grep -h "^views:" $(FLOW_LOGS)/8_views_*.log

$(VIEWS_BUILD):
	mkdir -p $@

$(VIEW_FILES): export VIEW_DB := $(RELEASE_DB)

$(eval $(call flow_stamp,views,flow/setup.tcl flow/views.tcl flow/views_sdc.tcl flow/views_sdc_check.tcl \
    scripts/check_lef_keepout.py flow/ragwort_dis.func.sdc $(MEMORY_LIST)))

# Abstract, with its keep-out check
$(VIEWS_BUILD)/ragwort_dis.lef: export VIEW := abstract
$(VIEWS_BUILD)/ragwort_dis.lef: $(RELEASE_DB) $(FLOW_STAMPS)/views.sha256 | $(FLOW_LOGS)
	$(call flow_openroad,flow/views.tcl,8_views_abstract)

# Parasitics and timing model, one session for each corner. VIEW is the
# corner's short name, the first word of its full one.
$(VIEWS_BUILD)/ragwort_dis_%.lib $(VIEWS_BUILD)/ragwort_dis_%.spef: export VIEW = $(firstword $(subst _, ,$*))
$(VIEWS_BUILD)/ragwort_dis_%.lib $(VIEWS_BUILD)/ragwort_dis_%.spef: $(RELEASE_DB) $(FLOW_STAMPS)/views.sha256 | $(FLOW_LOGS)
	$(call flow_openroad,flow/views.tcl,8_views_$*)

# Constraints of each corner, written in OpenROAD from the functional SDC and
# then timed alone in OpenSTA on the hand-off netlist and SPEF
$(VIEWS_BUILD)/ragwort_dis_%.sdc: export VIEW = $(firstword $(subst _, ,$*))
$(VIEWS_BUILD)/ragwort_dis_%.sdc: $(RELEASE_DB) $(VIEWS_BUILD)/ragwort_dis_%.spef $(VIEWS_BUILD)/ragwort_dis.v \
    $(FLOW_STAMPS)/views.sha256 | $(FLOW_LOGS)
	$(call flow_openroad,flow/views_sdc.tcl,8_views_sdc_$*)
	@echo "flow/views_sdc_check.tcl > $(FLOW_LOGS)/8_views_sdc_check_$*.log"
	@sta -no_init -no_splash -threads $(NUM_CORES) -exit flow/views_sdc_check.tcl > $(FLOW_LOGS)/8_views_sdc_check_$*.log 2>&1 \
	    || (tail -n 25 $(FLOW_LOGS)/8_views_sdc_check_$*.log; exit 1)

# Netlist and layout, as written with the routed database
$(VIEWS_BUILD)/ragwort_dis.v: $(RELEASE_NETLIST) | $(VIEWS_BUILD)
	cp $< $@
$(VIEWS_BUILD)/ragwort_dis.gds: $(RELEASE_GDS) | $(VIEWS_BUILD)
	cp $< $@
