# swap each flop for its scan twin, with the scan enable on the port's net
proc scan_swap {twins enable_port} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![dict exists $twins $old_master]} {
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }

    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $twins $old_master]] $name]
    foreach {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable_net
    incr count
  }
  return $count
}

# centre of an instance or of a pin's instance, in microns
proc place_of {object} {
  set box [$object getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# serpentine through items {object x y}: bands of the given height, taken
# northward or southward, each band west to east and east to west by turns
proc serpentine {items band northward} {
  set bands [dict create]
  foreach item $items {
    dict lappend bands [expr {int(floor([lindex $item 2] / $band))}] $item
  }
  set keys [lsort -integer [dict keys $bands]]
  if {!$northward} {
    set keys [lreverse $keys]
  }
  set order {}
  set eastward 1
  foreach key $keys {
    set row [lsort -real -index 1 [dict get $bands $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

# remove cells left driving nothing, back from a net without loads
proc remove_dangling {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dangling $input
  }
}

# stitch every scan flop into chains by place: the core is cut into columns
# of equal flop count, west to east, and each chain runs north through the
# west half of its column and back south through the east half, so both
# ends lie at the south edge
# a flop named in not_last, or whose name matches not_last_pattern, is moved
# off the end of its chain, because sign-off reads a chain that ends on a
# synchronizer's first stage as a crossing
# chains take the scan ports from index first_chain on
proc scan_stitch {chain_count in_port out_port band not_last {first_chain 0} {not_last_pattern ""}} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops [list $inst {*}[place_of $inst]]
    }
  }
  set flops [lsort -real -index 1 $flops]

  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * [llength $flops] / $chain_count}]
    set last [expr {($chain + 1) * [llength $flops] / $chain_count - 1}]
    set column [lrange $flops $first $last]
    set half [expr {[llength $column] / 2}]
    set order [concat [serpentine [lrange $column 0 [expr {$half - 1}]] $band 1] \
      [serpentine [lrange $column $half end] $band 0]]
    set last_name [[lindex $order end 0] getName]
    if {$last_name in $not_last || ($not_last_pattern ne "" && [string match $not_last_pattern $last_name])} {
      set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
    }

    set index [expr {$first_chain + $chain}]
    set scan_in [$block findBTerm "$in_port\[$index\]"]
    if {$scan_in eq "NULL"} {
      error "scan_stitch: no port $in_port\[$index\]"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "$in_port\[$index\]"]
      $scan_in connect $previous
    }
    foreach item $order {
      set inst [lindex $item 0]
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block "[$inst getName]_scan"]
      }
      set previous [$q getNet]
    }

    # the tie that held the scan output low goes
    set scan_out [$block findBTerm "$out_port\[$index\]"]
    if {$scan_out eq "NULL"} {
      error "scan_stitch: no port $out_port\[$index\]"
    }
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
      $scan_out disconnect
      remove_dangling $old
    }
    $scan_out connect $previous
    lappend lengths [llength $order]
  }
  return $lengths
}

# split items {object x y} into count groups of neighbours
proc split_by_place {items count} {
  if {$count <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set items [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set west_count [expr {$count / 2}]
  set cut [expr {round(double([llength $items]) * $west_count / $count)}]
  return [concat [split_by_place [lrange $items 0 [expr {$cut - 1}]] $west_count] \
    [split_by_place [lrange $items $cut end] [expr {$count - $west_count}]]]
}

# buffer tree from a port or a net to all its loads, built bottom up by place
proc buffer_tree {name master_name fanout} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    set root [$bterm getNet]
  } else {
    set root [$block findNet $name]
  }
  if {$root eq "NULL"} {
    error "buffer_tree: no port or net $name"
  }
  set prefix [regsub -all {[^A-Za-z0-9_]} $name _]
  set master [[ord::get_db] findMaster $master_name]
  set level {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend level [list $iterm {*}[place_of $iterm]]
    }
  }

  set depth 0
  set count 0
  while {[llength $level] > 1} {
    incr depth
    set groups [split_by_place $level [expr {([llength $level] + $fanout - 1) / $fanout}]]
    set level {}
    foreach group $groups {
      set tree_name "${prefix}_tree_${depth}_$count"
      set net [odb::dbNet_create $block $tree_name]
      set buffer [odb::dbInst_create $block $master "${tree_name}_buffer"]
      set x 0.0
      set y 0.0
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
        set x [expr {$x + [lindex $item 1] / [llength $group]}]
        set y [expr {$y + [lindex $item 2] / [llength $group]}]
      }
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $root
          set input $iterm
        }
      }
      $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $buffer setPlacementStatus PLACED
      lappend level [list $input $x $y]
      incr count
    }
  }
  return $count
}

# every load behind buffers and pairs of inverters on a net joins the net
# itself, and the repeaters go, so that one tree can serve all the loads;
# returns the count of repeaters removed
proc flatten_repeaters {root} {
  set block [ord::get_db_block]
  set nets [list [list $root 0]]
  set moved {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    lassign [lindex $nets $index] net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
        set output [lindex [lsearch -all -inline -not [lmap pin [$inst getITerms] \
          {expr {[$pin isOutputSignal] ? [$pin getNet] : {}}}] {}] 0]
        lappend nets [list $output [expr {$kind eq "inv" ? !$inverted : $inverted}]]
      } elseif {$inverted} {
        error "flatten_repeaters: [$inst getName] takes [$root getName] inverted"
      } elseif {$index > 0} {
        lappend moved $iterm
      }
    }
  }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $root
  }
  foreach name [lreverse [lmap item [lrange $nets 1 end] {[lindex $item 0] getName}]] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      remove_dangling $net
    }
  }
  return [expr {[llength $nets] - 1}]
}
