source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
open_stage final
set_propagated_clock [all_clocks]
set view_dir [file join $build views]
file mkdir $view_dir

# every layer that the top uses is closed over the whole die, so the chip
# reaches the top only at its pins
set lef [file join $view_dir $design.lef]
write_abstract_lef -bloat_occupied_layers $lef

# the abstract's obstructions cover the bounding rectangle; the notch is the
# converter interface's, so each is cut back to the L
set shape [outline]
set width [microns [dict get $shape die_width]]
set height [microns [dict get $shape die_height]]
set notch_x [microns [dict get $shape notch_x]]
set notch_y [microns [dict get $shape notch_y]]
set file [open $lef]
set text [read $file]
close $file
set cut 0
set lines {}
foreach line [split $text "\n"] {
  if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
      && $x0 == 0 && $y0 == 0 && abs($x1 - $width) < 0.001 && abs($y1 - $height) < 0.001} {
    lappend lines "${indent}RECT  0 0 $width $notch_y ;" "${indent}RECT  0 $notch_y $notch_x $height ;"
    incr cut
  } else {
    lappend lines $line
  }
}
if {$cut == 0} {
  error "abstract: no obstruction over the whole die to cut back"
}
set file [open $lef w]
puts -nonewline $file [join $lines "\n"]
close $file
puts "abstract: $cut obstructions cut back to the L"

# antenna figures of the signal pins
source [file join [file dirname [info script]] antenna.tcl]

# netlist without fill, and the mission constraints as the tree left them
write_verilog -remove_cells $fill_cells [file join $view_dir $design.v]
write_sdc -no_timestamp [file join $view_dir $design.sdc]
