# Spare groups and revision cells of a database against the placed design
# (openroad, with SPARE_DB, SPARE_REFERENCE and optionally SPARE_CHANGES, a
# list of change lists whose use lines may use spares, and SPARE_REVISION,
# the revision that the cells must give)

set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

# Spares that a functional ECO's change list may use
set allowed {}
if {[info exists ::env(SPARE_CHANGES)]} {
    foreach path [split $::env(SPARE_CHANGES)] {
        if {$path eq ""} continue
        set handle [open $path]
        foreach line [split [read $handle] \n] {
            set line [string trim [regsub {#.*} $line ""]]
            if {[lindex $line 0] eq "use"} {
                dict set allowed [lindex $line 1] [file tail $path]
            }
        }
        close $handle
    }
}

# Reference: every spare and revision cell as the placed design has it
set reference_db [odb::dbDatabase_create]
odb::read_db $reference_db $::env(SPARE_REFERENCE)
set reference {}
foreach inst [[[$reference_db getChip] getBlock] getInsts] {
    set name [$inst getName]
    if {![string match spare_g* $name] && ![string match *u_revision.* $name]} continue
    dict set reference $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
if {![dict size $reference]} {
    error "no spare cells in $::env(SPARE_REFERENCE)"
}
odb::dbDatabase_destroy $reference_db
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Groups
set groups {}
dict for {name entry} $reference {
    if {[regexp {^(spare_g\d+)_} $name -> group]} { dict lappend groups $group $name }
}
set bad_groups 0
foreach group [lsort [dict keys $groups]] {
    set names [dict get $groups $group]
    set mix {}
    set used_lines {}
    set status intact
    set group_x 1e18
    set group_y 1e18
    foreach name $names {
        lassign [dict get $reference $name] master x y orient
        set group_x [expr {min($group_x, $x)}]
        set group_y [expr {min($group_y, $y)}]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "$name of $group is missing"
            set status broken
            continue
        }
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {$now ne [dict get $reference $name]} {
            fail "$name of $group is $now, placed as [dict get $reference $name]"
            set status broken
        }
        if {[$inst getPlacementStatus] ne "FIRM" || ![$inst isDoNotTouch]} {
            fail "$name of $group is [$inst getPlacementStatus] and dont_touch [$inst isDoNotTouch], not FIRM and dont_touch"
            set status broken
        }
        if {[string match sg13g2_tie* $master]} continue
        dict incr mix [string map {sg13g2_ ""} $master]
        set used [dict exists $allowed $name]
        if {$used} {
            set status "used by [dict get $allowed $name]"
            set pins [lmap iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                string cat [[$iterm getMTerm] getName] = [$net getName]
            }]
            lappend used_lines "  $name, used: [join $pins { }]"
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    fail "$name/[[$iterm getMTerm] getName] of $group is left open"
                    set status broken
                    continue
                }
                if {$used} continue
                set driver [driver_of $net]
                if {$driver eq "" || ![string match ${group}_tie_* [$driver getName]]} {
                    fail "$name/[[$iterm getMTerm] getName] of $group is on [$net getName], not on one of its group's ties"
                    set status broken
                }
            } elseif {[$iterm isOutputSignal] && !$used} {
                set net [$iterm getNet]
                if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                    fail "$name/[[$iterm getMTerm] getName] of $group drives [$net getName] without a change list"
                    set status broken
                }
            }
        }
    }

    # A group's tie nets reach only its own spares, or those a change list uses
    foreach name $names {
        if {![string match ${group}_tie_* $name]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set net [[$inst findITerm L_LO] getNet]
        if {$net eq "NULL"} {
            fail "$name of $group drives nothing"
            set status broken
            continue
        }
        foreach iterm [$net getITerms] {
            set load [[$iterm getInst] getName]
            if {$load eq $name || [string match ${group}_* $load] || [dict exists $allowed $load]} continue
            fail "$name of $group also ties $load/[[$iterm getMTerm] getName]"
            set status broken
        }
    }
    if {$status eq "broken"} { incr bad_groups }
    set mix_text [join [lmap cell [lsort [dict keys $mix]] {
        expr {[dict get $mix $cell] > 1 ? "$cell x[dict get $mix $cell]" : $cell}
    }] ", "]
    puts [format "%s at %.2f %.2f: %s, %s" $group [expr {$group_x / double($dbu)}] [expr {$group_y / double($dbu)}] $mix_text $status]
    foreach line $used_lines { puts $line }
}

# Revision cells: each bit's net on exactly one cell of its pair
set bits {}
dict for {name entry} $reference {
    if {[regexp {g_bit\\?\[(\d+)\\?\]\.(?:.*\.)?u_(high|low)$} $name -> bit side]} {
        dict set bits $bit $side $name
    }
}
if {[dict size $bits] != 16} {
    fail "the reference has [dict size $bits] revision bits, not 16"
}
set revision 0
foreach bit [lsort -integer [dict keys $bits]] {
    set driving {}
    foreach side {high low} {
        if {![dict exists $bits $bit $side]} {
            fail "revision bit $bit has no $side cell in the reference"
            continue
        }
        set name [dict get $bits $bit $side]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "revision cell $name is missing"
            continue
        }
        if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne [dict get $reference $name]} {
            fail "revision cell $name has moved or changed"
        }
        set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        set net [$output getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} { lappend driving $side }
    }
    if {[llength $driving] != 1} {
        fail "revision bit $bit is driven by [llength $driving] cells of its pair"
        continue
    }
    if {$driving eq "high"} { set revision [expr {$revision | (1 << $bit)}] }
}
puts [format "revision cells: %d pairs, revision 0x%04X" [dict size $bits] $revision]
if {[info exists ::env(SPARE_REVISION)] && $revision != $::env(SPARE_REVISION)} {
    fail [format "revision is 0x%04X, not 0x%04X" $revision $::env(SPARE_REVISION)]
}

set group_count [dict size $groups]
if {$failures} {
    puts "check_spares: FAIL ($failures failures, $bad_groups of $group_count groups broken)"
    exit 1
}
puts "check_spares: PASS ($group_count groups, revision 0x[format %04X $revision])"
