# core clock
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
# the clock ports get no driving cell, because write_timing_model would add its delay to every arc of the views
# OpenSTA cannot remove a driving cell once set, so this file copies the functional constraints instead of sourcing them
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
# in the row a chain input is driven by the neighbour's own output port buffer across abutted pins, so the check
# arcs of the views are taken at the slew of that cell
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {west_bnd_valid west_bnd_data[*] west_res_valid west_res_data[*] east_bnd_ready east_res_ready}]
set_load 0.010 [get_ports {west_bnd_ready west_res_ready east_bnd_valid east_bnd_data[*] east_res_valid east_res_data[*]}]
set_load 0.020 [get_ports {depth_ready ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[*]}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival hclk]

# chain ports, west
set west_inputs [get_ports {west_bnd_valid west_bnd_data[*] west_res_valid west_res_data[*]}]
set west_outputs [get_ports {west_bnd_ready west_res_ready}]
set_input_delay {*}$core_outside -max 2.98 $west_inputs
set_input_delay {*}$core_outside -min -0.35 $west_inputs
set_output_delay {*}$core_outside -max 2.98 $west_outputs
set_output_delay {*}$core_outside -min -0.35 $west_outputs

# chain ports, east
set east_inputs [get_ports {east_bnd_ready east_res_ready}]
set east_outputs [get_ports {east_bnd_valid east_bnd_data[*] east_res_valid east_res_data[*]}]
set_input_delay {*}$core_outside -max 2.98 $east_inputs
set_input_delay {*}$core_outside -min -0.35 $east_inputs
set_output_delay {*}$core_outside -max 2.98 $east_outputs
set_output_delay {*}$core_outside -min -0.35 $east_outputs

# depth stream
set depth_inputs [get_ports {depth_valid depth_data[*] depth_sof}]
set_input_delay {*}$core_outside -max 4.26 $depth_inputs
set_input_delay {*}$core_outside -min 0.0 $depth_inputs
set_output_delay {*}$core_outside -max 4.26 [get_ports depth_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports depth_ready]

# ahb slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_outside -max 9.0 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 9.0 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

# scan ports, idle in this mode, at 40% of the period as in shift
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 3.404 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 3.404 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$fabric_outside -max 8.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_outside -max 8.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[7]}]

# resets
set asynchronous_inputs [get_ports rst_n]
# rst_n is asserted without a clock and released through reset_sync, so only its delay is bounded, to one core period
set_max_delay -ignore_clock_latency 8.51 -from $asynchronous_inputs
# rst_n has no clock, so it has no hold check to keep
set_false_path -hold -from $asynchronous_inputs
# hresetn is released on an hclk edge, so the ahb slave times it as recovery and removal against hclk
set_input_delay {*}$fabric_outside -max 9.0 [get_ports hresetn]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports hresetn]
# hresetn also enters the core through reset_sync, asynchronous to clk, so it is bounded to one hclk period from the
# hclk edge that releases it
set_max_delay -ignore_clock_latency 20.0 -from [get_ports hresetn] -to [get_clocks clk]
# the core-side synchronizer resolves the hresetn release, so there is no hold check to keep
set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk]

# clock domain crossings
# configuration and status cross as held words qualified by a synchronized toggle, so the words need only settle
# within one core period, well before the toggle has passed its two synchronizer stages
set_max_delay -ignore_clock_latency 8.51 -from [get_clocks hclk] -to [get_clocks clk]
# the same held-word scheme in the other direction
set_max_delay -ignore_clock_latency 8.51 -from [get_clocks clk] -to [get_clocks hclk]
# held words do not change while they are sampled, so there is no hold check across the clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# the same for the status words
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
