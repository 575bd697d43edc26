source [file join [file dirname [info script]] timing_design.tcl]

set tiles [setting CHECK_TILES]
set report_file [setting CHECK_REPORT]
if {$unannotated > 0 || $partial > 0} {
  fail "$unannotated loaded drivers have no parasitics (first $unannotated_first) and $partial only some"
}

# worst slack of the paths that the arguments select, or "" where none
proc worst_slack {args} {
  with_output_to_variable text { report_checks {*}$args -format end -group_path_count 1 -digits 4 }
  set worst ""
  foreach {match slack} [regexp -all -inline {(-?[0-9]+\.[0-9]+) \((?:MET|VIOLATED)\)} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# tile pins of the one-cycle paths from the top's registers
set tile_pins {hold rst_n coef_index* coef_load coef_swap tap_write tap_index* tap_data*}

# reset assertion: from the register or port that drives the clears, through
# a clear pin, into every input pin of every SRAM but its clocks
set reset_from [get_ports -quiet [setting CHECK_RESET_FROM]]
if {$reset_from eq ""} {
  set reset_from [get_cells -quiet [setting CHECK_RESET_FROM]]
}
if {[llength $reset_from] != 1} {
  fail "[llength $reset_from] matches for the reset source [setting CHECK_RESET_FROM]"
}
set clear_pins [get_pins -quiet -hierarchical {*/RESET_B */SET_B}]
if {[llength $clear_pins] == 0} {
  fail "no clear or set pin"
}
set srams [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $srams] != 7} {
  fail "[llength $srams] SRAMs, not 7"
}

# input pins of one SRAM by group, the bus index taken off
proc sram_groups {sram} {
  set groups [dict create]
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    if {[string match *CLK* $name]} {
      continue
    }
    regsub {\[[0-9]+\]$} $name {} group
    dict lappend groups $group $pin
  }
  return $groups
}

set reset_lines {}
set reset_misses {}
set reset_setup ""
set reset_hold ""

set lines {}
set misses {}
set worst_setup ""
set worst_hold ""
foreach corner $corners {
  set setup [worst_slack -path_delay max -scenes $corner]
  set hold [worst_slack -path_delay min -scenes $corner]
  if {$setup eq "" || $hold eq ""} {
    fail "no timed path at $corner"
  }
  lappend lines [format "%-16s %-24s %10s %10s" $corner all $setup $hold]
  dict set figures $corner [list $setup $hold]
  foreach slack [list $setup $hold] {
    if {$slack < 0} {
      lappend misses "$corner $slack"
    }
  }

  foreach tile $tiles {
    foreach pattern $tile_pins {
      set pins [get_pins -quiet $tile/$pattern]
      if {[llength $pins] == 0} {
        fail "no pin $tile/$pattern"
      }
      set pin_setup [worst_slack -path_delay max -scenes $corner -through $pins]
      set pin_hold [worst_slack -path_delay min -scenes $corner -through $pins]
      if {$pin_setup eq "" || $pin_hold eq ""} {
        fail "no timed path through $tile/$pattern at $corner"
      }
      lappend lines [format "%-16s %-24s %10s %10s" $corner $tile/$pattern $pin_setup $pin_hold]
      if {$worst_setup eq "" || $pin_setup < $worst_setup} {
        set worst_setup $pin_setup
      }
      if {$worst_hold eq "" || $pin_hold < $worst_hold} {
        set worst_hold $pin_hold
      }
      foreach slack [list $pin_setup $pin_hold] {
        if {$slack < 0} {
          lappend misses "$corner $tile/$pattern $slack"
        }
      }
    }
  }
}

# worst paths for the record
set stream [open $report_file w]
puts $stream [format "%-16s %-24s %10s %10s" corner through setup_ns hold_ns]
puts $stream [join $lines \n]
puts $stream ""
close $stream
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -format full_clock_expanded -digits 3 >> $report_file
  report_checks -path_delay min -scenes $corner -format full_clock_expanded -digits 3 >> $report_file
}

# the reset's assertion into the SRAMs, through the clear arcs that the
# classes above leave out as sign-off does; an SRAM has no clear and takes
# its pins at the edge after the assertion
set sta_preset_clear_arcs_enabled 1
foreach corner $corners {
  foreach sram $srams {
    set name [get_full_name $sram]
    set reached 0
    dict for {group pins} [sram_groups $sram] {
      set through [list -from $reset_from -through $clear_pins -to $pins -scenes $corner]
      set setup [worst_slack -path_delay max {*}$through]
      set hold [worst_slack -path_delay min {*}$through]
      if {$setup eq "" && $hold eq ""} {
        continue
      }
      if {$setup eq "" || $hold eq ""} {
        fail "reset into $name/$group timed at one edge only at $corner"
      }
      incr reached
      lappend reset_lines [format "%-16s %-40s %10s %10s" $corner $name/$group $setup $hold]
      if {$reset_setup eq "" || $setup < $reset_setup} {
        set reset_setup $setup
      }
      if {$reset_hold eq "" || $hold < $reset_hold} {
        set reset_hold $hold
      }
      foreach slack [list $setup $hold] {
        if {$slack < 0} {
          lappend reset_misses "$corner $name/$group $slack"
        }
      }
    }
    if {$reached == 0} {
      fail "no path from the reset through a clear into $name at $corner"
    }
  }
}

set stream [open $report_file a]
puts $stream ""
puts $stream "reset assertion from [get_full_name $reset_from] through a clear into the SRAM inputs"
puts $stream [format "%-16s %-40s %10s %10s" corner pins setup_ns hold_ns]
puts $stream [join $reset_lines \n]
puts $stream ""
close $stream
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
foreach corner $corners {
  foreach side {max min} {
    report_checks -path_delay $side -scenes $corner -from $reset_from -through $clear_pins -to $sram_inputs \
      -format full_clock_expanded -digits 3 >> $report_file
  }
}

set text {}
dict for {corner pair} $figures {
  lappend text "$corner setup [lindex $pair 0] hold [lindex $pair 1] ns"
}
set text "[join $text {, }]; one-cycle paths into [llength $tiles] tiles setup $worst_setup hold $worst_hold ns"
append text "; reset assertion into [llength $srams] SRAMs setup $reset_setup hold $reset_hold ns"
if {[llength $reset_misses] > 0} {
  fail "negative slack in the reset assertion into the SRAMs ([lindex $reset_misses 0] and\
    [expr {[llength $reset_misses] - 1}] more); $text"
}
if {[llength $misses] > 0} {
  fail "negative slack ([lindex $misses 0] and [expr {[llength $misses] - 1}] more); $text"
}
puts "PASS $::env(CHECK_NAME): $text"
