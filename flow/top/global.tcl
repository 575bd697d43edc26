source [file join [file dirname [info script]] settings.tcl]
source [file join $common scan.tcl]
source [file join $common spares.tcl]
open_stage scan

set block [ord::get_db_block]

# the registers of the one-cycle group start at the centroid of the macro
# pins that each reaches (a tile group's hold, tap and coefficient control
# pins, and the SRAM enables), and stay there while the cells are spread
# around them
set one_cycle [one_cycle_registers]
set one_cycle_cells {}
set one_cycle_offsets [dict create]
dict for {name pins} $one_cycle {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [$pin getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $pins]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $pins]}]
  }
  lassign [clear_of_macros $x $y] x y
  # registers with the same centroid start side by side
  set key [format "%.0f %.0f" $x $y]
  set register [$block findInst $name]
  if {[dict exists $one_cycle_offsets $key]} {
    set x [expr {$x + [dict get $one_cycle_offsets $key]}]
  }
  dict incr one_cycle_offsets $key [[$register getMaster] getWidth]
  $register setLocation [expr {round($x)}] [expr {round($y)}]
  $register setPlacementStatus FIRM
  lappend one_cycle_cells $register
  puts [format "global: one-cycle register %s at %.1f %.1f um, centroid of %d macro pins" \
    $name [microns $x] [microns $y] [llength $pins]]
}

# the reset synchronizer and its scan bypass start in the middle of the
# tiles' reset pins, which keeps its tree over the L as short as the L
# allows; each tile group's reset register and the bypass that drives its
# tiles' rst_n start in the middle of that group's reset pins
proc reset_pins_middle {tiles} {
  set xs {}
  set ys {}
  foreach tile $tiles {
    set box [[[[ord::get_db_block] findInst $tile] findITerm rst_n] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
}
# the cell that drives a group's tiles' rst_n, which must be one for the group
proc group_reset_driver {group_tiles} {
  set drivers {}
  foreach tile $group_tiles {
    set net [[[ord::get_db_block] findInst $tile] findITerm rst_n]
    set net [$net getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
  }
  set drivers [lsort -unique $drivers]
  if {[llength $drivers] != 1} {
    error "global: the reset pins of $group_tiles have [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}
set reset_cells {}
foreach {pattern group_tiles} [list $reset_sync_pattern $tiles {*}$tile_groups] {
  lassign [clear_of_macros {*}[reset_pins_middle $group_tiles]] x y
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend cells $inst
    }
  }
  if {$cells eq {}} {
    error "global: no cell matches $pattern"
  }
  if {$pattern ne $reset_sync_pattern} {
    lappend cells [group_reset_driver $group_tiles]
  }
  puts [format "global: %d cells of %s at %.1f %.1f um, middle of the reset pins of %s" \
    [llength $cells] $pattern [microns $x] [microns $y] $group_tiles]
  foreach inst $cells {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  lappend reset_cells {*}$cells
}

global_placement -timing_driven -density $place_density
foreach inst $one_cycle_cells {
  $inst setPlacementStatus PLACED
}
foreach inst $reset_cells {
  $inst setPlacementStatus PLACED
}

# still registers at the stream word's source
# the payload word and each tile group's tap fields load the stream word
# only at a configuration write, through a multiplexer that keeps their own
# value at every other edge; placement put each multiplexer beside its
# register, so the stream word, which changes at every advancing edge, ran
# across the L to all of them (0.46 mW of repeaters in release 2.1). Each
# multiplexer moves beside the word's source, so that the long wires carry
# the still value, and its register moves with it unless it is one of the
# one-cycle group, whose place is set by its tiles.
proc root_driver {iterm} {
  set driver [driver_of $iterm]
  while {$driver ne "NULL" && [string match {*_buf_*} [[[$driver getInst] getMaster] getName]]} {
    set driver [driver_of [[$driver getInst] findITerm A]]
  }
  return $driver
}
# loads behind buffers join the net itself, and the buffers go
proc flatten_buffers {root} {
  set block [ord::get_db_block]
  set nets [list $root]
  set moved {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match {*_buf_*} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {$index > 0} {
        lappend moved $iterm
      }
    }
  }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $root
  }
  foreach name [lreverse [lmap net [lrange $nets 1 end] {$net getName}]] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      remove_dangling $net
    }
  }
}

set one_cycle_names [dict keys $one_cycle]
set moved_cells 0
set moved_registers 0
set stages {}
foreach inst [$block getInsts] {
  if {[string match {u_stream_rx.delay_word*} [$inst getName]]} {
    lappend stages $inst
  }
}
foreach stage $stages {
  set source [root_driver [$stage findITerm D]]
  set word_net [$source getNet]
  flatten_buffers $word_net
  lassign [place_of $source] source_x source_y
  foreach load [$word_net getITerms] {
    set mux [$load getInst]
    if {![$load isInputSignal] || [[$mux getMaster] isSequential] || [[$mux getMaster] isBlock]} {
      continue
    }
    # the multiplexer and the single-input cells after it, down to a register
    # whose output comes back into the multiplexer
    set cone [list $mux]
    set output [lindex [lmap pin [$mux getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
    set register NULL
    while {$output ne "" && [$output getNet] ne "NULL"} {
      set next [lindex [lmap pin [[$output getNet] getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0]
      if {[llength [[$output getNet] getITerms]] != 2 || $next eq ""} {
        break
      }
      set cell [$next getInst]
      if {[[$cell getMaster] isSequential]} {
        if {[[$next getMTerm] getName] eq "D"} {
          set register $cell
        }
        break
      }
      set inputs [lmap pin [$cell getITerms] {expr {[$pin isInputSignal] && [$pin getNet] ne "NULL" ? $pin : [continue]}}]
      if {[llength $inputs] != 1} {
        break
      }
      lappend cone $cell
      set output [lindex [lmap pin [$cell getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
    }
    if {$register eq "NULL"} {
      continue
    }
    set feedback 0
    foreach pin [$mux getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [register_of $pin] eq $register} {
        set feedback 1
      }
    }
    if {!$feedback} {
      continue
    }
    if {[$register getName] ni $one_cycle_names} {
      lappend cone $register
      incr moved_registers
    }
    # the load strobe's last gates go along, or the strobe would cross the
    # L twice
    foreach pin [$mux getITerms] {
      if {![$pin isInputSignal] || [$pin getNet] eq "NULL" || [$pin getNet] eq $word_net
          || [register_of $pin] eq $register} {
        continue
      }
      for {set level 0} {$level < 2} {incr level} {
        set driver [root_driver $pin]
        if {$driver eq "NULL"} {
          break
        }
        set gate [$driver getInst]
        if {[[$gate getMaster] isSequential] || [[$gate getMaster] isBlock] || [string match u_stream_rx.* [$gate getName]]} {
          break
        }
        if {$gate ni $cone} {
          flatten_buffers [$driver getNet]
          foreach input [$gate getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [root_driver $input] ne "NULL"} {
              flatten_buffers [[root_driver $input] getNet]
            }
          }
          lappend cone $gate
        }
        set pin [lindex [lmap input [$gate getITerms] {expr {[$input isInputSignal] && [$input getNet] ne "NULL" ? $input : [continue]}}] 0]
        if {$pin eq ""} {
          break
        }
      }
    }
    flatten_buffers [[$register findITerm Q] getNet]
    foreach cell $cone {
      $cell setLocation [ord::microns_to_dbu $source_x] [ord::microns_to_dbu $source_y]
      $cell setPlacementStatus PLACED
      incr moved_cells
    }
  }
}
puts "global: $moved_cells cells of still registers beside the stream word's source, $moved_registers registers among them"

# the synchronized reset has its root at the bypass's output
set bypass {}
foreach inst $reset_cells {
  if {[string match $reset_sync_pattern [$inst getName]] && [string match {*_mux2_*} [[$inst getMaster] getName]]} {
    lappend bypass $inst
  }
}
if {[llength $bypass] != 1} {
  error "global: [llength $bypass] bypass multiplexers match $reset_sync_pattern"
}
set driver [[lindex $bypass 0] findITerm X]
set reset_net [$driver getNet]

# spare groups, ahead of the chains and the scan enable and reset trees,
# which then take their flops
insert_spares $spare_fraction $spare_bin $macro_halo $spare_regions spare_region_of \
  [[$block findBTerm clk] getNet] $reset_net [[$block findBTerm scan_en] getNet]

# top chains by place: the flops are cut into neighbourhoods, one a chain,
# each taken north through its west half and back south through its east
# half, so that both ends lie near the south edge
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops [list $inst {*}[place_of $inst]]
  }
}
set groups {}
foreach group [split_by_place $flops [llength $top_chains]] {
  set x 0.0
  foreach item $group {
    set x [expr {$x + [lindex $item 1] / [llength $group]}]
  }
  lappend groups [list $x $group]
}
set ports {}
foreach chain $top_chains {
  lappend ports [list [lindex [place_of [$block findBTerm "scan_in\[$chain\]"]] 0] $chain]
}
foreach entry [lsort -real -index 0 $groups] port [lsort -real -index 0 $ports] {
  set group [lsort -real -index 1 [lindex $entry 1]]
  set chain [lindex $port 1]
  set half [expr {[llength $group] / 2}]
  set order [concat [serpentine [lrange $group 0 [expr {$half - 1}]] $scan_band 1] \
    [serpentine [lrange $group $half end] $scan_band 0]]

  # a chain never ends on a synchronizer's first stage
  set last [lindex $order end 0]
  if {[string match $sync_first_pattern [$last getName]]} {
    set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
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
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    remove_dangling $old
  }
  $scan_out connect $previous
  puts "global: chain $chain of [llength $order] flops, last [[lindex $order end 0] getName]"
}

# buffers that placement strung on a net, followed to its loads
proc buffers_on {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match {*_buf_*} [[$inst getMaster] getName]]} {
      continue
    }
    lappend buffers [$inst getName]
    lappend buffers {*}[buffers_on [[$inst findITerm X] getNet]]
  }
  return $buffers
}

# scan enable gets a tree by place in place of the chains and the pair of
# inverters that synthesis and placement strung on it
set repeaters [flatten_repeaters [[$block findBTerm scan_en] getNet]]
puts "global: [buffer_tree scan_en $tree_buffer $tree_fanout] scan enable buffers for $repeaters repeaters removed"

# scan enable is held low in the mission mode, which is the mode that the
# flow's repairs time, so they would size its tree down and string its
# leaf buffers in series (the shift mode's flat timing, check-flat-timing-shift,
# found a scan enable path 0.75 ns short at 50 MHz through six leaf buffers in
# a row); the tree is kept whole against them
set kept 0
foreach net [$block getNets] {
  if {[string match scan_en_tree_* [$net getName]] || [$net getName] eq "scan_en"} {
    $net setDoNotTouch 1
    incr kept
  }
}
foreach inst [$block getInsts] {
  if {[string match scan_en_tree_*_buffer [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "global: $kept scan enable nets and buffers kept whole"

# the synchronized reset gets a tree by place as well, in place of the chain
# that placement strung toward the far tiles; every leaf keeps one load to
# spare, as the other trees do
set repeaters [flatten_repeaters $reset_net]
puts "global: [buffer_tree [$reset_net getName] $tree_buffer [expr {$tree_fanout - 1}]] reset buffers from\
  [[$driver getInst] getName] for $repeaters repeaters removed"

# the reset's assertion into the SRAMs' registers is a one-cycle path, which
# the repairs lengthened by stringing the leaf buffers in series, so the
# tree is kept whole against them as the scan enable's is
set reset_prefix "[regsub -all {[^A-Za-z0-9_]} [$reset_net getName] _]_tree_"
set kept 0
foreach net [$block getNets] {
  if {[string match $reset_prefix* [$net getName]] || $net eq $reset_net} {
    $net setDoNotTouch 1
    incr kept
  }
}
foreach inst [$block getInsts] {
  if {[string match ${reset_prefix}*_buffer [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "global: $kept reset nets and buffers kept whole"


# tile outputs drive their loads straight: repeaters landed in the gap over
# the tile row, which pulled the lower row's words up through the channel
# between the tiles rather than across the next tile on Metal5; the words
# are kept whole against later repairs, and the chain outputs, which run to
# the south edge, are left to them
set buffers {}
foreach tile $tiles {
  foreach iterm [[$block findInst $tile] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend buffers {*}[buffers_on [$iterm getNet]]
    }
  }
}
set buffers [lsort -unique $buffers]
if {$buffers ne {}} {
  remove_buffers {*}$buffers
}
puts "global: [llength $buffers] buffers taken off tile outputs"
set kept 0
foreach tile $tiles {
  foreach iterm [[$block findInst $tile] getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getBTerms]] == 0} {
      $net setDoNotTouch 1
      incr kept
    }
  }
}
puts "global: $kept tile output nets kept whole"

# every switching port meets one buffer, which takes the outside wire and
# load off the logic behind it
set master [[ord::get_db] findMaster $port_buffer]
set far_master [[ord::get_db] findMaster $far_port_buffer]
set added 0
set far_added 0

# a port's buffer sits at the port, but an output's sits beside its driver
# where that lies farther than port_reach away, so that a small cell such as
# a chain's last flop or a tile's output never drives the long wire alone
proc buffer_place {bterm net} {
  global port_reach
  lassign [place_of $bterm] x y
  if {[$bterm getIoType] eq "OUTPUT"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [place_of $iterm] driver_x driver_y
        if {abs($driver_x - $x) + abs($driver_y - $y) > $port_reach} {
          return [list 1 $driver_x $driver_y]
        }
      }
    }
  }
  return [list 0 $x $y]
}

foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set name "[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]_port"

  # a chain's last register drives a DAC bit and its scan output on one
  # net; each port gets a buffer and a net of its own name, or the load of
  # one would sit on the other's path
  if {[llength [$net getBTerms]] > 1} {
    $net rename "${name}_shared"
    foreach shared [$net getBTerms] {
      set shared_name [$shared getName]
      lassign [buffer_place $shared $net] far x y
      set buffer [odb::dbInst_create $block [expr {$far ? $far_master : $master}] \
        "[regsub -all {[^A-Za-z0-9_]} $shared_name _]_port_buffer"]
      set own [odb::dbNet_create $block $shared_name]
      $shared disconnect
      $shared connect $own
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $own
      $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $buffer setPlacementStatus PLACED
      if {$far} {
        $buffer setDoNotTouch 1
        incr far_added
      }
      incr added
    }
    continue
  }

  set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength $cells] == 1 && [string match {*_buf_*} [lindex $cells 0]]} {
    continue
  }
  lassign [buffer_place $bterm $net] far x y
  set buffer [odb::dbInst_create $block [expr {$far ? $far_master : $master}] "${name}_buffer"]
  set inner [odb::dbNet_create $block $name]
  # the port keeps the net of its own name, and the logic moves to the
  # inner one, so that no net is named like a port that it does not reach
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
  }
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  if {$far} {
    $buffer setDoNotTouch 1
    incr far_added
  }
  incr added
}
puts "global: $added port buffers added, $far_added of them beside a far driver"


# capture registers: every flop fed straight from an SRAM output sits just
# over that SRAM's pin edge, level with its pin; buffers that placement put
# in between go first
set buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [list $feeder_sram $delay_sram]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend buffers {*}[buffers_on [$iterm getNet]]
      }
    }
  }
}
set buffers [lsort -unique $buffers]
if {$buffers ne {}} {
  remove_buffers {*}$buffers
}
puts "global: [llength $buffers] buffers taken off SRAM outputs"
set captures [capture_registers]
foreach item $captures {
  lassign $item sram pin_x register
  set register_width [[$register getMaster] getWidth]
  $register setLocation [expr {$pin_x - $register_width / 2}] [expr {[[$sram getBBox] yMax] + [units $macro_halo]}]
  $register setPlacementStatus PLACED
}
puts "global: [llength $captures] capture registers at their SRAM pins"

save_stage global
