# Macro placement: task context pair north-west, burst state south-west,
# retransmit banks in two pairs on the east side

set channel 100.0
set macro_halo 10.0

# Routing capacity of a channel mouth on Metal2 and Metal4 together
set mouth_tracks_per_um 2.5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# One macro instance by its path in the RTL, whatever the hierarchy separator
proc find_macro {path} {
    set pattern [string map {/ ?} $path]
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro at $path, found [llength $found]"
    }
    return [lindex $found 0]
}

set ctx0 [find_macro u_seg/u_ctx0/u_mem]
set ctx1 [find_macro u_seg/u_ctx1/u_mem]
set burst [find_macro u_seg/u_burst/u_mem]
set bank0 [find_macro u_rbuf/u_bank0/u_mem]
set bank1 [find_macro u_rbuf/u_bank1/u_mem]
set bank2 [find_macro u_rbuf/u_bank2/u_mem]
set bank3 [find_macro u_rbuf/u_bank3/u_mem]

foreach inst [list $ctx0 $ctx1 $burst $bank0 $bank1 $bank2 $bank3] {
    set master [$inst getMaster]
    if {[$master getName] ni $macro_masters} {
        error "[$inst getName] is a [$master getName], which is not in the memory list"
    }
}

# Signal nets of some macros that have to leave through one mouth. Nets
# driven by tie cells stay local and are not counted.
proc mouth_nets {insts test_bus} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            set is_test [string match A_BIST_* [[$iterm getMTerm] getName]]
            if {$is_test != $test_bus} continue
            set constant 0
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                    set constant 1
                }
            }
            if {!$constant} { dict set nets [$net getName] 1 }
        }
    }
    return [dict size $nets]
}

# Mouth widths. The two north rows leave the core width minus two macro
# widths beside the macros. That space is shared between the west mouth of
# the task context channel (the low word's functional nets, toward the
# segmenter), the gap between the pairs (the low word's memory test bus,
# which comes up over the keep-out on Metal4) and the east mouth of bank 0's
# channel (all of bank 0's nets). Each gets its net count over the usable
# track density, and what is left is shared in the same proportion. The high
# word faces south, straight onto the segmenter's region, so none of its nets
# use the channel. The south pair stands in the same columns, so bank 3's
# channel gets an east mouth of the same width.
set wide [expr {[[$ctx0 getMaster] getWidth] / double($dbu)}]
set height [expr {[[$ctx0 getMaster] getHeight] / double($dbu)}]
set beside [expr {$core_x1 - $core_x0 - 2 * $wide}]
set west_nets [mouth_nets [list $ctx0] 0]
set gap_nets [mouth_nets [list $ctx0] 1]
set east_nets [mouth_nets [list $bank0] 0]
incr east_nets [mouth_nets [list $bank0] 1]
set needed [expr {($west_nets + $gap_nets + $east_nets) / $mouth_tracks_per_um}]
# Short of room, the mouths shrink in proportion and the global route
# judges them
set share [expr {$beside / $needed}]
if {$share < 1.0} {
    utl::warn FLW 1 [format "channel mouths need %.0f um at %.1f tracks per um, and the north rows leave %.0f um" \
        $needed $mouth_tracks_per_um $beside]
}
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set west_mouth [expr {floor($west_nets / $mouth_tracks_per_um * $share / $site_width) * $site_width}]
set east_mouth [expr {floor($east_nets / $mouth_tracks_per_um * $share / $site_width) * $site_width}]
set gap [expr {$beside - $west_mouth - $east_mouth}]
puts [format "mouths: west %.1f um for %d nets, gap %.1f um for %d nets, east %.1f um for %d nets (%.2f tracks per um available)" \
    $west_mouth $west_nets $gap $gap_nets $east_mouth $east_nets [expr {$mouth_tracks_per_um * $share}]]

# Rows of macros, on the row grid
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
proc on_rows {y} {
    expr {$::core_y0 + floor(($y - $::core_y0) / $::row_height + 1e-6) * $::row_height}
}
set north_edge [on_rows [expr {$core_y1 - $height}]]
set north_second [on_rows [expr {$north_edge - $channel - $height}]]
set south_edge $core_y0
set south_second [on_rows [expr {$south_edge + $height + $channel + $row_height - 1e-6}]]
set context_x [expr {$core_x0 + $west_mouth}]
set bank_x [expr {$core_x0 + floor(($core_x1 - $east_mouth - $wide - $core_x0) / $site_width) * $site_width}]

# R0 has the pins on the bottom edge, MX on the top edge
place_macro -macro_name [$ctx0 getName] -location [list $context_x $north_edge] -orientation R0 -exact
# The high word faces south. Facing the low word across one channel, as in
# release 1.x, both words' 128 read bits and 128 write bits had to leave by
# the channel's two mouths, and the read-data registers could not stand at
# their pins without overflowing them.
place_macro -macro_name [$ctx1 getName] -location [list $context_x $north_second] -orientation R0 -exact
place_macro -macro_name [$burst getName] -location [list $core_x0 $south_edge] -orientation MX -exact
place_macro -macro_name [$bank0 getName] -location [list $bank_x $north_edge] -orientation R0 -exact
place_macro -macro_name [$bank1 getName] -location [list $bank_x $north_second] -orientation R0 -exact
place_macro -macro_name [$bank2 getName] -location [list $bank_x $south_second] -orientation MX -exact
place_macro -macro_name [$bank3 getName] -location [list $bank_x $south_edge] -orientation MX -exact

foreach inst [list $ctx0 $ctx1 $burst $bank0 $bank1 $bank2 $bank3] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-28s %-3s %8.2f %8.2f %8.2f %8.2f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

