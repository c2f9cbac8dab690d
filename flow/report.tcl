# Timing reports after the clock tree, at both corners

proc report_corner_timing {name} {
    set report $::build_dir/reports/$name.timing.txt
    set handle [open $report w]
    foreach corner {slow fast} {
        puts $handle [format "%s, %s corner: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" \
            $name $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
    close $handle
    puts [exec cat $report]
    foreach corner {slow fast} delay {max min} {
        report_checks -scenes $corner -path_delay $delay -group_path_count 5 -sort_by_slack \
            -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
    }
    foreach corner {slow fast} {
        report_checks -scenes $corner -path_delay max -digits 3 -format end
        report_checks -scenes $corner -path_delay min -digits 3 -format end
    }
    report_clock_skew -digits 3 >> $report
    puts "timing report: $report"
}

# Mean clock arrival at the register clock pins and at the macro clock pins,
# at one corner, in ns
proc clock_arrivals {clock corner} {
    set registers [mean_clock_arrival $clock $corner]
    set sum 0.0
    set count 0
    foreach pin $::macro_clock_pins {
        set times [::clock_arrival::at_vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0] rise]
        if {![dict exists $times $clock $corner]} continue
        set sum [expr {$sum + [sta::time_sta_ui [dict get $times $clock $corner]]}]
        incr count
    }
    if {!$count} {
        error "no macro clock pin is reached by $clock"
    }
    return [list $registers [expr {$sum / $count}]]
}

# Clock arrival of the registers on port paths against their clock's mean
# register arrival. Clocks, resets and the scan controls have no budget. The
# registers are found by walking the netlist through combinational cells.
proc is_register {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match sg13g2_*df* $name] || [string match sg13g2_dl?r* $name] || [string match sg13g2_dlh* $name]}
}

proc port_registers {bterm} {
    set found {}
    set visited {}
    set nets [list [$bterm getNet]]
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $visited $net]} continue
        dict set visited $net 1
        foreach iterm [$net getITerms] {
            if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            if {[is_register $inst]} {
                dict set found "[$inst getName]/CLK" 1
                continue
            }
            foreach other [$inst getITerms] {
                if {[$other getNet] eq "NULL"} continue
                if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
                    lappend nets [$other getNet]
                }
            }
        }
    }
    return [dict keys $found]
}

proc report_port_registers {name} {
    set unbudgeted {clk_core clk_fab rst_core_n rst_fab_n scan_en scan_mode}
    set pins {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $unbudgeted} continue
        foreach pin [port_registers $bterm] { dict set pins $pin 1 }
    }
    sta::worst_slack_cmd max
    set report $::build_dir/reports/$name.port_registers.txt
    set handle [open $report w]
    foreach clock [list $::core_clock $::fabric_clock] {
        foreach corner {slow fast} {
            set mean [mean_clock_arrival $clock $corner]
            set worst 0.0
            set worst_pin ""
            set count 0
            dict for {pin _} $pins {
                set times [::clock_arrival::at_vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0] rise]
                if {![dict exists $times $clock $corner]} continue
                incr count
                set offset [expr {[sta::time_sta_ui [dict get $times $clock $corner]] - $mean}]
                if {abs($offset) > abs($worst)} {
                    set worst $offset
                    set worst_pin $pin
                }
            }
            puts $handle [format "%s %s: %d port registers, mean arrival %.3f ns, worst offset %+.3f ns at %s" \
                $clock $corner $count $mean $worst $worst_pin]
        }
    }
    close $handle
    puts [exec cat $report]
}
