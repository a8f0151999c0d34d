# Clocks, drivers, loads, port budgets and exceptions common to both modes

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 300 [get_clocks pclk]

# Scan controls
# The implementation flow sets ::scan_controls_free so that shift paths stay timed and get hold repair there.
if {![info exists ::scan_controls_free] || !$::scan_controls_free} {
  # Scan shift enable, held to the mode's value
  set_case_analysis $scan_value [get_ports scan_en]
  # Scan test mode, held to the mode's value
  set_case_analysis $scan_value [get_ports scan_mode]
} else {
  # Both controls are static within a mode, so the flow repairs their fanout for hold and slew but not for a functional setup.
  set_false_path -setup -from [get_ports {scan_en scan_mode}]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set apb_side [at_mean_arrival pclk]

# Tone stream
set tone_inputs [get_ports {tone_valid tone_data[*] tone_slot[*] tone_symbol[*] tone_index[*]}]
set_input_delay {*}$core_side -max $tone_budget $tone_inputs
set_input_delay {*}$core_side -min 0 $tone_inputs

# Weight port
set weight_inputs [get_ports {weight_valid weight_data[*] weight_first weight_last}]
set_input_delay {*}$core_side -max $weight_budget $weight_inputs
set_input_delay {*}$core_side -min 0 $weight_inputs
set_output_delay {*}$core_side -max $weight_budget [get_ports weight_ready]
set_output_delay {*}$core_side -min 0 [get_ports weight_ready]

# Equalized tones
set_output_delay {*}$core_side -max $eq_budget [get_ports eq_*]
set_output_delay {*}$core_side -min 0 [get_ports eq_*]

# Report stream
set report_outputs [get_ports {report_valid report_data[*] report_last}]
set_input_delay {*}$core_side -max $report_budget [get_ports report_ready]
set_input_delay {*}$core_side -min 0 [get_ports report_ready]
set_output_delay {*}$core_side -max $report_budget $report_outputs
set_output_delay {*}$core_side -min 0 $report_outputs

# Core scan chains
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_side -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_side -min 0 $core_scan_inputs
set_output_delay {*}$core_side -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_side -min 0 $core_scan_outputs

# APB port and its scan chain
set apb_inputs [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*] scan_in[8]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr scan_out[8]}]
set_input_delay {*}$apb_side -max $apb_budget $apb_inputs
set_input_delay {*}$apb_side -min 0 $apb_inputs
set_output_delay {*}$apb_side -max $apb_budget $apb_outputs
set_output_delay {*}$apb_side -min 0 $apb_outputs

# Clock crossing
# Configuration and status cross as held data behind a synchronized toggle, so each path needs only a bound on its skew.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Same bound for status data and the acknowledge toggle towards the APB side
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The synchronizers absorb hold on the configuration paths
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The synchronizers absorb hold on the status paths
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Asynchronous resets
# Each reset is timed from its own clock so that no input goes without a delay. rst_n counts from the
# clock's edge rather than from the mean arrival, because its bound below ignores clock latency: with a
# reference pin the mean arrival would count at its start and nowhere at its end.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay {*}$apb_side 0 [get_ports presetn]
# rst_n asserts at any time and is released through reset_sync. One core period bounds its spread to the
# synchronizer, and to weight_ready and report_valid, which it forces low through one gate each, so that
# the receiver sees neither at 1 at the first edge of a reset.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# presetn is released through its own reset_sync, so one APB period bounds its spread likewise.
set_max_delay $apb_period -ignore_clock_latency -from [get_ports presetn]
# Assertion is asynchronous and release is synchronized, so no hold relation holds at the reset ports.
set_false_path -hold -from [get_ports {rst_n presetn}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakeram views are typical only, so their arcs get twice the standard margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeram7_64x256}]
# Same margin on the late side of the fakeram arcs
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeram7_64x256}]
