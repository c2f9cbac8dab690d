# Picture of a functional ECO: the touched nets' new wires over the die, the
# macros, the keep-out and the spare groups, drawn by KLayout

source flow/setup.tcl
set eco_dir $::env(ECO_DIR)
read_db $eco_dir/ragwort_dis.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc box_line {kind box} {
    format "%s %.3f %.3f %.3f %.3f" $kind \
        [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
        [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]
}

# Spares that the change list uses
set used {}
set handle [open $::env(ECO_CHANGES)]
foreach line [split [read $handle] \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "use"} { lappend used [lindex $words 1] }
}
close $handle

set outlines $eco_dir/eco_image.outlines
set handle [open $outlines w]
puts $handle [box_line die [$block getDieArea]]
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { puts $handle [box_line keepout [$blockage getBBox]] }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        puts $handle [box_line macro [$inst getBBox]]
    } elseif {$name in $used} {
        puts $handle [box_line used [$inst getBBox]]
    } elseif {[string match spare_g* $name]} {
        puts $handle [box_line spare [$inst getBBox]]
    }
}
close $handle

# Nets of the new paths report, without the spares' tie nets
set nets {}
set handle [open $eco_dir/new_paths.txt]
foreach line [lrange [split [read $handle] \n] 1 end] {
    set name [lindex [regexp -all -inline {\S+} $line] 0]
    if {$name ne "" && ![string match spare_g*_tie_* $name]} { lappend nets $name }
}
close $handle

set picture $::env(IMAGE_OUT)
file delete $picture
exec klayout -zz -r flow/eco_image.py -rd outlines=$outlines -rd def=$eco_dir/ragwort_dis.def \
    -rd nets=[join $nets ,] -rd picture=$picture >@ stdout 2>@ stderr
if {![file exists $picture]} {
    error "no picture written"
}
puts "picture: $picture"
