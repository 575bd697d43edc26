source [file join [file dirname [info script]] settings.tcl]
source [file join $common scan.tcl]
source [file join $common spares.tcl]
open_stage scan

set block [ord::get_db_block]

# a point out of every macro and its keep-out, moved to the nearest side
proc clear_of_macros {x y} {
  set halo [units $::macro_halo]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - 2 * $halo}]
    set y0 [expr {[$box yMin] - 2 * $halo}]
    set x1 [expr {[$box xMax] + 2 * $halo}]
    set y1 [expr {[$box yMax] + 2 * $halo}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x0 - $x}] 0] [list [expr {$x1 - $x}] 0] [list 0 [expr {$y0 - $y}]] [list 0 [expr {$y1 - $y}]]]
      set move [lindex [lsort -real -index 0 [lmap move $moves {list [expr {abs([lindex $move 0]) + abs([lindex $move 1])}] {*}$move}]] 0]
      set x [expr {$x + [lindex $move 1]}]
      set y [expr {$y + [lindex $move 2]}]
    }
  }
  return [list $x $y]
}

# the hold register starts at the centroid of the macro pins that it holds
# (the tiles' hold pins and the SRAM enables), and stays there while the
# cells are spread around it
set hold_register [hold_register]
set pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[string match {hold} [[$iterm getMTerm] getName]] || [string match {?_MEN} [[$iterm getMTerm] getName]]} {
        lappend pins $iterm
      }
    }
  }
}
set x 0.0
set y 0.0
foreach pin $pins {
  set box [$pin getBBox]
  set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $pins]}]
  set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $pins]}]
}

lassign [clear_of_macros $x $y] x y
$hold_register setLocation [expr {round($x)}] [expr {round($y)}]
$hold_register setPlacementStatus FIRM
puts [format "global: hold register %s at %.1f %.1f um, centroid of %d macro pins" \
  [$hold_register getName] [microns $x] [microns $y] [llength $pins]]

# the reset synchronizer and its scan bypass start in the middle of the
# tiles' reset pins, which keeps the farthest of them as near as the L allows
set xs {}
set ys {}
foreach tile $tiles {
  set box [[[$block findInst $tile] findITerm rst_n] getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
lassign [clear_of_macros $x $y] x y
set reset_cells {}
foreach inst [$block getInsts] {
  if {[string match $reset_sync_pattern [$inst getName]]} {
    lappend reset_cells $inst
  }
}
if {$reset_cells eq {}} {
  error "global: no cell matches $reset_sync_pattern"
}
puts [format "global: %d reset synchronizer cells at %.1f %.1f um, middle of the tiles' reset pins" \
  [llength $reset_cells] [microns $x] [microns $y]]
foreach inst $reset_cells {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus FIRM
  set x [expr {$x + [[$inst getMaster] getWidth]}]
}

global_placement -timing_driven -density $place_density
$hold_register setPlacementStatus PLACED
foreach inst $reset_cells {
  $inst setPlacementStatus PLACED
}

# the synchronized reset's root is the bypass's output, behind the repeaters
# that synthesis and placement strung toward the tiles
set driver [driver_of [[$block findInst [lindex $tiles 0]] findITerm rst_n]]
while {[regexp {_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
  set driver [driver_of [[$driver getInst] findITerm A]]
}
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
puts "global: [buffer_tree scan_en $scan_tree_buffer $tree_fanout] scan enable buffers for $repeaters repeaters removed"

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
# spare, because the route stage puts a diode on each tile's reset pin
set repeaters [flatten_repeaters $reset_net]
puts "global: [buffer_tree [$reset_net getName] $tree_buffer [expr {$tree_fanout - 1}]] reset buffers from\
  [[$driver getInst] getName] for $repeaters repeaters removed"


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

# DAC words that a pin's cone reaches, from the words' register names
proc words_reached {iterm} {
  set words {}
  set pins [list $iterm]
  set seen [dict create]
  while {$pins ne {}} {
    set pin [lindex $pins 0]
    set pins [lrange $pins 1 end]
    set inst [$pin getInst]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$master findMTerm CLK] ne "NULL"} {
      if {[regexp {^u_collector\.dac_word(\d)\W} [$inst getName] -> word]} {
        lappend words $word
      }
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend pins $load
          }
        }
      }
    }
  }
  return [lsort -unique $words]
}

# centre of a list of pins' instances, in database units
proc centre_of {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [place_of [$iterm getInst]] load_x load_y
    set x [expr {$x + $load_x / [llength $iterms]}]
    set y [expr {$y + $load_y / [llength $iterms]}]
  }
  return [list [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
}

# fb_enable_q reaches each DAC word through a buffer of its own, so that a
# later change can act on one word alone; the buffers that synthesis and
# placement strung on it go first, a load that reaches one word moves to
# that word's buffer, and the rest (the clock gates' shared enable and the
# next flop of the chain) stays on the register
set registers {}
foreach inst [$block getInsts] {
  if {[string match {u_stream_rx.fb_enable_q*} [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend registers $inst
  }
}
if {[llength $registers] != 1} {
  error "global: [llength $registers] registers match u_stream_rx.fb_enable_q"
}
set enable_register [lindex $registers 0]
set buffers [buffers_on [[$enable_register findITerm Q] getNet]]
foreach iterm [[[$enable_register findITerm Q] getNet] getITerms] {
  if {[$iterm isInputSignal] && [string match {*_inv_*} [[[$iterm getInst] getMaster] getName]]} {
    lappend buffers {*}[buffers_on [[[$iterm getInst] findITerm Y] getNet]]
  }
}
if {$buffers ne {}} {
  remove_buffers {*}$buffers
}
set enable_net [[$enable_register findITerm Q] getNet]

# an inverter that serves several words is copied for each, so that every
# word's zeroing lies behind its own buffer
set word_loads [dict create]
set inverters 0
foreach iterm [$enable_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set words [words_reached $iterm]
  set inst [$iterm getInst]
  if {[llength $words] == 1} {
    dict lappend word_loads [lindex $words 0] $iterm
    continue
  }
  if {[llength $words] < 2 || ![string match {*_inv_*} [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set split [dict create]
  foreach load [$output getITerms] {
    if {[$load isInputSignal]} {
      set load_words [words_reached $load]
      dict lappend split [expr {[llength $load_words] == 1 ? [lindex $load_words 0] : "shared"}] $load
    }
  }
  if {[dict exists $split shared]} {
    continue
  }
  foreach word [dict keys $split] {
    set copy [odb::dbInst_create $block [$inst getMaster] "fb_enable_word${word}_inverter_$inverters"]
    set net [odb::dbNet_create $block "fb_enable_word${word}_inverted_$inverters"]
    foreach load [dict get $split $word] {
      $load disconnect
      $load connect $net
    }
    [$copy findITerm Y] connect $net
    lassign [centre_of [dict get $split $word]] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    dict lappend word_loads $word [$copy findITerm A]
  }
  $iterm disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr inverters
}
if {[dict size $word_loads] != 6} {
  error "global: fb_enable_q reaches [dict size $word_loads] DAC words alone, not 6"
}

set master [[ord::get_db] findMaster $word_enable_buffer]
foreach word [lsort -integer [dict keys $word_loads]] {
  set loads [dict get $word_loads $word]
  set buffer [odb::dbInst_create $block $master "fb_enable_word${word}_buffer"]
  set net [odb::dbNet_create $block "fb_enable_word$word"]
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  [$buffer findITerm A] connect $enable_net
  [$buffer findITerm X] connect $net
  lassign [centre_of $loads] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  puts "global: fb_enable_word$word drives [llength $loads] loads"
}
set shared {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal] && ![string match fb_enable_word* [[$iterm getInst] getName]]} {
    lappend shared [[$iterm getInst] getName]
  }
}
puts "global: fb_enable_q split by word after [llength $buffers] buffers removed and $inverters inverters copied;\
  shared loads left on it: $shared"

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
