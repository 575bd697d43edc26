source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

source [file join $common kit.tcl]
foreach lef [concat $sram_lefs [list $tile_lef]] {
  read_lef $lef
}
foreach lib [concat $sram_libs [list $tile_lib]] {
  read_liberty $lib
}
read_verilog $netlist
link_design $design
read_sdc $sdc

# macro sizes
set db [ord::get_db]
foreach {name master} [list tile $tile_master feeder $feeder_sram delay $delay_sram] {
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "floorplan: no LEF for $master"
  }
  set width($name) [microns [$cell getWidth]]
  set height($name) [microns [$cell getHeight]]
}

# area of the top's cells and macros, each flop counted as its scan twin
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    continue
  }
  if {[$master isSequential]} {
    set twin [$db findMaster [string map {sg13g2_df sg13g2_sdf} [$master getName]]]
    if {$twin ne "NULL" && $twin ne $master} {
      set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    }
  }
  set cell_area [expr {$cell_area + $area}]
}
if {$macro_count != 13} {
  error "floorplan: $macro_count macros in the netlist, 13 expected"
}
set total_area [expr {$cell_area + $macro_area}]

# least extent of each arm
# west arm: strip, two tile columns and the collector strip along the notch
set margin $core_margin
set west_arm [expr {2 * $margin + $west_strip + 2 * $width(tile) + $tile_channel + $collector_strip}]
# south arm: feeder SRAM row, capture band, tile row and collector strip
set south_arm [expr {2 * $margin + $height(feeder) + $capture_band + $height(tile) + $collector_strip}]
# notch width: the two south tiles; notch height: two tile rows and an SRAM row
set notch_width [expr {2 * $south_arm_gap + 2 * $width(tile) + $tile_channel + $margin}]
set notch_height [expr {2 * $height(tile) + $sram_back_gap + $height(feeder) + $capture_band + $margin}]
# the elbow under the lower tile row holds their SRAM row over the delay SRAM
set elbow [expr {2 * $margin + $height(delay) + $height(feeder) + 2 * $capture_band}]
if {$elbow > $south_arm} {
  set south_arm $elbow
}

# the outline frozen at the RTL freeze: the bounding rectangle and the
# notch's south-west corner, sized then so that the notch takes exactly
# notch_fraction of the rectangle and the macros and cells take the starting
# utilization of the L core; it stays as the chip's partition holds it
lassign $frozen_outline die_width die_height notch_west notch_south
set W [units $die_width]
set H [units $die_height]
set notch_x [units $notch_west]
set notch_y [units $notch_south]
set notch_x_size [expr {$W - $notch_x}]
set notch_y_size [expr {$H - $notch_y}]
lassign $notch_fraction part whole
if {$notch_x_size * $notch_y_size * $whole != $W * $H * $part} {
  error "floorplan: the notch of $frozen_outline is not $part/$whole of the bounding rectangle"
}

# the arms must still hold their macros
if {$notch_x < [units $west_arm] || $notch_y < [units $south_arm]} {
  error "floorplan: arms of [microns $notch_x] x [microns $notch_y] um below the least of $west_arm x $south_arm um"
}

# L-shaped die with its notch in the north-east corner
set die [list 0 0 $W 0 $W $notch_y $notch_x $notch_y $notch_x $H 0 $H]
# core inset by the margin and snapped inward to the site grid, so that rows
# end exactly on the notch
foreach lib [$db getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} {
    break
  }
}
set site_width [$site_master getWidth]
set site_height [$site_master getHeight]
set m [units $margin]
set core_left [snap $m $site_width up]
set core_bottom [snap $m $site_height up]
set core_right [snap [expr {$W - $m}] $site_width down]
set core_top [snap [expr {$H - $m}] $site_height down]
set core_notch_x [snap [expr {$notch_x - $m}] $site_width down]
set core_notch_y [snap [expr {$notch_y - $m}] $site_height down]
set core [list $core_left $core_bottom $core_right $core_bottom $core_right $core_notch_y \
  $core_notch_x $core_notch_y $core_notch_x $core_top $core_left $core_top]
set die_um {}
foreach value $die {
  lappend die_um [microns $value]
}
set core_um {}
foreach value $core {
  lappend core_um [microns $value]
}
initialize_floorplan -die_area $die_um -core_area $core_um -site $site
source [file join $common tracks.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

# no row may enter the notch
set notch_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $core_notch_x && [$box yMax] > $core_notch_y} {
    incr notch_rows
  }
}
if {$notch_rows > 0} {
  error "floorplan: $notch_rows rows reach into the notch"
}

# notch closed to cells, wires and the grid
create_blockage -region [list [microns $notch_x] [microns $notch_y] [microns $W] [microns $H]]
set tech [$db getTech]
foreach name $notch_blocked_layers {
  odb::dbObstruction_create $block [$tech findLayer $name] $notch_x $notch_y $W $H
}

# report
set bounding [expr {[microns $W] * [microns $H]}]
set notch_area [expr {[microns $notch_x_size] * [microns $notch_y_size]}]
set l_core [expr {[microns [expr {$core_right - $core_left}]] * [microns [expr {$core_top - $core_bottom}]] - \
  [microns [expr {$core_right - $core_notch_x}]] * [microns [expr {$core_top - $core_notch_y}]]}]
puts [format "outline: die %.2f x %.2f um, notch from x %.2f y %.2f (%.2f x %.2f um)" \
  [microns $W] [microns $H] [microns $notch_x] [microns $notch_y] [microns $notch_x_size] [microns $notch_y_size]]
puts [format "outline: notch %.6f of the bounding rectangle, L core %.0f um2" [expr {$notch_area / $bounding}] $l_core]
puts [format "outline: cells %.0f um2 with scan, macros %.0f um2, utilization %.4f" $cell_area $macro_area [expr {$total_area / $l_core}]]

save_stage floorplan
