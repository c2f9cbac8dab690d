# Placed database with three deliberate faults, on which the floorplan check must fail:
# bank 2 turned R180, a cell moved into the monitor keep-out, tcp_tvalid moved to the west edge.
# CASE_DB names the placed database to start from.

read_db $::env(CASE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
    if {[string match u_rbuf?u_bank2?u_mem [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setPlacementStatus FIRM
    }
}

set die [$block getDieArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
        $inst setLocation [expr {round(0.4 * [$die dx])}] [expr {round(0.5 * [$die dy])}]
        break
    }
}

set pin [lindex [[$block findBTerm tcp_tvalid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 [expr {$y - 100}] 800 [expr {$y + 100}]

file mkdir build/flow/cases
write_db build/flow/cases/flow_bad_floorplan.odb
