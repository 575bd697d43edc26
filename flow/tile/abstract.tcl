source flow/tile/settings.tcl
set_thread_count $threads

read_db $build_dir/final.odb
source flow/common/kit.tcl
set view_dir $build_dir/views
file mkdir $view_dir

# the signal layers are closed over the whole tile, so the top crosses it
# only on Metal5, in corridors between the supply straps that are the tile's pins
set tech [ord::get_db_tech]
set die [[ord::get_db_block] getDieArea]
lassign [lmap name [split $signal_layers -] {[$tech findLayer $name] getRoutingLevel}] lowest highest
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= $lowest && $level <= $highest} {
    odb::dbObstruction_create [ord::get_db_block] $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
}
# Metal5, TopMetal1 and TopMetal2 hold the tile's fill: closed but for the
# corridors and lanes that the fill stage kept free for the top, as it lists
# them, and the Metal5 straps, which are the pins
proc add_obstructions {layers} {
  set tech [ord::get_db_tech]
  set count 0
  set obstructions [open $::build_dir/fill.obs]
  while {[gets $obstructions line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    lassign $line name x1 y1 x2 y2
    if {$name ni $layers} {
      continue
    }
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "abstract: no layer $name in the obstructions"
    }
    odb::dbObstruction_create [ord::get_db_block] $layer \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
    incr count
  }
  close $obstructions
  if {$count == 0} {
    error "abstract: no obstructions on $layers"
  }
  puts "abstract: $count obstructions on $layers"
}

# shapes as they are: grown to merge, the obstructions would close the lanes.
# The top's own layout reads an abstract without the TopMetal obstructions,
# since its grid generator cuts a strap at a block's obstructions on the
# strap's layer even where the strap runs in a lane; the top's grid stage
# holds its straps to the lanes of the full abstract, which is the tile's
# view for sign-off and hand-off.
add_obstructions {Metal5}
write_abstract_lef -bloat_factor 0 $view_dir/$design.flow.lef
add_obstructions {TopMetal1 TopMetal2}
write_abstract_lef -bloat_factor 0 $view_dir/$design.lef
