source [file join [file dirname [info script]] settings.tcl]
source [file join $common checks.tcl]

set ::clock_tree_built 1
open_stage route $timing_corners
set timing_scenes [open_shift_mode]
add_sram_hold_margin
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports [file join $build reports]
set spef [file join $build final.spef]
lassign [split $signal_layers -] bottom_layer top_layer

# plain fill ahead of routing, since decap cells break the Metal1 spacing rule
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply_pins

detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc [file join $reports final_drc.rpt] -verbose 1

# hold on the extracted wires: the estimates left the SRAM inputs with less
# than the margin, so short rounds of repair follow on the routed layout
proc extract {spef} {
  extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
  write_spef $spef
  read_spef $spef
}
extract $spef
report_corner_slack extracted $timing_scenes
for {set round 1} {$round <= $hold_rounds} {incr round} {
  set hold [tcl::mathfunc::min {*}[lmap name $timing_scenes {worst_slack -min -corner $name}]]
  if {$hold >= $hold_margin} {
    break
  }
  remove_fillers
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc [file join $reports final_drc.rpt] -verbose 1
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  extract $spef
  report_corner_slack "hold round $round" $timing_scenes
}
check_antennas -report_file [file join $reports final_antenna.rpt]
check_supply_pins

# the router's patches are kept only if the database is written before
# extraction
save_stage final
write_verilog -remove_cells $fill_cells [file join $build final.v]

# nets of the one-cycle group, from their registers and the reset's last
# logic cell into the tiles, for the fill
source [file join $common nets.tcl]
set block [ord::get_db_block]
set nets {}
foreach tile $tiles {
  foreach iterm [[$block findInst $tile] getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] ne "NULL" && ([one_cycle_pin $pin] || $pin eq "rst_n")} {
      lappend nets {*}[nets_back $iterm]
    }
  }
}
write_one_cycle_nets [file join $build one_cycle.nets] $nets

extract $spef
report_corner_slack final $timing_scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports final_electrical.rpt]
