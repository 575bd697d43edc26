source [file join [file dirname [info script]] settings.tcl]
source [file join $common checks.tcl]
set ::clock_tree_built 1
open_stage clock $timing_corners
set timing_scenes [open_shift_mode]
add_sram_hold_margin
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set reports [file join $build reports]
file mkdir $reports

# diodes around the tiles
# the tile's abstract states no gate area, so the router cannot see the
# antennas of the top's wires into a tile or out of one; each tile input
# gets a diode just outside the tile, and each gate that a tile output
# drives one beside the gate
set diode_master [[ord::get_db] findMaster $diode_cell]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set diodes 0
proc add_diode {net x y orient} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master "tile_antenna_$diodes"]
  $diode setOrient $orient
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  # a tile output's net is kept whole against repairs, but takes its diodes
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $kept
  incr diodes
}
foreach tile $tiles {
  set inst [$block findInst $tile]
  set tile_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      # out through the edge that the pin lies on
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set gaps [list [list [expr {$y - [$tile_box yMin]}] $x [expr {[$tile_box yMin] - 2 * $row_height}]] \
        [list [expr {[$tile_box yMax] - $y}] $x [expr {[$tile_box yMax] + $row_height}]] \
        [list [expr {$x - [$tile_box xMin]}] [expr {[$tile_box xMin] - 2 * $row_height}] $y] \
        [list [expr {[$tile_box xMax] - $x}] [expr {[$tile_box xMax] + $row_height}] $y]]
      lassign [lindex [lsort -integer -index 0 $gaps] 0] gap x y
      add_diode $net $x $y R0
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {[$load isInputSignal] && ![[$gate getMaster] isBlock]} {
          set box [$gate getBBox]
          add_diode $net [$box xMax] [$box yMin] [$gate getOrient]
        }
      }
    }
  }
}
puts "route: $diodes diodes at the tiles' pins"

# diodes at the block's input pins
# the chip's wire to an input port ends on the gate behind the port, and the
# chip's router sees only the gate area that the abstract states, so each
# such gate gets a diode beside it
set tile_diodes $diodes
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if {[$iterm isInputSignal] && ![[$gate getMaster] isBlock]} {
      set box [$gate getBBox]
      add_diode $net [$box xMax] [$box yMin] [$gate getOrient]
    }
  }
}
puts "route: [expr {$diodes - $tile_diodes}] diodes at the block's input pins"
global_connect
detailed_placement
check_placement -verbose
check_supply_pins

# global route; it stops on any overflow that its rounds leave
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_report_file [file join $reports route_congestion.rpt]

estimate_parasitics -global_routing
report_corner_slack route $timing_scenes

# repair only where the routes cost slack or the hold margin
set setup [tcl::mathfunc::min {*}[lmap name $timing_scenes {worst_slack -max -corner $name}]]
set hold [tcl::mathfunc::min {*}[lmap name $timing_scenes {worst_slack -min -corner $name}]]
if {$setup < 0 || $hold < $hold_margin} {
  global_route -start_incremental
  if {$setup < 0} {
    repair_timing -setup
  }
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_corner_slack repaired $timing_scenes
}

# antennas by the technology's rules
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_antennas
check_placement -verbose
global_connect
check_supply_pins

estimate_parasitics -global_routing
report_corner_slack route $timing_scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports route_electrical.rpt]

write_guides [file join $build route.guide]
save_stage route
