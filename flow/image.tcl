# Picture of the placed design. OpenROAD's own image writer needs a display,
# so the outlines are written out here and KLayout draws them.

source flow/setup.tcl
read_db $build_dir/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc box_line {kind box} {
    format "%s %.3f %.3f %.3f %.3f" $kind \
        [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
        [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]
}

set outlines $build_dir/3_place.outlines
set handle [open $outlines w]
puts $handle [box_line die [$block getDieArea]]
foreach blockage [$block getBlockages] {
    puts $handle [box_line [expr {[$blockage isSoft] ? "channel" : "keepout"}] [$blockage getBBox]]
}

# Cells by unit. Flat synthesis keeps the unit in register names only, so
# gates without one are drawn grey, and the flow's own buffers by kind.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        set kind macro
    } elseif {[string match spare_g* $name]} {
        set kind spare
    } elseif {[string match *u_revision.* $name]} {
        set kind revision
    } elseif {[regexp {^(u_[a-z]+)[./]} $name -> unit]} {
        set kind $unit
    } elseif {[string match clkbuf* $name] || [string match clock_* $name]} {
        set kind clock
    } elseif {[string match channel_buffer* $name]} {
        set kind mouth
    } else {
        set kind cell
    }
    puts $handle [box_line $kind [$inst getBBox]]
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        set kind [expr {[$bterm getSigType] in {POWER GROUND} ? "supply" : "pin"}]
        foreach box [$pin getBoxes] {
            puts $handle [box_line $kind $box]
        }
    }
}
close $handle

set picture $build_dir/ragwort_dis_place.png
file delete $picture
exec klayout -zz -r flow/image.py -rd outlines=$outlines -rd picture=$picture >@ stdout 2>@ stderr
if {![file exists $picture]} {
    error "no picture written"
}
puts "picture: $picture"
