# Global route of the placed design, for the congestion map

source flow/common.tcl
open_stage 3_place

# Metal2 and Metal3 keep 70% of their tracks, which leaves the channel
# mouths the 2.5 usable tracks per um of the plan and more. Derating them to
# 35% and 50%, which speeds up detailed routing, overflowed the mouths beside
# the north macro rows (1,369 overflows, mostly routes forced across the
# second-row macros).
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# The router writes the report only when something overflows
set congestion_report $build_dir/reports/3_groute.congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion -verbose

# Overflow at the channel mouths. The mouths are the free columns beside
# the north and south macro pairs, between the macro rows and the core edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}
set north_low [$core yMax]
set south_high [$core yMin]
set macro_west [$core xMax]
set macro_east [$core xMin]
foreach box $macros {
    if {[$box yMax] > ([$core yMin] + [$core yMax]) / 2} {
        set north_low [expr {min($north_low, [$box yMin])}]
    } else {
        set south_high [expr {max($south_high, [$box yMax])}]
    }
}
set markers 0
set in_mouth 0
if {[file exists $congestion_report]} {
    set handle [open $congestion_report]
    foreach line [split [read $handle] \n] {
        if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} continue
        incr markers
        set x [expr {($x0 + $x1) / 2 * $dbu}]
        set y [expr {($y0 + $y1) / 2 * $dbu}]
        if {$y < $north_low && $y > $south_high} continue
        set covered 0
        foreach box $macros {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { set covered 1 }
        }
        if {!$covered} {
            incr in_mouth
            puts [format "overflow in a mouth at %.1f %.1f" [expr {$x / $dbu}] [expr {$y / $dbu}]]
        }
    }
    close $handle
}
puts "congestion: $markers overflowing gcells, $in_mouth of them in the macro rows' mouths and gaps"

# A failed route is kept under its own name, so that make runs it again
if {$in_mouth} {
    save_stage 3_groute_failed
    error "global route overflows at a channel mouth"
}
save_stage 3_groute
