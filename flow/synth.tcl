# Flat synthesis of ragwort_dis at the slow corner (yosys -c flow/synth.tcl)

yosys -import
source flow/setup.tcl

set file_list [expr {[info exists ::env(RTL_FILE_LIST)] ? $::env(RTL_FILE_LIST) : "rtl/files.f"}]
set netlist $build_dir/1_synth.v
set report_dir $build_dir/reports
file mkdir $report_dir

# ABC maps for the core period at slow. The area script gave faster logic
# than the delay script on this kit.
set clock_period_ps 7500
set abc_script $::env(FLOW_HOME)/scripts/abc_area.script
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0

# Cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $cell_lib(slow)
foreach lib [macro_views lib_slow] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
read_slang -f $file_list --top $design -D SYNTHESIS --keep-hierarchy --ignore-assertions
hierarchy -check -top $design

# Generic synthesis, flattened
synth -flatten -top $design -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -run fine:
chformal -remove
delete t:\$print
opt -purge

# Registers keep the names of the nets they drive
splitnets
yosys rename -wire t:*DFF*

# Latches and flops
techmap -map $platform_dir/cells_latch.v
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib(slow) {*}$dont_use_args
opt
setundef -zero

# Logic
set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle
abc -script $abc_script -liberty $cell_lib(slow) {*}$dont_use_args -constr $constraints -D $clock_period_ps

# Clean-up and constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X

# Checks and reports
tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat -liberty $cell_lib(slow)
tee -q -o $report_dir/synth_stat.json stat -json -liberty $cell_lib(slow)

write_verilog -noattr -noexpr -nohex -nodec $netlist.tmp
file rename -force $netlist.tmp $netlist
