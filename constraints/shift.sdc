source /opt/signoff/sdc.tcl

set shift_period 40.0

# CLOCKS
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift holds the scan enable high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode is high throughout scan, which opens the clock gates and routes
# the reset pins straight to the registers.
set_case_analysis 1 [get_ports test_mode]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set clock_ports [get_ports {clk cfg_clk}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

set clk_edge [at_mean_arrival clk]
set cfg_edge [at_mean_arrival cfg_clk]
set quarter [expr {0.25 * $shift_period}]

# CLK PORTS
set clk_inputs [get_ports {smp_in_valid smp_in_data* soft_ready rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_en test_mode}]
set clk_outputs [get_ports {smp_out_valid smp_out_data* soft_valid soft_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$clk_edge -max $quarter $clk_inputs
set_input_delay {*}$clk_edge -min 0.0 $clk_inputs
set_output_delay {*}$clk_edge -max $quarter $clk_outputs
set_output_delay {*}$clk_edge -min 0.0 $clk_outputs

# The core reset pin reaches every clk register, and the register crossing's
# return synchronizer on cfg_clk, directly in test mode. It is held inactive
# during shift, so only its wire is bounded, to one period.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_n]
# Removal of a reset held inactive during shift has no defined timing.
set_false_path -hold -from [get_ports rst_n]

# CFG_CLK PORTS
set cfg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* cfg_rst_n scan_in[4]}]
set cfg_outputs [get_ports {reg_ack reg_rdata* scan_out[4]}]
set_input_delay {*}$cfg_edge -max $quarter $cfg_inputs
set_input_delay {*}$cfg_edge -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_edge -max $quarter $cfg_outputs
set_output_delay {*}$cfg_edge -min 0.0 $cfg_outputs

# The configuration reset pin reaches every cfg_clk register directly in test
# mode and is held inactive during shift, so only its wire is bounded.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports cfg_rst_n]
# Removal of a reset held inactive during shift has no defined timing.
set_false_path -hold -from [get_ports cfg_rst_n]

# CROSSINGS
# The clocks stay asynchronous in shift and no chain crosses between them.
# Functional crossings keep a bound of one period.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# The clocks are asynchronous, so hold between them has no defined edge.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# Functional crossings back to cfg_clk, bounded as above.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# The clocks are asynchronous, so hold between them has no defined edge.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
