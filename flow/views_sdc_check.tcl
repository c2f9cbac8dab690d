# Times the hand-off netlist, SPEF and SDC of one corner alone in OpenSTA and
# compares the slacks with those that views_sdc.tcl found with the flow's SDC

source flow/setup.tcl

if {![info exists ::env(VIEW)] || $::env(VIEW) ni $corners} {
    error "VIEW must be one of: $corners"
}
set view $::env(VIEW)
set corner [regsub {^sg13g2_stdcell_} [file rootname [file tail $cell_lib($view)]] {}]
set views_dir build/views
set sdc $views_dir/${design}_$corner.sdc

# At most this far from the flow's figure, in ns
set tolerance 0.005

proc read_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# The file must stand alone
set problems {}
set text [read_text $sdc.tmp]
foreach {what pattern} {
    "a source command" {^\s*source\M}
    "a path into /opt/signoff" {/opt/signoff}
    "a reference pin" {reference_pin}
    "a call of the sign-off helper" {at_mean_arrival|mean_clock_arrival}
} {
    if {[regexp -line -- $pattern $text]} {
        lappend problems "the SDC holds $what"
    }
}

read_liberty $cell_lib($view)
foreach lib [macro_views lib_$view] {
    read_liberty $lib
}
read_verilog $views_dir/$design.v
link_design $design

# Any message while reading counts as a problem, such as a name in the SPEF
# that the netlist lacks or a name in the SDC that matches nothing
proc read_quietly {command file} {
    sta::redirect_string_begin
    set failed [catch {$command $file} error_text]
    set messages [string trim [sta::redirect_string_end]]
    if {$failed} {
        lappend ::problems "$command stopped: $error_text"
    }
    if {$messages ne ""} {
        set lines [split $messages \n]
        puts [join [lrange $lines 0 9] \n]
        lappend ::problems "$command [file tail $file] gave [llength $lines] message line(s)"
    }
    return [expr {!$failed}]
}
read_quietly read_spef $views_dir/${design}_$corner.spef
set failed [expr {![read_quietly read_sdc $sdc.tmp]}]

proc worst_port_slack {direction delay} {
    set ports [expr {$direction eq "from" ? [all_inputs] : [all_outputs]}]
    set worst ""
    foreach path_end [find_timing_paths -$direction $ports -path_delay $delay -group_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Compare with the flow's session
if {!$failed} {
    set slacks [dict create \
        setup [sta::worst_slack -max] \
        hold [sta::worst_slack -min] \
        input_setup [worst_port_slack from max] \
        input_hold [worst_port_slack from min] \
        output_setup [worst_port_slack to max] \
        output_hold [worst_port_slack to min]]
    set reference_file build/flow/reports/8_views_sdc_$corner.slacks.txt
    set reference {}
    foreach line [split [string trim [read_text $reference_file]] \n] {
        dict set reference {*}$line
    }
    puts [format "%-14s %10s %10s %10s" slack "flow (ns)" "alone (ns)" "difference"]
    dict for {name flow} $reference {
        set alone [dict get $slacks $name]
        if {$alone eq ""} {
            lappend problems "no $name path"
            continue
        }
        set difference [expr {$alone - $flow}]
        puts [format "%-14s %10.4f %10.4f %+10.4f" $name $flow $alone $difference]
        if {abs($difference) > $tolerance} {
            lappend problems [format "%s slack is %.4f ns alone and %.4f ns in the flow" $name $alone $flow]
        }
    }
}

foreach problem $problems {
    puts "FAIL [file tail $sdc]: $problem"
}
if {[llength $problems]} {
    error "[file tail $sdc] fails its check: [llength $problems] problem(s)"
}
file rename -force $sdc.tmp $sdc
puts [format "views: %s reads alone in OpenSTA with %s.v and its SPEF; setup WNS %.4f, hold WNS %.4f ns, within %g ps of the flow" \
    [file tail $sdc] $design [dict get $slacks setup] [dict get $slacks hold] [expr {$tolerance * 1000}]]
