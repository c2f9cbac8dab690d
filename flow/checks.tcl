# Checks that stop a stage: unconstrained endpoints, illegal macros, unconnected supplies

proc check_endpoints {} {
    tee -quiet -variable report {check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks}
    if {[string trim $report] ne ""} {
        puts $report
        error "timing setup is not clean"
    }

    # Every register is clocked, except spare flops, whose clock pin is tied
    set clocked {}
    foreach clock [all_clocks] {
        foreach register [all_registers -clock $clock] {
            dict set clocked [get_full_name $register] 1
        }
    }
    set tied 0
    set unclocked {}
    foreach register [all_registers] {
        set name [get_full_name $register]
        if {[dict exists $clocked $name]} continue
        set inst [sta::sta_to_db_inst $register]
        set clock_net [[$inst findITerm CLK] getNet]
        set driver ""
        if {$clock_net ne "NULL"} {
            foreach iterm [$clock_net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getMaster] }
            }
        }
        if {$driver ne "" && [string match sg13g2_tie* [$driver getName]]} {
            incr tied
        } else {
            lappend unclocked $name
        }
    }
    if {[llength $unclocked]} {
        puts "unclocked registers: [join $unclocked { }]"
        error "timing setup is not clean"
    }
    puts "check: every endpoint is constrained, and every register but $tied with a tied clock pin is clocked"
}

proc check_macros {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
    set core [$block getCoreArea]
    set failures {}
    set boxes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$master getName] ni $::macro_masters} {
            lappend failures "$name is a [$master getName], which the memory list does not offer"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend failures "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$inst getOrient] ni {R0 MX}} {
            lappend failures "$name is turned to [$inst getOrient]"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend failures "$name is off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend failures "$name is outside the core"
        }
        foreach blockage [$block getBlockages] {
            set keepout [$blockage getBBox]
            if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax]
                && [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
                lappend failures "$name lies in a placement blockage"
            }
        }
        foreach {other other_box} $boxes {
            if {[$box xMax] > [lindex $other_box 0] && [$box xMin] < [lindex $other_box 2]
                && [$box yMax] > [lindex $other_box 1] && [$box yMin] < [lindex $other_box 3]} {
                lappend failures "$name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $boxes] != 14} {
        lappend failures "found [expr {[llength $boxes] / 2}] macros, expected 7"
    }
    if {[llength $failures]} {
        puts [join $failures \n]
        error "illegal macros"
    }
    puts "check: 7 macros legal"
}

proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open
                if {$open <= 10} { puts "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
            }
        }
    }
    if {$open} {
        error "$open supply pins are unconnected"
    }
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        set pins 0
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    if {[[$box getTechLayer] getName] eq $::supply_pin_layer} { incr pins }
                }
            }
        }
        if {!$pins} {
            error "$name has no pin on $::supply_pin_layer"
        }
        check_power_grid -net $name -floorplanning
    }
    puts "check: every supply pin is connected and the grid reaches the block pins"
}
