# Functional ECO on a routed database from a change list: pins are
# disconnected and connected, spares are used, and no instance is added,
# removed or moved. ECO_DB is read, ECO_CHANGES applied, and the result is
# written to ECO_DIR as ragwort_dis.odb, .def and .v. With ECO_NETLIST_ONLY
# set, only the netlist is written, unrouted.

source flow/common.tcl
source flow/report.tcl
set ::clock_tree_built 1
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

read_db $::env(ECO_DB)
read_libs
set block [ord::get_db_block]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max

# Cells and wires as released
set released [dict create]
foreach inst [$block getInsts] {
    dict set released [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set wires_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set wires_before [$net getName] [wire_encoding $net]
    }
}

# Pins by name, as INSTANCE/PIN with the instance's full name
proc find_pin {text} {
    set cut [string last / $text]
    set name [string range $text 0 [expr {$cut - 1}]]
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        # The database escapes the brackets of bus and generate indices
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$cut < 0 || $inst eq "NULL"} { error "change list: no instance for $text" }
    set iterm [$inst findITerm [string range $text [expr {$cut + 1}] end]]
    if {$iterm eq "NULL"} { error "change list: no pin $text" }
    return $iterm
}

# Nets by name, with or without the escapes of bus indices
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    }
    return $net
}

# Spares and their tie nets are dont_touch, and so are the revision cells,
# so each pin that the list names is released first and marked again after
proc release {iterm} {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
        lappend ::held_insts $inst
        $inst setDoNotTouch 0
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
        lappend ::held_nets $net
        $net setDoNotTouch 0
    }
}

# The incremental global route starts before the first edit, because it
# routes only nets that change after it starts: a net that the list creates
# before then gets no guide, and the detailed router leaves it unrouted
# without a violation.
if {![info exists ::env(ECO_NETLIST_ONLY)]} {
    global_route -start_incremental
}

# Change list
# disconnect INSTANCE/PIN
# connect INSTANCE/PIN NET (a new net is made when none has the name)
# move INSTANCE/PIN INSTANCE/PIN (the first pin's net moves to the second)
# use SPARE (a spare that the list may connect)
# chain FLOP SPARE (the spare flop follows FLOP in its scan chain)
set held_insts {}
set chain_inserts {}
set held_nets {}
set touched [dict create]
set used {}
set handle [open $::env(ECO_CHANGES)]
set number 0
foreach line [split [read $handle] \n] {
    incr number
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} continue
    set words [split [regsub -all {\s+} $line " "] " "]
    switch -- [lindex $words 0] {
        disconnect {
            set iterm [find_pin [lindex $words 1]]
            release $iterm
            if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
            $iterm disconnect
        }
        connect {
            set iterm [find_pin [lindex $words 1]]
            release $iterm
            set net [find_net [lindex $words 2]]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block [lindex $words 2]] }
            if {[$net isDoNotTouch]} {
                lappend held_nets $net
                $net setDoNotTouch 0
            }
            if {[$iterm getNet] ne "NULL"} {
                dict set touched [[$iterm getNet] getName] 1
                $iterm disconnect
            }
            $iterm connect $net
            dict set touched [$net getName] 1
        }
        move {
            set from [find_pin [lindex $words 1]]
            set to [find_pin [lindex $words 2]]
            set net [$from getNet]
            if {$net eq "NULL"} { error "change list line $number: [lindex $words 1] has no net" }
            if {[$to getNet] ne "NULL"} { error "change list line $number: [lindex $words 2] is connected already" }
            release $from
            release $to
            $from disconnect
            $to connect $net
            dict set touched [$net getName] 1
        }
        use {
            set inst [$block findInst [lindex $words 1]]
            if {$inst eq "NULL" || ![string match spare_g* [lindex $words 1]]} {
                error "change list line $number: [lindex $words 1] is no spare"
            }
            lappend used [lindex $words 1]
        }
        chain {
            if {[$block findInst [lindex $words 2]] eq "NULL"} {
                error "change list line $number: no flop [lindex $words 2]"
            }
            lappend chain_inserts [lindex $words 1] [lindex $words 2]
        }
        default {
            error "change list line $number: cannot read '$line'"
        }
    }
}
close $handle

# Only spares that the list uses may have been rewired
foreach inst $held_insts {
    set name [$inst getName]
    if {[string match spare_g* $name] && $name ni $used} {
        error "change list rewires $name without a use line"
    }
    $inst setDoNotTouch 1
}
foreach net $held_nets {
    if {[$net getName] ne "" && [llength [$net getITerms]]} { $net setDoNotTouch 1 }
}

# The change is metal-only: every cell as released
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $released $name]} {
        error "the change list added $name"
    }
    if {[dict get $released $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        error "the change list moved or changed $name"
    }
}
if {[llength [$block getInsts]] != [dict size $released]} {
    error "the change list removed cells"
}
# A net left with its driver alone is removed, and the driver's output stays
# open as a spare's does. The router stops on a one-pin net (DRT-0222).
set removed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
    foreach iterm [$net getITerms] { $iterm disconnect }
    odb::dbNet_destroy $net
    dict unset touched $name
    incr removed
}
puts "functional eco: [dict size $touched] nets touched, $removed left open, [llength $used] spares used, no cell added or moved"

# Scan chain report with the spare flops in their places, from the
# placed design's report
if {[llength $chain_inserts]} {
    set handle [open $::env(ECO_SCAN_REPORT)]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    foreach {after flop} $chain_inserts {
        set escaped [string map {[ \\[ ] \\]} $after]
        set index -1
        for {set line 0} {$line < [llength $lines]} {incr line} {
            if {[string trim [lindex $lines $line]] in [list $after $escaped]} {
                set index $line
                break
            }
        }
        if {$index < 0} { error "the scan report has no flop $after" }
        set lines [linsert $lines [expr {$index + 1}] "  $flop"]
        for {set header $index} {$header >= 0} {incr header -1} {
            if {[regexp {^Scan chain '(\S+)' has (\d+) cells \((\d+) bits\)} [lindex $lines $header] -> chain cells bits]} {
                lset lines $header "Scan chain '$chain' has [incr cells] cells ([incr bits] bits)"
                puts "functional eco: $flop joins $chain after $after, now $cells flops"
                break
            }
        }
    }
    set handle [open $eco_dir/scan_chains.txt w]
    puts $handle [join $lines \n]
    close $handle
}

if {[info exists ::env(ECO_NETLIST_ONLY)]} {
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $eco_dir/ragwort_dis.v
    puts "functional eco: netlist only, not routed"
    exit
}

# Route the touched nets again. Every other net keeps its wires, unless the
# router moves a neighbour to make room.
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt

detailed_route -output_drc $eco_dir/drc.rpt -verbose 1
tee -variable antenna_report {check_antennas -verbose -report_file $eco_dir/antenna.rpt}
set handle [open $eco_dir/drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
if {![regexp {Found (\d+) net violations} $antenna_report -> antenna_nets]} {
    error "antenna report has no count of nets"
}

# Every touched net with a load has wires again
set unrouted {}
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted $name }
}
if {[llength $unrouted]} {
    error "functional eco: [llength $unrouted] touched nets have no wires: [join [lrange $unrouted 0 9] { }]"
}

# Routing added and moved no cell either
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $released $name]} {
        error "routing added $name"
    }
    if {[dict get $released $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        error "routing moved or changed $name"
    }
}
if {[llength [$block getInsts]] != [dict size $released]} {
    error "routing removed cells"
}

# What the router changed
set changed_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $wires_before $name]} {
        if {[$net getWire] ne "NULL"} { lappend changed_nets $name }
        continue
    }
    if {[wire_encoding $net] ne [dict get $wires_before $name]} { lappend changed_nets $name }
}
set others [lmap name $changed_nets {expr {[dict exists $touched $name] ? [continue] : $name}}]
puts "functional eco: [llength $changed_nets] nets routed again, [llength $others] of them not touched by the list"
if {[llength $others]} {
    puts "functional eco: also rerouted [join [lrange $others 0 19] { }]"
}
puts "functional eco: $violations routing violations, $antenna_nets antenna violations"
if {$violations || $antenna_nets} {
    write_db $eco_dir/failed.odb
    error "functional eco: the new wires break the rules (failed.odb kept)"
}

write_db $eco_dir/ragwort_dis.odb
write_def $eco_dir/ragwort_dis.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $eco_dir/ragwort_dis.v

# Timing with the new wires, in functional mode. The parasitics are read
# before the constraints, as in sign-off.
set build_dir $eco_dir
read_extracted_parasitics ragwort_dis
read_constraints
set_case_analysis 0 [get_ports {scan_en scan_mode}]
puts [format "functional eco: setup %.3f ns at slow, hold %.3f ns at slow and %.3f ns at fast" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]

# The touched nets' paths: setup at slow and hold at fast through each
# signal net, and at the data pins of each clock net's registers, which is
# where a new sink moves the leaf's other registers
proc sta_net {net} {
    set name [$net getName]
    set found [get_nets -quiet $name]
    if {[llength $found] == 1} { return $found }
    error "functional eco: timing finds no net [$net getName]"
}
proc worst {args} {
    tee -quiet -variable text [list report_checks {*}$args -group_path_count 1 -format end -digits 3]
    set slacks [lmap {match slack} [regexp -all -inline {(-?[0-9]+\.[0-9]+)\s+\((?:MET|VIOLATED)\)} $text] {set slack}]
    if {[llength $slacks]} { return [tcl::mathfunc::min {*}$slacks] }
    if {[string match "*No paths found*" $text]} { return "no path" }
    error "functional eco: cannot read the slack of report_checks $args"
}
set handle [open $eco_dir/new_paths.txt w]
puts $handle [format "%-48s %10s %10s" "net" "setup slow" "hold fast"]
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK"} {
        set pins {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            foreach data {D SCD SCE RESET_B} {
                set pin [get_pins -quiet "[[$iterm getInst] getName]/$data"]
                if {$pin ne ""} { lappend pins $pin }
            }
        }
        set setup [worst -to $pins -path_delay max -corner slow]
        set hold [worst -to $pins -path_delay min -corner fast]
        puts $handle [format "%-48s %10s %10s  (registers of the clock net)" $name $setup $hold]
    } else {
        set through [sta_net $net]
        puts $handle [format "%-48s %10s %10s" $name [worst -through $through -path_delay max -corner slow] \
            [worst -through $through -path_delay min -corner fast]]
    }
}
close $handle
puts "functional eco: new paths in $eco_dir/new_paths.txt"
