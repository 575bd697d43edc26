source [file join [file dirname [info script]] settings.tcl]
open_stage wires

set block [ord::get_db_block]
set reports [file join $build reports]
file mkdir $reports

estimate_parasitics -placement
repair_design
foreach class [dict keys $long_net_classes] {
  puts "detail: [keep_planned $class 0] planned nets of class $class released"
}
detailed_placement
optimize_mirroring
check_placement -verbose

# capture registers within reach of their SRAM's pin edge
set farthest 0
set captures [capture_registers]
foreach item $captures {
  lassign $item sram pin_x register
  set edge [[$sram getBBox] yMax]
  set box [$register getBBox]
  set farthest [expr {max($farthest, abs([$box yMin] - $edge), abs([$box yMax] - $edge))}]
}
puts [format "detail: %d capture registers, farthest %.1f um from its SRAM's pin edge" [llength $captures] [microns $farthest]]
if {[microns $farthest] > $capture_reach} {
  error "detail: a capture register lies over $capture_reach um from its SRAM"
}

# placed timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format end > [file join $reports detail_setup_ends.rpt]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > [file join $reports detail_setup_paths.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports detail_electrical.rpt]
foreach path [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] {
  puts [format "detail: setup %8.3f ns  %s -> %s" [expr {[$path slack] * 1e9}] \
    [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
}

# one-cycle paths into each tile from the registers of its group, and from
# hold to the SRAM enables
foreach tile $tiles {
  set ends {}
  foreach pin $one_cycle_pins {
    lappend ends {*}[get_pins $tile/$pin]
  }
  set path [lindex [find_timing_paths -to $ends -path_delay max -sort_by_slack] 0]
  if {$path eq {}} {
    error "detail: no one-cycle path into $tile"
  }
  puts [format "detail: one-cycle into %-8s %8.3f ns at %s from %s" $tile [expr {[$path slack] * 1e9}] \
    [get_full_name [$path pin]] [get_full_name [$path startpoint]]]
}
set path [lindex [find_timing_paths -to [get_pins -of_objects [get_cells -filter "ref_name == $feeder_sram || ref_name == $delay_sram"] \
  -filter "name =~ *_MEN"] -path_delay max -sort_by_slack] 0]
puts [format "detail: hold to the SRAM enables %8.3f ns at %s from %s" [expr {[$path slack] * 1e9}] \
  [get_full_name [$path pin]] [get_full_name [$path startpoint]]]
# the synchronized reset's one-cycle paths to the tiles
foreach tile $tiles {
  set path [lindex [find_timing_paths -to [get_pins $tile/rst_n] -path_delay max -sort_by_slack] 0]
  puts [format "detail: reset to %-8s %8.3f ns from %s" $tile [expr {[$path slack] * 1e9}] [get_full_name [$path startpoint]]]
}
# SRAM reads into their capture registers
foreach master [list $delay_sram $feeder_sram] {
  set path [lindex [find_timing_paths -from [get_cells -filter "ref_name == $master" *] -path_delay max -sort_by_slack] 0]
  puts [format "detail: read of %s %8.3f ns at %s" $master [expr {[$path slack] * 1e9}] [get_full_name [$path pin]]]
}
report_checks -from [get_cells [dict keys [one_cycle_registers]]] -path_delay max -group_path_count 3 \
  -fields {slew cap fanout} -digits 3 > [file join $reports detail_one_cycle.rpt]

save_stage detail

# congestion at the placed stage, from a trial global route that is not saved
file delete -force [file join $reports detail_congestion.rpt]
global_route -allow_congestion -congestion_report_file [file join $reports detail_congestion.rpt] -verbose
