# Hand-off views of the routed block, one OpenROAD session for each view

source flow/setup.tcl
set_thread_count $threads

if {![info exists ::env(VIEW)] || $::env(VIEW) ni [concat abstract $corners]} {
    error "VIEW must be abstract or one of: $corners"
}
set view $::env(VIEW)
set views_dir build/views
file mkdir $views_dir

read_db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$build_dir/7_eco.odb"}]
set block [ord::get_db_block]

# Ports
set ports {}
foreach bterm [$block getBTerms] {
    dict set ports [$bterm getName] $bterm
}

proc read_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# A view is renamed into place only once its check passes, so a failed
# check leaves the target out of date for make
proc finish_view {file problems} {
    foreach problem $problems {
        puts "FAIL [file tail $file]: $problem"
    }
    if {[llength $problems]} {
        error "[file tail $file] is incomplete: [llength $problems] problem(s)"
    }
    file rename -force $file.tmp $file
}

if {$view eq "abstract"} {
    # Abstract
    # Every occupied layer is obstructed whole, the pins included, so the top
    # routes over the block on TopMetal2 only. A signal pin can then be
    # reached only from outside the outline, which is why the check below
    # wants each one on the edge.
    set lef $views_dir/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef.bloated

    # The bloated obstructions also cover the monitor keep-out on Metal1 to
    # Metal3, which the chip's monitor needs. The block's own routing blockage
    # keeps those layers empty there, so its boxes are cut out of the
    # obstructions on the same layer. An OVERLAP outline with the same hole
    # lets the chip's placer put the monitor there.
    set dbu [$block getDbUnitsPerMicron]
    set keepout {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set layer [[$box getTechLayer] getName]
        if {$layer ni {Metal1 Metal2 Metal3}} continue
        dict lappend keepout $layer [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
    if {[llength [dict keys $keepout]] != 3} {
        error "the database has no keep-out blockage on each of Metal1 to Metal3"
    }

    # Rectangles of box less the holes: south and north strips at full
    # width, west and east ones beside each hole
    proc cut_holes {box holes} {
        set pieces [list $box]
        foreach hole $holes {
            lassign $hole hx0 hy0 hx1 hy1
            set remaining {}
            foreach piece $pieces {
                lassign $piece px0 py0 px1 py1
                if {$px1 <= $hx0 || $px0 >= $hx1 || $py1 <= $hy0 || $py0 >= $hy1} {
                    lappend remaining $piece
                    continue
                }
                foreach candidate [list \
                    [list $px0 $py0 $px1 [expr {min($py1, $hy0)}]] \
                    [list $px0 [expr {max($py0, $hy1)}] $px1 $py1] \
                    [list $px0 [expr {max($py0, $hy0)}] [expr {min($px1, $hx0)}] [expr {min($py1, $hy1)}]] \
                    [list [expr {max($px0, $hx1)}] [expr {max($py0, $hy0)}] $px1 [expr {min($py1, $hy1)}]]] {
                    lassign $candidate cx0 cy0 cx1 cy1
                    if {$cx1 > $cx0 && $cy1 > $cy0} {
                        lappend remaining $candidate
                    }
                }
            }
            set pieces $remaining
        }
        return $pieces
    }

    set die [$block getDieArea]
    set outline [list 0.0 0.0 [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
    set input [open $lef.bloated]
    set output [open $lef.tmp w]
    set in_obstructions 0
    set layer ""
    set cut 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstructions 1
        } elseif {$in_obstructions && [regexp {^(\s*)END\s*$} $line -> indent]} {
            puts $output "$indent  LAYER OVERLAP ;"
            foreach piece [cut_holes $outline [dict get $keepout Metal1]] {
                puts $output [format "%s   RECT  %.3f %.3f %.3f %.3f ;" $indent {*}$piece]
            }
            set in_obstructions 0
        }
        regexp {^\s*LAYER (\S+) ;} $line -> layer
        if {!$in_obstructions || ![dict exists $keepout $layer]
            || ![regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x0 y0 x1 y1]} {
            puts $output $line
            continue
        }
        set pieces [cut_holes [list $x0 $y0 $x1 $y1] [dict get $keepout $layer]]
        if {$pieces ne [list [list $x0 $y0 $x1 $y1]]} {
            incr cut
        }
        foreach piece $pieces {
            puts $output [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$piece]
        }
    }
    close $input
    close $output
    file delete $lef.bloated
    if {!$cut} {
        error "no Metal1 to Metal3 obstruction of [file tail $lef] covered the keep-out"
    }

    # Check the abstract against the database
    set macros {}
    set size {}
    set pin ""
    set pin_layers {}
    set pin_on_edge {}
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set width [expr {[$die dx] / double($dbu)}]
    set height [expr {[$die dy] / double($dbu)}]
    foreach line [split [read_text $lef.tmp] \n] {
        if {[regexp {^MACRO (\S+)} $line -> name]} {
            lappend macros $name
        } elseif {[regexp {^\s*SIZE (\S+) BY (\S+) ;} $line -> x y]} {
            set size [list $x $y]
        } elseif {[regexp {^\s*PIN (\S+)} $line -> pin]} {
            dict set pin_layers $pin {}
            dict set pin_on_edge $pin 0
        } elseif {[regexp {^\s*(OBS|END \S+)} $line]} {
            set pin ""
        } elseif {$pin ne "" && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
            dict set pin_layers $pin [lsort -unique [concat [dict get $pin_layers $pin] $layer]]
        } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
            if {$x1 == 0 || $y1 == 0 || $x2 == $width || $y2 == $height} {
                dict set pin_on_edge $pin 1
            }
        }
    }
    set problems {}
    if {$macros ne [list $design]} {
        lappend problems "MACRO $design expected, found: $macros"
    }
    if {[llength $size] != 2 || [lindex $size 0] != $width || [lindex $size 1] != $height} {
        lappend problems [format "SIZE is {%s}, the die is %g by %g um" $size $width $height]
    }
    dict for {name bterm} $ports {
        if {![dict exists $pin_layers $name]} {
            lappend problems "no PIN $name"
            continue
        }
        set layers {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
        if {[lsort -unique $layers] ne [dict get $pin_layers $name]} {
            lappend problems "PIN $name is on {[dict get $pin_layers $name]}, the database has it on {[lsort -unique $layers]}"
        }
        if {[$bterm getSigType] ni {POWER GROUND} && ![dict get $pin_on_edge $name]} {
            lappend problems "PIN $name does not reach the edge"
        }
    }
    foreach name [dict keys $pin_layers] {
        if {![dict exists $ports $name]} {
            lappend problems "PIN $name is no port of $design"
        }
    }

    # Keep-out, judged from the LEF alone
    if {[catch {exec python3 scripts/check_lef_keepout.py $lef.tmp} keepout_report]} {
        set keepout_problems {}
        foreach {line problem} [regexp -all -inline -line {^FAIL \S+: (.*)$} $keepout_report] {
            lappend keepout_problems $problem
        }
        if {![llength $keepout_problems]} {
            set keepout_problems [list "the keep-out check did not run"]
        }
        lappend problems {*}$keepout_problems
    }
    puts $keepout_report
    finish_view $lef $problems
    puts [format "views: %s has MACRO %s, %g x %g um, %d pins on their own layers, nothing on Metal1 to Metal3 in the keep-out" \
        [file tail $lef] $design $width $height [dict size $pin_layers]]
    exit
}

# One corner
# A session with several corners gives the fast model the slow corner's
# clock-to-output, which would hide hold misses at the top.
set corner [regsub {^sg13g2_stdcell_} [file rootname [file tail $cell_lib($view)]] {}]
define_corners $view
read_liberty -corner $view $cell_lib($view)
foreach lib [macro_views lib_$view] {
    read_liberty -corner $view $lib
}

# Cut resistance from the technology LEF
# The database keeps what the last set_layer_rc gave the cut layers, and
# setRC.tcl gives Via1 to TopVia2 a tenth of the LEF's value. Extraction takes
# a via's resistance from its cut layer wherever the via has none of its own.
set lef_db [odb::dbDatabase_create]
odb::read_lef $lef_db $tech_lef
set cuts {}
foreach layer [[$lef_db getTech] getLayers] {
    if {[$layer getType] ne "CUT"} continue
    [[ord::get_db_tech] findLayer [$layer getName]] setResistance [$layer getResistance]
    lappend cuts "[$layer getName] [$layer getResistance]"
}
odb::dbDatabase_destroy $lef_db
puts "views: cut resistance in ohms, [join $cuts {, }]"

# Parasitics
# The kit's rules give nominal capacitance only. The slow and fast corners
# take it 12% higher and lower through the SPEF's capacitance unit, as the
# sign-off extraction does.
set spef $views_dir/${design}_$corner.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $spef.nominal
set capacitance_unit "*C_UNIT [dict get {slow 1.12 typ 1 fast 0.88} $view] PF"
set input [open $spef.nominal]
set output [open $spef.tmp w]
set scaled 0
while {!$scaled && [gets $input line] >= 0} {
    if {$line eq "*C_UNIT 1 PF"} {
        set line $capacitance_unit
        set scaled 1
    }
    puts $output $line
}
fcopy $input $output
close $input
close $output
file delete $spef.nominal
read_spef $spef.tmp

# Check the SPEF
set handle [open $spef.tmp]
set header [read $handle 4096]
close $handle
set problems {}
if {![regexp -line {^\*DESIGN "([^"]*)"} $header -> spef_design]} {
    lappend problems "no *DESIGN line"
} elseif {$spef_design ne $design} {
    lappend problems "*DESIGN is $spef_design"
}
if {$capacitance_unit ni [split $header \n]} {
    lappend problems "no $capacitance_unit line"
}
finish_view $spef $problems
puts "views: [file tail $spef] names $design, $capacitance_unit"

# Constraints without the boundary drive
# write_timing_model counts the clock port's driving cell into every arc, so
# the model is written from a copy of the SDC with set_driving_cell taken out.
# flow_scan_free stays unset, unlike in the flow's stages, so the model has
# the functional mode that sign-off times, with scan_en and scan_mode at 0.
set ::clock_tree_built 1
set constraints [read_text $sdc_func]
if {![regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints]} {
    error "$sdc_func has no set_driving_cell line to take out"
}
file mkdir $build_dir/reports
set model_sdc $build_dir/reports/8_views_$corner.sdc
set handle [open $model_sdc w]
puts -nonewline $handle $constraints
close $handle
tee -quiet -variable messages [list read_sdc $model_sdc]
if {[string trim $messages] ne ""} {
    puts $messages
    error "$model_sdc does not read cleanly"
}

# Timing model
set lib $views_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib.tmp

# Check the model: every port a pin, and every output timed from a clock,
# the TCP stream from the core clock and the AHB-Lite side from the fabric clock
set cells {}
set pin ""
set related {}
foreach line [split [read_text $lib.tmp] \n] {
    if {[regexp {^\s*cell\s*\("?([^")]+)"?\)} $line -> name]} {
        lappend cells $name
    } elseif {[regexp {^\s*bus\s*\(} $line]} {
        set pin ""
    } elseif {[regexp {^\s*pin\s*\("?([^")]+)"?\)} $line -> pin]} {
        dict set related $pin {}
    } elseif {$pin ne "" && [regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock]} {
        dict lappend related $pin $clock
    }
}
set problems {}
if {$cells ne [list $design]} {
    lappend problems "cell $design expected, found: $cells"
}
dict for {name bterm} $ports {
    if {![dict exists $related $name]} {
        lappend problems "no pin $name"
        continue
    }
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set clocks [lsort -unique [dict get $related $name]]
    if {![llength $clocks]} {
        lappend problems "output $name has no arc"
    } elseif {[string match tcp_* $name] && $core_clock ni $clocks} {
        lappend problems "output $name has no arc from $core_clock"
    } elseif {[string match ahb_* $name] && $fabric_clock ni $clocks} {
        lappend problems "output $name has no arc from $fabric_clock"
    }
}
foreach name [dict keys $related] {
    if {![dict exists $ports $name]} {
        lappend problems "pin $name is no port of $design"
    }
}
finish_view $lib $problems
puts "views: [file tail $lib] has cell $design with [dict size $related] pins, every output timed"
