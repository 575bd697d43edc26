# nets of the one-cycle group, which the fill keeps from as from clock nets

proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  return [regexp {_(buf|inv)_} [$master getName]]
}

# the nets from a pin back to its root net, through buffers and inverters
proc nets_back {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lappend nets $net
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      break
    }
    set net NULL
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        set net [$pin getNet]
      }
    }
  }
  return $nets
}

# a net and every net that the buffers and inverters behind it drive
proc repeated_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
        foreach pin [[$iterm getInst] getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [lsearch -exact $nets [$pin getNet]] < 0} {
            lappend nets [$pin getNet]
          }
        }
      }
    }
  }
  return $nets
}

# writes the names of the nets, one a line
proc write_one_cycle_nets {file nets} {
  set names {}
  foreach net $nets {
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend names [$net getName]
    }
  }
  set names [lsort -unique $names]
  set handle [open $file w]
  puts $handle [join $names "\n"]
  close $handle
  puts "[llength $names] nets of the one-cycle group in $file"
}
