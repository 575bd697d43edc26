source flow/tile/settings.tcl
set_thread_count $threads

read_db $build_dir/cts.odb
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

# diodes at the input pins
# the top's wire to a tile pin ends on the gate behind it, and the tile's
# abstract gives the top no diode there, so each such gate gets one beside it
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $diode_cell]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set gate [$iterm getInst]
    set name [regsub -all {[^A-Za-z0-9_]} "antenna_[$bterm getName]_$diodes" _]
    set diode [odb::dbInst_create $block $diode_master $name]
    set box [$gate getBBox]
    $diode setOrient [$gate getOrient]
    $diode setLocation [$box xMax] [$box yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
  }
}
puts "global route: $diodes diodes at input pins"
global_connect
detailed_placement
check_placement -verbose
check_supply_pins

# layer capacities
file mkdir $build_dir/reports
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_report_file $build_dir/reports/global_route.congestion.rpt

estimate_parasitics -global_routing
report_corner_slack route $scenes

# repair only where the routes cost slack
set setup [tcl::mathfunc::min {*}[lmap name $scenes {worst_slack -max -corner $name}]]
set hold [tcl::mathfunc::min {*}[lmap name $scenes {worst_slack -min -corner $name}]]
if {$setup < 0 || $hold < 0} {
  global_route -start_incremental
  repair_design
  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_corner_slack repaired $scenes
}

# antennas
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_antennas
check_placement -verbose
global_connect
check_supply_pins

estimate_parasitics -global_routing
report_corner_slack global_route $scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_guides $build_dir/global_route.guide
write_db $build_dir/global_route.odb
write_def $build_dir/global_route.def
