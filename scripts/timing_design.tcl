proc fail {text} {
  puts "FAIL $::env(CHECK_NAME): $text"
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

set top [setting CHECK_TOP]
set corners [setting CHECK_CORNERS]
set sdc [need_file [setting CHECK_SDC]]
set netlists [lmap path [setting CHECK_NETLISTS] { need_file $path }]

# libraries by corner
define_corners {*}$corners
foreach corner $corners {
  foreach lib [setting CHECK_LIBS_$corner] {
    read_liberty -corner $corner [need_file $lib]
  }
}

foreach path $netlists {
  read_verilog $path
}
link_design $top

# parasitics of a corner into one scene: the blocks' copies first, then the
# top's own, so that a net across a block's edge keeps the top's wire; none
# times without them
proc read_parasitics {corner scene} {
  if {[setting CHECK_SPEF_$corner] eq "none"} {
    return
  }
  set own {}
  # instance=file for a block's copy
  foreach item [setting CHECK_SPEF_$corner] {
    if {[string match *=* $item]} {
      lassign [split $item =] instance path
      read_spef -corner $scene -path $instance [need_file $path]
    } else {
      lappend own $item
    }
  }
  foreach path $own {
    read_spef -corner $scene [need_file $path]
  }
}

foreach corner $corners {
  read_parasitics $corner $corner
}

# port budgets count from the built tree's mean arrival, as at sign-off; the
# mode is named, so that a check can add the shift mode beside it
set ::clock_tree_built 1
read_sdc -mode func $sdc
set_propagated_clock [all_clocks]

# drivers without parasitics, but for those whose net loads nothing
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "cannot read the parasitic annotation report"
}
set unannotated 0
set unannotated_first ""
set unannotated_names {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
    continue
  }
  incr unannotated
  lappend unannotated_names $name
  if {$unannotated_first eq ""} {
    set unannotated_first $name
  }
}
