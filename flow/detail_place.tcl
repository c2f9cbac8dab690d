# Design repair and detailed placement

source flow/common.tcl
source flow/checks.tcl
open_stage 3_1_global_place

# Slew, capacitance and fanout
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
global_connect

# Setup repair on the placed wires, before legalization, so that the placed
# timing judges the logic and not the missing buffers on long nets
repair_timing -setup -skip_pin_swap -repair_tns 100
global_connect

# Legal placement
detailed_placement
optimize_mirroring
tee -quiet -variable placement_report {check_placement -verbose}
if {[string trim $placement_report] ne ""} {
    puts $placement_report
    error "placement is not legal"
}

estimate_parasitics -placement
report_stage_timing 3_place
tee -quiet -file $build_dir/reports/3_place.design.txt {report_design_area}

check_endpoints
check_macros
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_place
