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

# mission mode; scan capture differs from it only in the reset bypasses, so
# its data paths are timed here at the mission clock
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# slice stream, from the slice processor
set slice_inputs [get_ports {slice_data* slice_tag* slice_valid}]
set_input_delay {*}$outside -max 2.96 $slice_inputs
set_input_delay {*}$outside -min 0.0 $slice_inputs

# hold and feedback enable, from the far side of the timing receiver
set control_inputs [get_ports {ctl_hold ctl_fb_enable}]
set_input_delay {*}$outside -max 4.07 $control_inputs
set_input_delay {*}$outside -min 0.0 $control_inputs

# DAC words, to the converter interface
set dac_outputs [get_ports {dac_word* dac_valid}]
set_output_delay {*}$outside -max 2.59 $dac_outputs
set_output_delay {*}$outside -min 0.0 $dac_outputs

# reset
# rst_n is asynchronous and enters the two-stage synchronizer, so only its wire
# to the first stage is bounded, to half the 150 MHz period
set_max_delay -ignore_clock_latency 3.33 -from [get_ports rst_n]
# an asynchronous input keeps no hold check
set_false_path -hold -from [get_ports rst_n]

# scan chains, 40% of the 150 MHz period for the tester on each side; the
# scan multiplexers cut off the chain inputs here
set test_inputs [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -max 2.67 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 2.67 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
