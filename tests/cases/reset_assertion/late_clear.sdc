# bad input for the flat timing: the clears of the feeders' write strobes
# take 7 ns at the slow corner, so the reset's assertion reaches the SRAMs
# after their setup
set late_clears [get_pins -quiet -hierarchical {u_stream_rx.data_write*/RESET_B}]
if {[llength $late_clears] != 6} {
  error "[llength $late_clears] clear pins of the write strobes, not 6"
}
foreach pin $late_clears {
  set output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
  set_assigned_delay -cell -max -corner slow_1p08V_125C -from $pin -to $output 7.0
}
