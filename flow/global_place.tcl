# Global placement, scan stitching and legalization

source flow/common.tcl
source flow/checks.tcl
open_stage 2_floorplan

# Port buffers, so that each switching port sees one cell
buffer_ports

# Read-data registers at the macro pins
# A_DOUT settles late in the cycle, so each read-data register and the gate
# in front of it must stand at their pin. The placer sees no macro in the way
# of a net and pulls them toward their loads, which can put them on the
# far side of a macro and route the net around it. They are placed beside
# their pin, outside the macro's halo, and held there through global
# placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pin_clearance [expr {round(12.0 * $dbu)}]

proc clocked {inst} {
    expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}
}

proc hold_at {inst x y} {
    if {[$inst getPlacementStatus] eq "FIRM"} return
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend ::held_cells $inst
    dict set ::away_from_pins $inst $::away_sign
}

set held_cells {}
set away_from_pins {}
set away_sign 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set pins_down [expr {[$macro getOrient] eq "R0"}]
    set away_sign [expr {$pins_down ? -1 : 1}]
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        set first [expr {$pins_down ? [$box yMin] - $pin_clearance - $row_height : [$box yMax] + $pin_clearance}]
        set second [expr {$pins_down ? $first - $row_height : $first + $row_height}]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set gate [$load getInst]
            if {[clocked $gate]} {
                hold_at $gate $pin_x $second
                continue
            }
            hold_at $gate $pin_x $first
            foreach output [$gate getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                foreach next [[$output getNet] getITerms] {
                    if {[$next isInputSignal] && [clocked [$next getInst]]} {
                        hold_at [$next getInst] $pin_x $second
                    }
                }
            }
        }
    }
}
puts "read-data registers: [llength $held_cells] cells held at their macro pins"

# Read gates
# Each macro's read-data registers hang on one clock gate, which is held at
# the middle of its registers, two rows further from the pins, so that its
# tree stays in the channel. Its enable register, read_done, is left to the
# placer: held beside the gate in run T4 it took the channel's clock, which
# the trunk balance set 0.9 ns early for the gated registers' sake, and
# read_done is a port register of scan_mode in the flow's constraints.
set read_gates {}
foreach register $held_cells {
    if {![clocked $register]} continue
    set clock_net [[$register findITerm CLK] getNet]
    if {$clock_net eq "NULL"} continue
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal] && [string match *gcp* [[[$iterm getInst] getMaster] getName]]} {
            dict lappend read_gates [[$iterm getInst] getName] $register
        }
    }
}
dict for {gate_name registers} $read_gates {
    set gate [$block findInst $gate_name]
    set sum_x 0
    set sum_y 0
    foreach register $registers {
        lassign [$register getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $registers]}]
    set y [expr {$sum_y / [llength $registers]}]
    set away_sign [dict get $away_from_pins [lindex $registers 0]]
    set gate_y [expr {$y + $away_sign * 2 * $row_height}]
    hold_at $gate $x $gate_y
}
puts "read gates: [dict size $read_gates] gates held beside their registers"

# Macro channels
# A channel lies between two macros of one column, less than 150 um apart,
# whose facing edge carries pins. It is kept for the cells that serve those
# pins: a soft blockage keeps the global placer's other cells out of it, while
# legalization, repair and hold buffers may still use its rows.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set halo [expr {round(10.0 * $dbu)}]
set channels {}
foreach upper $macros {
    foreach lower $macros {
        set top [$upper getBBox]
        set bottom [$lower getBBox]
        if {[$bottom yMax] >= [$top yMin] || [$top yMin] - [$bottom yMax] > round(150.0 * $dbu)} continue
        set x0 [expr {max([$top xMin], [$bottom xMin])}]
        set x1 [expr {min([$top xMax], [$bottom xMax])}]
        if {$x1 - $x0 < round(100.0 * $dbu)} continue
        set facing {}
        if {[$upper getOrient] eq "R0"} { lappend facing $upper }
        if {[$lower getOrient] eq "MX"} { lappend facing $lower }
        if {![llength $facing]} continue
        set y0 [expr {[$bottom yMax] + $halo}]
        set y1 [expr {[$top yMin] - $halo}]
        set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
        $blockage setSoft
        set span_low [expr {max([$bottom yMin] + $halo, [[$block getCoreArea] yMin])}]
        set span_high [expr {min([$top yMax] - $halo, [[$block getCoreArea] yMax])}]
        lappend channels [list $x0 $y0 $x1 $y1 $facing $span_low $span_high]
        puts [format "channel: %.1f %.1f %.1f %.1f for %s" [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
            [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [join [lmap inst $facing {$inst getName}] " "]]
    }
}

# Write side of the channels
# Every net into a channel's macro pins gets a buffer at the channel's mouth,
# held there through global placement, so that its driver is drawn to the
# mouth and its wire enters the channel there instead of going round a
# macro. Functional nets leave by the outer mouth, toward the die edge beside
# the macros. The task context pair's memory test bus comes up over the
# keep-out, so it enters by the pair's inner mouth.
set die_centre_x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set mouth_master [[ord::get_db] findMaster sg13g2_buf_4]
set mouth_width [$mouth_master getWidth]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set mouth_buffers 0
foreach channel $channels {
    lassign $channel x0 y0 x1 y1 facing span_low span_high
    set outer_west [expr {($x0 + $x1) / 2 < $die_centre_x}]
    set loads {}
    foreach macro $facing {
        foreach iterm [$macro getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]]} continue
            set constant 0
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                    set constant 1
                }
            }
            if {$constant} continue
            set test [string match A_BIST_* [[$iterm getMTerm] getName]]
            set west [expr {[string match u_seg* [$macro getName]] && $test ? !$outer_west : $outer_west}]
            dict lappend loads [list [$net getName] $west] $iterm
        }
    }

    # The buffers stand in columns over the whole height beside the macro
    # pair, nearest the channel first. Packed into the channel's own 80 um
    # they took 13 columns at the task context's west mouth, and their pin
    # wiring overflowed the channel's first gcells in run R6.
    set rows [expr {($span_high - $span_low) / $row_height}]
    set centre_row [expr {(($y0 + $y1) / 2 - $span_low) / $row_height}]
    set row_order {}
    for {set distance 0} {[llength $row_order] < $rows} {incr distance} {
        foreach row [list [expr {$centre_row + $distance}] [expr {$centre_row - $distance - 1}]] {
            if {$row >= 0 && $row < $rows} { lappend row_order $row }
        }
    }
    set placed(0) 0
    set placed(1) 0
    # A net into more pins than the fanout limit of 8 (the mask nets reach 32
    # pins) gets one buffer per 8 neighbouring pins, because held buffers are
    # never split by repair.
    dict for {key pins} $loads {
        lassign $key net_name west
        set by_x [lsort -integer -index 0 [lmap iterm $pins {list [lindex [$iterm getAvgXY] 1] $iterm}]]
        set pins [lmap entry $by_x {lindex $entry 1}]
        for {set first 0} {$first < [llength $pins]} {incr first 8} {
            set index $placed($west)
            incr placed($west)
            set column [expr {$index / $rows}]
            set row [lindex $row_order [expr {$index % $rows}]]
            set step [expr {($mouth_width / $site_width + 2) * $site_width}]
            set x [expr {$west ? $x0 - 2 * $halo - ($column + 1) * $step : $x1 + 2 * $halo + $column * $step}]
            set y [expr {$span_low + $row * $row_height}]
            set name "channel_buffer_$mouth_buffers"
            set buffer [odb::dbInst_create $block $mouth_master $name]
            set output [odb::dbNet_create $block ${name}_net]
            [$buffer findITerm A] connect [$block findNet $net_name]
            [$buffer findITerm X] connect $output
            foreach iterm [lrange $pins $first [expr {$first + 7}]] {
                $iterm disconnect
                $iterm connect $output
            }
            hold_at $buffer $x $y
            incr mouth_buffers
        }
    }
}
puts "channel mouths: $mouth_buffers write-side buffers held at the mouths"

# Spare cells and revision cells, fixed here so that the placer works round them
source flow/spares.tcl

# The cells take a little over 40% of the free rows. A moderate density keeps
# each unit's cells together without crowding the channel mouths.
set density 0.55
global_placement -density $density -timing_driven -routability_driven

# Scan chains, stitched by location: seven on the core clock and the last
# one on the fabric clock, which has far fewer flops
set core_flops 0
foreach pin [get_pins -of_objects [all_registers -clock clk_core] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "CLK"} { incr core_flops }
}
set chain_length [expr {($core_flops + 6) / 7}]
set_dft_config -max_chains 8 -max_length $chain_length -clock_mixing no_mix \
    -scan_enable_name_pattern scan_en \
    -scan_in_name_pattern "scan_in\[{}\]" \
    -scan_out_name_pattern "scan_out\[{}\]"
execute_dft_plan
tee -quiet -file $build_dir/reports/3_1_scan_chains.txt {report_dft_plan -verbose}

# A chain's last flop drives its scan_out port, so sign-off counts it among
# the port registers, whose clock arrival must stay within the port skew. In
# run R8 chain 3 ended on a u_conn register behind a clock gate, 1.17 ns late.
# A synchronizer's first stage must not end a chain either, as its output may
# only feed the second stage. Where the last flop is either, a flop on the
# ungated clock moves to the end of the chain.
proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc free_chain_end {inst} {
    if {[string match *stage1_q* [$inst getName]]} { return 0 }
    set clock_driver [scan_driver [[$inst findITerm CLK] getNet]]
    expr {$clock_driver eq "" || ![string match *gcp* [[$clock_driver getMaster] getName]]}
}

for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set last_net [$port getNet]
    set last [scan_driver $last_net]
    if {$last eq ""} {
        error "scan_out\[$chain\] has no driver after stitching"
    }
    if {[free_chain_end $last]} continue

    # The flop taken is the one nearest the last flop among every chain's
    # flops on the same ungated clock, so that the added scan wire stays
    # short. It leaves its own chain, which becomes one flop shorter. A
    # read-data register held at its pin is never taken, as the port wire
    # would load its late macro path.
    set clock_net [[$last findITerm CLK] getNet]
    set clock_driver [scan_driver $clock_net]
    if {$clock_driver ne "" && [string match *gcp* [[$clock_driver getMaster] getName]]} {
        set clock_net [[$clock_driver findITerm CLK] getNet]
    }
    lassign [$last getLocation] last_x last_y
    set candidate ""
    set best 1e18
    foreach flop [$block getInsts] {
        set scan_in [$flop findITerm SCD]
        if {$scan_in eq "NULL" || [$flop getPlacementStatus] eq "FIRM"} continue
        if {[[$flop findITerm CLK] getNet] ne $clock_net || ![free_chain_end $flop]} continue
        set before [scan_driver [$scan_in getNet]]
        if {$before eq "" || [[$before getMaster] findMTerm SCD] eq "NULL"} continue
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
        if {$distance >= $best} continue
        set after ""
        foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} { set after [$iterm getInst] }
        }
        if {$after eq ""} continue
        set candidate $flop
        set next $after
        set best $distance
    }
    if {$candidate eq ""} {
        error "scan chain $chain has no flop on the ungated clock to end on"
    }

    set candidate_in [$candidate findITerm SCD]
    set before_net [$candidate_in getNet]
    set candidate_net [[$candidate findITerm Q] getNet]
    set next_in [$next findITerm SCD]
    $next_in disconnect
    $next_in connect $before_net
    $candidate_in disconnect
    $candidate_in connect $last_net
    $port disconnect
    $port connect $candidate_net
    set moved [format "%.0f um from %s" [expr {$best / double($dbu)}] [$last getName]]
    puts "scan chain $chain now ends on [$candidate getName], $moved"
    set handle [open $build_dir/reports/3_1_scan_chains.txt a]
    puts $handle "chain_$chain reordered: [$candidate getName] moved to the end, $moved"
    close $handle
}

# The RTL ties scan_out low until the chains exist. Stitching moves each port
# to its chain's last flop and leaves the tie cell on a net of the port's
# name, which a written netlist would show as a second driver, so those tie
# cells go.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_tielo"} continue
    set net [[$inst findITerm L_LO] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] > 1} continue
    puts "removing [$inst getName], left driving only [$net getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

# Scan port buffers
# Stitching connects each scan_in port to its chain's first flop and moves
# each scan_out port onto its chain's last flop, after buffer_ports has run,
# so every scan port gets its own buffer here, beside its pin.
set scan_buffer [[ord::get_db] findMaster sg13g2_buf_4]
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set chain_net [$port getNet]
    set driver ""
    foreach iterm [$chain_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
        error "scan_out\[$chain\] has no driver after stitching"
    }
    set port_name [$chain_net getName]
    $chain_net rename scan_chain_end_$chain
    set buffer [odb::dbInst_create $block $scan_buffer scan_out_buffer_$chain]
    set port_net [odb::dbNet_create $block $port_name]
    $port disconnect
    $port connect $port_net
    [$buffer findITerm A] connect $chain_net
    [$buffer findITerm X] connect $port_net
    set port_box [$port getBBox]
    $buffer setLocation [$port_box xMin] [expr {[$port_box yMin] + round(20.0 * $dbu)}]
    $buffer setPlacementStatus PLACED

    set port [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$port getNet]
    set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![llength $loads]} {
        error "scan_in\[$chain\] reaches no flop after stitching"
    }
    set buffer [odb::dbInst_create $block $scan_buffer scan_in_buffer_$chain]
    set chain_net [odb::dbNet_create $block scan_chain_start_$chain]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $chain_net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $chain_net
    set port_box [$port getBBox]
    $buffer setLocation [$port_box xMin] [expr {[$port_box yMin] + round(20.0 * $dbu)}]
    $buffer setPlacementStatus PLACED
}

# Buffers and scan wiring added above join the supply nets
global_connect

# Legalize, because the global placer leaves some cells well inside the
# keep-out and CI judges this database. The read-data registers are released
# first, so that legalization and repair may move them a little.
foreach inst $held_cells {
    $inst setPlacementStatus PLACED
}
detailed_placement
tee -quiet -variable placement_report {check_placement -verbose}
if {[string trim $placement_report] ne ""} {
    puts $placement_report
    error "placement is not legal"
}

estimate_parasitics -placement
report_stage_timing 3_1_global_place

# CI gate
check_endpoints
check_macros
check_supplies

save_stage 3_1_global_place
