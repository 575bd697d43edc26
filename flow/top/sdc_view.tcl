source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
open_stage final
set_propagated_clock [all_clocks]

# the constraints of one grade as the tree left them, for the chip
set out [file join $build views $::env(TOP_VIEW_SDC)]
write_sdc -no_timestamp $out
puts "sdc view: $sdc written as $out"
