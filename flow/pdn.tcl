# Power grid: Metal1 rails, Metal5 straps, TopMetal1 stripes as the block's supply pins

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid: rails joined to the TopMetal1 stripes by full via stacks
define_pdn_grid -name core_grid -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
set stripe_pitch 75.6
add_pdn_stripe -grid core_grid -layer $supply_pin_layer -width 2.2 -pitch $stripe_pitch -offset 13.6
add_pdn_connect -grid core_grid -layers [list Metal1 $supply_pin_layer]

# SRAM grid. The macros' supply pins run north-south on Metal4, VDD! over
# the periphery third and VDDARRAY! over the array, so straps every 20 um
# cross each band at least once in either orientation.
define_pdn_grid -name sram_grid -macro -cells $macro_masters -halo {2.0 2.0 2.0 2.0} \
    -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -spacing 8.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers [list Metal5 $supply_pin_layer]

pdngen

# Metal5 straps in the logic area. pdngen can't put them in the core grid:
# Metal5 runs east-west like the rails, and its channel repair then fails
# (PDN-0179). They are drawn here along the middle of a row, clear of the
# rails' via stacks and 10 um clear of the macros, every 14 rows for each
# net, and a second pass joins them to the TopMetal1 stripes.
set strap_width 2.0
set strap_rows 14
set strap_clearance 10.0
set metal5 [[ord::get_db_tech] findLayer Metal5]
set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set clearance [expr {round($strap_clearance * $dbu)}]
set half_width [expr {round($strap_width * $dbu / 2)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}
# A piece shorter than the stripe pitch may cross no TopMetal1 stripe and
# would float, as in the 70 um gap between the macro pairs, so it is left out
set shortest [expr {round($stripe_pitch * $dbu)}]
foreach net {VDD VSS} first_row [list 0 [expr {$strap_rows / 2}]] {
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    for {set row $first_row} {[$core yMin] + ($row + 1) * $row_pitch <= [$core yMax]} {incr row $strap_rows} {
        set centre [expr {[$core yMin] + $row * $row_pitch + $row_pitch / 2}]
        set y0 [expr {$centre - $half_width}]
        set y1 [expr {$centre + $half_width}]
        set x [$core xMin]
        foreach box [lsort -integer -index 0 $macro_boxes] {
            lassign $box box_x0 box_y0 box_x1 box_y1
            if {$y1 <= $box_y0 || $y0 >= $box_y1} continue
            if {$box_x0 - $x >= $shortest} {
                odb::dbSBox_create $swire $metal5 $x $y0 $box_x0 $y1 STRIPE
            }
            set x [expr {max($x, $box_x1)}]
        }
        if {[$core xMax] - $x >= $shortest} {
            odb::dbSBox_create $swire $metal5 $x $y0 [$core xMax] $y1 STRIPE
        }
    }
}
pdngen -reset
define_pdn_grid -name logic_straps -existing
add_pdn_connect -grid logic_straps -layers [list Metal5 $supply_pin_layer]
pdngen

# Every supply shape reaches the TopMetal1 pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
