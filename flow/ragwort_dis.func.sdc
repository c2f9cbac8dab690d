# ragwort_dis, functional mode

# Clocks
set core_period 7.5
set fabric_period 20.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fab -period $fabric_period [get_ports clk_fab]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -setup [expr {0.03 * $fabric_period}] [get_clocks clk_fab]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_fab}]

# Mode
# Scan is off in functional operation. The flow sets flow_scan_free before
# reading this file, so that shift paths stay timed and get their hold repair.
if {![info exists ::flow_scan_free]} {
    # scan_en and scan_mode are 0 outside the tester
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Boundary drive and load
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
# Signal ports only. A load on the supply ports, which OpenROAD lists as
# ports too, crashes a session that reads this file a second time.
set_load 0.020 [concat [all_inputs] [all_outputs]]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fab]

# Host streams and replay requests (west)
set_input_delay {*}$core -max 3.0 [get_ports host_* -filter "direction == input"]
set_input_delay {*}$core -min 0.0 [get_ports host_* -filter "direction == input"]
set_output_delay {*}$core -max 3.0 [get_ports host_* -filter "direction == output"]
set_output_delay {*}$core -min 0.0 [get_ports host_* -filter "direction == output"]

# Command descriptors (west)
set_input_delay {*}$core -max 3.8 [get_ports cmd_* -filter "direction == input"]
set_input_delay {*}$core -min 0.0 [get_ports cmd_* -filter "direction == input"]
set_output_delay {*}$core -max 3.8 [get_ports cmd_* -filter "direction == output"]
set_output_delay {*}$core -min 0.0 [get_ports cmd_* -filter "direction == output"]

# TCP engine stream (east)
set_input_delay {*}$core -max 3.4 [get_ports tcp_* -filter "direction == input"]
set_input_delay {*}$core -min 0.0 [get_ports tcp_* -filter "direction == input"]
set_output_delay {*}$core -max 3.4 [get_ports tcp_* -filter "direction == output"]
set_output_delay {*}$core -min 0.0 [get_ports tcp_* -filter "direction == output"]

# Retransmit requests (east)
set_input_delay {*}$core -max 3.8 [get_ports rtx_* -filter "direction == input"]
set_input_delay {*}$core -min 0.0 [get_ports rtx_* -filter "direction == input"]
set_output_delay {*}$core -max 3.8 [get_ports rtx_* -filter "direction == output"]
set_output_delay {*}$core -min 0.0 [get_ports rtx_* -filter "direction == output"]

# AHB-Lite registers (south, fabric clock)
set_input_delay {*}$fabric -max 10.0 [get_ports ahb_* -filter "direction == input"]
set_input_delay {*}$fabric -min 0.0 [get_ports ahb_* -filter "direction == input"]
set_output_delay {*}$fabric -max 10.0 [get_ports ahb_* -filter "direction == output"]
set_output_delay {*}$fabric -min 0.0 [get_ports ahb_* -filter "direction == output"]

# Memory test bus (south), registered at the pins on both sides
set mbist_budget [expr {$core_period / 2}]
set_input_delay {*}$core -max $mbist_budget [get_ports mbist_* -filter "direction == input"]
set_input_delay {*}$core -min 0.0 [get_ports mbist_* -filter "direction == input"]
set_output_delay {*}$core -max $mbist_budget [get_ports mbist_* -filter "direction == output"]
set_output_delay {*}$core -min 0.0 [get_ports mbist_* -filter "direction == output"]

# Scan ports (south) carry nothing in this mode. They get half a period on
# their chain's clock, so that shift paths are timed while the flow leaves
# scan_en free. Chains 0 to 6 run on the core clock and chain 7 on the fabric clock.
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set fabric_scan [get_ports {scan_in[7]}]
set_input_delay {*}$core -max [expr {$core_period / 2}] $core_scan
set_input_delay {*}$core -min 0.0 $core_scan
set_input_delay {*}$fabric -max [expr {$fabric_period / 2}] $fabric_scan
set_input_delay {*}$fabric -min 0.0 $fabric_scan
set core_scan [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set fabric_scan [get_ports {scan_out[7]}]
set_output_delay {*}$core -max [expr {$core_period / 2}] $core_scan
set_output_delay {*}$core -min 0.0 $core_scan
set_output_delay {*}$fabric -max [expr {$fabric_period / 2}] $fabric_scan
set_output_delay {*}$fabric -min 0.0 $fabric_scan

# Only the flow times the scan controls in this mode. The tester settles
# them long before a capture edge, so their trees get the whole period.
if {[info exists ::flow_scan_free]} {
    set_input_delay {*}$core 0.0 [get_ports {scan_en scan_mode}]
}

# Clock-domain crossings
# Core and fabric clocks are asynchronous, and every crossing goes through a
# synchronizer or the toggle handshake with its data held. The handshake data
# must settle within one core period of the toggle, so each direction is bounded there.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
# Bounded above; the two clocks have no phase relation for a hold check.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
# Same bound from the fabric side, for the toggle and its held address and data.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
# Bounded above; the two clocks have no phase relation for a hold check.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]

# Resets
# Both resets are asserted asynchronously and released through their own
# synchronizers. The raw reset must reach every clear pin within one core period.
set_max_delay $core_period -from [get_ports {rst_core_n rst_fab_n}]
# An asynchronous assertion has no clock edge to hold against.
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n}]
