# constraints that warn as they are read, such as a name that matches
# nothing, stop the flow; they are read as the mode func, and the notes that
# a mode has several scenes or none yet are no fault
proc read_constraints {file} {
  tee -quiet -variable text [list read_sdc -mode func $file]
  foreach line [split $text "\n"] {
    if {[regexp -nocase {warning} $line] && ![regexp {STA-(3373|1556)} $line]} {
      puts $text
      error "reading $file gave warnings"
    }
  }
}

# an endpoint that no constraint times stops the flow
# check_setup also lists endpoints that only a path delay bounds, which are
# timed, and the scan inputs left open until the chains are stitched
proc check_endpoints {} {
  tee -quiet -variable text {check_setup -unconstrained_endpoints -verbose}
  set untimed {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
      continue
    }
    set object [get_pins -quiet $name]
    if {$object ne "" && [get_nets -quiet -of_objects $object] in {{} NULL}} {
      continue
    }
    if {$object eq ""} {
      set object [get_ports -quiet $name]
    }
    set slack [get_property $object slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      lappend untimed $name
    }
  }
  if {$untimed ne {}} {
    error "[llength $untimed] unconstrained endpoints, such as [lrange $untimed 0 4]"
  }
}

# a cell with a supply pin off every net stops the flow
proc check_supply_pins {} {
  set floating {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {$floating ne {}} {
    error "[llength $floating] supply pins unconnected, such as [lrange $floating 0 4]"
  }
}

# worst setup and hold slack and setup TNS at each corner, a line each
proc report_corner_slack {stage corners} {
  foreach name $corners {
    puts [format "%s: %s setup %.3f ns, TNS %.3f ns, hold %.3f ns, hold TNS %.3f ns" $stage $name \
      [worst_slack -max -corner $name] [total_negative_slack -max -corner $name] \
      [worst_slack -min -corner $name] [total_negative_slack -min -corner $name]]
  }
}
