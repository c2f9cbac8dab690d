# Pins by edge, in data-flow order, beside the logic that serves them

set pin_margin 20.0
set pin_depth 0.8
set pin_width 0.2

# Ports matching each pattern in turn, bits in ascending order. A pattern
# such as tcp_tdata[0:31] names a range of bits.
proc ports_in_order {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pattern -> bus first last]} {
            for {set bit $first} {$bit <= $last} {incr bit} {
                if {[$::block findBTerm "$bus\[$bit\]"] ne "NULL"} { lappend matched "$bus\[$bit\]" }
            }
        } else {
            foreach bterm [$::block getBTerms] {
                set name [$bterm getName]
                if {[string match $pattern $name] && $name ni $names && $name ni $matched} {
                    lappend matched $name
                }
            }
        }
        if {![llength $matched]} {
            error "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

# Spread the names evenly from low to high along one edge, each on a routing track
proc place_edge {edge names low high} {
    set count [llength $names]
    set step [expr {($high - $low) / $count}]
    set die [$::block getDieArea]
    set die_x1 [expr {[$die xMax] / double($::dbu)}]
    set die_y1 [expr {[$die yMax] / double($::dbu)}]
    for {set i 0} {$i < $count} {incr i} {
        set along [expr {$low + ($i + 0.5) * $step}]
        switch $edge {
            west {
                set location [list [expr {$::pin_depth / 2}] [expr {round($along / 0.42) * 0.42}]]
                set layer $::pin_layer_horizontal
                set size [list $::pin_depth $::pin_width]
            }
            east {
                set location [list [expr {$die_x1 - $::pin_depth / 2}] [expr {round($along / 0.42) * 0.42}]]
                set layer $::pin_layer_horizontal
                set size [list $::pin_depth $::pin_width]
            }
            south {
                set location [list [expr {round($along / 0.48) * 0.48}] [expr {$::pin_depth / 2}]]
                set layer $::pin_layer_vertical
                set size [list $::pin_width $::pin_depth]
            }
        }
        place_pin -pin_name [lindex $names $i] -layer $layer -location $location \
            -pin_size $size -force_to_die_boundary
    }
}

# West: the replay stream lowest, nearest the south band that carries data
# east, then the live stream, then commands toward the segmenter
set west [ports_in_order {
    host_replay_tvalid host_replay_tready host_replay_tdata* host_replay_tkeep*
    host_replay_tlast host_replay_tid* host_replay_req_*
    host_tvalid host_tready host_tdata* host_tkeep* host_tlast host_tid*
    cmd_valid cmd_ready cmd_data*
}]
place_edge west $west [expr {$south_edge + $height + $pin_margin}] [expr {$north_second - $pin_margin}]

# East: retransmit requests in the middle, nearest all four banks, with the
# output stream on either side of them
set east [ports_in_order {
    tcp_tdata[0:31]
    tcp_tkeep* tcp_tlast tcp_tvalid tcp_tready
    rtx_valid rtx_ready rtx_op rtx_slot*
    tcp_tid* tcp_tuser* tcp_tdata*
}]
place_edge east $east [expr {$south_second + $height + $pin_margin}] [expr {$north_second - $pin_margin}]

# South, between the burst state macro and bank 3: registers on the fabric
# clock with their clock and reset, the memory test bus, then the core clock
# and reset at the east end of the keep-out. The core clock's root stands at
# its pin, and from there its trunks to the east half, which holds most of
# the registers and bank 0's channel, are as long as those to the west.
set south [ports_in_order {
    scan_in* scan_en scan_mode
    ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hwdata*
    ahb_hreadyout ahb_hresp ahb_hrdata* ahb_irq
    clk_fab rst_fab_n
    mbist_en mbist_sel* mbist_addr* mbist_wen mbist_ren mbist_din* mbist_bm* mbist_dout*
    scan_out*
    rst_core_n clk_core
}]
set burst_x1 [expr {[[$burst getBBox] xMax] / double($dbu)}]
place_edge south $south [expr {$burst_x1 + $pin_margin}] [expr {$bank_x - $pin_margin}]

# Every port is placed exactly once
set placed [concat $west $east $south]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} {
        error "port [$bterm getName] has no edge"
    }
}
if {[llength $placed] != [llength [lsort -unique $placed]]} {
    error "a port is placed twice"
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        $pin setPlacementStatus FIRM
    }
}
