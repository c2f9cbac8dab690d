# Holds a placed or routed database and the flow's settings to the floorplan
# and scan targets. Run through scripts/check_floorplan.sh DATABASE.

source flow/setup.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

proc um {value} {
    expr {$value / $::dbu}
}

proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}

# A literal setting of the flow, read from its script
proc flow_setting {script name} {
    set handle [open $script]
    set text [read $handle]
    close $handle
    if {![regexp -line "^set $name (\\S+)\$" $text -> value]} {
        error "$script has no setting $name"
    }
    return $value
}

# Outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
if {[flow_setting flow/floorplan.tcl utilization] != 0.52} {
    fail "the outline is not set from a 52% utilization"
}
if {[flow_setting flow/floorplan.tcl aspect] != 1.5 || abs($die_width / $die_height - 1.5) > 0.01} {
    fail [format "the outline is %.0f x %.0f um, not 3:2 with the long side east-west" $die_width $die_height]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_fill* [[$inst getMaster] getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "utilization: %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

# Monitor keep-out: a tenth of the die area, square, centred at 40% of the
# width and half the height
set side [expr {sqrt(0.1 * [$die dx] * [$die dy])}]
set keepout_x0 [expr {0.4 * [$die dx] - $side / 2}]
set keepout_y0 [expr {0.5 * [$die dy] - $side / 2}]
set keepout_x1 [expr {0.4 * [$die dx] + $side / 2}]
set keepout_y1 [expr {0.5 * [$die dy] + $side / 2}]
set keepout [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
set tolerance [expr {$dbu}]
set hard_blockage 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $keepout_x0 + $tolerance && [$box yMin] <= $keepout_y0 + $tolerance
        && [$box xMax] >= $keepout_x1 - $tolerance && [$box yMax] >= $keepout_y1 - $tolerance} {
        set hard_blockage 1
    }
}
if {!$hard_blockage} {
    fail "no hard placement blockage covers the keep-out"
}
foreach layer {Metal1 Metal2 Metal3} {
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $keepout_x0 + $tolerance
            && [$box yMin] <= $keepout_y0 + $tolerance && [$box xMax] >= $keepout_x1 - $tolerance
            && [$box yMax] >= $keepout_y1 - $tolerance} {
            set covered 1
        }
    }
    if {!$covered} {
        fail "no routing blockage covers the keep-out on $layer"
    }
}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] {*}$keepout]} {
        fail "row [$row getName] enters the keep-out"
    }
}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [$inst getBBox] {*}$keepout]} {
        fail "[$inst getName] lies in the keep-out"
    }
}
set low_layers {Metal1 Metal2 Metal3}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getBlockVia] }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            foreach layer $layers {
                if {$layer in $low_layers && [overlaps $shape {*}$keepout]} {
                    fail "[$net getName] has a $layer shape in the keep-out"
                    break
                }
            }
        }
    }
}

# Pin sides by port prefix
set sides {
    west {cmd_* host_*}
    east {tcp_* rtx_*}
    south {ahb_* scan_* mbist_* clk_* rst_*}
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set expected ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set expected $side }
        }
    }
    if {$expected eq ""} {
        fail "port $name has no side in the plan"
        continue
    }
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        set actual [expr {
            [$box xMin] == [$die xMin] ? "west" :
            [$box xMax] == [$die xMax] ? "east" :
            [$box yMin] == [$die yMin] ? "south" :
            [$box yMax] == [$die yMax] ? "north" : "inside"}]
        if {$actual ne $expected} {
            fail "port $name is on the $actual edge, not $expected"
        }
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
                fail "port $name is on $layer"
            }
        }
    }
}

# Macros: sides and orientations from the plan. North and south mean the
# core's edge row; second means one channel in from that edge.
set plan {
    u_seg/u_ctx0/u_mem   north  west R0
    u_seg/u_ctx1/u_mem   second west R0
    u_seg/u_burst/u_mem  south  west MX
    u_rbuf/u_bank0/u_mem north  east R0
    u_rbuf/u_bank1/u_mem second east R0
    u_rbuf/u_bank2/u_mem second east MX
    u_rbuf/u_bank3/u_mem south  east MX
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr macros }
}
if {$macros != 7} {
    fail "$macros macros, not 7"
}
foreach {path row column orient} $plan {
    set inst ""
    foreach candidate [$block getInsts] {
        if {[[$candidate getMaster] isBlock] && [string match [string map {/ ?} $path] [$candidate getName]]} {
            set inst $candidate
        }
    }
    if {$inst eq ""} {
        fail "no macro at $path"
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} {
        fail "$path is [$inst getOrient], not $orient"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        fail "$path is rotated"
    }
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set is_west [expr {$centre_x < ([$core xMin] + [$core xMax]) / 2}]
    if {$is_west != ($column eq "west")} {
        fail "$path is not on the $column side"
    }
    set height [$box getDY]
    switch $row {
        north { set ok [expr {[$core yMax] - [$box yMax] < $row_height}] }
        south { set ok [expr {[$box yMin] - [$core yMin] < $row_height}] }
        second {
            set from_north [expr {[$core yMax] - [$box yMax]}]
            set from_south [expr {[$box yMin] - [$core yMin]}]
            set channel [expr {100.0 * $dbu}]
            set ok [expr {($from_north >= $height + $channel && $from_north < $height + $channel + 2 * $row_height)
                || ($from_south >= $height + $channel && $from_south < $height + $channel + 2 * $row_height)}]
        }
    }
    if {!$ok} {
        fail "$path is not in the $row row"
    }
    if {$column eq "west" && $row eq "south" && [$box xMin] - [$core xMin] >= $row_height} {
        fail "$path is not in the west corner"
    }
}

# Routing layers: signals on Metal2 to Metal5, supply pins on TopMetal1,
# nothing on TopMetal2
if {$signal_layer_min ne "Metal2" || $signal_layer_max ne "Metal5"} {
    fail "the flow routes signals on $signal_layer_min to $signal_layer_max"
}
if {$supply_pin_layer ne "TopMetal1" || $chip_layer ne "TopMetal2"} {
    fail "the flow puts supply pins on $supply_pin_layer"
}
set signal_layers {Metal2 Metal3 Metal4 Metal5}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq $chip_layer} {
                fail "[$net getName] has a shape on $chip_layer"
                break
            }
        }
    }
}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set pins 0
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                if {[[$shape getTechLayer] getName] ne $supply_pin_layer} {
                    fail "$name has a pin on [[$shape getTechLayer] getName]"
                }
                incr pins
            }
        }
    }
    if {!$pins} {
        fail "$name has no pin"
    }
}

# Routed wires. A dbWire has no shape list in Tcl, so it is read entry by
# entry with the wire decoder. Wires and patches of signal nets must be on
# Metal2 to Metal5, and their vias must join two of Metal1 to Metal5, since
# Via1 reaches the cell pins. No wire, patch or via of any net may have Metal1
# to Metal3 inside the keep-out.
set operations [dict create]
foreach operation {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE} {
    dict set operations [set odb::dbWireDecoder_$operation] $operation
}
set via_layers [concat Metal1 $signal_layers]

proc shape_text {kind layers via} {
    if {$kind eq "via"} {
        return "[join $layers { to }] via ([$via getName])"
    }
    return "$kind on [lindex $layers 0]"
}

set decoder [odb::dbWireDecoder]
set via NULL
set routed_nets 0
set counts [dict create wire 0 via 0 patch 0]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed_nets
    set name [$net getName]
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set reported {}
    set shapes 0
    set started 0
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set operation [expr {[dict exists $operations $opcode] ? [dict get $operations $opcode] : "unknown"}]
        set kind ""
        switch $operation {
            PATH - JUNCTION - SHORT - VWIRE {
                set layer [$decoder getLayer]
                set half [expr {[$layer getWidth] / 2}]
                set started 0
            }
            RULE {
                set half [expr {[[$decoder getRule] getWidth] / 2}]
            }
            POINT - POINT_EXT {
                if {$operation eq "POINT"} {
                    lassign [$decoder getPoint] x y
                    set extension $half
                } else {
                    lassign [$decoder getPoint_ext] x y extension
                }

                # An extended point on top of the last one only sets the extension there
                if {$started && !($operation eq "POINT_EXT" && $x == $last_x && $y == $last_y)} {
                    set kind wire
                    set layers [list [$layer getName]]
                    if {$x == $last_x} {
                        set box [list [expr {$x - $half}] [expr {min($y - $extension, $last_y - $last_extension)}] \
                            [expr {$x + $half}] [expr {max($y + $extension, $last_y + $last_extension)}]]
                    } else {
                        set box [list [expr {min($x - $extension, $last_x - $last_extension)}] [expr {$y - $half}] \
                            [expr {max($x + $extension, $last_x + $last_extension)}] [expr {$y + $half}]]
                    }
                }
                set last_x $x
                set last_y $y
                set last_extension $extension
                set started 1
            }
            VIA - TECH_VIA {
                set via [expr {$operation eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
                set via_box [$via getBBox]
                set kind via
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                set box [list [expr {$last_x + [$via_box xMin]}] [expr {$last_y + [$via_box yMin]}] \
                    [expr {$last_x + [$via_box xMax]}] [expr {$last_y + [$via_box yMax]}]]
                set layer [$decoder getLayer]
                set half [expr {[$layer getWidth] / 2}]
                set last_extension $half
            }
            RECT {
                # getRect hands back its offsets through references, which Tcl
                # cannot take, so they are read from the patch's four operands
                # in the wire itself.
                set index [$decoder getJunctionId]
                set kind patch
                set layers [list [$layer getName]]
                set box [list [expr {$last_x + [$wire getData $index]}] [expr {$last_y + [$wire getData [expr {$index + 1}]]}] \
                    [expr {$last_x + [$wire getData [expr {$index + 2}]]}] [expr {$last_y + [$wire getData [expr {$index + 3}]]}]]
            }
            ITERM - BTERM {}
            default {
                fail "$name has a wire entry that the check cannot read (opcode $opcode)"
                break
            }
        }
        if {$kind eq ""} continue
        incr shapes
        dict incr counts $kind

        # Keep-out, every net
        lassign $box x0 y0 x1 y1
        if {"keep-out" ni $reported && $x1 > $keepout_x0 && $x0 < $keepout_x1 && $y1 > $keepout_y0 && $y0 < $keepout_y1
            && ([lindex $layers 0] in $low_layers || [lindex $layers end] in $low_layers)} {
            fail "$name has a [shape_text $kind $layers $via] in the keep-out"
            lappend reported keep-out
        }

        # Layers, signal nets
        if {$supply || $kind in $reported} continue
        if {$kind eq "via"} {
            set allowed [expr {[lindex $layers 0] in $via_layers && [lindex $layers 1] in $via_layers}]
        } else {
            set allowed [expr {[lindex $layers 0] in $signal_layers}]
        }
        if {!$allowed} {
            fail [expr {$kind eq "wire" ? "$name is routed on [lindex $layers 0]" : "$name has a [shape_text $kind $layers $via]"}]
            lappend reported $kind
        }
    }
    if {!$shapes} {
        fail "$name has a wire with no shapes"
    }
}
if {$routed_nets} {
    puts "routed wires: $routed_nets nets, [dict get $counts wire] wire segments, [dict get $counts via] vias, [dict get $counts patch] patches"
} else {
    puts "routed wires: none, the database is not routed"
}

# Scan: every flop is a scan flop, and eight chains run from scan_in to
# scan_out, none mixing clocks. Chains 0 to 6 are on the core clock and
# chain 7 on the fabric clock.

# The pin that drives a net, looking back through buffers. Hold repair puts
# delay cells into the scan paths, so they count as buffers here.
proc source_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {$master eq "sg13g2_slgcp_1" || [string match sg13g2_inv_* $master]} {
            # clock gates and inverters stay in their clock's domain
            set net [[$inst findITerm [expr {$master eq "sg13g2_slgcp_1" ? "CLK" : "A"}]] getNet]
        } else {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
    }
    return ""
}

# The scan data pins that a net reaches, looking forward through buffers
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            lappend loads {*}[scan_loads [[$inst findITerm X] getNet]]
        } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend loads $inst
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend loads [$bterm getName] }
    }
    return $loads
}

# Spare flops stay out of the chains until a change list uses them, and the
# spare check holds them to that. A used one has its SCE on scan_en and is
# counted with the chains' flops.
set flops 0
set plain 0
set spare_flops 0
set scan_enable_open 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set spare [string match spare_g* [$inst getName]]
    if {$spare && [string match sg13g2_sdf* $master] && [source_of [[$inst findITerm SCE] getNet]] eq "scan_en"} {
        incr flops
    } elseif {$spare} {
        incr spare_flops [string match sg13g2_sdf* $master]
    } elseif {[string match sg13g2_sdf* $master]} {
        incr flops
        if {[source_of [[$inst findITerm SCE] getNet]] ne "scan_en"} { incr scan_enable_open }
    } elseif {[string match sg13g2_df* $master]} {
        incr plain
    }
}
if {$plain} {
    fail "$plain flops are not scan flops"
}
if {$scan_enable_open} {
    fail "$scan_enable_open scan flops are not enabled by scan_en"
}
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        fail "no port scan_in\[$chain\]"
        continue
    }
    set loads [scan_loads [$port getNet]]
    set clocks {}
    set length 0
    set last ""
    while {[llength $loads] == 1 && ![string match scan_out* [lindex $loads 0]]} {
        set inst [lindex $loads 0]
        incr length
        set last [$inst getName]
        dict set clocks [source_of [[$inst findITerm CLK] getNet]] 1
        set loads [scan_loads [[$inst findITerm Q] getNet]]
        if {$length > $flops} break
    }
    set expected_clock [expr {$chain == 7 ? $fabric_clock : $core_clock}]
    if {$loads ne [list "scan_out\[$chain\]"]} {
        fail "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\] alone"
    } elseif {[dict keys $clocks] ne [list $expected_clock]} {
        fail "chain $chain is clocked by [dict keys $clocks], not $expected_clock alone"
    } elseif {[string match *stage1_q* $last]} {
        fail "chain $chain ends on the synchronizer stage $last"
    }
    incr chained $length
    puts "chain $chain: $length flops on [dict keys $clocks]"
}
if {$chained != $flops} {
    fail "$chained of $flops scan flops are in the chains"
}
puts "scan flops: $chained in the chains, $spare_flops spare flops outside them"

if {[llength $failures]} {
    puts "floorplan check: [llength $failures] failures"
    exit 1
}
puts "floorplan check: pass"
