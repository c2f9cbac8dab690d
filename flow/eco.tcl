# One round of timing fixes on the routed database, with the parasitics
# extracted from the previous round's wires. ECO_FROM and ECO_TO name the
# stages read and written.

source flow/common.tcl
source flow/report.tcl
set ::clock_tree_built 1
set eco_from $::env(ECO_FROM)
set eco_to $::env(ECO_TO)

# Parasitics as extracted after the route. Extracting here would reorder
# every net's wires into long paths and drop the router's patches, and the
# router then reads them back as hundreds of thousands of violations, and
# stops with DRT-1010 where such a path turns into an end point with no
# extension. They are read before the
# constraints, as in sign-off, because the port delays count from the
# register nearest the mean clock arrival, chosen when the constraints are
# read. Chosen without wires, it was a register that the previous round's
# useful skew had delayed by 0.29 ns, and every input port path lost that
# much. The useful skew below leaves the chosen registers alone.
read_db $build_dir/$eco_from.odb
read_libs
set_dont_use $dont_use
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$eco_from.$corner.spef
}
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Setup is judged and repaired with scan_en and scan_mode at 0, as in
# functional operation, because shift runs at 40 ns. With them free, the
# scan enable paths to the SCE pins (-0.22 ns in run R15) set the round's
# figure and drew the repair, while a functional miss of -0.05 ns stayed.
# Hold is repaired with them free, so that shift paths keep their repair.
set scan_controls [get_ports {scan_en scan_mode}]
proc functional_view {} { set_case_analysis 0 $::scan_controls }
proc shift_free_view {} { unset_case_analysis $::scan_controls }
set hold_before [dict create]
foreach pin [all_registers -data_pins] {
    dict set hold_before [get_full_name $pin] [get_property $pin slack_min]
}
functional_view
report_corner_timing ${eco_to}_before

# Cells as routed
set routed [dict create]
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Repair. Unchanged cells stay where they are, so that only new and resized
# cells move in legalization.
remove_fillers
global_route -start_incremental

# Useful skew at failing registers
# Most registers that missed setup in run R7 launch paths with a nanosecond
# or more to spare, and their clock came no later than the mean. Such a
# register gets its clock later by one or two buffers at its clock pin, as
# far as what it launches and the hold at its inputs allow. A register on a
# port path stays within 0.3 ns of the mean arrival, inside the port skew bar
# of 0.5 ns. The tree builder ignores latency set on pins, so the delay is
# built from cells.
set port_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} continue
    if {[$bterm getName] in {clk_core clk_fab rst_core_n rst_fab_n scan_en scan_mode}} continue
    foreach pin [port_registers $bterm] { dict set port_pins $pin 1 }
}
set mean_arrival [mean_clock_arrival $core_clock slow]
set references [dict create]
foreach label [array names ::clock_arrival::chosen] {
    dict set references [regsub {/[^/]+$} [lindex [split $label ,] 1] ""] 1
}
set skew_stage 0.1
set skew_needs [dict create]
foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack >= 0} continue
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    set need [expr {0.03 - $slack}]
    if {![dict exists $skew_needs $inst] || [lindex [dict get $skew_needs $inst] 0] < $need} {
        dict set skew_needs $inst [list $need $cell]
    }
}
set skewed 0
dict for {inst entry} $skew_needs {
    lassign $entry need cell
    if {[dict exists $references [$inst getName]]} continue
    set clock_pin ""
    set launch_room ""
    set hold_room 1e9
    foreach pin [get_pins -of_objects $cell] {
        set port [get_property $pin lib_pin_name]
        if {$port eq "CLK"} {
            set clock_pin $pin
        } elseif {$port eq "Q"} {
            set launch_room [expr {[get_property $pin slack_max] - 0.05}]
        } elseif {[dict exists $hold_before [get_full_name $pin]]} {
            set hold [dict get $hold_before [get_full_name $pin]]
            if {$hold ne "INF"} { set hold_room [expr {min($hold_room, $hold - 0.05)}] }
        }
    }
    if {$clock_pin eq "" || $launch_room eq ""} continue
    set times [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
    if {![dict exists $times $core_clock slow]} continue
    set arrival [sta::time_sta_ui [dict get $times $core_clock slow]]
    set delay [expr {min($need, $launch_room, $hold_room)}]
    if {[dict exists $port_pins "[$inst getName]/CLK"]} {
        set delay [expr {min($delay, $mean_arrival + 0.3 - $arrival)}]
    }
    set stages [expr {min(2, int(($delay + 0.02) / $skew_stage))}]
    if {$stages < 1} continue
    lassign [$inst getLocation] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    for {set stage 0} {$stage < $stages} {incr stage} {
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $clock_pin -location $location \
            -buffer_name useful_skew -net_name useful_skew_net
    }
    incr skewed
}
puts "eco: [dict size $skew_needs] registers miss setup, $skewed of them clocked later by buffers at their clock pins"

# Weak drivers of long routed nets
# repair_design judges a net by its placement estimate, so a net that the
# router took round the keep-out or a macro keeps its weak driver, and its
# own repeaters came out as buf_1: after the first round of run R7, 86 nets
# missed their slew or capacitance limit on extracted wires, most of them
# driven by such repeaters. Each such driver gets a buf_8 beside it, and
# this round's repair uses no buffer smaller than buf_4. A driver is not
# made larger in place, because its larger input then loads the net before
# it: in run R13 a buf_2 driving 1.2 mm into a buffer made buf_8 went over
# its own limit in the next round. Where the driver is already a buf_8 or
# larger, the new buf_8 stands at the middle of the net's loads.
set_dont_use {sg13g2_buf_1 sg13g2_buf_2}

# Delay cells are for hold alone. In the first round of run R8 the fanout
# repair took a dlygate4sd3_1 as a buffer for eight loads of the memory test
# enable (2.35 ns slew, setup -1.26 ns).
set delay_cells [get_lib_cells {*/sg13g2_dlygate*}]
set_dont_use $delay_cells
# Slew and capacitance limits from the Liberty files. The -violators list
# of report_check_types leaves out an overshoot inside its rounding: after a
# trial round on R15's database it listed nothing while sign-off failed
# place21702/X at 300.13 fF against 300. Pins are therefore compared with
# their limits here, and a net within 2% of a limit is treated as a miss.
# A limit stands on its pin, on the pin's bus, or as the file's default.
proc read_limits {limits file attribute} {
    upvar $limits found
    set groups {}
    set default ""
    set cells {}
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        set opens [regexp -all {\{} $line]
        if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{} $line -> group name]} {
            if {$group eq "cell"} { lappend cells $name }
            lappend groups [list $group $name [lindex $cells end]]
            incr opens -1
        } elseif {[regexp "^\\s*(default_)?$attribute\\s*:\\s*\"?(\[0-9.eE+-\]+)\"?" $line -> prefix value]} {
            lassign [lindex $groups end] group name cell
            if {$prefix ne ""} {
                set default $value
            } elseif {$group in {pin bus}} {
                dict set found $cell/$name $value
            }
        }
        for {} {$opens > 0} {incr opens -1} { lappend groups {} }
        set groups [lrange $groups 0 end-[regexp -all {\}} $line]]
    }
    close $handle
    if {$default ne ""} {
        foreach cell $cells { dict set found $cell/* $default }
    }
}

proc pin_limit {limits cell port} {
    foreach key [list $cell/$port $cell/[regsub {\[.*$} $port ""] $cell/*] {
        if {[dict exists $limits $key]} { return [dict get $limits $key] }
    }
    return ""
}

set capacitance_limits [dict create]
set slew_limits [dict create]
read_limits capacitance_limits $cell_lib(slow) max_capacitance
read_limits slew_limits $cell_lib(slow) max_transition
foreach lib [macro_views lib_slow] {
    read_limits capacitance_limits $lib max_capacitance
    read_limits slew_limits $lib max_transition
}
if {![dict exists $capacitance_limits sg13g2_buf_1/*] || ![dict exists $slew_limits sg13g2_buf_1/*]} {
    error "the cell Liberty gives no default slew or capacitance limit"
}

# Pins over a fraction of their limit: capacitance at outputs, slew at
# inputs, at slow. Tie cell outputs are constant and not checked.
proc limit_misses {fraction} {
    set misses {}
    set scene [sta::find_scene slow]
    foreach pin [get_pins -hierarchical *] {
        set port [$pin liberty_port]
        set net [$pin net]
        if {$port eq "NULL" || $net eq "NULL"} continue
        set cell [[$port cell] name]
        set direction [get_property $pin direction]
        if {$direction eq "output" && [$port function] ni {0 1}} {
            set limit [pin_limit $::capacitance_limits $cell [$port name]]
            set value [sta::capacitance_sta_ui [$net capacitance $scene max]]
        } elseif {$direction eq "input"} {
            set limit [pin_limit $::slew_limits $cell [$port name]]
            set value [get_property $pin slew_max]
        } else {
            continue
        }
        if {$limit ne "" && $value > $fraction * $limit} {
            lappend misses [list [get_full_name $pin] $net $value $limit]
        }
    }
    return $misses
}

shift_free_view
set handle [open $build_dir/reports/${eco_to}_before.electrical.txt w]
set weak_nets [dict create]
foreach miss [limit_misses 0.98] {
    lassign $miss name net value limit
    puts $handle [format "%s %.4f %.4f" $name $value $limit]
    set net [sta::sta_to_db_net $net]
    if {[$net getSigType] eq "SIGNAL"} { dict set weak_nets [$net getName] $net }
}
close $handle
functional_view
set buffer_8 [[ord::get_db] findMaster sg13g2_buf_8]
set inserted 0
set failed 0
dict for {name net} $weak_nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found load_x load_y
            lappend loads [list $load_x $load_y]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {$driver eq "" || [[$driver getMaster] isBlock] || ![llength $loads]} continue
    lassign [$driver getLocation] x y
    if {[regexp {^sg13g2_buf_(8|16)$} [[$driver getMaster] getName]]} {
        set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / [llength $loads]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
    }
    if {[catch {insert_buffer -buffer_cell sg13g2_buf_8 -net $name -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name eco_drive -net_name eco_drive_net} message]} {
        puts "eco: no buffer on $name: $message"
        incr failed
    } else {
        incr inserted
    }
}
puts "eco: [dict size $weak_nets] nets over or within 2% of their slew or capacitance limit, $inserted buf_8 inserted, $failed not buffered"

# Long nets and slow edges on failing paths
# After two rounds of run R13 the worst paths still ran from a macro pin
# through a small gate that drives a long net out of its channel
# (A_DOUT[47] of u_ctx0 into a nand2_2 with 0.34 pF, then an o21ai_1 with
# 0.10 pF, -0.672 ns), within the slew and capacitance limits, and the
# setup repair left them. On every path within the repair's margin of
# failing, each driver of more than 60 fF becomes a buf_8 if it is a
# smaller buffer, and any other gets a buf_8 beside it. Making the buffer
# larger adds no stage to the path. A driver with a slower edge than 0.4 ns
# is treated alike, whatever its load: in run R15 the last miss ended in an
# o21ai_1 with 54 fF and a 0.84 ns edge at a clock gate enable, which cost
# 0.70 ns in the gate and 0.37 ns of setup time at the clock gate.
set long_load 0.06
set slow_edge 0.4
set long_nets [dict create]
foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.05 -corner slow] {
    foreach pin [[$end path] pins] {
        set cell [get_cells -quiet -of_objects $pin]
        if {![llength $cell]} continue
        if {![$pin is_driver]} continue
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isBlock]} break
        set net [$pin net]
        if {$net eq "NULL"} continue
        set load [sta::capacitance_sta_ui [$net capacitance [sta::find_scene slow] max]]
        set db_net [sta::sta_to_db_net $net]
        set edge [get_property $pin slew_max]
        if {($load > $long_load || $edge > $slow_edge) && ![dict exists $weak_nets [$db_net getName]]} {
            dict set long_nets [$db_net getName] [list $db_net $load]
        }
        if {[[$inst getMaster] findMTerm CLK] ne "NULL"} break
    }
}
set resized 0
set inserted 0
set failed 0
dict for {name entry} $long_nets {
    lassign $entry net load
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} continue
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_buf_(1|2|4)$} $master]} {
        $driver swapMaster $buffer_8
        incr resized
    } elseif {![regexp {^sg13g2_buf_} $master]} {
        lassign [$driver getLocation] x y
        if {[catch {insert_buffer -buffer_cell sg13g2_buf_8 -net $name -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name eco_drive -net_name eco_drive_net} message]} {
            puts "eco: no buffer on $name: $message"
            incr failed
        } else {
            incr inserted
        }
    }
}
puts "eco: [dict size $long_nets] nets over [expr {round($long_load * 1000)}] fF or $slow_edge ns on failing paths, $resized drivers made buf_8, $inserted buf_8 inserted, $failed not buffered"
# Read-data registers keep their size. In run T4's first round the repair
# made ctx1_rdata[56] an sdfrbpq_2, the full row strip at its pin had no
# room for the wider cell, and legalization put it 136 um away across the
# macro, where its A_DOUT pin drove 79 fF against a limit of 64. A resized
# one gets its master back after the repair, and its output net keeps any
# buffers that the repair gave it. dont_touch would not serve, because the
# repair then cannot buffer the scan nets into them (RSZ-3006 in run T4e).
set read_registers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set register [$load getInst]
            if {$register ne $inst} {
                dict set read_registers [$register getName] [$register getMaster]
            }
        }
    }
}

# New buffers are timed on estimated wires until the next route, which came
# out longer on the channel and memory test nets, so the margins of the
# global-route repair apply here too.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_pin_swap -setup_margin 0.05 -repair_tns 100
unset_dont_use $delay_cells
shift_free_view
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 5
set restored 0
dict for {name master} $read_registers {
    set register [$block findInst $name]
    if {[$register getMaster] ne $master} {
        $register swapMaster $master
        incr restored
    }
}
puts "eco: $restored read-data registers given back their size"
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name]
        && [dict get $routed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        && [$inst getPlacementStatus] ne "FIRM"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
tee -quiet -variable placement_report {check_placement -verbose}
if {[string trim $placement_report] ne ""} {
    puts $placement_report
    error "placement is not legal after the repair"
}

# The router keeps a net's old wires, so every net that meets a new, moved
# or resized cell loses them and is routed again
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name]
        && [dict get $routed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $changed cells new, moved or resized, [dict size $touched] nets routed again"
global_connect
global_route -end_incremental -congestion_report_file $build_dir/reports/$eco_to.congestion.rpt
set wires_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && ![dict exists $touched [$net getName]]} {
        dict set wires_before [$net getName] [wire_encoding $net]
    }
}

detailed_route -output_drc $build_dir/reports/$eco_to.drc.rpt -verbose 1

# Antennas on the new wires, in up to three rounds of diodes and routing
for {set round 0} {$round < 3} {incr round} {
    tee -variable antenna_report {check_antennas -report_file $build_dir/reports/$eco_to.antenna.rpt}
    if {![regexp {Found (\d+) net violations} $antenna_report -> antenna_nets]} {
        error "antenna report has no count of nets"
    }
    if {$antenna_nets == 0} break
    repair_antennas_in_place
    global_connect
    detailed_route -output_drc $build_dir/reports/$eco_to.drc.rpt -verbose 1
}

# The router also reroutes some neighbours of the nets that it routes
set neighbours 0
dict for {name shapes} $wires_before {
    set net [$block findNet $name]
    if {$net eq "NULL" || [wire_encoding $net] ne $shapes} { incr neighbours }
}
puts "eco: $neighbours other nets changed by the router"

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# A net that shares its name with an instance makes the written netlist
# unreadable for Yosys, so such nets take a suffix
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    $net rename ${name}_net
    incr renamed
}
puts "eco: $renamed nets renamed"

save_stage $eco_to
write_def $build_dir/$eco_to.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/$eco_to.v

read_extracted_parasitics $eco_to
set hold_worst [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
functional_view
set setup_worst [sta::worst_slack -max -corner slow]
report_corner_timing $eco_to
tee -quiet -file $build_dir/reports/$eco_to.design.txt {report_design_area}

# What is left for another round: setup and hold slack, and slew and
# capacitance misses
shift_free_view
set electrical 0
set handle [open $build_dir/reports/$eco_to.electrical.txt w]
foreach miss [limit_misses 1.0] {
    lassign $miss name net value limit
    puts $handle [format "%s %.4f %.4f" $name $value $limit]
    incr electrical
}
close $handle
puts [format "%s: setup %.3f ns, hold %.3f ns, %d slew and capacitance misses" $eco_to \
    $setup_worst $hold_worst $electrical]
