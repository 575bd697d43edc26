# stronger drivers for clock nets whose slew is over the aim
# the tree builder aims only at the register pins, so a trunk net into a
# subtree's cells can run slower than the limit that holds every clock pin
proc size_clock_drivers {cells aim rounds} {
  set sized 0
  set left {}
  for {set round 0} {$round < $rounds} {incr round} {
    set changed 0
    set left {}
    foreach cell [get_cells -hierarchical * -filter "is_buffer == 1 || is_inverter == 1 || is_clock_gate == 1"] {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      if {[llength $output] != 1 || [get_property $output clocks] eq ""} {
        continue
      }
      set worst 0.0
      foreach pin [concat $output [get_pins -quiet -of_objects [get_nets -of_objects $output] \
          -filter "direction == input && is_hierarchical == 0"]] {
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      }
      if {$worst <= $aim} {
        continue
      }
      set master [get_property $cell ref_name]
      set stronger ""
      if {[regexp {^(.*_)([0-9]+)$} $master -> stem size]} {
        foreach candidate $cells {
          if {[regexp {^(.*_)([0-9]+)$} $candidate -> other strength] && $other eq $stem && $strength > $size
              && ($stronger eq "" || $strength < $best)} {
            set stronger $candidate
            set best $strength
          }
        }
      }
      if {$stronger eq "" || [get_property $cell is_clock_gate]} {
        lappend left [format "%s (%s) %.3f ns" [get_full_name $cell] $master $worst]
        continue
      }
      replace_cell $cell $stronger
      incr changed
    }
    incr sized $changed
    if {$changed == 0} {
      break
    }
    estimate_parasitics -placement
  }
  puts "clock drivers sized up for a slew of [format %.3f $aim] ns: $sized"
  foreach line $left {
    puts "clock net over the aim, no stronger cell: $line"
  }
}
