source [file join [file dirname [info script]] settings.tcl]
set name [setting TOP_CORNER slow]
set corner_name [dict get $corner_names $name]
set view_dir [setting TOP_VIEW_DIR [file join $build views]]
file mkdir $view_dir

# the driving cell of the constraints would count into every arc, so the
# model is timed from a copy without it
set source [open $sdc]
set text [read $source]
close $source
set model [open [file join $view_dir $design.model.sdc] w]
set skip 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    set skip 1
  }
  if {!$skip} {
    puts $model $line
  }
  if {![regexp {\\$} $line]} {
    set skip 0
  }
}
close $model
set sdc [file join $view_dir $design.model.sdc]

# routed wires at this corner
# the extraction rules are nominal, and sign-off takes their capacitance
# times 1.12 at the slow corner and 0.88 at the fast one, so the nominal
# parasitics are scaled alike, as the tile's are, before the model is timed
set capacitance_scale [dict create slow 1.12 typical 1.0 fast 0.88]
set scale [setting TOP_CAPACITANCE_SCALE [dict get $capacitance_scale $name]]
set spef [file join $view_dir ${design}_$corner_name.spef]
set source [open [file join $build views ${design}_nominal.spef]]
set target [open $spef w]
set section ""
while {[gets $source line] >= 0} {
  if {[regexp {^\*(\S+)} $line -> keyword]} {
    set section $keyword
  }
  if {($section eq "D_NET" && [string match {\*D_NET *} $line])
      || ($section eq "CAP" && [string is digit [string index $line 0]] && $line ne "")} {
    regexp {^(.*\s)(\S+)$} $line -> head value
    set line "$head[format %.6g [expr {$value * $scale}]]"
  }
  puts $target $line
}
close $source
close $target
puts "views: $name corner, wire capacitance times $scale"

# this corner alone; with several corners loaded the fast model took the
# slow clock-to-output
set ::clock_tree_built 1
open_stage final [list $name]

# the model holds the arcs that the chip's timing and sign-off time, so the
# reset's assertion through the clears, which the layout's repairs time, is
# left out of its clock-to-output
set sta_preset_clear_arcs_enabled 0
set_propagated_clock [all_clocks]
read_spef $spef
report_clock_latency
write_timing_model -library_name ${design}_$corner_name [file join $view_dir ${design}_$corner_name.lib]
