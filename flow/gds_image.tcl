# Picture of the routed design, drawn by KLayout from the GDS

source flow/setup.tcl
set gds [expr {[info exists ::env(IMAGE_GDS)] ? $::env(IMAGE_GDS) : "$build_dir/7_eco.gds"}]
set picture [expr {[info exists ::env(IMAGE_OUT)] ? $::env(IMAGE_OUT) : "$build_dir/ragwort_dis_route.png"}]
file delete $picture
exec klayout -zz -r flow/gds_image.py -rd gds=$gds \
    -rd layer_properties=$platform_dir/sg13g2.lyp -rd picture=$picture >@ stdout 2>@ stderr
if {![file exists $picture]} {
    error "no picture written"
}
puts "picture: $picture"
