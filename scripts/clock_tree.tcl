source [file join [file dirname [info script]] timing_design.tcl]

set report_file [setting CHECK_REPORT]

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

# greatest rising or falling slew at a pin
proc slew {pin corner} {
  with_output_to_variable text { report_slews -scenes $corner -digits 4 $pin }
  set values [regexp -all -inline {\d+\.\d+} [lindex [split [string trim $text] "\n"] end]]
  if {[llength $values] != 4} {
    return ""
  }
  return [tcl::mathfunc::max {*}$values]
}

# the clock-pin slew limit of 150 ps holds at every corner
# (CHECK_CLOCK_SLEW lowers it, for the check's bad case alone)
set slew_limit 0.150
if {[info exists ::env(CHECK_CLOCK_SLEW)]} {
  set slew_limit $::env(CHECK_CLOCK_SLEW)
}

set stream [open $report_file w]
puts $stream [format "%-16s %-10s %7s %9s %9s %9s %9s %9s" corner sinks count min_ns mean_ns max_ns skew_ns slew_ns]
set missing {}
set summary {}
set steep {}
foreach corner $corners {
  foreach {kind pins} [list registers $registers macros $macro_pins] {
    if {[llength $pins] == 0} {
      continue
    }
    set lates {}
    set slews {}
    foreach pin $pins {
      set times [arrival $pin $corner]
      set edge [slew $pin $corner]
      if {$times eq "" || $edge eq ""} {
        lappend missing "[get_full_name $pin] at $corner"
        continue
      }
      lappend lates [lindex $times 1]
      lappend slews $edge
      if {$edge > $slew_limit} {
        lappend steep [format "%s at %s, %.4f ns" [get_full_name $pin] $corner $edge]
      }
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

set text "[llength $registers] registers and [llength $macro_pins] macro clock pins; [join $summary {; }]"
if {$unannotated > 0} {
  append text "; $unannotated drivers have no parasitics"
}
if {[llength $bare] > 0} {
  fail "no clock tree: [llength $bare] register clock pins are reached without a buffer, first [lindex $bare 0]; $text"
}
if {[llength $missing] > 0} {
  fail "[llength $missing] clock pins have no arrival or slew, first [lindex $missing 0]; $text"
}
if {[llength $steep] > 0} {
  fail "[llength $steep] clock pins over the slew limit of $slew_limit ns, first [lindex $steep 0]; $text"
}
puts "PASS $::env(CHECK_NAME): $text"
