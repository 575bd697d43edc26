# mix of every spare group: short name, cell, count
set spare_mix {
  flop  sg13g2_sdfrbpq_1 2
  gate  sg13g2_slgcp_1   1
  mux2  sg13g2_mux2_1    2
  nand2 sg13g2_nand2_1   2
  nor2  sg13g2_nor2_1    2
  inv   sg13g2_inv_1     2
  and2  sg13g2_and2_1    1
  xor2  sg13g2_xor2_1    1
  buf8  sg13g2_buf_8     2
}
# every spare input but a flop's is tied low, at most this many to a tie cell
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
# a group is laid out in rows of this width before legalization, in microns
set spare_row_width 30.0

# area of the placed standard cells, in square microns
proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

proc spare_group_area {} {
  set db [ord::get_db]
  set area 0.0
  foreach {short cell count} $::spare_mix {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "spares: no cell $cell in the kit"
    }
    set area [expr {$area + $count * [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set tie [$db findMaster $::spare_tie]
  if {$tie eq "NULL"} {
    error "spares: no cell $::spare_tie in the kit"
  }
  set tie_area [expr {[ord::dbu_to_microns [$tie getWidth]] * [ord::dbu_to_microns [$tie getHeight]]}]
  return [expr {$area + [spare_tie_count] * $tie_area}]
}

# inputs of a cell that its group ties: all of them, or a flop's D alone
proc spare_tied_inputs {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT" &&
        ([$master findMTerm SCD] eq "NULL" || [$mterm getName] eq "D")} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# tie cells of a group
proc spare_tie_count {} {
  set inputs 0
  foreach {short cell count} $::spare_mix {
    incr inputs [expr {$count * [llength [spare_tied_inputs [[ord::get_db] findMaster $cell]]]}]
  }
  return [expr {($inputs + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
}

# the box pushed out of every macro and its keep-out by the shortest move,
# then into the core; all in database units
proc spare_clear_box {x0 y0 x1 y1 halo} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set mx0 [expr {[$box xMin] - $halo}]
    set my0 [expr {[$box yMin] - $halo}]
    set mx1 [expr {[$box xMax] + $halo}]
    set my1 [expr {[$box yMax] + $halo}]
    if {$x1 <= $mx0 || $x0 >= $mx1 || $y1 <= $my0 || $y0 >= $my1} {
      continue
    }
    set moves [list [list [expr {$mx0 - $x1}] 0] [list [expr {$mx1 - $x0}] 0] \
      [list 0 [expr {$my0 - $y1}]] [list 0 [expr {$my1 - $y0}]]]
    set move [lindex [lsort -integer -index 0 [lmap move $moves \
      {list [expr {abs([lindex $move 0]) + abs([lindex $move 1])}] {*}$move}]] 0]
    lassign $move -> dx dy
    set x0 [expr {$x0 + $dx}]
    set x1 [expr {$x1 + $dx}]
    set y0 [expr {$y0 + $dy}]
    set y1 [expr {$y1 + $dy}]
  }
  set core [$block getCoreArea]
  set dx [expr {max(0, [$core xMin] - $x0) - max(0, $x1 - [$core xMax])}]
  set dy [expr {max(0, [$core yMin] - $y0) - max(0, $y1 - [$core yMax])}]
  return [list [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
}

# count shared out over {key weight} items by largest remainder, as {key share}
proc largest_remainder {count items} {
  set total 0
  foreach item $items {
    incr total [lindex $item 1]
  }
  set shares {}
  set given 0
  foreach item $items {
    set quota [expr {$total == 0 ? 0.0 : double($count) * [lindex $item 1] / $total}]
    set whole [expr {int(floor($quota))}]
    lappend shares [list [lindex $item 0] $whole [expr {$quota - $whole}]]
    incr given $whole
  }
  set order [lsort -real -decreasing -index 2 [lmap share $shares {list [lindex $share 0] 0 [lindex $share 2]}]]
  set extra [dict create]
  foreach share [lrange $order 0 [expr {$count - $given - 1}]] {
    dict set extra [lindex $share 0] 1
  }
  return [lmap share $shares {
    list [lindex $share 0] [expr {[lindex $share 1] + ([dict exists $extra [lindex $share 0]] ? 1 : 0)}]
  }]
}

# points for count groups: the groups are shared out over the regions, then
# over square bins within each region, by register count (largest remainder
# at both steps), and each group goes to the register nearest the middle of
# its share of its bin's registers; regions are named by the command
# region_of, which takes x and y in microns
# returns {region x y} for each group
proc spare_points {count bin regions region_of} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set step [ord::microns_to_dbu $bin]
  set bins [dict create]
  foreach region $regions {
    dict set bins $region [dict create]
  }
  set total 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm D] eq "NULL" ||
        [string match spare_* [$inst getName]]} {
      continue
    }
    lassign [place_of $inst] x y
    set region [{*}$region_of $x $y]
    set key [list [expr {([ord::microns_to_dbu $x] - [$core xMin]) / $step}] \
      [expr {([ord::microns_to_dbu $y] - [$core yMin]) / $step}]]
    dict update bins $region region_bins {
      dict lappend region_bins $key [list $inst $x $y]
    }
    incr total
  }
  if {$total == 0} {
    error "spares: no registers to spread the groups by"
  }

  set points {}
  set region_weights [lmap region $regions {
    list $region [tcl::mathop::+ 0 {*}[lmap {key items} [dict get $bins $region] {llength $items}]]
  }]
  foreach region_share [largest_remainder $count $region_weights] {
    lassign $region_share region region_count
    set region_bins [dict get $bins $region]
    set bin_weights [lmap key [lsort [dict keys $region_bins]] {list $key [llength [dict get $region_bins $key]]}]
    foreach bin_share [largest_remainder $region_count $bin_weights] {
      lassign $bin_share key groups
      if {$groups == 0} {
        continue
      }
      foreach part [split_by_place [dict get $region_bins $key] $groups] {
        set x 0.0
        set y 0.0
        foreach item $part {
          set x [expr {$x + [lindex $item 1] / [llength $part]}]
          set y [expr {$y + [lindex $item 2] / [llength $part]}]
        }
        set nearest [lindex [lsort -real -index 0 [lmap item $part \
          {list [expr {hypot([lindex $item 1] - $x, [lindex $item 2] - $y)}] [lindex $item 1] [lindex $item 2]}]] 0]
        lappend points [list $region {*}[lrange $nearest 1 2]]
      }
    }
  }
  return $points
}

# groups of spare cells, count from the placed cell area, spread by
# register density; flops join the free-running clock, the synchronized
# reset and scan enable, and wait for the chains to take them; every other
# input is tied low and every output left open
# prints and returns the count of groups in each region
proc insert_spares {fraction bin halo regions region_of clock_net reset_net enable_net} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set cell_area [standard_cell_area]
  set group_area [spare_group_area]
  # rounded up, since repair and the trees add to the area that the
  # fraction is later held to
  set count [expr {max(1, int(ceil($fraction * $cell_area / $group_area)))}]
  puts [format "spares: %d groups of %.1f um2, %.2f%% of %.0f um2 of placed cells" \
    $count $group_area [expr {100.0 * $count * $group_area / $cell_area}] $cell_area]

  set tie_master [$db findMaster $::spare_tie]
  foreach mterm [$tie_master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      set tie_pin [$mterm getName]
    }
  }
  set row_width [ord::microns_to_dbu $::spare_row_width]
  set per_region [dict create]
  foreach region $regions {
    dict set per_region $region 0
  }
  set index 0
  foreach point [spare_points $count $bin $regions $region_of] {
    set group [format "spare_g%02d" $index]
    incr index

    # cells of the group, then its tie cells
    set cells {}
    set tied {}
    foreach {short cell number} $::spare_mix {
      set master [$db findMaster $cell]
      for {set copy 0} {$copy < $number} {incr copy} {
        set inst [odb::dbInst_create $block $master "${group}_${short}_$copy"]
        lappend cells $inst
        foreach pin [spare_tied_inputs $master] {
          lappend tied [$inst findITerm $pin]
        }
        if {[$master findMTerm SCD] ne "NULL"} {
          [$inst findITerm CLK] connect $clock_net
          [$inst findITerm RESET_B] connect $reset_net
          [$inst findITerm SCE] connect $enable_net
        }
      }
    }
    set tie_index 0
    for {set first 0} {$first < [llength $tied]} {incr first $::spare_tie_fanout} {
      set tie [odb::dbInst_create $block $tie_master "${group}_tie_$tie_index"]
      set net [odb::dbNet_create $block "${group}_low_$tie_index"]
      [$tie findITerm $tie_pin] connect $net
      foreach iterm [lrange $tied $first [expr {$first + $::spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      lappend cells $tie
      incr tie_index
    }

    # repair must neither remove nor resize them; the flops stay free,
    # because the tree builder stops at a register that it may not touch
    foreach inst $cells {
      if {[$inst findITerm SCD] eq "NULL"} {
        $inst setDoNotTouch 1
      }
    }

    # rows of cells around the point, clear of macros, for legalization to finish
    set row_height [[[lindex $cells 0] getMaster] getHeight]
    set rows [list {}]
    set width 0
    foreach inst $cells {
      set cell_width [[$inst getMaster] getWidth]
      if {$width > 0 && $width + $cell_width > $row_width} {
        lappend rows {}
        set width 0
      }
      lset rows end [concat [lindex $rows end] [list $inst]]
      incr width $cell_width
    }
    set box_width [tcl::mathfunc::max {*}[lmap row $rows {
      tcl::mathop::+ 0 {*}[lmap inst $row {[$inst getMaster] getWidth}]
    }]]
    set box_height [expr {[llength $rows] * $row_height}]
    lassign $point region x y
    dict incr per_region $region
    set x0 [expr {[ord::microns_to_dbu $x] - $box_width / 2}]
    set y0 [expr {[ord::microns_to_dbu $y] - $box_height / 2}]
    lassign [spare_clear_box $x0 $y0 [expr {$x0 + $box_width}] [expr {$y0 + $box_height}] \
      [ord::microns_to_dbu $halo]] x0 y0
    set y $y0
    foreach row $rows {
      set x $x0
      foreach inst $row {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
      }
      incr y $row_height
    }
    puts [format "spares: %s in %s at %.1f %.1f um" $group $region \
      [ord::dbu_to_microns [expr {$x0 + $box_width / 2}]] [ord::dbu_to_microns [expr {$y0 + $box_height / 2}]]]
  }
  puts "spares: groups by region: $per_region"
  return $per_region
}
