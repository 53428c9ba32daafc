# clocks
create_clock -name clk -period 800 [get_ports clk]
create_clock -name axi_clk -period 1600 [get_ports axi_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan shift is off in functional operation, so scan_en is held at 0.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_32x46}]

# boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# descriptor, reference and source streams
set stream_inputs [get_ports {desc_valid desc_data[*] ref_valid ref_data[*] src_valid src_data[*] rst_n}]
set stream_outputs [get_ports {desc_ready ref_ready src_ready}]
set_input_delay {*}$core -max 355 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 355 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# decision
set_input_delay {*}$core -max 445 [get_ports dec_ready]
set_input_delay {*}$core -min 0 [get_ports dec_ready]
set_output_delay {*}$core -max 445 [get_ports {dec_valid dec_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {dec_valid dec_data[*]}]

# AXI4-Lite
set axi_inputs [concat [get_ports -filter "direction == input" s_axi_*] [get_ports axi_rst_n]]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi -max 980 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 980 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# scan ports
# They carry no data in this mode. Each keeps the clock of its chain and the budget of an
# adjacent neighbour, so that every port is timed.
set chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max 355 $chain_inputs
set_input_delay {*}$core -min 0 $chain_inputs
set_output_delay {*}$core -max 355 $chain_outputs
set_output_delay {*}$core -min 0 $chain_outputs
set_input_delay {*}$axi -max 355 [get_ports {scan_in[15]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[15]}]
