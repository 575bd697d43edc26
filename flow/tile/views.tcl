source flow/tile/settings.tcl
set_thread_count $threads

read_db $build_dir/final.odb
set corner $::env(TILE_CORNER)
source flow/common/kit.tcl
set view_dir $build_dir/views
file mkdir $view_dir

# the driving cell of the constraints would count into every arc, so the
# model is timed from a copy without it
set source [open $sdc_file]
set model_sdc [open $view_dir/$design.model.sdc w]
set skip 0
foreach line [split [read $source] "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    set skip 1
  }
  if {!$skip} {
    puts $model_sdc $line
  }
  if {![regexp {\\$} $line]} {
    set skip 0
  }
}
close $source
close $model_sdc

# routed wires at this corner alone
# the extraction rules are nominal, and sign-off takes their capacitance
# times 1.12 at the slow corner and 0.88 at the fast one, so the nominal
# parasitics are scaled alike before the model is timed
set scale [dict get $view_capacitance_scale $corner]
set source [open $view_dir/${design}_nominal.spef]
set corner_spef [open $view_dir/${design}_$corner.spef w]
set section ""
while {[gets $source line] >= 0} {
  if {[regexp {^\*(\S+)} $line -> keyword]} {
    set section $keyword
  }
  if {($section eq "D_NET" && [string match {\*D_NET *} $line]) || ($section eq "CAP" && [string is digit [string index $line 0]] && $line ne "")} {
    regexp {^(.*\s)(\S+)$} $line -> head value
    set line "$head[format %.6g [expr {$value * $scale}]]"
  }
  puts $corner_spef $line
}
close $source
close $corner_spef

set ::clock_tree_built 1
read_sdc $view_dir/$design.model.sdc
source flow/common/rc.tcl
read_spef $view_dir/${design}_$corner.spef
report_clock_latency
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
