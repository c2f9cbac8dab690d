# GDS of the routed design, streamed by KLayout from the DEF

source flow/setup.tcl

set lefs [concat [list $tech_lef $cell_lef] [macro_views lef]]
set layouts [concat [list $cell_gds] [macro_views gds]]
set def_file [expr {[info exists ::env(GDS_DEF)] ? $::env(GDS_DEF) : "$build_dir/7_eco.def"}]
set gds [expr {[info exists ::env(GDS_OUT)] ? $::env(GDS_OUT) : "$build_dir/7_eco.gds"}]
set temporary [file rootname $gds].tmp.gds
file delete $gds
exec klayout -zz -r flow/gds.py \
    -rd design=$design \
    -rd def_file=$def_file \
    -rd tech_file=$platform_dir/sg13g2.lyt \
    -rd map_file=$platform_dir/sg13g2.map \
    -rd lef_files=[join $lefs ,] \
    -rd gds_files=[join $layouts ,] \
    -rd gds_out=$temporary >@ stdout 2>@ stderr
file rename -force $temporary $gds

exec scripts/check_no_512x64.py $gds >@ stdout 2>@ stderr
