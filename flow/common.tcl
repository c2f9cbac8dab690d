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
