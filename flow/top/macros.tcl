source [file join [file dirname [info script]] settings.tcl]
open_stage floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set shape [outline]
dict with shape {}

# sizes by query
foreach {name master} [list tile $tile_master feeder $feeder_sram delay $delay_sram] {
  set cell [$db findMaster $master]
  set width($name) [$cell getWidth]
  set height($name) [$cell getHeight]
}
set strip [units $west_strip]
set channel [units $tile_channel]
set band [units $capture_band]
set back_gap [units $sram_back_gap]
set arm_gap [units $south_arm_gap]
set collector [units $collector_strip]

# feeder SRAM of each tile, by its feeder's instance name
set feeders [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $feeder_sram} {
    continue
  }
  for {set index 0} {$index < [llength $tiles]} {incr index} {
    if {[regexp [format $feeder_pattern $index] [$inst getName]]} {
      dict set feeders [lindex $tiles $index] $inst
    }
  }
}
if {[dict size $feeders] != [llength $tiles]} {
  error "macros: [dict size $feeders] feeder SRAMs matched, [llength $tiles] expected"
}
set delay_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $delay_sram} {
    lappend delay_insts $inst
  }
}
if {[llength $delay_insts] != 1} {
  error "macros: [llength $delay_insts] turn delay SRAMs, 1 expected"
}

# tiles, all R0
# west arm: u_tile4 and u_tile5 flush with the north edge, u_tile2 and u_tile3
# level with the notch's inner corner; south arm: u_tile0 and u_tile1 under
# the collector strip along the notch's south edge
set west_column [snap [expr {$core_left + $strip}] $site_width up]
set east_column [snap [expr {$west_column + $width(tile) + $channel}] $site_width down]
set upper_row [snap [expr {$core_top - $height(tile)}] $site_height down]
set lower_row [snap $notch_y $site_height up]
set south_column [snap [expr {$notch_x + $arm_gap}] $site_width up]
set south_row [snap [expr {$core_notch_y - $collector - $height(tile)}] $site_height down]
set south_east_column [snap [expr {$south_column + $width(tile) + $channel}] $site_width down]

# every tile on the phase of the top's TopMetal straps, whose lanes the
# tile's fill keeps free: each column moved by whole sites until it lies a
# whole number of pitches from the east column of the west arm, which stays
# against the collector strip, and the upper row moved south by whole rows
# until it lies a whole number of pitches from the lower row. A tile's
# width and a channel make eight TopMetal1 pitches, so the west column stays
# too and the south arm's columns move east. The outline is not changed.
proc strap_phase {value reference period step direction} {
  for {set moves 0} {$moves <= $period} {incr moves} {
    set candidate [expr {$value + $direction * $moves * $step}]
    if {($candidate - $reference) % $period == 0} {
      return $candidate
    }
  }
  error "macros: no place on the strap phase near [microns $value]"
}
set lane_x [units $tm1_pitch]
set lane_y [units $tm2_pitch]
set west_column [strap_phase $west_column $east_column $lane_x $site_width -1]
set south_column [strap_phase $south_column $east_column $lane_x $site_width 1]
set south_east_column [strap_phase $south_east_column $east_column $lane_x $site_width 1]
set upper_row [strap_phase $upper_row $lower_row $lane_y $site_height -1]
set south_row [strap_phase $south_row $lower_row $lane_y $site_height -1]
set tile_place [dict create \
  u_tile4 [list $west_column $upper_row] u_tile5 [list $east_column $upper_row] \
  u_tile2 [list $west_column $lower_row] u_tile3 [list $east_column $lower_row] \
  u_tile0 [list $south_column $south_row] u_tile1 [list $south_east_column $south_row]]
foreach tile $tiles {
  lassign [dict get $tile_place $tile] x y
  place_macro -macro_name $tile -location [list [microns $x] [microns $y]] -orientation R0 -exact
}

# feeder SRAMs, mirrored so that their pins face up to their tile, centred
# under the tile's coefficient pins
# upper row: right over the lower tiles; lower row: in the elbow under the
# lower tiles; south arm: flush with the south edge
set sram_row [dict create \
  u_tile4 [snap [expr {$lower_row + $height(tile) + $back_gap}] $site_height up] \
  u_tile2 [snap [expr {$lower_row - $band - $height(feeder)}] $site_height down] \
  u_tile0 $core_bottom]
dict set sram_row u_tile5 [dict get $sram_row u_tile4]
dict set sram_row u_tile3 [dict get $sram_row u_tile2]
dict set sram_row u_tile1 [dict get $sram_row u_tile0]
set tile_cell [$db findMaster $tile_master]
foreach tile $tiles {
  set sum 0
  set count 0
  foreach mterm [$tile_cell getMTerms] {
    if {[string match {coef_data*} [$mterm getName]]} {
      set box [$mterm getBBox]
      incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
      incr count
    }
  }
  lassign [dict get $tile_place $tile] tile_x tile_y
  set x [expr {$tile_x + $sum / $count - $width(feeder) / 2}]
  set x [expr {min(max($x, $tile_x), $tile_x + $width(tile) - $width(feeder))}]
  set x [snap $x $site_width down]
  set y [dict get $sram_row $tile]
  set inst [dict get $feeders $tile]
  place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] -orientation MX -exact
}

# turn delay SRAM in the elbow's south-west corner beside the west strip,
# pins up to the receiver and the broadcast register above it
set delay_inst [lindex $delay_insts 0]
place_macro -macro_name [$delay_inst getName] \
  -location [list [microns $west_column] [microns $core_bottom]] -orientation MX -exact

# every macro fixed, rows cut around it with a keep-out
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    $inst setPlacementStatus FIRM
  }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# plain channels between tiles are left to wires: their rows go, and with
# them the rails and the via stacks that would take vertical tracks
set channel_rows 0
foreach {west east} {u_tile4 u_tile5 u_tile2 u_tile3 u_tile0 u_tile1} {
  set west_box [[$block findInst $west] getBBox]
  set east_box [[$block findInst $east] getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [$west_box xMax] && [$box xMax] <= [$east_box xMin]
        && [$box yMin] >= [$west_box yMin] - $site_height && [$box yMax] <= [$west_box yMax] + $site_height} {
      odb::dbRow_destroy $row
      incr channel_rows
    }
  }
}
puts "macro: $channel_rows rows taken out of the channels"

# checks: inside the core, no overlap, SRAM pins toward their logic
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < $core_left || [$box yMin] < $core_bottom || [$box xMax] > $core_right || [$box yMax] > $core_top
      || ([$box xMax] > $core_notch_x && [$box yMax] > $core_notch_y)} {
    error "macros: [$inst getName] leaves the L core"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros: [$inst getName] overlaps [$other getName]"
    }
  }
}
foreach inst [concat [dict values $feeders] [list $delay_inst]] {
  set box [$inst getBBox]
  set pin_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set pin_box [$iterm getBBox]
      incr pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      incr count
    }
  }
  if {$pin_y / $count < ([$box yMin] + [$box yMax]) / 2} {
    error "macros: pins of [$inst getName] face down"
  }
}

# report
foreach inst $macros {
  set box [$inst getBBox]
  puts [format "macro: %-40s %-3s at %9.2f %9.2f to %9.2f %9.2f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
foreach {west east} {u_tile4 u_tile5 u_tile2 u_tile3 u_tile0 u_tile1} {
  puts [format "macro: channel %s to %s %.2f um" $west $east \
    [microns [expr {[[[$block findInst $east] getBBox] xMin] - [[[$block findInst $west] getBBox] xMax]}]]]
}

save_stage macros
