# core clock, fed to the four instances without balancing
create_clock -name clk -period 8.51 [get_ports clk]
set_clock_uncertainty -setup 0.2553 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# fabric clock
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

if {[info exists clock_tree_built] && $clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode
# scan shift is off in normal operation
set_case_analysis 0 [get_ports scan_en]
# the reset synchronizers are in use in normal operation, not bypassed
set_case_analysis 0 [get_ports test_mode]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [get_ports {west_bnd_ready west_res_ready east_bnd_valid east_bnd_data[*] east_res_valid east_res_data[*]}]
set_load 0.020 [get_ports {depth_ready[*] ahb_hrdata[*] ahb_hreadyout[*] ahb_hresp[*] scan_out[*]}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival hclk]

# chain ends, west of u_strip0 and east of u_strip3
set chain_inputs [get_ports {west_bnd_valid west_bnd_data[*] west_res_valid west_res_data[*] east_bnd_ready east_res_ready}]
set chain_outputs [get_ports {west_bnd_ready west_res_ready east_bnd_valid east_bnd_data[*] east_res_valid east_res_data[*]}]
set_input_delay {*}$core_outside -max 2.98 $chain_inputs
set_input_delay {*}$core_outside -min -0.35 $chain_inputs
set_output_delay {*}$core_outside -max 2.98 $chain_outputs
set_output_delay {*}$core_outside -min -0.35 $chain_outputs

# depth streams
set depth_inputs [get_ports {depth_valid[*] depth_data[*] depth_sof[*]}]
set_input_delay {*}$core_outside -max 4.26 $depth_inputs
set_input_delay {*}$core_outside -min 0.0 $depth_inputs
set_output_delay {*}$core_outside -max 4.26 [get_ports {depth_ready[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {depth_ready[*]}]

# ahb slaves
set ahb_inputs [get_ports {ahb_hsel[*] ahb_haddr[*] ahb_htrans[*] ahb_hwrite[*] ahb_hsize[*] ahb_hwdata[*] ahb_hready[*]}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout[*] ahb_hresp[*]}]
set_input_delay {*}$fabric_outside -max 9.0 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 9.0 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

# scan ports
# The chains shift only in the shift mode, which times both ends at the tester's period. Here scan_in keeps the shift
# budget of 40% of the period and meets it with room. Bit 7 of each instance's byte carries its hclk chain.
set core_scan_in {}
set core_scan_out {}
foreach strip {0 1 2 3} {
  for {set chain 0} {$chain < 7} {incr chain} {
    lappend core_scan_in "scan_in\[[expr {8 * $strip + $chain}]\]"
    lappend core_scan_out "scan_out\[[expr {8 * $strip + $chain}]\]"
  }
}
set core_scan_in [get_ports $core_scan_in]
set fabric_scan_in [get_ports {scan_in[7] scan_in[15] scan_in[23] scan_in[31]}]
set_input_delay {*}$core_outside -max 3.404 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_input_delay {*}$fabric_outside -max 8.0 $fabric_scan_in
set_input_delay {*}$fabric_outside -min 0.0 $fabric_scan_in
set_output_delay {*}$core_outside -max 3.404 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0.0 [get_ports $core_scan_out]
set_output_delay {*}$fabric_outside -max 8.0 [get_ports {scan_out[7] scan_out[15] scan_out[23] scan_out[31]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[7] scan_out[15] scan_out[23] scan_out[31]}]
# while scan_en is low, scan_out shows the functional state of a chain's last register and nothing outside samples
# it, so scan_out is timed in the shift mode only
set_false_path -to [get_ports {scan_out[*]}]

# constant ahb responses
# The register file of each instance ties ahb_hreadyout high and ahb_hresp low, and the instance's Liberty gives these
# pins no arc. The constants are set on the strip pins, where the ports behind them would otherwise be unconstrained
# endpoints.
# the slave never inserts a wait state
set_case_analysis 1 [get_pins {u_strip*/ahb_hreadyout}]
# every response is OKAY
set_case_analysis 0 [get_pins {u_strip*/ahb_hresp}]

# resets
set asynchronous_inputs [get_ports {rst_n[*]}]
# each rst_n bit is asserted without a clock and released through its instance's reset_sync, so only its delay is
# bounded, to one core period
set_max_delay -ignore_clock_latency 8.51 -from $asynchronous_inputs
# rst_n has no clock, so it has no hold check to keep
set_false_path -hold -from $asynchronous_inputs
# each hresetn bit is released on an hclk edge, so its ahb slave times it as recovery and removal against hclk
set_input_delay {*}$fabric_outside -max 9.0 [get_ports {hresetn[*]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {hresetn[*]}]
# hresetn also enters each core through reset_sync, asynchronous to clk, so it is bounded to one hclk period from the
# hclk edge that releases it
set_max_delay -ignore_clock_latency 20.0 -from [get_ports {hresetn[*]}] -to [get_clocks clk]
# the core-side synchronizer resolves the hresetn release, so there is no hold check to keep
set_false_path -hold -from [get_ports {hresetn[*]}] -to [get_clocks clk]
