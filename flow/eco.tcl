# Fixes on the routed database, which keep every cell and wire in place

source flow/setup.tcl
read_db $build_dir/6_final.odb
set block [ord::get_db_block]

# A net that shares its name with an instance makes the written netlist
# unreadable for Yosys, so such nets take a suffix
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    $net rename ${name}_net
    incr renamed
}
puts "eco: $renamed nets renamed"

write_db $build_dir/7_eco.odb.tmp
file rename -force $build_dir/7_eco.odb.tmp $build_dir/7_eco.odb
write_def $build_dir/7_eco.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/7_eco.v
