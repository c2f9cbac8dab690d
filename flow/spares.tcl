# Spare cell groups and revision cells, fixed before global placement

# Group mix
# Each group holds the cells that the design's own logic and its repairs use
# most, in two abutted rows, with tie cells shared by at most 8 inputs (the
# kit's fanout limit). Every input is tied low and every output is left open.
set spare_rows {
    {tielo sdfrbpq_1 slgcp_1 tielo mux2_1 xor2_1 xnor2_1}
    {tielo buf_8 inv_4 buf_2 inv_1 inv_1 nand2_1 tielo nand2_1 nand3_1 nor2_1 tielo nor2_1 a21oi_1 o21ai_1 tielo a22oi_1 dlygate4sd3_1}
}
set spare_fanout 8
set spare_macro_halo [expr {round(10.0 * $dbu)}]
set spare_pin_clearance [expr {round(30.0 * $dbu)}]
set spare_spacing [expr {round(10.0 * $dbu)}]
set mouth_depth [expr {round(60.0 * $dbu)}]

# Zones and the units that the floorplan gives them
set spare_zone_units {
    west {u_cmd u_host u_seg u_dif u_hdg u_ddg u_conn u_hdr}
    south {u_regs u_mbist}
    east {u_rtx u_rbuf u_frm}
    north {}
}

set spare_db [ord::get_db]
set spare_height $row_height
set spare_width 0
foreach row $spare_rows {
    set width 0
    foreach cell $row {
        incr width [[$spare_db findMaster sg13g2_$cell] getWidth]
    }
    set spare_width [expr {max($spare_width, $width)}]
}
set group_area 0.0
foreach row $spare_rows {
    foreach cell $row {
        set master [$spare_db findMaster sg13g2_$cell]
        set group_area [expr {$group_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
}

# Standard-cell area of the netlist, and of each zone's units
set cell_area 0.0
set unit_areas {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    set unit [lindex [split [$inst getName] .] 0]
    set sum [expr {[dict exists $unit_areas $unit] ? [dict get $unit_areas $unit] : 0.0}]
    dict set unit_areas $unit [expr {$sum + $area}]
}
# 40 groups are 1.5% of the 864,113 um2 of standard cells in run R16's
# routed design
set group_count 40

# Keep-out box and the rectangles that no group may touch
set core_box [$block getCoreArea]
set keepout_box ""
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { set keepout_box [$blockage getBBox] }
}
if {$keepout_box eq ""} {
    error "no keep-out blockage found"
}
set forbidden {}
# Macros keep their halo, and their pin edge keeps 30 um more for the
# read-data registers, hold buffers and drivers of their pins
foreach macro $macros {
    set box [$macro getBBox]
    set below [expr {[$macro getOrient] eq "R0" ? $spare_pin_clearance : 0}]
    set above [expr {[$macro getOrient] eq "MX" ? $spare_pin_clearance : 0}]
    lappend forbidden [list [expr {[$box xMin] - $spare_macro_halo}] [expr {[$box yMin] - $spare_macro_halo - $below}] \
        [expr {[$box xMax] + $spare_macro_halo}] [expr {[$box yMax] + $spare_macro_halo + $above}]]
}
lappend forbidden [list [$keepout_box xMin] [$keepout_box yMin] [$keepout_box xMax] [$keepout_box yMax]]

# Each channel is closed to spares, and so is the corridor in front of each
# of its mouths, where the mouth buffers and the wires of the channel's pins
# run. The mouth groups stand beside those corridors.
set mouths {}
foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    lappend forbidden [list $x0 $y0 $x1 $y1]
    lappend forbidden [list [expr {$x0 - $mouth_depth}] [expr {$y0 - $spare_spacing}] $x0 [expr {$y1 + $spare_spacing}]]
    lappend forbidden [list $x1 [expr {$y0 - $spare_spacing}] [expr {$x1 + $mouth_depth}] [expr {$y1 + $spare_spacing}]]
    lappend mouths [list $x0 [expr {($y0 + $y1) / 2}]] [list $x1 [expr {($y0 + $y1) / 2}]]
}

# Cells already fixed or held (read-data registers, mouth buffers), by 50 um bin
set bin [expr {round(50.0 * $dbu)}]
set occupied {}
proc occupy {x0 y0 x1 y1} {
    for {set bx [expr {$x0 / $::bin}]} {$bx <= $x1 / $::bin} {incr bx} {
        for {set by [expr {$y0 / $::bin}]} {$by <= $y1 / $::bin} {incr by} {
            dict lappend ::occupied "$bx,$by" [list $x0 $y0 $x1 $y1]
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} continue
    set box [$inst getBBox]
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Row segments by their lower edge
set row_segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}

proc overlaps {ax0 ay0 ax1 ay1 box} {
    lassign $box bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}
}

# A group's place: two rows whose segments both hold it, clear of every
# forbidden rectangle, fixed cell and other group
proc group_fits {x y} {
    set width $::spare_width
    set rows {}
    for {set index 0} {$index < 2} {incr index} {
        set row_y [expr {$y + $index * $::spare_height}]
        if {![dict exists $::row_segments $row_y]} { return "" }
        set found ""
        foreach segment [dict get $::row_segments $row_y] {
            lassign $segment seg_x0 seg_x1 site orient
            if {$x >= $seg_x0 && $x + $width <= $seg_x1} { set found $segment }
        }
        if {$found eq ""} { return "" }
        lappend rows [list $row_y [lindex $found 3]]
    }
    set x1 [expr {$x + $width}]
    set y1 [expr {$y + 2 * $::spare_height}]
    foreach box $::forbidden {
        if {[overlaps $x $y $x1 $y1 $box]} { return "" }
    }
    set margin $::spare_spacing
    for {set bx [expr {($x - $margin) / $::bin}]} {$bx <= ($x1 + $margin) / $::bin} {incr bx} {
        for {set by [expr {($y - $margin) / $::bin}]} {$by <= ($y1 + $margin) / $::bin} {incr by} {
            if {![dict exists $::occupied "$bx,$by"]} continue
            foreach box [dict get $::occupied "$bx,$by"] {
                if {[overlaps [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}] $box]} {
                    return ""
                }
            }
        }
    }
    return $rows
}

# Nearest place to a point, searched outward in rings of rows and sites
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_origin [[$block getCoreArea] yMin]
set site_origin [[$block getCoreArea] xMin]
proc nearest_fit {x y limit} {
    set step [expr {4 * $::site_width}]
    set base_row [expr {$::row_origin + (($y - $::row_origin) / $::spare_height) * $::spare_height}]
    set base_x [expr {$::site_origin + (($x - $::site_origin) / $::site_width) * $::site_width}]
    for {set ring 0} {$ring * $step <= $limit} {incr ring} {
        set best ""
        set best_distance 1e18
        set row_span [expr {$ring * $step / $::spare_height + 1}]
        for {set dy [expr {-$row_span}]} {$dy <= $row_span} {incr dy} {
            set try_y [expr {$base_row + $dy * $::spare_height}]
            foreach dx [list [expr {-$ring * $step}] [expr {$ring * $step}]] {
                set try_x [expr {$base_x + $dx}]
                set distance [expr {abs($try_x - $x) + abs($try_y - $y)}]
                if {$distance >= $best_distance} continue
                if {[group_fits $try_x $try_y] ne ""} {
                    set best [list $try_x $try_y]
                    set best_distance $distance
                }
            }
            if {abs($dy) == $row_span} {
                for {set dx [expr {-$ring * $step}]} {$dx <= $ring * $step} {incr dx $step} {
                    set try_x [expr {$base_x + $dx}]
                    set distance [expr {abs($try_x - $x) + abs($try_y - $y)}]
                    if {$distance >= $best_distance} continue
                    if {[group_fits $try_x $try_y] ne ""} {
                        set best [list $try_x $try_y]
                        set best_distance $distance
                    }
                }
            }
        }
        if {$best ne ""} { return $best }
    }
    return ""
}

# Zone of a point, split at the keep-out's sides and edges
proc zone_of {x y} {
    if {$x < [$::keepout_box xMin]} { return west }
    if {$x >= [$::keepout_box xMax]} { return east }
    if {$y < [$::keepout_box yMin]} { return south }
    return north
}

# Build one group at a place
set group_index 0
set spare_groups {}
set spare_insts {}
set spare_nets {}
set tie_low_master [$spare_db findMaster sg13g2_tielo]
proc build_group {x y zone kind} {
    set prefix [format "spare_g%02d" $::group_index]
    set rows [group_fits $x $y]
    set counts {}
    set tie_count 0
    set tie_net ""
    set tie_nets {}
    set tie_loads 0
    set cells 0
    foreach row_cells $::spare_rows entry $rows {
        lassign $entry row_y orient
        set cursor $x
        foreach cell $row_cells {
            set master [$::spare_db findMaster sg13g2_$cell]
            if {$cell eq "tielo"} {
                set name ${prefix}_tie_$tie_count
                incr tie_count
                set inst [odb::dbInst_create $::block $master $name]
                set tie_net [odb::dbNet_create $::block ${name}_net]
                [$inst findITerm L_LO] connect $tie_net
                lappend tie_nets $tie_net
                set tie_loads 0
            } else {
                set number [expr {[dict exists $counts $cell] ? [dict get $counts $cell] : 0}]
                dict set counts $cell [expr {$number + 1}]
                set inst [odb::dbInst_create $::block $master ${prefix}_${cell}_$number]
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} continue
                    if {$tie_net eq "" || $tie_loads >= $::spare_fanout} {
                        error "spare row of [$inst getName] needs a tie cell ahead of it"
                    }
                    $iterm connect $tie_net
                    incr tie_loads
                }
                incr cells
            }
            $inst setOrient $orient
            $inst setLocation $cursor $row_y
            $inst setPlacementStatus FIRM
            lappend ::spare_insts $inst
            incr cursor [$master getWidth]
        }
    }
    lappend ::spare_nets {*}$tie_nets
    lappend ::spare_groups [list $prefix $zone $kind $x $y $cells $tie_count]
    lappend ::forbidden [list $x $y [expr {$x + $::spare_width}] [expr {$y + 2 * $::spare_height}]]
    occupy $x $y [expr {$x + $::spare_width}] [expr {$y + 2 * $::spare_height}]
    incr ::group_index
}

# One group beside each channel mouth, outside the channel and its corridor
foreach mouth $mouths {
    lassign $mouth x y
    set place [nearest_fit $x $y [expr {round(250.0 * $dbu)}]]
    if {$place eq ""} {
        error "no place for a spare group within 250 um of the mouth at [expr {$x / $dbu}] [expr {$y / $dbu}]"
    }
    puts [format "spares: mouth at %.1f %.1f, group at %.1f %.1f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}]]
    build_group {*}$place [zone_of {*}$place] mouth
}

# The other groups go to the zones in proportion to their units' cell area,
# on an even grid over each zone's rows
set zone_areas {}
set assigned_area 0.0
dict for {zone units} $spare_zone_units {
    set area 0.0
    foreach unit $units {
        if {[dict exists $unit_areas $unit]} { set area [expr {$area + [dict get $unit_areas $unit]}] }
    }
    dict set zone_areas $zone $area
    set assigned_area [expr {$assigned_area + $area}]
}
set remaining [expr {$group_count - [llength $mouths]}]
set zone_counts {}
set given 0
set remainders {}
dict for {zone area} $zone_areas {
    set share [expr {$remaining * $area / $assigned_area}]
    dict set zone_counts $zone [expr {int($share)}]
    incr given [expr {int($share)}]
    lappend remainders [list $zone [expr {$share - int($share)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
    if {$given >= $remaining} break
    dict incr zone_counts [lindex $entry 0]
    incr given
}

# Free row area of each zone, from its row segments
proc zone_rows {zone} {
    set area 0.0
    set x0 1e18
    set y0 1e18
    set x1 0
    set y1 0
    dict for {row_y segments} $::row_segments {
        foreach segment $segments {
            lassign $segment seg_x0 seg_x1
            set mid [expr {($seg_x0 + $seg_x1) / 2}]
            if {[zone_of $mid $row_y] ne $zone} continue
            set area [expr {$area + double($seg_x1 - $seg_x0) * $::spare_height}]
            set x0 [expr {min($x0, $seg_x0)}]
            set x1 [expr {max($x1, $seg_x1)}]
            set y0 [expr {min($y0, $row_y)}]
            set y1 [expr {max($y1, $row_y + $::spare_height)}]
        }
    }
    list $area $x0 $y0 $x1 $y1
}

# The pitch of a zone's grid is found by bisection, so that the number of
# grid points with a place within half a pitch equals the zone's count
dict for {zone count} $zone_counts {
    if {$count == 0} continue
    lassign [zone_rows $zone] area zone_x0 zone_y0 zone_x1 zone_y1
    set low [expr {sqrt($area / $count) / 4}]
    set high [expr {sqrt($area / $count) * 2}]
    set chosen {}
    for {set iteration 0} {$iteration < 16} {incr iteration} {
        set pitch [expr {($low + $high) / 2}]
        set points {}
        for {set gy [expr {$zone_y0 + $pitch / 2}]} {$gy < $zone_y1} {set gy [expr {$gy + $pitch}]} {
            for {set gx [expr {$zone_x0 + $pitch / 2}]} {$gx < $zone_x1} {set gx [expr {$gx + $pitch}]} {
                set x [expr {round($gx)}]
                set y [expr {round($gy)}]
                if {[zone_of $x $y] ne $zone} continue
                lappend points [list $x $y]
            }
        }
        set fits {}
        foreach point $points {
            set place [nearest_fit {*}$point [expr {round($pitch / 2)}]]
            if {$place ne "" && [zone_of {*}$place] eq $zone} { lappend fits $place }
        }
        if {[llength $fits] == $count} {
            set chosen $fits
            break
        }
        if {[llength $fits] > $count} {
            set low $pitch
        } else {
            set high $pitch
        }
        if {[llength $fits] >= $count} { set chosen [lrange $fits 0 [expr {$count - 1}]] }
    }
    if {[llength $chosen] < $count} {
        error "zone $zone: only [llength $chosen] of $count spare groups found a place"
    }
    set built 0
    foreach place $chosen {
        if {[group_fits {*}$place] eq ""} {
            set place [nearest_fit {*}$place [expr {round($pitch / 2)}]]
            if {$place eq ""} continue
        }
        build_group {*}$place $zone grid
        incr built
    }
    if {$built < $count} {
        error "zone $zone: only $built of $count spare groups were built"
    }
}

# Revision cells
# Each bit of the ID register's revision field is a tie-high and tie-low
# pair; its net reaches one of them on metal only. The pairs stand in two
# rows north of the register read-back pins, where the read mux sits.
set revision_pairs {}
foreach inst [$block getInsts] {
    if {[regexp {u_revision\.g_bit\\?\[(\d+)\\?\]\.(?:.*\.)?u_(high|low)$} [$inst getName] -> bit side]} {
        dict set revision_pairs $bit $side $inst
    }
}
if {[dict size $revision_pairs] != 16} {
    error "found [dict size $revision_pairs] revision bits, not 16"
}
set pin_x 0
set pin_count 0
set pin_y 0
foreach bterm [$block getBTerms] {
    if {![string match ahb_hrdata* [$bterm getName]]} continue
    set box [$bterm getBBox]
    incr pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [$box yMax]
    incr pin_count
}
set pair_width [expr {[[$spare_db findMaster sg13g2_tiehi] getWidth] + [[$spare_db findMaster sg13g2_tielo] getWidth]}]
set saved_width $spare_width
set spare_width [expr {8 * $pair_width}]
set place [nearest_fit [expr {$pin_x / $pin_count}] [expr {$pin_y + round(40.0 * $dbu)}] [expr {round(150.0 * $dbu)}]]
if {$place eq ""} {
    error "no place for the revision cells"
}
lassign $place revision_x revision_y
set rows [group_fits $revision_x $revision_y]
foreach bit [lsort -integer [dict keys $revision_pairs]] {
    lassign [lindex $rows [expr {$bit / 8}]] row_y orient
    set x [expr {$revision_x + ($bit % 8) * $pair_width}]
    foreach side {high low} {
        set inst [dict get $revision_pairs $bit $side]
        $inst setOrient $orient
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        lappend spare_insts $inst
        incr x [[$inst getMaster] getWidth]
    }
}
occupy $revision_x $revision_y [expr {$revision_x + $spare_width}] [expr {$revision_y + 2 * $spare_height}]
set spare_width $saved_width
puts [format "revision cells: 16 pairs at %.1f %.1f" [expr {$revision_x / double($dbu)}] [expr {$revision_y / double($dbu)}]]

# Supplies first, because a dont_touch cell takes no new connection
global_connect
foreach inst $spare_insts {
    $inst setDoNotTouch 1
}
foreach net $spare_nets {
    $net setDoNotTouch 1
}

# Group list
set spare_cells 0
set handle [open $build_dir/reports/3_1_spares.txt w]
foreach group $spare_groups {
    lassign $group prefix zone kind x y cells ties
    incr spare_cells [expr {$cells + $ties}]
    puts $handle [format "%s %s %s %.2f %.2f %d %d" $prefix $zone $kind [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $cells $ties]
}
close $handle
set total_area [expr {[llength $spare_groups] * $group_area}]
puts [format "spares: %d groups of %.1f um2, %d cells, %.0f um2, %.2f%% of %.0f um2 of standard cells" \
    [llength $spare_groups] $group_area $spare_cells $total_area [expr {100.0 * $total_area / $cell_area}] $cell_area]
dict for {zone count} $zone_counts {
    puts [format "spares: zone %s, %.0f um2 of its units' cells, %d grid groups" $zone [dict get $zone_areas $zone] $count]
}
