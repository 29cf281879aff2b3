# Tile scan shift mode

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold test mode in shift
# test_mode stays high through shift and capture, so it is held at 1. scan_en is left live, so that
# its change between shift and capture is timed at the shift clock, on every scan flop's SE pin.
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Spine drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Shift keeps the core mode's split, 30% of the period on each side of the port.
set input_max 3000
set input_min 20
set output_max 3000
set output_min 0

# Scan
set_input_delay {*}$outside -max $input_max [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$outside -min $input_min [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}$outside -max $output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {scan_out[*]}]

# Figure link
set_input_delay {*}$outside -max $input_max [get_ports {fig_valid fig_data[*]}]
set_input_delay {*}$outside -min $input_min [get_ports {fig_valid fig_data[*]}]
set_output_delay {*}$outside -max $output_max [get_ports fig_ready]
set_output_delay {*}$outside -min $output_min [get_ports fig_ready]

# Pixel link
set_input_delay {*}$outside -max $input_max [get_ports pix_ready]
set_input_delay {*}$outside -min $input_min [get_ports pix_ready]
set_output_delay {*}$outside -max $output_max [get_ports {pix_valid pix_last pix_data[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {pix_valid pix_last pix_data[*]}]

# Reset
set_input_delay {*}$outside -max $input_max [get_ports rst_n]
set_input_delay {*}$outside -min $input_min [get_ports rst_n]
