# Fill, detailed route, antenna repair and the final views

source flow/common.tcl
source flow/report.tcl
set ::clock_tree_built 1
open_stage 5_1_groute
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max

# Fill before detailed routing. Decap cells would break rule M1.b, so the
# rows are filled with plain fill cells only.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Detailed route
detailed_route -output_drc $build_dir/reports/5_route.drc.rpt -verbose 1

# Antennas on the routed wires. Where any remain, diodes go in beside the
# gates, the rows are filled again and the router mends its wires.
tee -variable antenna_report {check_antennas -report_file $build_dir/reports/5_route.antenna.rpt}
if {[regexp {Found (\d+) net violations} $antenna_report -> antenna_nets] && $antenna_nets > 0} {
    remove_fillers
    repair_antennas_in_place
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $build_dir/reports/5_route.drc.rpt -verbose 1
    check_antennas -report_file $build_dir/reports/5_route.antenna.rpt
}

global_connect
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/6_final.v

# Timing on extracted parasitics, after the views are written
read_extracted_parasitics 6_final
report_corner_timing 6_final
tee -quiet -file $build_dir/reports/6_final.design.txt {report_design_area}
