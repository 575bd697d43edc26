source [file join [file dirname [info script]] timing_design.tcl]

set report_file [setting CHECK_REPORT]
set models [dict create]
foreach corner $corners {
  dict set models $corner [need_file [setting CHECK_MODEL_$corner]]
}
if {$unannotated > 0 || $partial > 0} {
  fail "$unannotated loaded drivers have no parasitics (first $unannotated_first) and $partial only some"
}

# figures at points of the models' tables, each an input edge in ns with an
# output load in pF, written EDGE/LOAD
set points {}
foreach point [setting CHECK_MODEL_POINTS] {
  if {![regexp {^([0-9]*\.?[0-9]+)/([0-9]*\.?[0-9]+)$} $point -> edge load] || $edge <= 0 || $load <= 0} {
    fail "the point $point is not EDGE/LOAD with both above zero"
  }
  lappend points [list $edge $load]
}
if {[llength $points] == 0} {
  fail "no point of input edge and load is given"
}

# a figure may differ by the larger of these
set tolerance 0.010
set tolerance_share 0.02

set clock [lindex [all_clocks] 0]
set clock_name [get_name $clock]
set period [get_property $clock period]
set clock_port [get_ports -quiet $clock_name]
if {[llength [all_clocks]] != 1 || $clock_port eq ""} {
  fail "the constraints need exactly one clock, on a port"
}

# worst slack of the paths that the arguments select, or "" where none
proc worst_slack {args} {
  with_output_to_variable text { report_checks {*}$args -format end -group_path_count 1 -digits 4 }
  set worst ""
  foreach {match slack} [regexp -all -inline {(-?[0-9]+\.[0-9]+) \((?:MET|VIOLATED)\)} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# inputs arrive and outputs are taken at the clock pin, without uncertainty
# the reset's set_max_delay ignores the clock tree, which a model holds in
# its arcs, so every input is compared on its plain setup check
proc port_context {input_slew output_load} {
  global clock_name clock_port
  set inputs [lsearch -all -inline -not -exact [all_inputs] $clock_port]
  set_clock_uncertainty 0 [get_clocks $clock_name]
  unset_path_exceptions -setup -from $inputs
  set_input_delay 0 -clock $clock_name $inputs
  set_output_delay 0 -clock $clock_name [all_outputs]
  set_input_transition $input_slew [all_inputs]
  set_load $output_load [all_outputs]
}

# {corner port figure edge point} -> ns; with the port delays at zero an input's
# setup is the period less its setup slack and its hold the negated hold
# slack, and an output's clock to output is the period less its setup slack
# (late) or its hold slack (early)
proc port_figures {point} {
  global corners period clock_port
  set figures [dict create]
  foreach corner $corners {
    foreach port [get_ports *] {
      if {$port eq $clock_port} {
        continue
      }
      set name [get_full_name $port]
      foreach edge {rise fall} {
        if {[get_property $port direction] eq "input"} {
          set setup [worst_slack -${edge}_from $port -path_delay max -scenes $corner]
          set hold [worst_slack -${edge}_from $port -path_delay min -scenes $corner]
          set pair [list setup [expr {$setup eq "" ? "" : $period - $setup}] \
            hold [expr {$hold eq "" ? "" : -$hold}]]
        } else {
          set late [worst_slack -${edge}_to $port -path_delay max -scenes $corner]
          set early [worst_slack -${edge}_to $port -path_delay min -scenes $corner]
          set pair [list clock_to_output_max [expr {$late eq "" ? "" : $period - $late}] \
            clock_to_output_min $early]
        }
        foreach {figure value} $pair {
          if {$value ne ""} {
            dict set figures [list $corner $name $figure $edge $point] $value
          }
        }
      }
    }
  }
  return $figures
}

# each point's figures, one set for each side
proc point_figures {} {
  global points
  set figures [dict create]
  foreach point $points {
    port_context {*}$point
    set figures [dict merge $figures [port_figures [join $point /]]]
  }
  return $figures
}

# flat design
set top_ports [get_ports *]
set flat [point_figures]
if {[dict size $flat] == 0} {
  fail "no port is timed in the flat design"
}

# the same ports around the models, under the same constraints; the model
# cell has the top's name, so it is read from a copy under another one
set work_dir [file rootname $report_file]
file mkdir $work_dir
set model_cell ${top}_model
foreach corner $corners {
  set source [open [dict get $models $corner]]
  set text [read $source]
  close $source
  if {[regsub "cell \\(\"?$top\"?\\)" $text "cell (\"$model_cell\")" text] != 1} {
    fail "[dict get $models $corner] has no cell $top"
  }
  set copy [file join $work_dir $corner.lib]
  set target [open $copy w]
  puts -nonewline $target $text
  close $target
  read_liberty -corner $corner $copy
}

set widths [dict create]
foreach port $top_ports {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
    set width [expr {$bit + 1}]
    if {[dict exists $widths $base]} {
      set width [expr {max($width, [lindex [dict get $widths $base] 1])}]
    }
    dict set widths $base [list $direction $width]
  } else {
    dict set widths $name [list $direction 0]
  }
}
set declarations {}
set connections {}
dict for {name item} $widths {
  lassign $item direction width
  if {$width > 0} {
    lappend declarations "  $direction \[[expr {$width - 1}]:0\] $name;"
  } else {
    lappend declarations "  $direction $name;"
  }
  lappend connections ".$name\($name\)"
}
set wrapper [file join $work_dir wrapper.v]
set target [open $wrapper w]
puts $target "module ${top}_wrapper ([join [dict keys $widths] {, }]);"
puts $target [join $declarations \n]
puts $target "  $model_cell u_model ([join $connections {, }]);"
puts $target "endmodule"
close $target

read_verilog $wrapper
link_design ${top}_wrapper
read_sdc $sdc
set_propagated_clock [all_clocks]
set clock_port [get_ports $clock_name]
set model [point_figures]

# every figure of either side, and a figure that only one side has fails
set row "%-16s %-16s %-20s %-4s %-11s %9s %9s %9s %8s  %s"
set lines {}
set failures {}
set worst [dict create]
set keys [lsort -unique [concat [dict keys $flat] [dict keys $model]]]
foreach key $keys {
  lassign $key corner port figure edge point
  set values {}
  foreach side [list $flat $model] {
    lappend values [expr {[dict exists $side $key] ? [dict get $side $key] : ""}]
  }
  lassign $values flat_value model_value
  if {$flat_value eq "" || $model_value eq ""} {
    set missing [expr {$flat_value eq "" ? "flat timing" : "the model"}]
    lappend failures "$corner $port $figure $edge at $point: $missing has no such arc"
    lappend lines [format $row $corner $port $figure $edge $point \
      [expr {$flat_value eq "" ? "-" : [format %.4f $flat_value]}] \
      [expr {$model_value eq "" ? "-" : [format %.4f $model_value]}] - - FAIL]
    continue
  }
  set difference [expr {$model_value - $flat_value}]
  set limit [expr {max($tolerance, $tolerance_share * abs($flat_value))}]
  set result pass
  if {abs($difference) > $limit} {
    set result FAIL
    lappend failures [format "%s %s %s %s at %s: model %.4f, flat %.4f ns" $corner $port $figure $edge \
      $point $model_value $flat_value]
  }
  lappend lines [format $row $corner $port $figure $edge $point [format %.4f $flat_value] \
    [format %.4f $model_value] [format %+.4f $difference] [format %.4f $limit] $result]
  set item [list $corner $figure]
  if {![dict exists $worst $item] || abs($difference) > abs([lindex [dict get $worst $item] 0])} {
    dict set worst $item [list $difference $port $edge $point]
  }
}

# the models' figures by port group and point, bits and edges together
set groups [dict create]
dict for {key value} $model {
  lassign $key corner port figure edge point
  regsub {\[[0-9]+\]$} $port {} group
  dict lappend groups [list $corner $group $figure $point] $value
}

set stream [open $report_file w]
puts $stream "models against flat timing at [llength $points] points (input edge ns/output load pF:\
  [join [lmap point $points {join $point /}] {, }]), limit $tolerance ns or [expr {round($tolerance_share * 100)}]%"
puts $stream [format $row corner port figure edge point flat_ns model_ns diff_ns limit_ns result]
puts $stream [join $lines \n]
puts $stream "\nworst differences"
dict for {item triple} $worst {
  puts $stream [format "%-16s %-20s %+9.4f  %s %s at %s" {*}$item {*}$triple]
}
puts $stream "\nmodel figures by port group and point, least and most over bits and edges"
foreach item [lsort [dict keys $groups]] {
  set values [dict get $groups $item]
  puts $stream [format "%-16s %-16s %-20s %-11s %9.4f %9.4f" {*}$item \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
close $stream

set summary {}
dict for {item triple} $worst {
  lappend summary [format "%s %s %+.4f" {*}$item [lindex $triple 0]]
}
set text "[llength $keys] figures at [llength $points] points of input edge and load, worst differences\
  [join $summary {, }] ns"
if {[llength $failures] > 0} {
  fail "[llength $failures] of [llength $keys] figures off by more than $tolerance ns or\
    [expr {round($tolerance_share * 100)}]% (first [lindex $failures 0]); $text"
}
puts "PASS $::env(CHECK_NAME): $text"
