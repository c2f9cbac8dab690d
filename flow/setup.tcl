# Block setup for ragwort_dis, shared by Yosys, OpenROAD and the flow checks

set design ragwort_dis
set build_dir build/flow
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]

# Standard cells
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set cell_gds $platform_dir/gds/sg13g2_stdcell.gds
set corners {slow typ fast}
set cell_lib(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(typ) $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_lib(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set site CoreSite
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Clock gates and probe cells are kept from the mapper; the RTL instantiates
# sg13g2_slgcp_1 itself where it gates a clock.
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Macros, every view taken from the memory list
set memory_list $build_dir/memory_list.txt
set macro_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

if {![file exists $memory_list]} {
    error "no memory list at $memory_list: run scripts/memory_list.tcl first"
}
set handle [open $memory_list]
foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line macro view path
    if {$macro in $macro_masters} {
        dict lappend macro_view $macro $view $path
    }
}
close $handle
foreach macro $macro_masters {
    foreach view {lef lib_slow lib_typ lib_fast gds verilog} {
        if {![dict exists $macro_view $macro] || $view ni [dict get $macro_view $macro]} {
            error "memory list has no $view view of $macro"
        }
    }
}

proc macro_views {view} {
    set paths {}
    foreach macro $::macro_masters {
        foreach {name path} [dict get $::macro_view $macro] {
            if {$name eq $view} { lappend paths $path }
        }
    }
    return [lsort -unique $paths]
}

# Layers
set signal_layer_min Metal2
set signal_layer_max Metal5
set supply_pin_layer TopMetal1
set chip_layer TopMetal2
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# Clocks and modes
set core_clock clk_core
set fabric_clock clk_fab
set sdc_func flow/ragwort_dis.func.sdc
set sdc_shift flow/ragwort_dis.shift.sdc
