proc fail {text} {
  puts "FAIL power_run $::env(POWER_NAME): $text"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "no $name given"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path]} {
    fail "missing input $path"
  }
  return $path
}

set name [setting POWER_NAME]
set work [setting POWER_WORK]
file mkdir $work

# layout with its fill and decoupling cells
source [file join [file dirname [info script]] .. flow common lef.tcl]
if {[info exists ::env(POWER_LEFS)]} {
  foreach lef $::env(POWER_LEFS) {
    read_lef [need_file $lef]
  }
}
read_liberty [need_file [setting POWER_CELL_LIB]]

# The activity search of this STA sets an annotated activity only on pins that
# it reaches, and it never crosses a clock-to-output arc of a cell without a
# register group, such as an SRAM or the tile. Each macro library is therefore
# read with those arcs made combinational. The design then gets no clock,
# which would run through them into the data nets.
if {[info exists ::env(POWER_MACRO_LIBS)]} {
  foreach lib $::env(POWER_MACRO_LIBS) {
    set stream [open [need_file $lib]]
    set text [read $stream]
    close $stream
    set arcs [regsub -all {timing_type(\s*):(\s*)rising_edge} $text {timing_type\1:\2combinational} text]
    if {$arcs == 0} {
      fail "$lib has no clock-to-output arc"
    }
    set copy [file join $work [file tail $lib]]
    set stream [open $copy w]
    puts -nonewline $stream $text
    close $stream
    read_liberty $copy
  }
}
read_def [need_file [setting POWER_DEF]]
read_spef [need_file [setting POWER_SPEF]]
set_cmd_units -time ns

# port drivers and loads of the functional constraints
set sdc [need_file [setting POWER_SDC]]
set stream [open $sdc]
set kept {}
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*(set_driving_cell|set_load)\s} $line -> command]} {
    eval $line
    lappend kept $command
  }
}
close $stream
foreach command {set_driving_cell set_load} {
  if {$command ni $kept} {
    fail "$sdc has no $command"
  }
}

# every signal pin of every cell, by the name that the trace gives it
set pins {}
set cells [get_cells *]
foreach cell $cells {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "internal" || [get_nets -quiet -of_objects $pin] eq ""} {
      continue
    }
    lappend pins $pin [get_full_name $pin]
  }
}

# one power table for each activity file: its activity on every pin, then
# the power of each cell
foreach activity [setting POWER_ACTIVITY] {
  set stream [open [need_file $activity]]
  if {![regexp {^span_ns (\S+)$} [gets $stream] -> span]} {
    fail "$activity does not begin with its span"
  }
  array unset rate
  while {[gets $stream line] >= 0} {
    lassign [split $line " "] pin_name density duty
    set rate($pin_name) [list $density $duty]
  }
  close $stream

  set missing {}
  foreach {pin pin_name} $pins {
    if {![info exists rate($pin_name)]} {
      lappend missing $pin_name
      continue
    }
    lassign $rate($pin_name) density duty
    set_power_activity -pins $pin -density $density -duty $duty
  }
  if {[llength $missing] > 0} {
    fail "[llength $missing] pins have no activity in $activity, such as [lrange $missing 0 2]"
  }

  set table [file rootname $activity].instances.tsv
  set output [open $table w]
  puts $output "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  set sums {0.0 0.0 0.0 0.0}
  set unset 0
  foreach cell $cells {
    set power [sta::instance_power $cell [sta::cmd_scene]]
    puts $output [join [list [get_full_name $cell] [get_property $cell ref_name] {*}$power] \t]
    set sums [lmap sum $sums value $power { expr {$sum + $value} }]
  }
  close $output

  # a pin that the search did not reach keeps no activity
  foreach {pin pin_name} $pins {
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      incr unset
    }
  }
  if {$unset > 0} {
    fail "$unset pins lost their activity from $activity"
  }
  lassign $sums internal switching leakage total
  puts [format "POWER %s %s span %.4f ns, %d pins: total %.6f mW, internal %.6f, switching %.6f, leakage %.6f" \
    $name [file tail $activity] $span [expr {[llength $pins] / 2}] [expr {$total * 1e3}] [expr {$internal * 1e3}] \
    [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
}
puts "PASS power_run $name"
