source /opt/signoff/sdc.tcl

set clk_period 7.14
set cfg_period 20.0

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional operation holds the scan enable low, so every scan flop takes
# its functional input.
set_case_analysis 0 [get_ports scan_en]
# Test mode is low in functional operation, so the clock gates follow their
# enables and the resets pass their synchronizers.
set_case_analysis 0 [get_ports test_mode]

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

# CLK: SAMPLE STREAM
set sample_in [get_ports {smp_in_valid smp_in_data*}]
set sample_out [get_ports {smp_out_valid smp_out_data*}]
set_input_delay {*}$clk_edge -max 3.6 $sample_in
set_input_delay {*}$clk_edge -min 0.0 $sample_in
set_output_delay {*}$clk_edge -max 3.6 $sample_out
set_output_delay {*}$clk_edge -min 0.0 $sample_out

# CLK: SOFT DECISIONS
set_input_delay {*}$clk_edge -max 3.6 [get_ports soft_ready]
set_input_delay {*}$clk_edge -min 0.0 [get_ports soft_ready]
set soft_out [get_ports {soft_valid soft_data*}]
set_output_delay {*}$clk_edge -max 3.6 $soft_out
set_output_delay {*}$clk_edge -min 0.0 $soft_out

# CLK: SCAN AND RESET
set clk_quarter [expr {0.25 * $clk_period}]
set clk_inputs [get_ports {rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_en test_mode}]
set clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$clk_edge -max $clk_quarter $clk_inputs
set_input_delay {*}$clk_edge -min 0.0 $clk_inputs
set_output_delay {*}$clk_edge -max $clk_quarter $clk_outputs
set_output_delay {*}$clk_edge -min 0.0 $clk_outputs

# The core reset is asserted asynchronously and released through its reset
# synchronizers in clk and cfg_clk, so only the wires to the synchronizers and
# the test-mode bypass are bounded, to one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# Removal of an asynchronous reset against clk has no defined timing.
set_false_path -hold -from [get_ports rst_n]

# CFG_CLK: REGISTER PORT
set reg_in [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_out [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$cfg_edge -max 10.0 $reg_in
set_input_delay {*}$cfg_edge -min 0.0 $reg_in
set_output_delay {*}$cfg_edge -max 10.0 $reg_out
set_output_delay {*}$cfg_edge -min 0.0 $reg_out

# CFG_CLK: SCAN AND RESET
set cfg_quarter [expr {0.25 * $cfg_period}]
set cfg_inputs [get_ports {cfg_rst_n scan_in[4]}]
set_input_delay {*}$cfg_edge -max $cfg_quarter $cfg_inputs
set_input_delay {*}$cfg_edge -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_edge -max $cfg_quarter [get_ports {scan_out[4]}]
set_output_delay {*}$cfg_edge -min 0.0 [get_ports {scan_out[4]}]

# The configuration reset is asserted asynchronously and released through its
# reset synchronizer, so only its wire is bounded, to one cfg_clk period.
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports cfg_rst_n]
# Removal of an asynchronous reset against cfg_clk has no defined timing.
set_false_path -hold -from [get_ports cfg_rst_n]

# CROSSINGS
# The register payload is loaded at the cfg_clk edge at which the request
# rises, and the core uses it only once the request has passed its two-flop
# synchronizer, at the third clk edge after that or later. Every path from
# cfg_clk into clk is therefore bounded to two clk periods: the payload
# settles in time, and the request itself has no tighter need.
set_max_delay [expr {2 * $clk_period}] -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# The clocks are asynchronous, so hold between them has no defined edge.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# Read data and the done flag back to cfg_clk, bounded as above. The read
# data is taken into cfg_clk two cycles after the done flag enters its
# synchronizer, so one clk period leaves it settled.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# The clocks are asynchronous, so hold between them has no defined edge.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
