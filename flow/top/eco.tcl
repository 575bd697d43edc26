source [file join [file dirname [info script]] settings.tcl]
source [file join $common checks.tcl]

# the base is the released top, routed and filled; the change is written to
# its own folder, with the names that the top's later steps read
set base [setting ECO_BASE [file join $root build top fill.odb]]
set build [setting ECO_BUILD [file join $root build top_eco]]
set reports [file join $build reports]
file mkdir $reports

set_thread_count $threads
define_corners {*}$timing_corners
foreach corner $timing_corners {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $base
# the constraints time the ports against the built clock tree
set ::clock_tree_built 1
read_sdc $sdc
source [file join $common rc.tcl]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

# the metal fill is drawn again from the new layout by the fill step, which
# keeps its place wherever no new wire passes
set fills [$block getFills]
foreach fill $fills {
  odb::dbFill_destroy $fill
}
puts "eco: [llength $fills] fill shapes taken out"

# timing of the base on its extracted wires, to set the change against
proc corner_slacks {stage} {
  extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
  foreach corner $::timing_corners {
    puts [format "eco: %s, %s corner, setup %.3f ns, hold %.3f ns" $stage $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}
corner_slacks base

set cells_before [llength [$block getInsts]]
global_route -start_incremental

# netlist edit
# every new gate is a spare of the base, taken nearest to the point where its
# pins lie; only pins are joined and nets made, and no cell is placed

proc point_of {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc middle {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0] / double([llength $points])}]
    set y [expr {$y + [lindex $point 1] / double([llength $points])}]
  }
  return [list [expr {round($x)}] [expr {round($y)}]]
}

proc net_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [point_of [$iterm getInst]]
    }
  }
  error "eco: net [$net getName] has no driver"
}

set used [dict create]
set changed [dict create]
set edits {}

proc take_spare {kind point} {
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_g\[0-9\]+_${kind}_\[0-9\]+\$" $name] || [dict exists $::used $name]} {
      continue
    }
    lassign [point_of $inst] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no spare $kind left"
  }
  dict set ::used [$best getName] 1
  return $best
}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  # spares and the word buffers are kept from repair as do-not-touch, which
  # also refuses an edit, so it is lifted for the edit alone
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set ::changed [$old getName] 1
  }
  $iterm connect $net
  dict set ::changed [$net getName] 1
  $inst setDoNotTouch $kept
}

# a chain net takes the new name, unless it is a port's
proc rename_net {net name} {
  if {[llength [$net getBTerms]] == 0} {
    $net rename $name
  }
  dict set ::changed [$net getName] 1
  return [$net getName]
}

# a spare gate of the kind, its inputs given as {pin net}, placed near the
# point; returns the net of its output, named as given
proc spare_gate {kind output inputs name point} {
  set inst [take_spare $kind $point]
  foreach {pin net} $inputs {
    join_pin $inst $pin $net
  }
  set out [[$inst findITerm $output] getNet]
  if {$out eq "NULL"} {
    set out [odb::dbNet_create [ord::get_db_block] $name]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    [$inst findITerm $output] connect $out
    $inst setDoNotTouch $kept
  } else {
    set name [rename_net $out $name]
  }
  dict set ::changed $name 1
  lappend ::edits [format "%-22s %-8s %s" [$inst getName] $kind $name]
  return $out
}

# the signal of a net carried to a far point through strong spare buffers,
# one near the source and one every span on the way
set repeater_span [units 900.0]
set repeater_reach [units 300.0]
proc carry {net point name} {
  set start [net_point $net]
  set length [expr {abs([lindex $point 0] - [lindex $start 0]) + abs([lindex $point 1] - [lindex $start 1])}]
  set steps [expr {max(1, int(ceil(double($length) / $::repeater_span)))}]
  set current $net
  for {set step 0} {$step < $steps} {incr step} {
    set fraction [expr {double($step) / $steps}]
    set target [list [expr {round([lindex $start 0] + $fraction * ([lindex $point 0] - [lindex $start 0]))}] \
      [expr {round([lindex $start 1] + $fraction * ([lindex $point 1] - [lindex $start 1]))}]]
    set current [spare_gate buf8 X [list A $current] ${name}_$step $target]
    lassign [net_point $current] x y
    if {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1]) > $::repeater_reach} {
      puts [format "eco: repeater for %s %.0f um from its point" $name \
        [ord::dbu_to_microns [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]]]
    }
  }
  return $current
}

# output net of a register of the base, by its instance name
proc register_output {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
    error "eco: no register $name"
  }
  return [[$inst findITerm Q] getNet]
}

# register behind a net through buffers and inverters, and the count of
# inversions on the way
proc source_of {net} {
  set inversions 0
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "eco: net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match {*_inv_*} $master]} {
      incr inversions
    } elseif {![string match {*_buf_*} $master]} {
      return [list $driver $inversions]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# a net that must carry a register's value, or its inverse where the
# register resets high and so holds it inverted
proc expect_source {net register inverted} {
  lassign [source_of $net] driver inversions
  if {[$driver getName] ne $register || $inversions % 2 != $inverted} {
    error "eco: [$net getName] is not the expected copy of $register"
  }
}

# the receiver's registers that the decode reads; hold_port resets high, so
# its flop holds it inverted
set tag {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend tag [register_output "u_stream_rx.tag_port\\\[$bit\\\]\$_DFF_PN0_"]
}
set valid [register_output {u_stream_rx.valid_port$_DFF_PN0_}]
set not_held [register_output {u_stream_rx.hold_port$_DFF_PN1_}]
set receiver [middle [lmap net [concat $tag [list $valid $not_held]] {net_point $net}]]

# strobe of tag 0x42, registered at edge 2 like the receiver's other strobes
set high_zero [spare_gate nor2 Y [list A [lindex $tag 7] B [lindex $tag 5]] eco_tag_7_5_low $receiver]
set middle_zero [spare_gate nor2 Y [list A [lindex $tag 4] B [lindex $tag 3]] eco_tag_4_3_low $receiver]
set low_zero [spare_gate nor2 Y [list A [lindex $tag 2] B [lindex $tag 0]] eco_tag_2_0_low $receiver]
set ones [spare_gate and2 X [list A [lindex $tag 6] B [lindex $tag 1]] eco_tag_6_1_high $receiver]
set taken [spare_gate and2 X [list A $valid B $not_held] eco_taken $receiver]
set upper_miss [spare_gate nand2 Y [list A $high_zero B $middle_zero] eco_tag_upper_miss $receiver]
set lower_miss [spare_gate nand2 Y [list A $low_zero B $ones] eco_tag_lower_miss $receiver]
set match [spare_gate nor2 Y [list A $upper_miss B $lower_miss] eco_tag_42 $receiver]
set strobe_d [spare_gate and2 X [list A $match B $taken] eco_enable_write_next $receiver]
set strobe_flop [take_spare flop $receiver]
join_pin $strobe_flop D $strobe_d
set strobe [[$strobe_flop findITerm Q] getNet]
rename_net $strobe eco_enable_write
lappend edits [format "%-22s %-8s %s" [$strobe_flop getName] flop eco_enable_write]

# the collector's shared gate enable, ~hold_q | ~fb_enable_q, is a NAND of the
# hold and feedback enable trees; its hold input serves the new gates too
set shared [lindex [source_of [[[$block findInst u_collector.u_gate0.u_cell] findITerm GATE] getNet]] 0]
if {![string match {*_nand2_*} [[$shared getMaster] getName]]} {
  error "eco: the collector's gates are enabled by [[$shared getMaster] getName], not a NAND"
}
set hold ""
foreach pin {A B} {
  set net [[$shared findITerm $pin] getNet]
  if {[[lindex [source_of $net] 0] getName] eq {u_pipe_ctrl.hold_q$_DFF_PN1_}} {
    set hold $net
  }
}
if {$hold eq ""} {
  error "eco: no hold input on [$shared getName]"
}
expect_source $hold {u_pipe_ctrl.hold_q$_DFF_PN1_} 1
puts "eco: the collector's gates take hold from [$hold getName] through [$shared getName]"

# nets of the hold tree that carry hold_q itself, each with its driver's
# place and load count; a new gate takes the nearest with a load to spare
set hold_nets {}
set queue [list [list [register_output {u_pipe_ctrl.hold_q$_DFF_PN1_}] 1]]
while {$queue ne {}} {
  lassign [lindex $queue 0] net inverted
  set queue [lrange $queue 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set master [[$iterm getInst] getMaster]
    if {[string match {*_buf_*} [$master getName]]} {
      lappend queue [list [[[$iterm getInst] findITerm X] getNet] $inverted]
    } elseif {[string match {*_inv_*} [$master getName]]} {
      lappend queue [list [[[$iterm getInst] findITerm Y] getNet] [expr {!$inverted}]]
    }
  }
  if {!$inverted} {
    lappend hold_nets [list $net {*}[net_point $net] $loads]
  }
}
proc hold_near {point} {
  set best ""
  foreach item $::hold_nets {
    lassign $item net x y loads
    if {$loads >= $::fanout_limit} {
      continue
    }
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $item
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no net of the hold tree has a load to spare"
  }
  set index [lsearch -exact $::hold_nets $best]
  lset ::hold_nets $index 3 [expr {[lindex $best 3] + 1}]
  return [lindex $best 0]
}
set fanout_limit 8
puts "eco: [llength $hold_nets] nets of the hold tree carry hold_q"

# per segment: the disable bit beside the receiver, loaded with the inverted
# payload bit at a strobe, carried to its word, where it stops the word's
# feedback enable and opens its clock gate
for {set segment 0} {$segment < 6} {incr segment} {
  set payload [register_output "u_stream_rx.word\\\[$segment\\\]\$_DFF_PN0_"]
  set flop [take_spare flop $receiver]
  set off [[$flop findITerm Q] getNet]
  rename_net $off eco_segment_off_$segment
  set inverted [spare_gate inv Y [list A $payload] eco_segment_data_n_$segment $receiver]
  set next [spare_gate mux2 X [list A0 $off A1 $inverted S $strobe] eco_segment_off_next_$segment $receiver]
  join_pin $flop D $next
  lappend edits [format "%-22s %-8s %s" [$flop getName] flop eco_segment_off_$segment]

  set buffer [$block findInst fb_enable_word${segment}_buffer]
  set gate [$block findInst u_collector.u_gate${segment}.u_cell]
  set word [point_of $buffer]
  set far_off [carry $off $word eco_segment_off_${segment}_far]
  set feedback [[$buffer findITerm A] getNet]
  expect_source $feedback {u_stream_rx.fb_enable_q$_DFF_PN0_} 0
  set feedback_off [spare_gate inv Y [list A $feedback] eco_feedback_off_$segment $word]
  set on [spare_gate nor2 Y [list A $far_off B $feedback_off] eco_word_on_$segment $word]
  join_pin $buffer A $on
  set enable [spare_gate nand2 Y [list A [hold_near [point_of $gate]] B $on] eco_word_gate_enable_$segment \
    [point_of $gate]]
  join_pin $gate GATE $enable
}

puts "eco: [llength $edits] spares used"
foreach line $edits {
  puts "eco: $line"
}
set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} {
  error "eco: cell count changed from $cells_before to $cells_after"
}

# route the nets whose pins changed, and only those
set nets {}
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name is gone"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend nets $name
}
set list [open [file join $build nets.txt] w]
puts $list [join $nets "\n"]
close $list
puts "eco: [llength $nets] nets to route"

global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc [file join $reports eco_drc.rpt] -verbose 1
global_connect
check_placement -verbose
check_supply_pins
check_antennas -report_file [file join $reports eco_antenna.rpt]

write_db [file join $build final.odb]
write_def [file join $build final.def]
write_verilog -remove_cells $fill_cells [file join $build final.v]

# timing on the extracted wires
corner_slacks change
write_spef [file join $build final.spef]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports eco_electrical.rpt]
report_checks -path_delay max -through [get_nets eco_*] -format full_clock_expanded > [file join $reports eco_paths.rpt]
