# clock
create_clock -name clk -period 6.666 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# clock slew at every pin of the tree, at every corner
set_max_transition 0.150 -clock_path [all_clocks]

# mission mode
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# ports
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_input_delay 1.0 -clock clk [get_ports {enable rst_n data_in*}]
set_output_delay 1.0 -clock clk [all_outputs]
