# clock, at the tester's shift rate
create_clock -name clk -period 20.0 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# clock slew at every pin of the tree, at every corner
set_max_transition 0.150 -clock_path [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan shift and capture at the tester's clock: rst_n bypasses the retiming
# register, and scan_en is left free so that the chain paths, the capture
# paths and the changes of scan_en between them are all timed
set_case_analysis 1 [get_ports scan_mode]

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# broadcast and coefficient rows, with their mission budgets
set edge_inputs [get_ports {bcast_data* bcast_valid coef_data*}]
set_input_delay {*}$outside -max 4.90 $edge_inputs
set_input_delay {*}$outside -min 0.0 $edge_inputs

# hold, coefficient control and taps, with their mission budgets
set cycle_inputs [get_ports {hold coef_index* coef_load coef_swap tap_write tap_index* tap_data*}]
set_input_delay {*}$outside -max 2.80 $cycle_inputs
set_input_delay {*}$outside -min 0.0 $cycle_inputs

# segment samples, with their mission budgets
set segment_outputs [get_ports {seg_data* seg_valid}]
set_output_delay {*}$outside -max 4.40 $segment_outputs
set_output_delay {*}$outside -min 0.0 $segment_outputs

# reset
# rst_n reaches every register's clear through the bypass and is driven by the
# tester at the shift clock, so its recovery and removal are timed at each
# clear; it crosses the top from the south edge behind the tester's 8.0 ns and
# reaches the farthest tile up to 14.3 ns after the edge at the slow corner
set_input_delay {*}$outside -max 14.5 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# scan chains, half the shift period outside the tile
set test_inputs [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -max 10.0 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 10.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
