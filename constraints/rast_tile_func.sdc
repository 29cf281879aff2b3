# Tile core mode

# Clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold the test pins in the core mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Spine drivers and loads
# Top cells stay out of the notch, so the top's last repeater drives up to about 50 um of wire into
# the notch to a data input. That wire is taken as 9 fF on each data input.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 9 [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every tile port runs to a register of the top beside the notch, and each side gets 30% of the
# period. The tile needs the rest behind rst_n, which resets every unit.
set input_max 273
set input_min 20
set output_max 273
set output_min 0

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

# Scan
set_input_delay {*}$outside -max $input_max [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$outside -min $input_min [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}$outside -max $output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {scan_out[*]}]
