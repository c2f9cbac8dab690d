# Floorplan: netlist clean-up, scan flops, outline, monitor keep-out, macros, pins and grid

source flow/common.tcl
read_lefs
read_libs
read_verilog $build_dir/1_synth.v
link_design $design
set_dont_use $dont_use
read_constraints

# Ties and synthesis buffers. The revision cells stay as synthesized, a
# tie-high and tie-low pair per bit, so that a bit can later be changed on
# metal alone.
set revision_cells [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match *u_revision.* [$inst getName]] ? $inst : [continue]}
}]
foreach inst $revision_cells {
    $inst setDoNotTouch 1
}
foreach {cell port} [concat $tie_low $tie_high] {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$port
}
foreach inst $revision_cells {
    $inst setDoNotTouch 0
}
remove_buffers

# Scan flops. scan_replace must run before the power grid is built.
scan_replace

# Cell count and area at the floorplan
set counts [dict create logic 0 buffers 0 ties 0 flops 0 macros 0]
set areas [dict create logic 0.0 ties 0.0 macros 0.0]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        dict incr counts macros
        dict set areas macros [expr {[dict get $areas macros] + $area}]
    } elseif {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
        dict incr counts buffers
    } elseif {[string match sg13g2_tie* $name]} {
        dict incr counts ties
        dict set areas ties [expr {[dict get $areas ties] + $area}]
    } else {
        dict incr counts logic
        dict set areas logic [expr {[dict get $areas logic] + $area}]
        if {[string match sg13g2_*df* $name]} { dict incr counts flops }
    }
}
set handle [open $build_dir/reports/2_floorplan.cells.txt w]
puts $handle [format "logic cells   %7d  %10.0f um2 (buffers and ties not counted)" [dict get $counts logic] [dict get $areas logic]]
puts $handle [format "  flip-flops  %7d" [dict get $counts flops]]
puts $handle [format "buffers       %7d" [dict get $counts buffers]]
puts $handle [format "ties          %7d" [dict get $counts ties]]
puts $handle [format "macros        %7d  %10.0f um2" [dict get $counts macros] [dict get $areas macros]]
close $handle
puts [exec cat $build_dir/reports/2_floorplan.cells.txt]

# Outline: 3:2, long side east-west, with the standard-cell area at the
# floorplan (scan flops in, ties counted, no buffers yet) and the macros at
# 52% of the core. The cell area was measured here at RTL freeze and is kept
# fixed, so that later netlists are built on the same outline. The width is
# rounded up to a multiple of 6 um, which keeps the die exactly 3:2 on whole
# micrometres.
set frozen_cell_area 660102.0
set utilization 0.52
set aspect 1.5
set core_inset 20.0
set outline_step 6.0

# Die width W solves (W - 2i) (W / aspect - 2i) = core area, rounded up
proc die_width_for {cell_area} {
    set core_area [expr {($cell_area + [dict get $::areas macros]) / $::utilization}]
    set a [expr {1.0 / $::aspect}]
    set b [expr {-2.0 * $::core_inset * (1.0 + 1.0 / $::aspect)}]
    set c [expr {4.0 * $::core_inset * $::core_inset - $core_area}]
    set width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
    return [expr {ceil($width / $::outline_step - 1e-9) * $::outline_step}]
}
set die_width [die_width_for $frozen_cell_area]
set die_height [expr {$die_width / $aspect}]
set core_width [expr {$die_width - 2 * $core_inset}]
set core_height [expr {$die_height - 2 * $core_inset}]
puts [format "outline: die %.0f x %.0f um, core %.0f x %.0f um, %.2f%% used by %.0f um2 of cells and %.0f um2 of macros" \
    $die_width $die_height $core_width $core_height \
    [expr {100.0 * ($frozen_cell_area + [dict get $areas macros]) / ($core_width * $core_height)}] \
    $frozen_cell_area [dict get $areas macros]]

# A netlist that has grown past the frozen area by more than a step of the
# outline no longer fits the derivation
set measured [expr {[dict get $areas logic] + [dict get $areas ties]}]
set measured_width [die_width_for $measured]
puts [format "outline: this netlist has %.0f um2 of cells, which alone would give a die %.0f um wide" \
    $measured $measured_width]
if {$measured_width > $die_width + $outline_step} {
    utl::warn FLW 2 [format "cell area %.0f um2 is past the frozen %.0f um2" $measured $frozen_cell_area]
}

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_inset $core_inset [expr {$die_width - $core_inset}] [expr {$die_height - $core_inset}]]

# Tracks. The platform's defaults miss the cells' grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Monitor keep-out: a square of a tenth of the die area, centred at 40% of
# the width and half the height. No cells and no Metal1 to Metal3 inside.
set keepout_fraction 0.1
set keepout_centre_x [expr {0.4 * $die_width}]
set keepout_centre_y [expr {0.5 * $die_height}]
set keepout_side [expr {sqrt($keepout_fraction * $die_width * $die_height)}]
set keepout [list \
    [expr {round(($keepout_centre_x - $keepout_side / 2) * $dbu)}] \
    [expr {round(($keepout_centre_y - $keepout_side / 2) * $dbu)}] \
    [expr {round(($keepout_centre_x + $keepout_side / 2) * $dbu)}] \
    [expr {round(($keepout_centre_y + $keepout_side / 2) * $dbu)}]]
set blockage [odb::dbBlockage_create $block {*}$keepout]
foreach layer {Metal1 Metal2 Metal3} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout
}
puts [format "keep-out: %.1f um square at %.1f %.1f" $keepout_side $keepout_centre_x $keepout_centre_y]

# Macros and pins
source flow/macros.tcl
source flow/pins.tcl

# Rows are cut around the macros' halos and inside the keep-out before the
# grid is built, so that no rail or via lands there. cut_rows leaves
# placement blockages alone, so the keep-out is cut here row by row.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $keepout_x0 || [$box xMin] >= $keepout_x1
        || [$box yMax] <= $keepout_y0 || [$box yMin] >= $keepout_y1} continue
    set name [$row getName]
    set row_site [$row getSite]
    set row_orient [$row getOrient]
    set pitch [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set sites [$row getSiteCount]
    set west_sites [expr {min($sites, max(0, ($keepout_x0 - $origin_x) / $pitch))}]
    set east_first [expr {max(0, ($keepout_x1 - $origin_x + $pitch - 1) / $pitch)}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $row_site $origin_x $origin_y $row_orient HORIZONTAL $west_sites $pitch
    }
    if {$east_first < $sites} {
        odb::dbRow_create $block ${name}_east $row_site [expr {$origin_x + $east_first * $pitch}] $origin_y \
            $row_orient HORIZONTAL [expr {$sites - $east_first}] $pitch
    }
}

# Power grid
source flow/pdn.tcl

save_stage 2_floorplan
