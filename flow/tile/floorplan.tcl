source flow/tile/settings.tcl
source flow/common/kit.tcl
source flow/common/pins.tcl
set_thread_count $threads

read_verilog $netlist
link_design $design

# cell area after the scan swap
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
  }
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set cell_area [expr {$cell_area + $width * $height}]
}

# the outline frozen at the RTL freeze, and the core inside its margins
foreach library [[ord::get_db] getLibs] {
  set site_object [$library findSite $site]
  if {$site_object ne "NULL"} {
    break
  }
}
set site_width [$site_object getWidth]
set row_height [$site_object getHeight]
set margin_x [expr {$core_margin_sites * $site_width}]
set margin_y [expr {$core_margin_rows * $row_height}]
set core_width [expr {[ord::microns_to_dbu [lindex $die_size 0]] - 2 * $margin_x}]
set core_height [expr {[ord::microns_to_dbu [lindex $die_size 1]] - 2 * $margin_y}]
if {$core_width % $site_width != 0 || $core_height % $row_height != 0} {
  error "floorplan: the outline $die_size leaves a core off the site grid"
}
set die_box [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]
set core_box [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

initialize_floorplan -site $site \
  -die_area [lmap value $die_box {ord::dbu_to_microns $value}] \
  -core_area [lmap value $core_box {ord::dbu_to_microns $value}]
source flow/common/tracks.tcl

set core_area [expr {[ord::dbu_to_microns $core_width] * [ord::dbu_to_microns $core_height]}]
puts [format "floorplan: cell area %.1f um2, core %.2f x %.2f um, utilization %.2f%%" \
  $cell_area [ord::dbu_to_microns $core_width] [ord::dbu_to_microns $core_height] \
  [expr {100.0 * $cell_area / $core_area}]]

# south pins, west to east
# the tap ports and the broadcast word sit west of the clock and the
# coefficient rows east of it, so the input registers straddle the middle.
# Each chain's scan ports lie under the third of the core that it covers.
set die_width [lindex [ord::get_die_area] 2]
set die_height [lindex [ord::get_die_area] 3]
foreach {share patterns} {
  0.07  {tap_write tap_index* tap_data*}
  0.167 {scan_in[0] scan_out[0]}
  0.32  {bcast_valid bcast_data*}
  0.5   {scan_mode rst_n hold clk scan_en scan_in[1] scan_out[1]}
  0.68  {coef_data* coef_index* coef_load coef_swap}
  0.833 {scan_in[2] scan_out[2]}
} {
  place_pin_row [port_names $patterns] $south_pin_layer south [expr {$share * $die_width}] $south_pin_pitch
}

# east pins, below the north-east corner
set segment_pins [port_names {seg_data* seg_valid}]
set east_span [expr {$east_pin_pitch * ([llength $segment_pins] - 1)}]
set east_center [expr {$die_height - $east_pin_top_offset - $east_span / 2.0}]
place_pin_row $segment_pins $east_pin_layer east $east_center $east_pin_pitch

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
