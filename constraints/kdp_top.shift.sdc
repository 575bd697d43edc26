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

# scan shift and capture at the tester's clock: rst_n bypasses the
# synchronizers, and scan_en is left free so that the chain paths, the capture
# paths and the changes of scan_en between them are all timed
set_case_analysis 1 [get_ports scan_mode]

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# slice stream, with its mission budget
set slice_inputs [get_ports {slice_data* slice_tag* slice_valid}]
set_input_delay {*}$outside -max 2.96 $slice_inputs
set_input_delay {*}$outside -min 0.0 $slice_inputs

# hold and feedback enable, with their mission budget
set control_inputs [get_ports {ctl_hold ctl_fb_enable}]
set_input_delay {*}$outside -max 4.07 $control_inputs
set_input_delay {*}$outside -min 0.0 $control_inputs

# DAC words, with their mission budget
set dac_outputs [get_ports {dac_word* dac_valid}]
set_output_delay {*}$outside -max 2.59 $dac_outputs
set_output_delay {*}$outside -min 0.0 $dac_outputs

# reset
# rst_n reaches the top's clears and the tiles' rst_n pins through the bypass
# and is driven by the tester at the shift clock, so it takes the scan inputs'
# budget and its recovery and removal are timed at each of the top's clears
set_input_delay {*}$outside -max 8.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# scan chains, 40% of the shift period for the tester on each side
set test_inputs [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -max 8.0 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 8.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
