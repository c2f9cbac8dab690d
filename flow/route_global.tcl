# Global route, and repair on the routed lengths

source flow/common.tcl
source flow/report.tcl
set ::clock_tree_built 1
open_stage 4_cts

# Detailed routing takes most of the run, so a design whose setup after the
# tree is far from met stops here. The logic paths from tcp_tready have
# missed by 0.5 ns at this point, and in run R6 the repair below took the
# worst path from -1.85 to -0.65 ns, so the floor allows 0.6 ns.
estimate_parasitics -placement
set setup_floor -0.6
set setup_slack [sta::worst_slack -max -corner slow]
puts [format "placed: setup WNS %.3f ns at slow" $setup_slack]
if {$setup_slack < $setup_floor} {
    error "setup misses by more than [expr {-$setup_floor}] ns after the clock tree"
}

# Global route, with the adjustments that routed the placement clean
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set congestion_report $build_dir/reports/5_groute.congestion.rpt
file delete $congestion_report
# A few overflowing edges here are left to the repair and the second route,
# which must be clean, because the repair moves cells and routes every net again
global_route -congestion_report_file $congestion_report -allow_congestion -verbose
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
    file rename -force $congestion_report $build_dir/reports/5_groute_before_repair.congestion.rpt
    utl::warn FLW 3 "global route before repair overflows, see 5_groute_before_repair.congestion.rpt"
}
estimate_parasitics -global_routing
report_corner_timing 5_groute_before_repair

# Repair on the routed lengths. Nets that leave a macro channel or pass the
# keep-out route far longer than placement estimated, so their drivers are
# sized and buffered again, and hold is repaired again at both corners. The
# route is then made again from scratch, because the incremental router
# stopped during this repair with GRT-0228 (an edge usage of 65535).
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_pin_swap -setup_margin 0.1 -repair_tns 100
remove_buffer_runs -global_routing 0.1
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
detailed_placement
tee -quiet -variable placement_report {check_placement -verbose}
if {[string trim $placement_report] ne ""} {
    puts $placement_report
    error "placement is not legal after repair"
}
global_connect
file delete $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion -verbose
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
    save_stage 5_groute_failed
    error "global route overflows after repair, see $congestion_report"
}
estimate_parasitics -global_routing
report_corner_timing 5_groute

# Antennas on the global route, so that the detailed router places its wires
# around the diodes once. A margin of 30% covers the step to routed wires.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
tee -quiet -variable placement_report {check_placement -verbose}
if {[string trim $placement_report] ne ""} {
    puts $placement_report
    error "placement is not legal after antenna repair"
}
global_connect

save_stage 5_1_groute
