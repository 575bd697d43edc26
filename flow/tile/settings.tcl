# design and run
set design kdp_tile
set corner slow_1p08V_125C
set threads $::env(THREADS)

set build_dir $::env(TILE_BUILD)
set netlist $::env(TILE_NETLIST)
set sdc_file $::env(TILE_SDC)
set shift_sdc_file $::env(TILE_SHIFT_SDC)

# kit
set site CoreSite
set dont_use_cells {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1}

# floorplan
# the outline was sized at the RTL freeze for a starting utilization of 54%
# and is frozen since, as the top places every tile on its strap phase
set die_size {617.28 623.70}
set core_margin_sites 12
set core_margin_rows 2
set signal_layers Metal1-Metal4
set south_pin_layer Metal2
set east_pin_layer Metal3
set south_pin_pitch 1.92
set east_pin_pitch 1.68
set east_pin_top_offset 12.6

# power grid
set rail_width 0.44
set strap4_width 1.6
set strap4_pitch 50.4
set strap4_offset 18.0
set strap5_width 2.4
set strap5_pitch 90.72
set strap5_offset 22.68

# scan
set scan_chains 3
set scan_buffer sg13g2_buf_4
set scan_fanout 8
set scan_band 7.56
set asynchronous_inputs {rst_n}

# placement
set place_density 0.62
# spare groups for about 2% of the placed cell area, shared out by register
# count over the thirds of the core, west to east, and over square bins
set spare_fraction 0.02
set spare_bin 100.0
set spare_regions {west middle east}

# clock tree
# the kit's fanout limit of 8 binds the clock nets too, so leaf clusters stay
# at 8 sinks; the skew bound keeps the tree near its mean arrival, which the
# top balances its own registers against
set repair_corners {slow_1p08V_125C fast_1p32V_m40C}
set clock_cluster_size 8
set clock_buffer_distance 200
set clock_max_skew 0.10
# the tree is built of inverters and buffers both, since the builder keeps
# to buffers alone unless it is given the cells, and its leaves aim at a
# slew of 110 ps at the slow corner, under the clock-pin limit of 150 ps at
# every corner with what routing adds
set clock_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
                 sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
set clock_sink_slew 0.150
set clock_leaf_slew 0.110
# the tree's own nets are sized to this slew at the slow corner after the
# tree is built
set clock_node_slew 0.130
set hold_margin 0.05
# setup slack, in ns, restored after the power recovery
set recover_setup_margin 0.35

# routing
set layer_adjustments {Metal1 0.30 Metal2 0.65 Metal3 0.15 Metal4 0.15}
set diode_cell sg13g2_antennanp
# the stricter antenna deck read nets at 198 of 200 that the router's repair
# had left under its 10% margin, so the repair aims 20% under the limit
set antenna_margin 20

# detailed route and fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# views for the top, with sign-off's wire capacitance at each corner
set view_capacitance_scale {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88}

# picture, in microns a pixel
set image_resolution 0.8

# third of the core that a point in microns lies in
proc spare_region_of {x y} {
  variable spare_regions
  set core [[ord::get_db_block] getCoreArea]
  set third [expr {[ord::dbu_to_microns [$core dx]] / 3.0}]
  set column [expr {int(floor(($x - [ord::dbu_to_microns [$core xMin]]) / $third))}]
  return [lindex $spare_regions [expr {max(0, min(2, $column))}]]
}
