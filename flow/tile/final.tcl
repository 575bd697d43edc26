source flow/tile/settings.tcl

set_thread_count $threads

read_db $build_dir/global_route.odb
set corners $repair_corners
source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/modes.tcl
set ::clock_tree_built 1
read_constraints $sdc_file
set scenes [concat $corners [add_shift_mode $shift_sdc_file \
  [concat {*}[lmap name $corners {list $name $platform_dir/lib/sg13g2_stdcell_$name.lib}]]]]
source flow/common/rc.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# plain fill ahead of routing, since decap cells break the Metal1 spacing rule
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply_pins

# detailed route
file mkdir $build_dir/reports
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build_dir/reports/final.drc.rpt -verbose 1
check_antennas -report_file $build_dir/reports/final.antenna.rpt

# the router's patches are kept only if the database is written before extraction
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v

# nets of the one-cycle inputs, for the fill
source flow/common/nets.tcl
set roots {}
foreach pattern {hold coef_index* coef_load coef_swap tap_write tap_index* tap_data* rst_n} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend roots [$bterm getNet]
    }
  }
}
set nets {}
foreach root $roots {
  lappend nets {*}[repeated_nets $root]
}
write_one_cycle_nets $build_dir/one_cycle.nets $nets

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_corner_slack final $scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators
