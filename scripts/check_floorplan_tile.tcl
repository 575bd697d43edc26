set failures 0

proc verdict {ok item text} {
  global failures
  if {$ok} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr failures
  }
}

# targets
# the outline frozen at the RTL freeze, which a starting utilization of 54%
# sized; later releases keep the outline, so the utilization may only fall
set target_outline {617.28 623.70}
set target_utilization 54.0
set utilization_tolerance 1.0
set target_chains 3
set chain_length_range {300 500}
set chain_spread 0.1
set allowed_layers {Metal1 Metal2 Metal3 Metal4}
set supply_layer Metal5
set east_corner_fraction 0.25
set supply_share_limit 0.10
# spare cells, in percent of the other placed cells
set spare_band {1.5 2.5}

if {[catch {
  namespace eval flow {
    source flow/tile/settings.tcl
  }
  set floorplan_def $::env(TILE_FLOORPLAN_DEF)
  set placed_def $::env(TILE_PLACED_DEF)
  foreach path [list $floorplan_def $placed_def] {
    if {![file readable $path]} {
      error "$path is missing"
    }
  }
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_def $placed_def
} message]} {
  puts "FAIL setup: $message"
  exit 1
}

set db [ord::get_db]
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# flow settings
verdict [expr {$flow::signal_layers eq "[lindex $allowed_layers 0]-[lindex $allowed_layers end]"}] \
  settings "signal layers $flow::signal_layers"
verdict [expr {$flow::south_pin_layer in $allowed_layers && $flow::east_pin_layer in $allowed_layers}] \
  settings "pin layers $flow::south_pin_layer and $flow::east_pin_layer"
verdict [expr {$flow::scan_chains == $target_chains}] settings "$flow::scan_chains scan chains"
verdict [expr {$flow::die_size eq $target_outline}] settings "outline $flow::die_size um"

# starting utilization, from the cells after the scan swap
set core_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set core_area [expr {$core_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set cell_area 0.0
set in_components 0
set floorplan_die ""
set source [open $floorplan_def]
while {[gets $source line] >= 0} {
  if {[regexp {^DIEAREA (.*) ;} $line -> floorplan_die]} {
    continue
  }
  if {[regexp {^COMPONENTS } $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    set in_components 0
  } elseif {$in_components && [regexp {^\s*- \S+ (\S+)} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      verdict 0 utilization "unknown cell $master_name"
      continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
close $source
set placed_die "( [$die xMin] [$die yMin] ) ( [$die xMax] [$die yMax] )"
verdict [expr {$floorplan_die eq $placed_die && [microns [$die dx]] == [lindex $target_outline 0]
  && [microns [$die dy]] == [lindex $target_outline 1]}] outline "die $placed_die, as floorplanned"
set utilization [expr {100.0 * $cell_area / $core_area}]
verdict [expr {$utilization <= $target_utilization + $utilization_tolerance}] utilization \
  [format "%.2f%% after the scan swap (%.0f um2 in %.0f um2), at most %.1f%%" $utilization $cell_area $core_area \
    [expr {$target_utilization + $utilization_tolerance}]]
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "note: %.2f%% once placed and repaired, without fill" [expr {100.0 * $placed_area / $core_area}]]

# signal pins
set pins_failed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {$boxes eq {}} {
    verdict 0 pins "$name is not placed"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set edges {}
  if {[$box yMin] == [$die yMin]} {lappend edges south}
  if {[$box yMax] == [$die yMax]} {lappend edges north}
  if {[$box xMin] == [$die xMin]} {lappend edges west}
  if {[$box xMax] == [$die xMax]} {lappend edges east}
  if {[string match seg_* $name]} {
    set corner_limit [expr {[$die yMax] - $east_corner_fraction * [$die dy]}]
    set ok [expr {$edges eq "east" && [$box yMin] >= $corner_limit}]
    set reach [expr {$east_corner_fraction * [microns [$die dy]]}]
    set want [format "the east edge within %.0f um of the north-east corner" $reach]
  } else {
    set ok [expr {$edges eq "south"}]
    set want "the south edge"
  }
  if {$layer ni $allowed_layers} {
    set ok 0
  }
  set where [format "%s at (%.2f, %.2f) on %s" [expr {$edges eq {} ? "inside" : $edges}] \
    [microns [$box xMin]] [microns [$box yMin]] $layer]
  if {!$ok} {
    verdict 0 pins "$name: $where, wanted on $want"
    incr pins_failed
  }
  lappend pin_sides([expr {[string match seg_* $name] ? "east" : "south"}]) $name
}
foreach side {south east} {
  if {[info exists pin_sides($side)]} {
    puts "note: [llength $pin_sides($side)] signal pins meant for the $side edge"
  }
}
verdict [expr {$pins_failed == 0}] pins "every signal pin on its edge and layer, $pins_failed not"

# supply pins
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    verdict 0 supply "no $net_name pin"
    continue
  }
  set straps 0
  set width 0
  set other {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ne $supply_layer} {
        lappend other $layer
      } elseif {[$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]} {
        incr straps
        set width [expr {$width + [$box getDY]}]
      }
    }
  }
  set text "$net_name has $straps $supply_layer straps across the tile as pins"
  if {$other ne {}} {
    append text ", and pins on [lsort -unique $other]"
  }
  verdict [expr {$straps >= 2 && $other eq {}}] supply $text
  set share [expr {double($width) / [$die dy]}]
  verdict [expr {$share <= $supply_share_limit}] supply \
    [format "$net_name straps take %.1f%% of $supply_layer" [expr {100 * $share}]]
}

# signal wires
set in_nets 0
set high {}
set source [open $placed_def]
while {[gets $source line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets} {
    foreach {-> layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER) (\S+)} $line] {
      if {$layer ni $allowed_layers} {
        lappend high $layer
      }
    }
  }
}
close $source
set text "signal wires on [join $allowed_layers {, }] only"
if {$high ne {}} {
  append text ", found [lsort -unique $high]"
}
verdict [expr {$high eq {}}] routing $text

# cells by kind
proc master_has {master pin} {
  return [expr {[$master findMTerm $pin] ne "NULL"}]
}
proc is_repeater {inst} {
  set master [$inst getMaster]
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {incr inputs}
    if {[$mterm getIoType] eq "OUTPUT"} {incr outputs}
  }
  return [expr {$inputs == 1 && $outputs == 1 && [regexp {_(buf|inv|dlygate)} [$master getName]]}]
}

set scan_flops {}
set clock_gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # a spare gate's scan enable is tied, like its other inputs
  if {[master_has $master GATE] && [master_has $master SCE] && ![string match spare_* [$inst getName]]} {
    lappend clock_gates [$inst getName]
  }
  if {[master_has $master CLK] && [master_has $master D]} {
    if {[master_has $master SCD]} {
      lappend scan_flops [$inst getName]
    } else {
      verdict 0 scan "[$inst getName] is a flop without scan ([$master getName])"
    }
  }
}

# scan inputs and scan output ports reached from a net through repeaters
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {$nets ne {}} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop [$inst getName]]
      } elseif {[is_repeater $inst]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend nets [$pin getNet]
          }
        }
      }
    }
  }
  return $found
}

# input port that drives a net through repeaters, if any
proc driven_by_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_repeater [$iterm getInst]]} {
        foreach pin [[$iterm getInst] getITerms] {
          if {[$pin isInputSignal]} {
            set next [$pin getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# chains
set on_chain [dict create]
set lengths {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    verdict 0 chains "scan_in\[$chain\] drives nothing"
    lappend lengths 0
    continue
  }
  set net [$bterm getNet]
  set length 0
  set end ""
  set last ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set count [llength $loads]
      verdict 0 chains "chain $chain splits or stops after $length flops ($count scan loads on [$net getName])"
      break
    }
    lassign [lindex $loads 0] kind name
    if {$kind eq "port"} {
      set end $name
      break
    }
    if {[dict exists $on_chain $name]} {
      verdict 0 chains "$name is met twice"
      break
    }
    dict set on_chain $name $chain
    incr length
    set last $name
    set net [[[$block findInst $name] findITerm Q] getNet]
    if {$net eq "NULL"} {
      verdict 0 chains "$name drives nothing from Q"
      break
    }
  }
  set reached [expr {$end eq {} ? {no end} : $end}]
  verdict [expr {$end eq "scan_out\[$chain\]"}] chains "chain $chain: scan_in\[$chain\] to $reached, $length flops"
  if {$last ne ""} {
    set source_port [driven_by_port [[[$block findInst $last] findITerm D] getNet]]
    if {$source_port in $flow::asynchronous_inputs} {
      verdict 0 chains "chain $chain ends on $last, the first register of $source_port"
    }
  }
  lappend lengths $length
}
set total [llength $scan_flops]
set missing [expr {$total - [dict size $on_chain]}]
verdict [expr {$missing == 0}] chains "$total scan flops, $missing off every chain"
set mean [expr {double($total) / $target_chains}]
lassign $chain_length_range shortest longest
foreach length $lengths {
  set ok [expr {$length >= $shortest && $length <= $longest && abs($length - $mean) <= $chain_spread * $mean}]
  if {!$ok} {
    set spread [expr {int($chain_spread * 100)}]
    verdict 0 chains [format "a chain of %d flops, against %d to %d and within %d%% of %.0f" \
      $length $shortest $longest $spread $mean]
  }
}
puts "note: chain lengths $lengths"

# scan enable of every scan flop and clock gate
set enable_loads {}
set nets [list [[$block findBTerm scan_en] getNet]]
set seen {}
while {$nets ne {}} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCE"} {
      dict set enable_loads [$inst getName] 1
    } elseif {[is_repeater $inst]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend nets [$pin getNet]
        }
      }
    }
  }
}
set unreached 0
foreach name [concat $scan_flops $clock_gates] {
  if {![dict exists $enable_loads $name]} {
    incr unreached
  }
}
verdict [expr {$unreached == 0}] scan_enable \
  "$unreached of $total scan flops and [llength $clock_gates] clock gates without scan_en on SCE"

# spare groups: area, share of each region by register count
proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc is_tie {inst} {
  return [regexp {^sg13g2_tie(lo|hi)$} [[$inst getMaster] getName]]
}
proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
# net reached back from a net through repeaters
proc source_net {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return $net
    }
    set next NULL
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin isInputSignal]} {
        set next [$pin getNet]
      }
    }
    set net $next
  }
  return NULL
}

set spares {}
set groups [dict create]
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
    dict lappend groups [lindex [split [$inst getName] _] 1] $inst
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set other_area [expr {$placed_area - $spare_area}]
set share [expr {100.0 * $spare_area / $other_area}]
lassign $spare_band lowest highest
verdict [expr {$spares ne {} && $share >= $lowest && $share <= $highest}] spares [format \
  "%d groups, %.0f um2, %.2f%% of the other %.0f um2 of placed cells, band %.1f%% to %.1f%%" \
  [dict size $groups] $spare_area $share $other_area $lowest $highest]

set registers [dict create]
set placed_groups [dict create]
foreach region $flow::spare_regions {
  dict set registers $region 0
  dict set placed_groups $region 0
}
set reset_roots [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]] || ![master_has $master CLK] || ![master_has $master D]} {
    continue
  }
  dict incr registers [flow::spare_region_of {*}[centre $inst]]
  set root [source_net [[$inst findITerm RESET_B] getNet]]
  if {$root ne "NULL"} {
    dict incr reset_roots [$root getName]
  }
}
dict for {group members} $groups {
  set x 0.0
  set y 0.0
  foreach inst $members {
    lassign [centre $inst] member_x member_y
    set x [expr {$x + $member_x / [llength $members]}]
    set y [expr {$y + $member_y / [llength $members]}]
  }
  dict incr placed_groups [flow::spare_region_of $x $y]
}
set register_total [tcl::mathop::+ 0 {*}[dict values $registers]]
set shares {}
set uneven 0
foreach region $flow::spare_regions {
  set expected [expr {double([dict size $groups]) * [dict get $registers $region] / max(1, $register_total)}]
  set count [dict get $placed_groups $region]
  lappend shares [format "%s %d for %.1f" $region $count $expected]
  if {abs($count - $expected) > max(1.0, 0.5 * $expected) || ($expected >= 1.0 && $count == 0)} {
    verdict 0 spares [format "%s holds %d groups, where its %d of %d registers ask for %.1f" \
      $region $count [dict get $registers $region] $register_total $expected]
    incr uneven
  }
}
verdict [expr {$register_total > 0 && $uneven == 0}] spares \
  "groups by region, against the share of the registers: [join $shares {, }]"

# spare flops on the free-running clock, the retimed reset, a tie and a chain
set reset_name [lindex [lsort -integer -decreasing -stride 2 -index 1 $reset_roots] 0]
set reset_root [$block findNet $reset_name]
set faults {}
set flops 0
foreach inst $spares {
  set name [$inst getName]
  if {![master_has [$inst getMaster] SCD]} {
    continue
  }
  incr flops
  set clock [source_net [[$inst findITerm CLK] getNet]]
  if {$clock eq "NULL" || [$block findBTerm clk] eq "NULL" || [[$block findBTerm clk] getNet] ne $clock} {
    lappend faults "$name clocked from [expr {$clock eq {NULL} ? {nothing} : [$clock getName]}]"
  }
  set reset [source_net [[$inst findITerm RESET_B] getNet]]
  if {$reset eq "NULL" || $reset ne $reset_root || [llength [$reset getBTerms]] > 0} {
    lappend faults "$name reset from [expr {$reset eq {NULL} ? {nothing} : [$reset getName]}]"
  }
  set data [driver_of [[$inst findITerm D] getNet]]
  if {$data eq "NULL" || ![is_tie [$data getInst]]} {
    lappend faults "$name D not tied"
  }
  if {![dict exists $enable_loads $name]} {
    lappend faults "$name SCE off scan_en"
  }
  if {![dict exists $on_chain $name]} {
    lappend faults "$name on no chain"
  }
}
verdict [expr {$flops > 0 && $reset_root ne "NULL" && [llength [$reset_root getBTerms]] == 0 && $faults eq {}}] spares \
  [expr {$faults eq {} ? "$flops spare flops on clk, the reset $reset_name, tie cells and chains" : [join [lrange $faults 0 7] {; }]}]

# every other input on a tie cell, every output open
set faults {}
set others 0
foreach inst $spares {
  if {[master_has [$inst getMaster] SCD] || [is_tie $inst]} {
    continue
  }
  incr others
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isInputSignal]} {
      set driver [driver_of [$iterm getNet]]
      if {$driver eq "NULL" || ![is_tie [$driver getInst]]} {
        lappend faults "$pin not tied"
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend faults "$pin drives a load"
          break
        }
      }
    }
  }
}
verdict [expr {$faults eq {}}] spares [expr {$faults eq {} ? "$others other spare cells, inputs tied and outputs open" : \
  [join [lrange $faults 0 7] {; }]}]

if {$failures > 0} {
  puts "check_floorplan_tile: FAIL ($failures)"
  exit 1
}
puts "check_floorplan_tile: PASS"
