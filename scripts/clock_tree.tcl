source [file join [file dirname [info script]] timing_design.tcl]

set report_file [setting CHECK_REPORT]

# the shift mode at the same corners, each a scene with the corner's parasitics
read_sdc -mode shift [need_file [setting CHECK_SHIFT_SDC]]
foreach corner $corners {
  define_scene ${corner}_shift -mode shift -liberty [setting CHECK_LIBS_$corner]
  read_parasitics $corner ${corner}_shift
}
set_mode shift
set_propagated_clock [all_clocks]
set_mode func

# sinks: register clock pins, and the clock pins of macros and blocks
set registers {}
set macro_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    lappend macro_pins $pin
  } elseif {![get_property $cell is_clock_gate]} {
    lappend registers $pin
  }
}
foreach cell [get_cells -quiet -filter "is_macro == 1 || is_memory == 1"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin clocks] ne "" && $pin ni $macro_pins} {
      lappend macro_pins $pin
    }
  }
}
if {[llength $registers] == 0} {
  fail "no register clock pin"
}

# the cell that drives a pin's net, or "" for a port
proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other direction] eq "output" && ![get_property $other is_hierarchical]} {
      return [get_cells -of_objects $other]
    }
  }
  return ""
}

# a sink has a tree when a buffer or an inverter drives it, through clock
# gates; a sink that the clock port reaches through gates alone has none
proc has_tree {pin} {
  global tree_of_net
  set net [get_full_name [get_nets -quiet -of_objects $pin]]
  if {[info exists tree_of_net($net)]} {
    return $tree_of_net($net)
  }
  set found 0
  set cell [driver_of $pin]
  if {$cell ne ""} {
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set found 1
    } else {
      foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $input clocks] ne "" && [has_tree $input]} {
          set found 1
          break
        }
      }
    }
  }
  set tree_of_net($net) $found
  return $found
}

set bare {}
foreach pin $registers {
  if {![has_tree $pin]} {
    lappend bare [get_full_name $pin]
  }
}

# rising-edge arrival at each sink, early and late
proc arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return ""
}

# rising and falling slew at a pin or port in one scene, each the greater of
# early and late; a slew of zero was never timed
proc slews {pin scene} {
  with_output_to_variable text { report_slews -scenes $scene -digits 4 $pin }
  set number {(-?[0-9]+\.[0-9]+)}
  if {![regexp "\\^ $number:$number v $number:$number\$" [string trim $text] -> rise_early rise_late fall_early fall_late]} {
    return ""
  }
  set rise [expr {max($rise_early, $rise_late)}]
  set fall [expr {max($fall_early, $fall_late)}]
  if {$rise <= 0.0 || $fall <= 0.0} {
    return ""
  }
  return [list $rise $fall]
}

# insertion and skew at the sinks, in the functional mode
set stream [open $report_file w]
puts $stream [format "%-16s %-10s %7s %9s %9s %9s %9s %9s" corner sinks count min_ns mean_ns max_ns skew_ns slew_ns]
set missing {}
set summary {}
foreach corner $corners {
  foreach {kind pins} [list registers $registers macros $macro_pins] {
    if {[llength $pins] == 0} {
      continue
    }
    set lates {}
    set slews {}
    foreach pin $pins {
      set times [arrival $pin $corner]
      set edges [slews $pin $corner]
      if {$times eq "" || $edges eq ""} {
        lappend missing "[get_full_name $pin] at $corner"
        continue
      }
      lappend lates [lindex $times 1]
      lappend slews [tcl::mathfunc::max {*}$edges]
    }
    if {[llength $lates] == 0} {
      continue
    }
    set least [tcl::mathfunc::min {*}$lates]
    set most [tcl::mathfunc::max {*}$lates]
    set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
    set slowest [tcl::mathfunc::max {*}$slews]
    puts $stream [format "%-16s %-10s %7d %9.4f %9.4f %9.4f %9.4f %9.4f" $corner $kind [llength $lates] $least $mean $most \
      [expr {$most - $least}] $slowest]
    if {$kind eq "registers"} {
      lappend summary [format "%s insertion %.3f to %.3f ns, skew %.3f ns, slew %.3f ns" $corner $least $most \
        [expr {$most - $least}] $slowest]
    }
  }
}
close $stream
foreach corner $corners {
  report_clock_skew -scenes $corner -digits 4 >> $report_file
  report_clock_latency -scenes $corner -digits 4 >> $report_file
}

# clock slew limits of the current mode by clock and edge, from the
# constraints as the timer holds them
proc slew_limits {mode} {
  global report_file
  set path "[file rootname $report_file].$mode.sdc"
  write_sdc -no_timestamp $path
  set stream [open $path]
  set lines [split [read $stream] "\n"]
  close $stream
  set limits [dict create]
  foreach line $lines {
    if {![regexp {^set_max_transition\M} $line] || ![string match {*get_clocks*} $line]} {
      continue
    }
    if {![regexp {^set_max_transition((?: -[a-z_]+)*) ([0-9.]+) \[get_clocks \{([^\}]+)\}\]$} $line -> options value names]} {
      fail "cannot read the clock slew limit '$line' of mode $mode in $path"
    }
    if {"-data_path" in $options} {
      continue
    }
    set edges {}
    foreach edge {rise fall} {
      if {"-$edge" in $options || ("-rise" ni $options && "-fall" ni $options)} {
        lappend edges $edge
      }
    }
    foreach name $names {
      foreach edge $edges {
        if {![dict exists $limits $name $edge] || $value < [dict get $limits $name $edge]} {
          dict set limits $name $edge $value
        }
      }
    }
  }
  foreach clock [all_clocks] {
    foreach edge {rise fall} {
      if {![dict exists $limits [get_name $clock] $edge]} {
        fail "no clock slew limit (set_max_transition -clock_path) on the $edge edge of clock [get_name $clock] in mode $mode"
      }
    }
  }
  return $limits
}

# kind of a clock network pin
proc pin_kind {pin} {
  set cell [get_cells -of_objects $pin]
  set side [expr {[get_property $pin direction] eq "output" ? "output" : "input"}]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    return macro
  }
  if {[get_property $cell is_clock_gate]} {
    return "clock gate $side"
  }
  if {[get_property $pin is_register_clock]} {
    return register
  }
  if {[get_property $cell is_buffer]} {
    return "buffer $side"
  }
  if {[get_property $cell is_inverter]} {
    return "inverter $side"
  }
  if {[get_pins -quiet -of_objects $cell -filter "direction == output"] eq ""} {
    return diode
  }
  # Liberty marks no multiplexer, so the kit's cell name tells
  if {[string match *mux* [get_property $cell ref_name]]} {
    return "mux $side"
  }
  return other
}

set kinds {register macro "clock gate input" "clock gate output" "buffer input" "buffer output" \
  "inverter input" "inverter output" "mux input" "mux output" port diode other}

# slew at every pin of the clock network, in each mode at each corner
set parasitics [expr {[setting CHECK_SPEF_[lindex $corners 0]] ne "none"}]
set stream [open $report_file a]
puts $stream ""
puts $stream [format "%-6s %-16s %-18s %6s %9s %9s  %s" mode corner kind pins worst_ns limit_ns worst_pin]
set steep {}
set worst_text {}
set count_text {}
set limit_text {}
set bare_nets {}
foreach mode {func shift} {
  set_mode $mode
  set limits [slew_limits $mode]

  # an ideal clock reads its wires as if they had none
  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
      fail "clock [get_name $clock] is not propagated in mode $mode"
    }
  }
  set ports [get_ports -quiet -filter {clocks != ""}]
  set pins [get_pins -hierarchical -quiet * -filter {clocks != "" && is_hierarchical == 0}]
  if {[llength $pins] == 0} {
    fail "no pin of the clock network in mode $mode"
  }
  set network [dict create]
  foreach pin [concat $ports $pins] {
    set name [get_full_name $pin]
    set kind [expr {$pin in $ports ? "port" : [pin_kind $pin]}]
    set limit {}
    foreach edge {rise fall} {
      lappend limit [tcl::mathfunc::min {*}[lmap clock [get_property $pin clocks] { dict get $limits [get_name $clock] $edge }]]
    }
    dict set network $name [list $pin $kind $limit]
    if {$parasitics && $name in $unannotated_names} {
      lappend bare_nets $name
    }
  }
  set counts [dict create]
  dict for {name entry} $network {
    dict incr counts [lindex $entry 1]
  }
  set listed [lmap kind $kinds {
    if {![dict exists $counts $kind]} {
      continue
    }
    format "%s %d" $kind [dict get $counts $kind]
  }]
  lappend count_text "$mode [join $listed {, }]"
  set values [lmap clock [dict keys $limits] { format %.3f [tcl::mathfunc::min {*}[dict values [dict get $limits $clock]]] }]
  lappend limit_text "$mode [join [lsort -unique $values] /] ns"

  set scenes [get_scenes -modes $mode *]
  if {[llength $scenes] != [llength $corners]} {
    fail "mode $mode has [llength $scenes] scenes for [llength $corners] corners"
  }
  foreach scene $scenes {
    set corner [string map {_shift {}} [get_name $scene]]
    set worst [dict create]
    dict for {name entry} $network {
      lassign $entry pin kind limit
      set edges [slews $pin $scene]
      if {$edges eq ""} {
        lappend missing "$name in $mode at $corner"
        continue
      }
      set slew [tcl::mathfunc::max {*}$edges]
      if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slew $name [tcl::mathfunc::min {*}$limit]]
      }
      foreach value $edges bound $limit {
        if {$value > $bound} {
          lappend steep [list $value $name $kind $mode $corner $bound]
          break
        }
      }
    }
    set slowest {0 {} {}}
    foreach kind $kinds {
      if {![dict exists $worst $kind]} {
        continue
      }
      lassign [dict get $worst $kind] slew name limit
      puts $stream [format "%-6s %-16s %-18s %6d %9.4f %9.4f  %s" $mode $corner $kind [dict get $counts $kind] $slew $limit $name]
      if {$slew > [lindex $slowest 0]} {
        set slowest [list $slew $name $kind]
      }
    }
    lappend worst_text [format "%s %s %.4f ns at %s (%s)" $mode $corner {*}$slowest]
  }
}
if {[llength $steep] > 0} {
  puts $stream ""
  puts $stream [format "%-6s %-16s %-18s %9s %9s  %s" mode corner kind slew_ns limit_ns pin]
  foreach item [lsort -real -decreasing -index 0 $steep] {
    lassign $item slew name kind mode corner limit
    puts $stream [format "%-6s %-16s %-18s %9.4f %9.4f  %s" $mode $corner $kind $slew $limit $name]
  }
}
close $stream
set_mode func

set text "[llength $registers] registers and [llength $macro_pins] macro clock pins; [join $summary {; }]"
append text "; clock network pins by kind: [join $count_text {; }]; slew limit [join $limit_text {, }]"
append text "; worst slew [join $worst_text {, }]"
if {$unannotated > 0} {
  append text "; $unannotated drivers have no parasitics"
}
if {[llength $bare] > 0} {
  fail "no clock tree: [llength $bare] register clock pins are reached without a buffer, first [lindex $bare 0]; $text"
}
if {[llength $missing] > 0} {
  fail "[llength $missing] clock pins have no arrival or slew, first [lindex $missing 0]; $text"
}
if {[llength $bare_nets] > 0} {
  fail "[llength $bare_nets] drivers of clock nets have no parasitics, first [lindex $bare_nets 0]; $text"
}
if {[llength $steep] > 0} {
  set steep [lsort -real -decreasing -index 0 $steep]
  set over [dict create]
  foreach item $steep {
    dict incr over [lindex $item 2]
  }
  set listed [lmap kind $kinds {
    if {![dict exists $over $kind]} {
      continue
    }
    format "%s %d" $kind [dict get $over $kind]
  }]
  lassign [lindex $steep 0] slew name kind mode corner limit
  fail [format "%d clock pin readings over the slew limit (%s), worst %s (%s) in %s at %s, %.4f ns against %.3f ns; %s" \
    [llength $steep] [join $listed {, }] $name $kind $mode $corner $slew $limit $text]
}
puts "PASS $::env(CHECK_NAME): $text"
