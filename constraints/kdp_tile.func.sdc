# clock
create_clock -name clk -period 7.407 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# clock slew at every pin of the tree, at every corner
set_max_transition 0.150 -clock_path [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mission mode; scan capture differs from it only in the reset bypass, so
# its data paths are timed here at the mission clock
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# budgets count from the mean clock arrival at the registers; they are the
# 150 MHz grade's, so that one tile layout meets both grades
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# broadcast and coefficient rows, captured at the tile's edge
set edge_inputs [get_ports {bcast_data* bcast_valid coef_data*}]
set_input_delay {*}$outside -max 4.90 $edge_inputs
set_input_delay {*}$outside -min 0.0 $edge_inputs

# hold, coefficient control and taps, one cycle from the top's copy of each
# register beside the tile to the clock gates and the tap bank
set cycle_inputs [get_ports {hold coef_index* coef_load coef_swap tap_write tap_index* tap_data*}]
set_input_delay {*}$outside -max 2.80 $cycle_inputs
set_input_delay {*}$outside -min 0.0 $cycle_inputs

# segment samples, from the output register
set segment_outputs [get_ports {seg_data* seg_valid}]
set_output_delay {*}$outside -max 4.40 $segment_outputs
set_output_delay {*}$outside -min 0.0 $segment_outputs

# reset from the top's copy beside the tile, a one-cycle path to the retiming
# register
set_input_delay {*}$outside -max 2.80 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# scan chains, which the scan multiplexers cut off at their inputs here; the
# top's wire from its scan ports on the south edge takes most of the cycle, and
# the chain outputs leave from registers like the segment samples
set test_inputs [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -max 5.35 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 4.40 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
