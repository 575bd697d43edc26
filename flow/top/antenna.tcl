# antenna figures of each signal pin, summed over the cell pins on its net
# the gate area comes from the inputs and the diffusion from the drivers and
# diodes, with the kit's LEF figures for cells and the tile abstract's for a
# tile pin
proc largest {entries} {
  set area 0.0
  foreach entry $entries {
    set area [expr {max($area, [lindex $entry 0])}]
  }
  return $area
}

set block [ord::get_db_block]
set figures [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set gate 0.0
  set diffusion 0.0
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm hasDefaultAntennaModel]} {
      set gate [expr {$gate + [largest [[$mterm getDefaultAntennaModel] getGateArea]]}]
    }
    set diffusion [expr {$diffusion + [largest [$mterm getDiffArea]]}]
  }
  dict set figures [$bterm getName] [list $gate $diffusion]
}

# the abstract writer ties its own figures to one layer each, and another
# writer may leave them out, so every signal pin gets these for all layers
# instead; the gate area goes after the pin's oxide model, as LEF wants
proc pin_lines {pin_text gate diffusion} {
  set lines {}
  set model 0
  foreach line $pin_text {
    if {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s} $line]} {
      continue
    }
    lappend lines $line
    if {[regexp {^(\s*)USE\s+SIGNAL\s*;} $line -> indent] && $diffusion > 0} {
      lappend lines [format "%sANTENNADIFFAREA %.4f ;" $indent $diffusion]
    }
    if {[regexp {^(\s*)ANTENNAMODEL\s+OXIDE1\s*;} $line -> indent] && !$model && $gate > 0} {
      lappend lines [format "%sANTENNAGATEAREA %.4f ;" $indent $gate]
      set model 1
    }
  }
  if {$gate > 0 && !$model} {
    set at [lsearch -regexp $lines {^\s*USE\s+SIGNAL\s*;}]
    regexp {^(\s*)} [lindex $lines $at] -> indent
    set lines [linsert $lines [expr {$at + ($diffusion > 0 ? 2 : 1)}] \
      "${indent}ANTENNAMODEL OXIDE1 ;" [format "%sANTENNAGATEAREA %.4f ;" $indent $gate]]
  }
  return $lines
}

set file [open $lef]
set text [read $file]
close $file
set lines {}
set pin ""
set written 0
set differ {}
foreach line [split $text "\n"] {
  if {$pin eq "" && [regexp {^\s*PIN\s+(\S+)} $line -> name] && [dict exists $figures $name]} {
    set pin $name
    set block_lines {}
    set previous {gate 0.0 diffusion 0.0}
  }
  if {$pin eq ""} {
    lappend lines $line
    continue
  }
  lappend block_lines $line
  if {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+(\S+)} $line -> kind value]} {
    set key [expr {$kind eq "GATE" ? "gate" : "diffusion"}]
    dict set previous $key [expr {max([dict get $previous $key], $value)}]
  }
  if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    lassign [dict get $figures $pin] gate diffusion
    if {abs([dict get $previous gate] - $gate) > 1e-4 || abs([dict get $previous diffusion] - $diffusion) > 1e-4} {
      lappend differ $pin
    }
    lappend lines {*}[pin_lines $block_lines $gate $diffusion]
    incr written
    set pin ""
  }
}
if {$written != [dict size $figures]} {
  error "antenna: [dict size $figures] signal pins in the layout, $written in the abstract"
}
set file [open $lef w]
puts -nonewline $file [join $lines "\n"]
close $file

# inputs whose net has a diode, and pins where the writer's figures differ
set inputs 0
set diodes 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] eq "INPUT" && [dict exists $figures $name]} {
    incr inputs
    if {[lindex [dict get $figures $name] 1] > 0} {
      incr diodes
    }
  }
}
puts "antenna: $written signal pins, $diodes of $inputs inputs with a diode on the pin's net"
puts "antenna: [llength $differ] pins differ from the writer's figures[expr {[llength $differ] ? " ([join [lrange $differ 0 4] {, }])" : ""}]"
