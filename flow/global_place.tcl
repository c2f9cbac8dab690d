# Global placement, scan stitching and legalization

source flow/common.tcl
source flow/checks.tcl
open_stage 2_floorplan

# Port buffers, so that each switching port sees one cell
buffer_ports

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

# A chain must not end on a synchronizer's first stage, whose output may then
# only feed the second stage. Where one does, it swaps places with the flop
# before it, so the chain ends on that flop instead.
set block [ord::get_db_block]
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set last_net [$port getNet]
    set last ""
    foreach iterm [$last_net getITerms] {
        if {[$iterm isOutputSignal]} { set last [$iterm getInst] }
    }
    if {$last eq "" || ![string match *stage1_q* [$last getName]]} continue

    set last_in [$last findITerm SCD]
    set prior_net [$last_in getNet]
    set prior ""
    foreach iterm [$prior_net getITerms] {
        if {[$iterm isOutputSignal]} { set prior [$iterm getInst] }
    }
    if {$prior eq "" || [string match *stage1_q* [$prior getName]]} {
        error "scan chain $chain ends on [$last getName] and cannot be reordered"
    }
    set prior_in [$prior findITerm SCD]
    set chain_net [$prior_in getNet]

    $last_in disconnect
    $last_in connect $chain_net
    $prior_in disconnect
    $prior_in connect $last_net
    $port disconnect
    $port connect $prior_net
    puts "scan chain $chain now ends on [$prior getName], not [$last getName]"
    set handle [open $build_dir/reports/3_1_scan_chains.txt a]
    puts $handle "chain_$chain reordered: ends on [$prior getName], then [$last getName] is one place earlier"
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

# Buffers and scan wiring added above join the supply nets
global_connect

# Legalize, because the global placer leaves some cells well inside the
# keep-out and CI judges this database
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
