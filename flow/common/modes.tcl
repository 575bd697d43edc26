# scan shift as a mode of its own
# the shift constraints are timed at every corner of the mission mode, each
# as a scene named CORNER_shift, so that the repairs after the clock tree
# see the chain and capture paths and the reset bypass too; the mission
# constraints must have been read with -mode func before
proc add_shift_mode {sdc corner_libs} {
  tee -quiet -variable text [list read_sdc -mode shift $sdc]
  foreach line [split $text "\n"] {
    if {[regexp -nocase {warning} $line] && ![regexp {STA-(3373|1556)} $line]} {
      puts $text
      error "reading $sdc gave warnings"
    }
  }
  set scenes {}
  foreach {corner libs} $corner_libs {
    define_scene ${corner}_shift -mode shift -liberty $libs
    lappend scenes ${corner}_shift
  }
  return $scenes
}
