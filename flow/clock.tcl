# Clock trees, the early macro clock, and timing repair on propagated clocks

source flow/common.tcl
source flow/checks.tcl
source flow/report.tcl
open_stage 3_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macro clock pins
# The macros' clock pins (A_CLK and A_BIST_CLK) stay out of the tree and
# are tapped afterwards from a tree net that runs ahead of the leaves, so
# that the tree does not balance them against the registers.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lappend pins $iterm
            lappend macro_clock_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    set macro_clock_net [[lindex $pins 0] getNet]
    foreach iterm $pins {
        $iterm disconnect
    }
    dict set macro_pins $inst $pins
}

# Clock chains run on paths that a router can follow without detours:
# straight legs that keep clear of the macros and the monitor keep-out, and
# into a macro channel only through one of its mouths. A leg across a macro or the
# keep-out would look short to the placement estimate and route long.
set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend obstacles [list [expr {[$box xMin] / double($dbu) - 10.0}] [expr {[$box yMin] / double($dbu) - 10.0}] \
            [expr {[$box xMax] / double($dbu) + 10.0}] [expr {[$box yMax] / double($dbu) + 10.0}]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend obstacles [list [expr {[$box xMin] / double($dbu) - 10.0}] [expr {[$box yMin] / double($dbu) - 10.0}] \
        [expr {[$box xMax] / double($dbu) + 10.0}] [expr {[$box yMax] / double($dbu) + 10.0}]]
}
set core_box [$block getCoreArea]
set core_x0 [expr {[$core_box xMin] / double($dbu)}]
set core_y0 [expr {[$core_box yMin] / double($dbu)}]
set core_x1 [expr {[$core_box xMax] / double($dbu)}]
set core_y1 [expr {[$core_box yMax] / double($dbu)}]

proc blocked {x y} {
    foreach box $::obstacles {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
    }
    return 0
}

# A straight leg is clear when every point on it, 5 um apart, is. Tree
# buffers often stand right at the keep-out's edge, so the first 30 um from
# the tap are not judged.
proc leg_clear {x0 y0 x1 y1} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps [expr {max(1, int($length / 5.0))}]
    for {set i 0} {$i <= $steps} {incr i} {
        set f [expr {double($i) / $steps}]
        set x [expr {$x0 + ($x1 - $x0) * $f}]
        set y [expr {$y0 + ($y1 - $y0) * $f}]
        if {abs($x - $::clear_from_x) + abs($y - $::clear_from_y) < 30.0} continue
        if {[blocked $x $y]} { return 0 }
    }
    return 1
}

# The shortest clear path between two points with at most three straight
# legs (an L, or a Z through a middle row or column 10 um apart), as a list
# of corners, or empty
proc clear_path {x0 y0 x1 y1} {
    if {[leg_clear $x0 $y0 $x1 $y0] && [leg_clear $x1 $y0 $x1 $y1]} {
        return [list $x0 $y0 $x1 $y0 $x1 $y1]
    }
    if {[leg_clear $x0 $y0 $x0 $y1] && [leg_clear $x0 $y1 $x1 $y1]} {
        return [list $x0 $y0 $x0 $y1 $x1 $y1]
    }
    set best {}
    set best_length 1e9
    for {set middle [expr {$::core_y0 + 5.0}]} {$middle < $::core_y1} {set middle [expr {$middle + 10.0}]} {
        set points [list $x0 $y0 $x0 $middle $x1 $middle $x1 $y1]
        set length [path_length $points]
        if {$length >= $best_length} continue
        if {[leg_clear $x0 $y0 $x0 $middle] && [leg_clear $x0 $middle $x1 $middle] && [leg_clear $x1 $middle $x1 $y1]} {
            set best $points
            set best_length $length
        }
    }
    for {set middle [expr {$::core_x0 + 5.0}]} {$middle < $::core_x1} {set middle [expr {$middle + 10.0}]} {
        set points [list $x0 $y0 $middle $y0 $middle $y1 $x1 $y1]
        set length [path_length $points]
        if {$length >= $best_length} continue
        if {[leg_clear $x0 $y0 $middle $y0] && [leg_clear $middle $y0 $middle $y1] && [leg_clear $middle $y1 $x1 $y1]} {
            set best $points
            set best_length $length
        }
    }
    return $best
}

proc path_length {points} {
    set length 0.0
    for {set i 0} {$i + 3 < [llength $points]} {incr i 2} {
        lassign [lrange $points $i [expr {$i + 3}]] x0 y0 x1 y1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $length
}

# The mouths of the channel that holds a point: just past the ends of the
# macros above and below it, or none when the point is not in a channel
proc mouths {x y} {
    set above ""
    set below ""
    foreach box $::obstacles {
        lassign $box x0 y0 x1 y1
        if {$x < $x0 || $x > $x1} continue
        if {$y0 > $y && $y0 - $y < 150.0} { set above $box }
        if {$y1 < $y && $y - $y1 < 150.0} { set below $box }
    }
    if {$above eq "" || $below eq ""} { return {} }
    set found {}
    set west [expr {min([lindex $above 0], [lindex $below 0]) - 10.0}]
    set east [expr {max([lindex $above 2], [lindex $below 2]) + 10.0}]
    if {$west > $::core_x0 + 5.0} { lappend found $west $y }
    if {$east < $::core_x1 - 5.0} { lappend found $east $y }
    return $found
}

# The shortest clear path from a tap that leaves at least 0.4 ns for the
# chain, as the tap and the path's corners
proc chain_route {x y} {
    set best ""
    set best_length 1e9
    set entries [mouths $x $y]
    foreach tap $::taps {
        lassign $tap net arrival tap_x tap_y
        set ::clear_from_x $tap_x
        set ::clear_from_y $tap_y
        if {$arrival > $::target - 0.4 || [llength [$net getITerms]] > 8} continue
        if {abs($tap_x - $x) + abs($tap_y - $y) > $best_length} continue
        if {[llength $entries]} {
            foreach {mouth_x mouth_y} $entries {
                set head [clear_path $tap_x $tap_y $mouth_x $mouth_y]
                if {![llength $head]} continue
                set points [concat $head [list $x $y]]
                set length [path_length $points]
                if {$length < $best_length} {
                    set best [list $tap $points]
                    set best_length $length
                }
            }
        } else {
            set points [clear_path $tap_x $tap_y $x $y]
            if {![llength $points]} continue
            set length [path_length $points]
            if {$length < $best_length} {
                set best [list $tap $points]
                set best_length $length
            }
        }
    }
    return $best
}

# The point at a given distance along a path
proc along {points distance} {
    for {set i 0} {$i + 3 < [llength $points]} {incr i 2} {
        lassign [lrange $points $i [expr {$i + 3}]] x0 y0 x1 y1
        set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $leg || $i + 4 >= [llength $points]} {
            set f [expr {$leg > 0 ? min(1.0, $distance / $leg) : 1.0}]
            return [list [expr {$x0 + ($x1 - $x0) * $f}] [expr {$y0 + ($y1 - $y0) * $f}]]
        }
        set distance [expr {$distance - $leg}]
    }
}

# A chain of count buffers spaced evenly along the path; the last one
# stands at the path's end. Nets take a suffix, because Yosys can't read a
# netlist in which a net and a cell share a name.
set chain_master [[ord::get_db] findMaster sg13g2_buf_8]
proc build_chain {prefix driver_net points count pins} {
    set length [path_length $points]
    for {set stage 0} {$stage < $count} {incr stage} {
        set name ${prefix}_$stage
        lassign [along $points [expr {$length * ($stage + 1.0) / $count}]] x y
        set buffer [odb::dbInst_create $::block $::chain_master $name]
        $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $::block ${name}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $driver_net
        [$buffer findITerm X] connect $net
        set driver_net $net
    }
    foreach iterm $pins {
        $iterm connect $driver_net
    }
}
proc remove_chain {prefix count pins} {
    foreach iterm $pins {
        $iterm disconnect
    }
    for {set stage 0} {$stage < $count} {incr stage} {
        set name ${prefix}_$stage
        odb::dbInst_destroy [$::block findInst $name]
        odb::dbNet_destroy [$::block findNet ${name}_net]
    }
}

# Clock gates at their registers
# The placer draws each clock gate toward the logic of its enable, and
# legalization pushed some across a macro into an empty channel: after
# placement 67 of the 68 gates stood 120 to 420 um from their registers'
# centre, ten of them in bank 0's channel behind bank 1, and their gated
# trees routed round the macro (1 ns at the fast corner). Each gate goes on
# a free row site beside the register nearest that centre, and stays there.
set row_boxes [lmap row [$block getRows] {
    set box [$row getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [[$row getSite] getWidth]
}]
# Spare and revision cells are fixed, so their sites are taken from the start
set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend taken [list [$box yMin] [$box xMin] [$box xMax]]
}
proc free_site {inst} {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set candidates {}
    foreach row $::row_boxes {
        lassign $row row_x0 row_y row_x1 site
        if {$row_x1 - $row_x0 < $width || abs($row_y - $y) > 60 * $::dbu} continue
        set snapped [expr {$row_x0 + round(double($x - $row_x0) / $site) * $site}]
        set snapped [expr {min(max($snapped, $row_x0), $row_x1 - $width)}]
        lappend candidates [list [expr {abs($snapped - $x) + abs($row_y - $y)}] $snapped $row_y $row_x0 $row_x1 $site]
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance site_x site_y row_x0 row_x1 site
        foreach shift {0 1 -1 2 -2 3 -3} {
            set left [expr {$site_x + $shift * $width}]
            set left [expr {$row_x0 + (($left - $row_x0) / $site) * $site}]
            if {$left < $row_x0 || $left + $width > $row_x1} continue
            set clash 0
            foreach box $::taken {
                lassign $box other_y other_x0 other_x1
                if {$other_y == $site_y && $left < $other_x1 && $left + $width > $other_x0} { set clash 1; break }
            }
            if {$clash} continue
            lappend ::taken [list $site_y $left [expr {$left + $width}]]
            return [list $left $site_y]
        }
    }
    error "no free row site within 60 um of [$inst getName]"
}
set gates {}
foreach inst [$block getInsts] {
    if {[string match *gcp* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} { lappend gates [$inst getName] }
}

# Clock gates split at a macro's lower edge
# A connection's datapath gate drives registers below bank 1 and up the east
# strip beside banks 1 and 0. With one gate, the tree builder stood the
# gated tree's buffers in bank 0's channel, and their leaf nets reached the
# registers below bank 1 round the macro (run R8: 287 ps of clock slew at
# typical). Where a gate has registers under a macro's span below its lower
# edge and others beside or above the macro, a second gate with the same
# clock, enable and test enable takes the registers above that edge.
set split_minimum 8
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [$box yMin] [$box xMin] [$box xMax] [$box yMax]]
}
set macro_boxes [lsort -integer -index 0 $macro_boxes]
set split_count 0
foreach name [lsort $gates] {
    set inst [$block findInst $name]
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} continue
    set sinks [lmap iterm [$gated_net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
    foreach box $macro_boxes {
        lassign $box edge_y macro_x0 macro_x1 macro_y1
        set under 0
        set upper {}
        foreach iterm $sinks {
            lassign [[$iterm getInst] getLocation] x y
            if {$y < $edge_y && $x >= $macro_x0 && $x <= $macro_x1} { incr under }
            if {$y >= $edge_y} { lappend upper $iterm }
        }
        if {$under < $split_minimum || [llength $upper] < $split_minimum} continue
        set copy_name ${name}_upper
        set copy [odb::dbInst_create $block [$inst getMaster] $copy_name]
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set copy_net [odb::dbNet_create $block ${copy_name}_net]
        $copy_net setSigType [$gated_net getSigType]
        [$copy findITerm GCLK] connect $copy_net
        foreach iterm $upper {
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy setLocation {*}[$inst getLocation]
        $copy setPlacementStatus PLACED
        lappend gates $copy_name
        incr split_count
        puts [format "clock gate %s split at y = %.1f um: %d registers below, %d above" $name \
            [expr {$edge_y / double($dbu)}] [expr {[llength $sinks] - [llength $upper]}] [llength $upper]]
        break
    }
}
puts "clock gates: $split_count split at a macro's lower edge"
set gate_moves {}
foreach name [lsort $gates] {
    set inst [$block findInst $name]
    set registers {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getIoType] eq "INPUT"} { lappend registers [$iterm getInst] }
    }
    if {![llength $registers]} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach register $registers {
        lassign [$register getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $registers]}]
    set centre_y [expr {$sum_y / [llength $registers]}]
    set nearest [lindex [lsort -real -index 0 [lmap register $registers {
        lassign [$register getLocation] x y
        list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $x $y
    }]] 0]
    lassign [$inst getLocation] old_x old_y
    $inst setLocation [expr {round([lindex $nearest 1])}] [expr {round([lindex $nearest 2])}]
    lassign [free_site $inst] x y
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend gate_moves [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
}
puts [format "clock gates: %d placed beside their registers, moved %.0f um on average, at most %.0f um" \
    [llength $gate_moves] [expr {[tcl::mathop::+ {*}$gate_moves] / [llength $gate_moves]}] [tcl::mathfunc::max {*}$gate_moves]]

# Core clock structure
# The core clock enters on the south edge, right below the keep-out. A root
# buffer stands at the pin and drives one trunk to each region: the four
# bands round the keep-out, with the west and east bands split at mid-height,
# and each macro channel. A trunk is a chain of buffers on a path clear of
# the macros and the keep-out, and ends in the region's tap buffer, below
# which the tree builder makes the region's leaf tree. Channel taps stand at
# a mouth of the channel, so that no tree wire goes round a macro to reach
# the registers inside. The trunks are then lengthened until every region
# sees the clock at the same mean time.
set clock_port [$block findBTerm $core_clock]
set clock_net [$clock_port getNet]
set keepout ""
set channel_boxes {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set corners [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    if {[$blockage isSoft]} {
        lappend channel_boxes $corners
    } else {
        set keepout $corners
    }
}
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
set middle_y [expr {($core_y0 + $core_y1) / 2.0}]

# The north macro row splits the northern regions. Sinks beside those macros
# (the west and east mouth columns and the gap between the two pairs) form
# regions of their own, tapped just below the row: in one tree with the
# rows below, the tree builder put buffers over the macros, legalization
# moved them into the task context channel, and the north tap's first net
# routed round ctx1 (1.0 ns at the fast corner after global route).
set upper_row_y 1e9
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro_y0 [expr {[[$inst getBBox] yMin] / double($dbu)}]
    if {$macro_y0 > $middle_y} { set upper_row_y [expr {min($upper_row_y, $macro_y0)}] }
}

proc region_of {x y} {
    set index 0
    foreach box $::channel_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return channel_$index }
        incr index
    }
    set upper [expr {$y >= $::upper_row_y ? "_upper" : ""}]
    if {$x < $::keepout_x0} { return [expr {$y < $::middle_y ? "west_south" : "west_north$upper"}] }
    if {$x > $::keepout_x1} { return [expr {$y < $::middle_y ? "east_south" : "east_north$upper"}] }
    return [expr {$y < $::keepout_y0 ? "south" : "north$upper"}]
}

# Sinks by region
set region_sinks {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    lassign [$iterm getAvgXY] ok x y
    dict lappend region_sinks [region_of [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] $iterm
}

# Root buffer at the pin
set port_box [$clock_port getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set root_y [expr {$core_y0 + 5.0}]
set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clock_root]
$root setLocation [expr {round($root_x * $dbu)}] [expr {round($root_y * $dbu)}]
$root setPlacementStatus PLACED
set root_net [odb::dbNet_create $block clock_root_net]
$root_net setSigType CLOCK
[$root findITerm A] connect $clock_net
[$root findITerm X] connect $root_net

# The trunks leave the root in two groups, west and east of the pin, each
# from a buffer of its own, so that no net exceeds the fanout limit
foreach side {west east} offset {-10.0 10.0} {
    set half [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clock_root_$side]
    $half setLocation [expr {round(($root_x + $offset) * $dbu)}] [expr {round(($root_y + 5.0) * $dbu)}]
    $half setPlacementStatus PLACED
    set half_net($side) [odb::dbNet_create $block clock_root_${side}_net]
    $half_net($side) setSigType CLOCK
    [$half findITerm A] connect $root_net
    [$half findITerm X] connect $half_net($side)
}

# Region taps: at a channel's outer mouth, elsewhere at the register nearest
# the region's centre that stands clear of the macros and the keep-out
set tap_master [[ord::get_db] findMaster sg13g2_buf_16]
set regions {}
dict for {region sinks} $region_sinks {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] ok x y
        set sum_x [expr {$sum_x + $x / double($dbu)}]
        set sum_y [expr {$sum_y + $y / double($dbu)}]
    }
    set centre_x [expr {$sum_x / [llength $sinks]}]
    set centre_y [expr {$sum_y / [llength $sinks]}]
    if {[string match channel_* $region]} {
        # The mouth that the root reaches by the shorter clear path
        lassign [lindex $channel_boxes [string range $region 8 end]] x0 y0 x1 y1
        set tap_y [expr {($y0 + $y1) / 2.0}]
        set ::clear_from_x $root_x
        set ::clear_from_y $root_y
        set best 1e9
        foreach mouth_x [list [expr {$x0 - 15.0}] [expr {$x1 + 15.0}]] {
            set points [clear_path $root_x $root_y $mouth_x $tap_y]
            if {[llength $points] && [path_length $points] < $best} {
                set best [path_length $points]
                set tap_x $mouth_x
            }
        }
        if {$best == 1e9} {
            error "neither mouth of $region can be reached from the clock root"
        }
    } elseif {[string match *_upper $region]} {
        # Below the macro row, under the middle of the region's sinks
        set tap_x ""
        set tap_y [expr {$upper_row_y - 20.0}]
        set ::clear_from_x $root_x
        set ::clear_from_y $root_y
        foreach offset {0 10 -10 20 -20 40 -40 80 -80} {
            set x [expr {$centre_x + $offset}]
            if {[blocked $x $tap_y] || ![llength [clear_path $root_x $root_y $x $tap_y]]} continue
            set tap_x $x
            break
        }
        if {$tap_x eq ""} {
            error "no clear place below the macro row for the tap of region $region"
        }
    } else {
        set candidates {}
        foreach iterm $sinks {
            lassign [$iterm getAvgXY] ok x y
            set x [expr {$x / double($dbu)}]
            set y [expr {$y / double($dbu)}]
            lappend candidates [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $x $y]
        }
        set tap_x ""
        set ::clear_from_x $root_x
        set ::clear_from_y $root_y
        foreach candidate [lsort -real -index 0 $candidates] {
            lassign $candidate distance x y
            if {[blocked $x $y] || ![llength [clear_path $root_x $root_y $x $y]]} continue
            set tap_x $x
            set tap_y $y
            break
        }
        if {$tap_x eq ""} {
            error "no register of region $region can be reached from the clock root"
        }
    }
    set tap [odb::dbInst_create $block $tap_master clock_tap_$region]
    $tap setLocation [expr {round($tap_x * $dbu)}] [expr {round($tap_y * $dbu)}]
    $tap setPlacementStatus PLACED
    set tap_net [odb::dbNet_create $block clock_tap_${region}_net]
    $tap_net setSigType CLOCK
    [$tap findITerm X] connect $tap_net
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $tap_net
    }
    dict set regions $region [list $tap $tap_net $tap_x $tap_y]
    puts [format "clock region %-11s %5d sinks, tap at %.0f %.0f" $region [llength $sinks] $tap_x $tap_y]
}

# Trunks from the root, one stage every 150 um at first
set trunk_spacing 150.0
set ::clear_from_x $root_x
set ::clear_from_y $root_y
set trunks {}
set index 0
dict for {region entry} $regions {
    lassign $entry tap tap_net tap_x tap_y
    set points [clear_path $root_x $root_y $tap_x $tap_y]
    if {![llength $points]} {
        error "no clear path from the clock root to the tap of region $region"
    }
    set count [expr {max(1, int(ceil([path_length $points] / $trunk_spacing)))}]
    set driver $half_net([expr {$tap_x < $root_x ? "west" : "east"}])
    build_chain clock_trunk_$index $driver $points $count [list [$tap findITerm A]]
    dict set trunks $region [list $index $count $points $driver]
    puts [format "clock trunk %-11s %.0f um, %d buffers, through %s" $region [path_length $points] $count \
        [join [lmap value $points {format %.0f $value}] " "]]
    incr index
}

# Leaf trees below the taps and the clock gates, and the fabric clock's tree.
# The kit's Liberty allows a fanout of 8, clock nets included, so leaf
# clusters hold 8 sinks at most and the roots are repeated every 100 um.
set tree_nets [lmap {region entry} $regions {[lindex $entry 1] getName}]
foreach inst [$block getInsts] {
    if {![string match *gcp* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} { lappend tree_nets [$gated getName] }
}
lappend tree_nets [[[$block findBTerm $fabric_clock] getNet] getName]
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
    -distance_between_buffers 100 -apply_ndr none -dont_use_dummy_load -balance_levels
repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc rise_arrival {pin_name corner} {
    # Arrivals are read from the timer's paths, which a netlist change leaves stale
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [[sta::get_port_pin_error pin $pin_name] vertices] 0] rise]
    if {![dict exists $times $::core_clock $corner]} { return "" }
    return [sta::time_sta_ui [dict get $times $::core_clock $corner]]
}

# Registers below a clock gate, found through the buffers of its tree
proc gated_registers {} {
    set gated {}
    foreach inst [$::block getInsts] {
        if {![string match *gcp* [[$inst getMaster] getName]]} continue
        set nets [list [[$inst findITerm GCLK] getNet]]
        while {[llength $nets]} {
            set net [lindex $nets end]
            set nets [lrange $nets 0 end-1]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set sink [$iterm getInst]
                if {[string match sg13g2_buf_* [[$sink getMaster] getName]]} {
                    lappend nets [[$sink findITerm X] getNet]
                } else {
                    dict set gated [$sink getName] 1
                }
            }
        }
    }
    return $gated
}

# Mean arrival of each region's free registers at slow. Registers below a
# clock gate come later by the gate and its tree: counted in, they made the
# east mouth column's mean 0.8 ns later than its free registers, and the
# other regions were lengthened to match it. A macro channel holds the
# read-data registers below their read gate and only the gate's enable
# register besides, so there the gated registers' mean counts, which brings
# them to the other regions' arrival. Left out, the channels went unbalanced
# in run T1, with bank 3's registers at 1.49 ns and the low task context
# word's at 3.39 ns against a mean of 2.62 ns.
proc region_arrivals {} {
    sta::worst_slack_cmd max
    set free {}
    set gated {}
    foreach pin [sta::all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock] || [string match *gcp* [[$inst getMaster] getName]]} continue
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $times $::core_clock slow]} continue
        lassign [$inst getLocation] x y
        set region [region_of [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
        set time [sta::time_sta_ui [dict get $times $::core_clock slow]]
        if {[dict exists $::gated_sinks [$inst getName]]} {
            dict lappend gated $region $time
        } else {
            dict lappend free $region $time
        }
    }
    set means {}
    set ::gated_regions {}
    dict for {region times} $gated {
        if {[string match channel* $region]} {
            dict set means $region [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            lappend ::gated_regions $region
        }
    }
    dict for {region times} $free {
        if {$region in $::gated_regions} continue
        dict set means $region [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    return $means
}

# Balance: each trunk gains or loses buffers on its path until its region's
# mean arrival is within 40 ps of the latest region's first arrival. The
# delay of one stage is measured on the trunk itself.
set balance_tolerance 0.04
set gated_sinks [gated_registers]
# The target is the latest region of free registers. A channel's read
# gate and its tree add a delay that the trunk cannot always take back, and
# a late channel as the target would lengthen every other region.
set means [region_arrivals]
set latest [tcl::mathfunc::max {*}[dict values [dict remove $means {*}$gated_regions]]]
dict for {region mean} $means {
    puts [format "clock region %-11s first mean arrival %.3f ns at slow" $region $mean]
}
for {set round 0} {$round < 6} {incr round} {
    set changed 0
    dict for {region entry} $trunks {
        lassign $entry index count points driver
        if {![dict exists $means $region]} continue
        set error [expr {[dict get $means $region] - $latest}]
        if {abs($error) < $balance_tolerance} continue
        set tap [lindex [dict get $regions $region] 0]
        set trunk_delay [expr {[rise_arrival [$tap getName]/A slow] - [rise_arrival clock_root/X slow]}]
        set stage_delay [expr {$trunk_delay / $count}]
        set new_count [expr {max(1, $count - int(round($error / $stage_delay)))}]
        if {$new_count == $count} continue
        remove_chain clock_trunk_$index $count [list [$tap findITerm A]]
        build_chain clock_trunk_$index $driver $points $new_count [list [$tap findITerm A]]
        dict set trunks $region [list $index $new_count $points $driver]
        set changed 1
    }
    if {!$changed} break
    estimate_parasitics -placement
    set means [region_arrivals]
}
set means [region_arrivals]
dict for {region entry} $trunks {
    if {![dict exists $means $region]} continue
    puts [format "clock trunk %-11s %2d buffers, region mean arrival %.3f ns at slow" $region [lindex $entry 1] \
        [dict get $means $region]]
}

# Early macro clock
# Each macro hangs on a chain of buffers from a tree net that runs well ahead
# of the leaves. The chain's length sets the arrival: it starts with a buffer
# every 150 um and is lengthened or shortened by measurement until the macro
# sees the clock about 0.5 ns before the mean register at slow.
set macro_lead 0.5
set tolerance 0.06
set register_arrival [mean_clock_arrival $core_clock slow]
set target [expr {$register_arrival - $macro_lead}]


# Taps come from the ungated part of the core clock's tree (the trunks and
# the leaf trees below the region taps), so that no clock gate can stop a
# macro's clock, and from nets with room for one more load
set taps {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] && ![string match clock_t* [$inst getName]]} continue
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    if {![string match "clknet_*clock_tap_*" [$net getName]] && ![string match "clock_t*" [$net getName]]} continue
    set arrival [rise_arrival "[$inst getName]/[[$output getMTerm] getName]" slow]
    if {$arrival eq ""} continue
    lassign [$inst getLocation] x y
    lappend taps [list $net $arrival [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts [format "macro clock: %d tree nets to tap, registers at %.3f ns, macros aimed at %.3f ns" \
    [llength $taps] $register_arrival $target]

set chain_spacing 150.0
set index 0
dict for {inst pins} $macro_pins {
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
        lassign [$iterm getAvgXY] ok x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $pins] / double($dbu)}]
    set y [expr {$sum_y / [llength $pins] / double($dbu)}]
    # Past the macro's halo
    set y [expr {[$inst getOrient] eq "R0" ? $y - 15.0 : $y + 15.0}]
    set route [chain_route $x $y]
    if {$route eq ""} {
        set early 0
        foreach tap $taps { if {[lindex $tap 1] <= $target - 0.4} { incr early } }
        error "no clear path from the tree to the clock pins of [$inst getName] ($early taps early enough)"
    }
    lassign $route tap points
    set count [expr {max(2, int(ceil([path_length $points] / $chain_spacing)))}]
    build_chain clock_macro_$index [lindex $tap 0] $points $count $pins
    dict set chains $inst [list $index $tap $count $points]
    puts [format "macro clock: [$inst getName] from [[lindex $tap 0] getName], %.0f um through %s" \
        [path_length $points] [join [lmap value $points {format %.0f $value}] " "]]
    incr index
}

for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set changed 0
    dict for {inst chain} $chains {
        lassign $chain index tap count points
        set arrival [rise_arrival "[$inst getName]/A_CLK" slow]
        set error [expr {$arrival - $target}]
        if {abs($error) < $tolerance} continue
        set stage_delay [expr {($arrival - [lindex $tap 1]) / $count}]
        set new_count [expr {max(1, $count - int(round($error / $stage_delay)))}]
        if {$new_count == $count} {
            set new_count [expr {$error > 0 ? $count - 1 : $count + 1}]
        }
        if {$new_count < 1} continue
        remove_chain clock_macro_$index $count [dict get $macro_pins $inst]
        build_chain clock_macro_$index [lindex $tap 0] $points $new_count [dict get $macro_pins $inst]
        dict set chains $inst [list $index $tap $new_count $points]
        set changed 1
    }
    if {!$changed} break
}
estimate_parasitics -placement

set handle [open $build_dir/reports/4_cts.clock.txt w]
foreach corner {slow fast} {
    set register_arrival [mean_clock_arrival $core_clock $corner]
    puts $handle [format "%s: mean register arrival %.3f ns, mean fabric register arrival %.3f ns" \
        $corner $register_arrival [mean_clock_arrival $fabric_clock $corner]]
    dict for {inst chain} $chains {
        lassign $chain index tap count
        set arrival [rise_arrival "[$inst getName]/A_CLK" $corner]
        puts $handle [format "%s: %-24s %2d buffers from %-32s arrival %.3f ns, lead %.3f ns" $corner [$inst getName] \
            $count [[lindex $tap 0] getName] $arrival [expr {$register_arrival - $arrival}]]
    }
}
close $handle
puts [exec cat $build_dir/reports/4_cts.clock.txt]

# Constraints on the built tree
# Port budgets count from the mean register arrival, so the SDC is read
# again now that the tree exists.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Setup repair
repair_timing -setup -skip_pin_swap -repair_tns 100

# The repair can string a run of small buffers along one net, each driving
# the next, and then stop on that path. Such runs are taken out and a second
# pass repairs without inserting buffers.
remove_buffer_runs

# Hold repair at both corners. The macro inputs need up to 1.05 ns of hold
# at slow, less the macro clock's lead, and a small margin covers the step
# from placement parasitics to extracted ones.
set hold_margin 0.05
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 15

# Clock structure on legal sites
# Legalization puts a cell on the nearest free site, and in the full rows
# beside the keep-out that was up to 350 um away: in run R7 the north tap
# landed in the task context channel behind ctx1, and its input routed
# 2 mm round the macro (1.05 ns). The root, trunk, tap and macro clock
# buffers therefore go on the nearest row site that no other of them takes,
# and stay there while the other cells are legalized round them.
set structure_names [lmap inst [$block getInsts] {
    expr {[regexp {^clock_(root|trunk|tap|macro)} [$inst getName]] ? [$inst getName] : [continue]}
}]
set structure [lmap name [lsort $structure_names] {$block findInst $name}]
set moved 0.0
foreach inst $structure {
    if {[$inst getPlacementStatus] eq "FIRM"} continue
    lassign [$inst getLocation] old_x old_y
    lassign [free_site $inst] x y
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set moved [expr {max($moved, (abs($x - $old_x) + abs($y - $old_y)) / double($dbu))}]
}
puts [format "clock structure: %d buffers on row sites, moved at most %.1f um" [llength $structure] $moved]

# Legal placement of the tree and the repair cells
detailed_placement
foreach inst [concat $structure [lmap name $gates {$block findInst $name}]] {
    $inst setPlacementStatus PLACED
}
tee -quiet -variable placement_report {check_placement -verbose}
if {[string trim $placement_report] ne ""} {
    puts $placement_report
    error "placement is not legal"
}
global_connect

estimate_parasitics -placement
report_corner_timing 4_cts
report_port_registers 4_cts
tee -quiet -file $build_dir/reports/4_cts.design.txt {report_design_area}
puts [exec cat $build_dir/reports/4_cts.design.txt]

check_endpoints
check_supplies
save_stage 4_cts
