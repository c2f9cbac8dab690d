# Hand-off SDC of one corner: the functional SDC as this session reads it, with
# every port delay that counts from a register's clock arrival turned into a
# plain number. The session's own slacks are kept for views_sdc_check.tcl,
# which times the written file alone in OpenSTA.

source flow/setup.tcl
set_thread_count $threads

if {![info exists ::env(VIEW)] || $::env(VIEW) ni $corners} {
    error "VIEW must be one of: $corners"
}
set view $::env(VIEW)
set corner [regsub {^sg13g2_stdcell_} [file rootname [file tail $cell_lib($view)]] {}]
set views_dir build/views
file mkdir $build_dir/reports

read_db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$build_dir/7_eco.odb"}]
define_corners $view
read_liberty -corner $view $cell_lib($view)
foreach lib [macro_views lib_$view] {
    read_liberty -corner $view $lib
}
read_spef $views_dir/${design}_$corner.spef

# Functional mode, as sign-off reads it
set ::clock_tree_built 1
tee -quiet -variable messages [list read_sdc $sdc_func]
if {[string trim $messages] ne ""} {
    puts $messages
    error "$sdc_func does not read cleanly"
}

proc read_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# Slacks of this session, in ns
proc worst_port_slack {direction delay} {
    set ports [expr {$direction eq "from" ? [all_inputs] : [all_outputs]}]
    set worst ""
    foreach path_end [find_timing_paths -$direction $ports -path_delay $delay -group_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "no $delay path $direction a port"
    }
    return $worst
}
set slacks [dict create \
    setup [sta::worst_slack -max] \
    hold [sta::worst_slack -min] \
    input_setup [worst_port_slack from max] \
    input_hold [worst_port_slack from min] \
    output_setup [worst_port_slack to max] \
    output_hold [worst_port_slack to min]]
set handle [open $build_dir/reports/8_views_sdc_$corner.slacks.txt w]
dict for {name slack} $slacks {
    puts $handle [format "%s %.4f" $name $slack]
}
close $handle

# Constraints as read
set written $views_dir/${design}_$corner.sdc.written
write_sdc -no_timestamp -digits 4 $written

# Reference pins to numbers
# An input delay with a reference pin starts from that pin's clock arrival,
# the late one for -max and the early one for -min, and an output delay is
# taken off the same arrival. OpenSTA gives such paths no reconvergence
# credit, so adding the arrival to the delay times them exactly alike.
set arrivals {}
set clocks {}
set body {}
foreach line [split [string trimright [read_text $written]] \n] {
    if {![regexp {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line \
              -> command value options reference ports]} {
        if {[string match *reference_pin* $line]} {
            error "cannot turn this line into numbers: $line"
        }
        lappend body $line
        continue
    }
    set late [regexp {(^| )-max( |$)} $options]
    set early [regexp {(^| )-min( |$)} $options]
    if {[string match *-clock_fall* $options] || ![regexp {\-clock \[get_clocks \{(\S+)\}\]} $options -> clock]
        || $late == $early} {
        error "expected a rising clock and exactly one of -max and -min: $line"
    }
    set side [expr {$late ? "max" : "min"}]
    if {![dict exists $arrivals $reference $side]} {
        set vertex [lindex [[get_pins $reference] vertices] 0]
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL" || $path eq ""} {
            error "$reference has no clock arrival"
        }
        dict set arrivals $reference $side [sta::time_sta_ui [$path arrival]]
        dict set clocks $reference $clock
    }
    set arrival [dict get $arrivals $reference $side]
    set value [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
    lappend body [format "%s %.4f %s %s" $command $value $options $ports]
}
file delete $written
if {![dict size $arrivals]} {
    error "no port delay of $sdc_func counts from a register's clock arrival"
}

set handle [open $views_dir/${design}_$corner.sdc.tmp w]
puts $handle "# $design, functional mode, $corner corner, from the routed block"
puts $handle "# Port delays count from the clock edge at the clock port. They hold the clock"
puts $handle "# arrival at the register nearest the mean arrival, late for -max, early for -min:"
dict for {reference sides} $arrivals {
    set line [format "#   %s %.4f ns late, %.4f ns early, at %s" \
        [dict get $clocks $reference] [dict get $sides max] [dict get $sides min] $reference]
    puts $handle $line
    puts "views: $corner[string range $line 1 end]"
}
puts $handle [join $body \n]
close $handle
puts [format "views: %s SDC written; setup WNS %.4f ns, hold WNS %.4f ns with the functional SDC" \
    $corner [dict get $slacks setup] [dict get $slacks hold]]
