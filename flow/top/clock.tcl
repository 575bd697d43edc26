source [file join [file dirname [info script]] settings.tcl]
source [file join $common scan.tcl]
open_stage detail $timing_corners

set block [ord::get_db_block]
set reports [file join $build reports]
file mkdir $reports
set clock_net [[$block findBTerm clk] getNet]

# registers at the start, so that a copy made by a repair shows
proc register_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential]} {
      incr count
    }
  }
  return $count
}
set registers [register_count]
set hold_name [[hold_register] getName]

# the tree builder gives the SRAMs and the tiles a tree of their own, which
# clocked the SRAMs well before their capture registers, so the SRAMs'
# clock pins leave the clock here and are hung on the registers' tree once
# it stands; the tiles stay on theirs, which comes early, and are padded to
# their own insertion delay
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list $feeder_sram $delay_sram]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      $iterm disconnect
      lappend sram_clock_pins $iterm
    }
  }
}
puts "clock: [llength $sram_clock_pins] SRAM clock pins off the tree"

# the builder is given its cells, inverters and buffers both, so that its
# choice stays the same whatever the netlist
set clock_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
                 sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
clock_tree_synthesis -sink_clustering_size $clock_fanout -max_sink_slew $clock_sink_slew -buf_list $clock_cells
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock nets over the slew aim
# a clock gate has one size, so where its output net is over the aim the
# tree cells that it drives move beside it; a gate that drives registers
# itself, or tree cells already beside it, gets a buffer beside it that
# takes its loads over
source [file join $common clock_slew.tcl]
proc worst_clock_slew {output} {
  set worst 0.0
  foreach pin [concat $output [get_pins -quiet -of_objects [get_nets -of_objects $output] \
      -filter "direction == input && is_hierarchical == 0"]] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}
proc relieve_clock_gates {aim} {
  global clock_gate_buffer clock_gate_reach
  set block [ord::get_db_block]
  set changed 0
  foreach cell [get_cells -hierarchical * -filter "is_clock_gate == 1"] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $output] != 1 || [get_property $output clocks] eq ""} {
      continue
    }
    set worst [worst_clock_slew $output]
    if {$worst <= $aim} {
      continue
    }
    set gate [$block findInst [get_full_name $cell]]
    set net [[lindex [lmap iterm [$gate getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    lassign [place_of $gate] x y
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set tree_loads [lmap iterm $loads {
      set master [[$iterm getInst] getMaster]
      expr {[string match {*_buf_*} [$master getName]] || [string match {*_inv_*} [$master getName]] ? $iterm : [continue]}
    }]
    set far 0
    foreach iterm $tree_loads {
      lassign [place_of [$iterm getInst]] load_x load_y
      set far [expr {max($far, abs($load_x - $x) + abs($load_y - $y))}]
    }
    if {[llength $tree_loads] == [llength $loads] && $far > $clock_gate_reach} {
      foreach iterm $loads {
        [$iterm getInst] setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      }
      set action "[llength $loads] tree cells moved beside it"
    } else {
      set name [string map {. _ / _} [$gate getName]]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_gate_buffer] "${name}_clock_buffer"]
      set branch [odb::dbNet_create $block "${name}_clock"]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $buffer setPlacementStatus PLACED
      set action "a $clock_gate_buffer beside it for [llength $loads] loads"
    }
    puts [format "clock: gate %s drives its net at %.3f ns, %s" [$gate getName] $worst $action]
    incr changed
  }
  if {$changed} {
    estimate_parasitics -placement
  }
  return $changed
}
proc meet_clock_slew {} {
  global clock_cells clock_node_slew
  size_clock_drivers $clock_cells $clock_node_slew 4
  for {set round 0} {$round < 2 && [relieve_clock_gates $clock_node_slew]} {incr round} {
    size_clock_drivers $clock_cells $clock_node_slew 4
  }
}

# nets that the tree's buffers and inverters drive with the clock's own
# polarity; never the port's net, whose driver is outside, nor a net behind
# a clock gate
proc tree_nets {root} {
  set nets [list [list $root 0]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    lassign [lindex $nets $index] net inverted
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[string match {*_buf_*} $master]} {
        set output [[$inst findITerm X] getNet]
        set polarity $inverted
      } elseif {[string match {*_inv_*} $master]} {
        set output [[$inst findITerm Y] getNet]
        set polarity [expr {!$inverted}]
      } else {
        continue
      }
      if {$output ne "NULL"} {
        lappend nets [list $output $polarity]
      }
    }
  }
  set upright {}
  foreach item [lrange $nets 1 end] {
    if {![lindex $item 1]} {
      lappend upright [lindex $item 0]
    }
  }
  return $upright
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

# late clock arrival at the slow corner, by instance, of the top's own
# edge-triggered registers
proc register_arrivals {} {
  set arrivals [dict create]
  set macros [list $::tile_master $::feeder_sram $::delay_sram]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] ni $macros} {
      dict set arrivals [get_full_name [$pin instance]] [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# clock tree delay inside a tile, from its timing model, at a slew on its
# clock pin
proc insertion_delay {lib slew} {
  set file [open $lib]
  set text [read $file]
  close $file
  if {![regexp {pin\s*\(\s*"?clk"?\s*\)\s*\{(.*)} $text -> body]
      || ![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"} \
        $body -> template values]} {
    error "clock: no max_clock_tree_path on clk in $lib"
  }
  set values [split [string map {" " ""} $values] ,]
  if {$template eq "scalar"} {
    return [lindex $values 0]
  }
  set pattern [format {lu_table_template\s*\(\s*%s\s*\)\s*\{[^\}]*index_1\s*\(\s*"([^"]*)"} $template]
  if {![regexp $pattern $text -> index]} {
    error "clock: no template $template in $lib"
  }
  set index [split [string map {" " ""} $index] ,]
  for {set point 1} {$point < [llength $index] - 1 && $slew > [lindex $index $point]} {incr point} {}
  set low [lindex $index [expr {$point - 1}]]
  set high [lindex $index $point]
  set fraction [expr {($slew - $low) / ($high - $low)}]
  return [expr {[lindex $values [expr {$point - 1}]] + $fraction * ([lindex $values $point] - [lindex $values [expr {$point - 1}]])}]
}

# an early clock pin gets buffers in front of it, one at a time, each
# beside the pin, until it is within the tolerance of its target arrival
proc pad_clock_pin {pin target} {
  global clock_pin_buffer clock_tolerance
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $clock_pin_buffer]
  set name [string map {. _ / _} [pin_name $pin]]
  lassign [place_of $pin] pin_x pin_y
  set pads 0
  set error [expr {[get_property [get_pins [pin_name $pin]] arrival_max_rise] - $target}]
  while {$error < -$clock_tolerance && $pads < 20} {
    set net [$pin getNet]
    set pad [odb::dbInst_create $block $master "${name}_clock_pad_$pads"]
    set padded [odb::dbNet_create $block "${name}_clock_delay_$pads"]
    $pin disconnect
    $pin connect $padded
    [$pad findITerm X] connect $padded
    [$pad findITerm A] connect $net
    $pad setLocation [ord::microns_to_dbu $pin_x] [ord::microns_to_dbu $pin_y]
    $pad setPlacementStatus PLACED
    estimate_parasitics -placement
    set error [expr {[get_property [get_pins [pin_name $pin]] arrival_max_rise] - $target}]
    incr pads
  }
  return [list $pads $error]
}

# an SRAM clock pin is driven by a buffer of its own beside it, whose input
# joins the tree net that brings the pin nearest to its target arrival
# without slowing that net's own sinks; an early pin is then padded
proc hang_clock_pin {pin target} {
  global tree clock_pin_buffer clock_fanout clock_candidates
  set block [ord::get_db_block]
  set name [string map {. _ / _} [pin_name $pin]]
  lassign [place_of $pin] pin_x pin_y

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_pin_buffer] "${name}_clock_buffer"]
  set branch [odb::dbNet_create $block "${name}_clock"]
  $pin connect $branch
  [$buffer findITerm X] connect $branch
  $buffer setLocation [ord::microns_to_dbu $pin_x] [ord::microns_to_dbu $pin_y]
  $buffer setPlacementStatus PLACED
  set input [$buffer findITerm A]

  # nearest tree nets with room, each tried in turn
  set candidates {}
  foreach net $tree {
    if {[load_count $net] < $clock_fanout} {
      lassign [place_of [driver_of [lindex [$net getITerms] 0]]] x y
      lappend candidates [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net]
    }
  }
  set best {}
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$clock_candidates - 1}]] {
    set net [lindex $candidate 1]
    set sink [get_pins [pin_name [lindex [lsearch -all -inline -not [lmap iterm [$net getITerms] \
      {expr {[[$iterm getMTerm] getIoType] eq "INPUT" ? $iterm : {}}}] {}] 0]]]
    set before [get_property $sink arrival_max_rise]
    $input connect $net
    estimate_parasitics -placement
    set error [expr {[get_property [get_pins [pin_name $pin]] arrival_max_rise] - $target}]
    set delay [expr {[get_property $sink arrival_max_rise] - $before}]
    $input disconnect
    # early pins can be padded, late ones not, and the net's own sinks must
    # not be slowed
    set cost [expr {($error > 0 ? 4 * $error : -$error) + 10 * max($delay, 0.0)}]
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost $net $error]
    }
  }
  lassign $best cost net error
  $input connect $net
  estimate_parasitics -placement
  lassign [pad_clock_pin $pin $target] pads error
  puts [format "clock: %-36s on %-32s %d pads, %+.3f ns from its target of %.3f ns" \
    [pin_name $pin] [$net getName] $pads $error $target]
}

# every clock net under the slew aim
meet_clock_slew

# SRAM clock pins with their capture registers
set tree [tree_nets [[$block findBTerm clk] getNet]]
set arrivals [register_arrivals]
set captures [dict create]
foreach item [capture_registers] {
  lassign $item sram pin_x register
  dict lappend captures [$sram getName] [dict get $arrivals [string map {\\ {}} [$register getName]]]
}
foreach pin $sram_clock_pins {
  hang_clock_pin $pin [mean [dict get $captures [[$pin getInst] getName]]]
}

# an SRAM's inputs need about 0.32 ns of hold at the fast corner, while the
# registers that drive them sit at the mean arrival, so a clock pin hung at
# its capture registers' mean left 72 hold buffers on the turn delay's write
# data alone; a pin whose inputs miss their hold margin hangs again, earlier
# by the shortfall scaled to the slow corner, as far as its inputs' setup
# slack allows, and the early clock helps the read as well
proc port_inputs {pin} {
  set port [string index [[$pin getMTerm] getName] 0]
  set name [[$pin getInst] getName]
  return [get_pins -quiet -filter "direction == input" $name/${port}_* ]
}

proc unhang_clock_pin {pin} {
  set block [ord::get_db_block]
  set name [string map {. _ / _} [pin_name $pin]]
  $pin disconnect
  foreach inst [$block getInsts] {
    if {[$inst getName] eq "${name}_clock_buffer" || [string match "${name}_clock_pad_*" [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach net [$block getNets] {
    if {[$net getName] eq "${name}_clock" || [string match "${name}_clock_delay_*" [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
}

set sram_lead_goal [expr {$sram_hold_margin + $hold_margin + 0.02}]
foreach pin $sram_clock_pins {
  set inputs [port_inputs $pin]
  set hold [lindex [find_timing_paths -to $inputs -path_delay min -corner fast -sort_by_slack] 0]
  set setup [lindex [find_timing_paths -to $inputs -path_delay max -corner slow -sort_by_slack] 0]
  if {$hold eq {} || $setup eq {}} {
    error "clock: no timed input behind [pin_name $pin]"
  }
  set shortfall [expr {$sram_lead_goal - [$hold slack] * 1e9}]
  if {$shortfall <= 0} {
    continue
  }
  set slow [get_property [get_pins [pin_name $pin]] arrival_max_rise]
  set fast [expr {[$hold target_clk_delay] * 1e9}]
  set lead [expr {min($shortfall * $slow / $fast, [$setup slack] * 1e9 - $recover_setup_margin)}]
  if {$lead <= 0} {
    continue
  }
  puts [format "clock: %-36s hold %.3f ns at the fast corner, where it is at %.3f ns, hangs %.3f ns earlier" \
    [pin_name $pin] [expr {[$hold slack] * 1e9}] $fast $lead]
  unhang_clock_pin $pin
  hang_clock_pin $pin [expr {[mean [dict get $captures [[$pin getInst] getName]]] - $lead}]
}

# the SRAMs' clock buffers load the tree nets that they joined
meet_clock_slew

# tiles' clock pins ahead of the top's registers by the tile's own insertion
# delay at the slew that reaches them
set arrivals [register_arrivals]
set register_mean [mean [dict values $arrivals]]
foreach tile $tiles {
  set pin [[$block findInst $tile] findITerm clk]
  set slew [get_property [get_pins [pin_name $pin]] slew_max]
  set target [expr {$register_mean - [insertion_delay $tile_lib $slew]}]
  lassign [pad_clock_pin $pin $target] pads error
  puts [format "clock: %-36s %d pads, %+.3f ns from its target of %.3f ns" [pin_name $pin] $pads $error $target]
}
detailed_placement

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc -mode func $sdc
set timing_scenes [open_shift_mode]
add_sram_hold_margin
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup repair only where setup fails, since it also sizes and unbuffers
# paths that meet, the hand-built trees among them
set worst [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
if {[$worst slack] < 0} {
  repair_timing -setup
}
repair_timing -hold -hold_margin $hold_margin

# power recovery
# the macros' clock buffers and pads were set against their targets, so
# they are kept out of it like the scan enable and reset trees
foreach inst [$block getInsts] {
  if {[string match {*_clock_buffer} [$inst getName]] || [string match {*_clock_pad_*} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
repair_timing -recover_power 100 -setup_margin $recover_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# the hold register stays one register: no repair copied a register
if {[$block findInst $hold_name] eq "NULL" || [register_count] != $registers} {
  error "clock: $registers registers before the repairs, [register_count] after, $hold_name among them"
}
puts "clock: $registers registers, $hold_name one of them"

# reports: skew and insertion delay of the top's registers at each corner,
# the macros' clock pins against their targets, then setup and hold
report_clock_skew > [file join $reports clock_skew.rpt]
report_clock_skew -include_internal_latency >> [file join $reports clock_skew.rpt]
report_clock_latency > [file join $reports clock_latency.rpt]
report_clock_latency -include_internal_latency >> [file join $reports clock_latency.rpt]
set arrivals [register_arrivals]
set values [dict values $arrivals]
puts [format "clock: slow registers from %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
  [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values] \
  [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
foreach pin $sram_clock_pins {
  puts [format "clock: slow %-36s at %.3f ns" [pin_name $pin] [get_property [get_pins [pin_name $pin]] arrival_max_rise]]
}
foreach tile $tiles {
  set pin [get_pins $tile/clk]
  set arrival [get_property $pin arrival_max_rise]
  set inside [insertion_delay $tile_lib [get_property $pin slew_max]]
  puts [format "clock: slow %-36s at %.3f ns, its registers at %.3f ns" $tile/clk $arrival [expr {$arrival + $inside}]]
}
foreach corner $timing_corners {
  report_checks -path_delay max -corner $corner -format end -group_path_count 10 > [file join $reports clock_$corner.setup.rpt]
  report_checks -path_delay min -corner $corner -format end -group_path_count 10 > [file join $reports clock_$corner.hold.rpt]
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
    puts [format "clock: %s %-5s %8.3f ns at %s" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
      [expr {[$path slack] * 1e9}] [get_full_name [$path pin]]]
  }
}
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports clock_electrical.rpt]

save_stage clock
