source flow/tile/settings.tcl
set_thread_count $threads

read_db $build_dir/detail_place.odb
set corners $repair_corners
source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/modes.tcl
read_constraints $sdc_file
source flow/common/rc.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# clock tree
clock_tree_synthesis -sink_clustering_size $clock_cluster_size \
  -distance_between_buffers $clock_buffer_distance -max_skew $clock_max_skew \
  -buf_list $clock_cells -max_sink_slew $clock_sink_slew -max_slew $clock_leaf_slew
source flow/common/clock_slew.tcl
estimate_parasitics -placement
size_clock_drivers $clock_cells $clock_node_slew 3
foreach name $corners {
  report_clock_latency -corner $name
}

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints $sdc_file

# scan shift at both corners, which the repairs take too
set scenes [concat $corners [add_shift_mode $shift_sdc_file \
  [concat {*}[lmap name $corners {list $name $platform_dir/lib/sg13g2_stdcell_$name.lib}]]]]
estimate_parasitics -placement
report_corner_slack tree $scenes

# setup, then hold with some margin at both corners
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# power recovery on the slack that remains
# recovery spends all of the slack, down to a few tens of ps after routing,
# so setup is repaired back to the margin that routing and the fill need
repair_timing -recover_power 100
repair_timing -setup -setup_margin $recover_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

estimate_parasitics -placement
report_corner_slack cts $scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
