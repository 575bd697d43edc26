source [file join [file dirname [info script]] settings.tcl]
open_stage macros

# supplies: cells, SRAM array and periphery, tiles
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power $power_net -ground $ground_net

# top grid: cell rails, TopMetal1 down the die and TopMetal2 across it, which
# also carries the block's supply pins. The straps run in the tiles' lanes:
# a strap's centre lies at a tile's origin plus its lane coordinate and a
# whole number of half pitches, and the offsets count from the core's corner.
set shape [outline]
set first_tile [[ord::get_db_block] findInst [lindex $tiles 0]]
lassign [$first_tile getOrigin] tile_x tile_y
proc strap_offset {origin lane corner pitch width} {
  set half [expr {$pitch / 2.0}]
  set offset [expr {fmod([microns $origin] + $lane - [microns $corner], $half)}]
  if {$offset < $width / 2.0} {
    set offset [expr {$offset + $half}]
  }
  return [format %.3f $offset]
}
set tm1_offset [strap_offset $tile_x $tile_lane_x [dict get $shape core_left] $tm1_pitch $tm1_width]
set tm2_offset [strap_offset $tile_y $tile_lane_y [dict get $shape core_bottom] $tm2_pitch $tm2_width]
puts "grid: TopMetal1 offset $tm1_offset um, TopMetal2 offset $tm2_offset um"
define_pdn_grid -name top -voltage_domains Core -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset \
  -spacing [expr {$tm1_pitch / 2.0 - $tm1_width}]
add_pdn_stripe -grid top -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch -offset $tm2_offset \
  -spacing [expr {$tm2_pitch / 2.0 - $tm2_width}]
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# tiles: TopMetal1 lands on their Metal5 supply straps
define_pdn_grid -macro -name tiles -cells $tile_master -grid_over_boundary
add_pdn_connect -grid tiles -layers {Metal5 TopMetal1}

# SRAMs: Metal5 across their Metal4 supply pins, joined to TopMetal1
define_pdn_grid -macro -name srams -cells [list $feeder_sram $delay_sram] -grid_over_boundary
add_pdn_stripe -grid srams -layer Metal5 -width $sram_m5_width -pitch $sram_m5_pitch -offset $sram_m5_offset
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen

# nothing of the grid in the notch
set shape [outline]
dict with shape {}
set block [ord::get_db_block]
set inside 0
foreach net [list [$block findNet $power_net] [$block findNet $ground_net]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
        incr inside
      }
    }
  }
}
if {$inside > 0} {
  error "grid: $inside grid shapes in the notch"
}

# every macro supply pin reached
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "grid: [$inst getName]/[[$iterm getMTerm] getName] unconnected"
    }
  }
}
# every TopMetal strap clear of the TopMetal obstructions of the tile's full
# abstract, which are its fill, and each tile crossed in each of its lanes
proc lef_obstructions {path macro} {
  set result [dict create]
  set inside 0
  set obstruction 0
  set layer ""
  set file [open $path]
  while {[gets $file line] >= 0} {
    set words [string map {";" " "} $line]
    switch -- [lindex $words 0] {
      MACRO { set inside [expr {[lindex $words 1] eq $macro}] }
      OBS { set obstruction $inside }
      LAYER { set layer [lindex $words 1] }
      RECT {
        if {$obstruction} {
          dict lappend result $layer [lmap value [lrange $words end-3 end] {units $value}]
        }
      }
      END {
        if {[lindex $words 1] eq ""} {
          set obstruction 0
        } elseif {[lindex $words 1] eq $macro} {
          set inside 0
        }
      }
    }
  }
  close $file
  return $result
}
set tile_obstructions [lef_obstructions $tile_full_lef $tile_master]
foreach tile $tiles {
  set inst [$block findInst $tile]
  if {[$inst getOrient] ne "R0"} {
    error "grid: $tile is not placed R0"
  }
  lassign [$inst getOrigin] origin_x origin_y
  set tile_box [$inst getBBox]
  foreach layer_name {TopMetal1 TopMetal2} {
    if {![dict exists $tile_obstructions $layer_name]} {
      error "grid: $tile_full_lef has no $layer_name obstruction, so the tile's lanes are unknown"
    }
    set closed [dict get $tile_obstructions $layer_name]
    set crossing 0
    foreach net [list [$block findNet $power_net] [$block findNet $ground_net]] {
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} {
            continue
          }
          if {[$wire xMax] <= [$tile_box xMin] || [$wire xMin] >= [$tile_box xMax]
              || [$wire yMax] <= [$tile_box yMin] || [$wire yMin] >= [$tile_box yMax]} {
            continue
          }
          incr crossing
          foreach box $closed {
            lassign $box x1 y1 x2 y2
            if {[$wire xMin] < $x2 + $origin_x && $x1 + $origin_x < [$wire xMax]
                && [$wire yMin] < $y2 + $origin_y && $y1 + $origin_y < [$wire yMax]} {
              error "grid: [$net getName] $layer_name strap at [microns [$wire xMin]] [microns [$wire yMin]] enters the fill of $tile"
            }
          }
        }
      }
    }
    set lanes [expr {[llength $closed] - 1}]
    if {$crossing < $lanes} {
      error "grid: $crossing $layer_name straps cross $tile, which keeps $lanes lanes"
    }
    puts "grid: $tile crossed by $crossing $layer_name straps in its $lanes lanes"
  }
}
check_power_grid -net $power_net
check_power_grid -net $ground_net

save_stage grid
