# OpenROAD session procedures used by every stage

source flow/setup.tcl
set_thread_count $threads
file mkdir $build_dir/reports

proc read_lefs {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef [macro_views lef] {
        read_lef $lef
    }
}

proc read_libs {} {
    # Placement is timed at slow, and fast is loaded for hold repair
    define_corners slow fast
    foreach corner {slow fast} {
        read_liberty -corner $corner $::cell_lib($corner)
        foreach lib [macro_views lib_$corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# The functional SDC with scan_en and scan_mode left free. Any warning while
# reading it, such as a name that matches nothing, stops the stage.
proc read_constraints {} {
    set ::flow_scan_free 1
    tee -quiet -variable messages [list read_sdc $::sdc_func]
    if {[string trim $messages] ne ""} {
        puts $messages
        error "$::sdc_func does not read cleanly"
    }
    source $::platform_dir/setRC.tcl

    # The kit's Liberty limits fanout to 8 by default_max_fanout, which
    # repair_design did not apply in run R7: it left channel mouth buffers and
    # a memory test mask repeater with 32 loads each.
    set_max_fanout 8 [current_design]

    # The kit allows 2.5 ns edges. A gate whose edge is that slow costs a
    # path up to 1.7 ns, and setup repair did not take up the ones into clock
    # gate enables (1.96 ns at a u_conn gate in run T1), so the flow repairs
    # every edge to 1.5 ns. Sign-off keeps the kit's limit.
    set_max_transition 1.5 [current_design]

    # The platform's estimate gives each signal via 2 ohm, a tenth of what the
    # technology LEF's vias and the extraction give it. The routed timing then
    # came out far worse than the estimate on nets with many vias, so the
    # estimate takes the resistance of the LEF's vias on each cut layer.
    foreach {bottom cut} {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4} {
        set ohms 0.0
        foreach via [[ord::get_db_tech] getVias] {
            if {[[$via getBottomLayer] getName] eq $bottom} {
                set ohms [expr {max($ohms, [$via getResistance])}]
            }
        }
        if {$ohms <= 0.0} {
            error "the technology LEF gives no via resistance above $bottom"
        }
        set_layer_rc -via $cut -resistance [expr {$ohms / 1000.0}]
    }

    # Wire RC of the estimates, clock nets included, fitted to the
    # extraction of release 1.2's routed database (coupling counted as
    # grounded). The platform's figures
    # give Metal5 0.086 fF/um where the extraction gives 0.196, and the long
    # nets run half their length on Metal5, so repair at global route left
    # weak gates on them that lost up to 1.4 ns once routed. The extraction
    # also gives about 0.44 ohm/um on every signal layer, a half to a sixth
    # of the platform's. Each corner takes the sign-off extraction's scale.
    foreach corner {slow fast} scale {1.12 0.88} {
        foreach {layer capacitance} {Metal2 1.585e-4 Metal3 1.944e-4 Metal4 1.648e-4 Metal5 1.956e-4} {
            set_layer_rc -corner $corner -layer $layer -resistance 4.4e-4 -capacitance [expr {$capacitance * $scale}]
        }
        set_wire_rc -corner $corner -signal -resistance 4.4e-4 -capacitance [expr {1.84e-4 * $scale}]
        set_wire_rc -corner $corner -clock -resistance 4.4e-4 -capacitance [expr {1.84e-4 * $scale}]
    }
}

proc open_stage {name} {
    read_db $::build_dir/$name.odb
    read_libs
    set_dont_use $::dont_use
    read_constraints
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb.tmp
    file rename -force $::build_dir/$name.odb.tmp $::build_dir/$name.odb
}

proc report_stage_timing {name} {
    set report $::build_dir/reports/$name.timing.txt
    set handle [open $report w]
    puts $handle "$name, slow corner"
    puts $handle "setup WNS [format %.3f [sta::worst_slack -max -corner slow]] ns"
    puts $handle "setup TNS [format %.3f [sta::total_negative_slack -max -corner slow]] ns"
    close $handle
    report_checks -scenes slow -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 >> $report
    report_tns -digits 3
    report_wns -digits 3
    puts "timing report: $report"
}

# Extracted parasitics at both corners. The kit's rules give nominal
# capacitance, and the slow and fast corners take it 12% higher and lower,
# as the sign-off extraction does.
proc read_extracted_parasitics {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    set nominal $::build_dir/$name.spef
    write_spef $nominal
    foreach corner {slow fast} scale {1.12 0.88} {
        set input [open $nominal]
        set output [open $::build_dir/$name.$corner.spef w]
        set scaled 0
        while {!$scaled && [gets $input line] >= 0} {
            if {$line eq "*C_UNIT 1 PF"} {
                set line "*C_UNIT $scale PF"
                set scaled 1
            }
            puts $output $line
        }
        if {!$scaled} {
            error "$nominal has no capacitance unit of 1 PF to scale"
        }
        fcopy $input $output
        close $input
        close $output
        read_spef -corner $corner $::build_dir/$name.$corner.spef
    }
}

# A net's wire as its encoding, to tell which nets a route changed. The
# router leaves a net that it does not route exactly as it was.
proc wire_encoding {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "" }
    set encoding {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend encoding [$wire getOpcode $index] [$wire getData $index]
    }
    return $encoding
}

# Runs of three or more rebuffer cells, each the only load of the one before,
# are taken out after a setup repair, and a second pass repairs without
# inserting buffers
proc single_load {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}

proc remove_buffer_runs {{estimate -placement} {margin 0.0}} {
    set chained {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set run [list $inst]
        set next [single_load [[$inst findITerm X] getNet]]
        while {$next ne "" && [string match rebuffer* [$next getName]]} {
            lappend run $next
            set next [single_load [[$next findITerm X] getNet]]
        }
        if {[llength $run] >= 3} {
            foreach member $run { dict set chained [$member getName] 1 }
        }
    }
    puts "setup repair: [dict size $chained] buffers in runs of three or more"
    if {[dict size $chained]} {
        remove_buffers {*}[dict keys $chained]
        estimate_parasitics $estimate
        repair_timing -setup -skip_pin_swap -skip_buffering -setup_margin $margin -repair_tns 100
    }
}

# Antenna diodes, legalized alone: every cell already placed is locked
# around the legalization, so that a diode moves no routed cell, as the
# timing ECO locks its unchanged cells around its own legalization
proc repair_antennas_in_place {} {
    set before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set before [$inst getName] 1
    }
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}
