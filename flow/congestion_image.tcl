# Congestion picture of the repaired global route. The route is made again
# on 5_1_groute with the stage's settings and the router's own congestion
# map is written out, gcell by gcell, for flow/congestion_image.py to draw.
# The map is filled only in a session with the GUI, so make runs this with
# -gui on Qt's offscreen platform.

source flow/common.tcl
open_stage 5_1_groute

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
foreach {layer adjustment} {Metal2 0.3 Metal3 0.3 Metal4 0.15 Metal5 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion

set usage $build_dir/reports/5_groute.usage.csv
gui::dump_heatmap Routing $usage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc box_line {kind box} {
    format "%s %.3f %.3f %.3f %.3f" $kind \
        [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
        [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]
}
set outlines $build_dir/reports/5_groute.outlines
set handle [open $outlines w]
puts $handle [box_line die [$block getDieArea]]
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { puts $handle [box_line keepout [$blockage getBBox]] }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { puts $handle [box_line macro [$inst getBBox]] }
}
close $handle

puts [exec $::env(PYTHON_EXE) flow/congestion_image.py $usage $outlines $::env(IMAGE_OUT)]
exit
