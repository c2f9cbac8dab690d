# Core clock by region: insertion delay, skew and clock slew at the register
# clock pins (macros and clock gates left out), at one corner. DB names the database and CORNER the corner
# (slow, typ or fast). A routed database is read with its extracted
# parasitics, when they lie beside it.

source flow/common.tcl
source flow/report.tcl
set database $::env(DB)
set corner $::env(CORNER)
set stage [file rootname [file tail $database]]
set folder [file dirname $database]

read_db $database
define_corners $corner
read_liberty -corner $corner $cell_lib($corner)
foreach lib [macro_views lib_$corner] {
    read_liberty -corner $corner $lib
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {[file exists $folder/$stage.$corner.spef]} {
    read_spef -corner $corner $folder/$stage.$corner.spef
    set parasitics "extracted"
} elseif {[file exists $folder/$stage.spef]} {
    read_spef -corner $corner $folder/$stage.spef
    set parasitics "extracted"
} elseif {[string match 5_* $stage] || [string match 6_* $stage]} {
    global_route -start_incremental
    global_route -end_incremental
    estimate_parasitics -global_routing
    set parasitics "global route"
} else {
    estimate_parasitics -placement
    set parasitics "placement"
}

# Regions: the macro channels, then the four bands round the keep-out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { set keepout [$blockage getBBox] }
}
set channels {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { lappend channels [$blockage getBBox] }
}
proc region_of {x y} {
    set index 0
    foreach box $::channels {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            return "channel $index"
        }
        incr index
    }
    if {$x < [$::keepout xMin]} { return west }
    if {$x > [$::keepout xMax]} { return east }
    if {$y < [$::keepout yMin]} { return "south band" }
    return "north band"
}

sta::worst_slack_cmd max
set stats {}
foreach pin [sta::all_registers -clock_pins] {
    set inst [$pin instance]
    set db_inst [sta::sta_to_db_inst $inst]
    if {[[$db_inst getMaster] isBlock] || [string match *gcp* [[$db_inst getMaster] getName]]} continue
    set name [get_full_name $pin]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $core_clock $corner]} continue
    set arrival [sta::time_sta_ui [dict get $times $core_clock $corner]]
    set slew [get_property [get_pins $name] slew_max]
    lassign [$db_inst getLocation] x y
    set region [region_of $x $y]
    dict lappend stats $region [list $arrival $slew]
}

puts [format "%s, %s corner, %s parasitics" $stage $corner $parasitics]
puts [format "%-12s %6s %8s %8s %8s %8s %8s" region sinks min mean max skew slew]
set all {}
foreach region [lsort [dict keys $stats]] {
    set arrivals [lmap item [dict get $stats $region] {lindex $item 0}]
    set slews [lmap item [dict get $stats $region] {lindex $item 1}]
    lappend all {*}$arrivals
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts [format "%-12s %6d %8.3f %8.3f %8.3f %8.3f %8.3f" $region [llength $arrivals] $low $mean $high \
        [expr {$high - $low}] [tcl::mathfunc::max {*}$slews]]
}
set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
puts [format "%-12s %6d %8.3f %8.3f %8.3f %8.3f" all [llength $all] [tcl::mathfunc::min {*}$all] $mean \
    [tcl::mathfunc::max {*}$all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
