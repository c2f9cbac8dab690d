#!/usr/bin/env tclsh
# Writes the kit's SRAM views, without withdrawn shapes, as "macro view path" lines.
# Usage: tclsh scripts/memory_list.tcl OUTPUT

if {[llength $argv] != 1} {
    puts stderr "usage: memory_list.tcl OUTPUT"
    exit 2
}
set output [lindex $argv 0]

# The 512x64 single-port shape is withdrawn from this memory release.
set withdrawn {RM_IHPSG13_1P_512x64_c2_bm_bist}

if {![info exists env(PDK_ROOT)]} {
    puts stderr "memory_list: PDK_ROOT is not set"
    exit 1
}
set sram_dir [file join $env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]
if {![file isdirectory $sram_dir]} {
    puts stderr "memory_list: no SRAM folder at $sram_dir"
    exit 1
}

# Modules defined by each behavioral core model
set core_files {}
foreach path [lsort [glob -nocomplain -directory $sram_dir/verilog *core_behavioral*.v]] {
    set handle [open $path]
    set text [read $handle]
    close $handle
    foreach {match module} [regexp -all -inline -line {^\s*module\s+(\w+)} $text] {
        dict set core_files $module $path
    }
}

set lines {}
foreach lef [lsort [glob -nocomplain -directory $sram_dir/lef RM_IHPSG13_*.lef]] {
    set macro [file rootname [file tail $lef]]
    if {$macro in $withdrawn} continue

    set views [list lef $lef]
    foreach corner {slow typ fast} {
        set libs [glob -nocomplain -directory $sram_dir/lib ${macro}_${corner}_*.lib]
        if {[llength $libs] == 1} {
            lappend views lib_$corner [lindex $libs 0]
        }
    }
    set gds $sram_dir/gds/$macro.gds
    if {[file exists $gds]} {
        lappend views gds $gds
    }

    # The macro's model instantiates a behavioral core that lives in a file of its own
    set model $sram_dir/verilog/$macro.v
    if {[file exists $model]} {
        lappend views verilog $model
        set handle [open $model]
        set text [read $handle]
        close $handle
        foreach module [dict keys $core_files] {
            if {[regexp "\\m$module\\M" $text]} {
                lappend views verilog [dict get $core_files $module]
            }
        }
    }

    foreach {view path} $views {
        lappend lines "$macro $view $path"
    }
}

if {![llength $lines]} {
    puts stderr "memory_list: no SRAM views found in $sram_dir"
    exit 1
}

file mkdir [file dirname $output]
set handle [open $output.tmp w]
puts $handle "# SRAM views of [file normalize $sram_dir]"
puts $handle [join $lines \n]
close $handle
file rename -force $output.tmp $output
