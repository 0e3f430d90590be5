# tester clocks
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 1.2 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

if {[info exists clock_tree_built] && $clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode
# the tester holds scan_en high for the whole shift
set_case_analysis 1 [get_ports scan_en]
# test_mode routes the reset pins straight to the registers, so the tester owns every reset
set_case_analysis 1 [get_ports test_mode]

# constant ahb responses
# The register file of each instance ties ahb_hreadyout high and ahb_hresp low in every mode, and the instance's
# Liberty gives these pins no arc, so the constants are set on the strip pins as in the functional mode.
# the slave never inserts a wait state
set_case_analysis 1 [get_pins {u_strip*/ahb_hreadyout}]
# every response is OKAY
set_case_analysis 0 [get_pins {u_strip*/ahb_hresp}]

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

# scan chains, bit 7 of each instance's byte on hclk
set core_scan_in {}
set core_scan_out {}
foreach strip {0 1 2 3} {
  for {set chain 0} {$chain < 7} {incr chain} {
    lappend core_scan_in "scan_in\[[expr {8 * $strip + $chain}]\]"
    lappend core_scan_out "scan_out\[[expr {8 * $strip + $chain}]\]"
  }
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set fabric_scan_in [get_ports {scan_in[7] scan_in[15] scan_in[23] scan_in[31]}]
set fabric_scan_out [get_ports {scan_out[7] scan_out[15] scan_out[23] scan_out[31]}]
set_input_delay {*}$core_outside -max 16.0 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 16.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$fabric_outside -max 16.0 $fabric_scan_in
set_input_delay {*}$fabric_outside -min 0.0 $fabric_scan_in
set_output_delay {*}$fabric_outside -max 16.0 $fabric_scan_out
set_output_delay {*}$fabric_outside -min 0.0 $fabric_scan_out

# functional ports, driven and strobed by the tester at the scan budget
set core_inputs [get_ports {west_bnd_valid west_bnd_data[*] west_res_valid west_res_data[*] east_bnd_ready east_res_ready depth_valid[*] depth_data[*] depth_sof[*]}]
set core_outputs [get_ports {west_bnd_ready west_res_ready east_bnd_valid east_bnd_data[*] east_res_valid east_res_data[*] depth_ready[*]}]
set_input_delay {*}$core_outside -max 16.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 16.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
set ahb_inputs [get_ports {ahb_hsel[*] ahb_haddr[*] ahb_htrans[*] ahb_hwrite[*] ahb_hsize[*] ahb_hwdata[*] ahb_hready[*]}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout[*] ahb_hresp[*]}]
set_input_delay {*}$fabric_outside -max 16.0 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 16.0 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

# resets
set asynchronous_inputs [get_ports {rst_n[*] hresetn[*]}]
# the tester holds the resets steady during a shift and changes them without a clock, so only their delay is bounded,
# to half the shift period
set_max_delay -ignore_clock_latency 20.0 -from $asynchronous_inputs
# the resets have no clock here, so they have no hold check to keep
set_false_path -hold -from $asynchronous_inputs
