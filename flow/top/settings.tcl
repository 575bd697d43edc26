set root [file normalize [file join [file dirname [info script]] .. ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# inputs
set design kdp_top
set build [setting TOP_BUILD [file join $root build top]]
set netlist [setting TOP_NETLIST [file join $root build synth kdp_top kdp_top.v]]
set sdc [setting TOP_SDC [file join $root constraints kdp_top.func150.sdc]]
set shift_sdc [setting TOP_SHIFT_SDC [file join $root constraints kdp_top.shift.sdc]]
set tile_lef [setting TILE_LEF [file join $root build tile views kdp_tile.flow.lef]]
set tile_full_lef [setting TILE_FULL_LEF [file join $root build tile views kdp_tile.lef]]
set tile_lib [setting TILE_LIB [file join $root build tile views kdp_tile_slow_1p08V_125C.lib]]
set tile_lib_fast [setting TILE_LIB_FAST [file join $root build tile views kdp_tile_fast_1p32V_m40C.lib]]
set tile_lib_typical [setting TILE_LIB_TYPICAL [file join $root build tile views kdp_tile_typ_1p20V_25C.lib]]
set common [setting FLOW_COMMON [file join $root flow common]]
set threads $::env(THREADS)

# kit, as flow/common/kit.tcl reads it
set corner slow_1p08V_125C
set platform_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set cell_lib [file join $platform_dir lib sg13g2_stdcell_$corner.lib]
set sram_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]
set feeder_sram RM_IHPSG13_1P_256x32_c2_bm_bist
set delay_sram RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_lefs {}
set sram_libs {}
foreach master [list $feeder_sram $delay_sram] {
  lappend sram_lefs [file join $sram_dir lef $master.lef]
  lappend sram_libs [file join $sram_dir lib ${master}_$corner.lib]
}
set site CoreSite
set dont_use_cells {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1}

# the reset's assertion reaches the SRAMs through the registers' clears
# within one cycle, so timing runs through the clear arcs, which the timer
# leaves out by default
set sta_preset_clear_arcs_enabled 1

# setup at the slow corner, hold at both, and the typical corner for the
# views alone; the kit's SRAMs are characterized at -55 C where the cells
# are at -40 C
set timing_corners {slow fast}
set corner_names [dict create slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C]
set corner_libs [dict create \
  slow [concat [list $cell_lib] $sram_libs [list $tile_lib]] \
  typical [concat [list [file join $platform_dir lib sg13g2_stdcell_typ_1p20V_25C.lib]] \
    [lmap master [list $feeder_sram $delay_sram] {file join $sram_dir lib ${master}_typ_1p20V_25C.lib}] \
    [list $tile_lib_typical]] \
  fast [concat [list [file join $platform_dir lib sg13g2_stdcell_fast_1p32V_m40C.lib]] \
    [lmap master [list $feeder_sram $delay_sram] {file join $sram_dir lib ${master}_fast_1p32V_m55C.lib}] \
    [list $tile_lib_fast]]]

# instances
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5}
set tile_master kdp_tile
# feeder of tile s is the 1P macro under u_feeder<s>
set feeder_pattern {u_feeder%d[./]}

# floorplan targets
# the starting utilization that sized the outline at the RTL freeze, and that
# outline, frozen since: bounding rectangle and the notch's south-west corner
set utilization 0.52
set frozen_outline {2831.26 2745.90 1388.92 1128.87}
# notch over bounding rectangle, as a fraction
set notch_fraction {3 10}

# floorplan strips, in microns
# die to core margin on every edge, notch edges included
set core_margin 10.0
# vertical signals to the upper row run in the west strip
set west_strip 70.0
set tile_channel 24.0
# collector registers and DAC pins along the two notch edges
set collector_strip 40.0
# capture registers and feeder logic between an SRAM's pin edge and its tile
set capture_band 60.0
# an SRAM's back edge to the tile row below it
set sram_back_gap 30.0
# south arm tiles from the elbow
set south_arm_gap 20.0
# placement keep-out around every macro
set macro_halo 4.0

# layers
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_pitch 2.4
set pin_length 1.0
set notch_blocked_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

# power grid
set power_net VDD
set ground_net VSS
set rail_width 0.44
# TopMetal1 upright and TopMetal2 across, VDD and VSS alternating at half
# the pitch. Each tile is filled on both layers but for lanes at these tile
# coordinates and every half pitch (the tile's fill stage), so the tiles are
# placed a whole number of pitches apart, each with the same strap on each
# lane, and the grid takes its offsets from them.
set tm1_width 4.0
set tm1_pitch 80.16
# (TOP_TILE_LANE_X moves the lanes, for the grid check's bad case alone)
set tile_lane_x [setting TOP_TILE_LANE_X 20.04]
# TopMetal2 stays at or under 5 um wide, so the wide-line spacing rule never applies
set tm2_width 4.0
set tm2_pitch 56.7
set tile_lane_y 14.175
set sram_m5_width 2.2
set sram_m5_pitch 20.0
set sram_m5_offset 6.0

# placement
set place_density 0.60
# the tiles' pins of the one-cycle group; the registers behind them and
# behind the SRAMs' enables start at the middle of the pins that they reach
set one_cycle_pins {hold coef_index* coef_load coef_swap tap_write tap_index* tap_data*}
set capture_reach 50.0
# one buffer at each switching port; an output driven from farther than
# port_reach (um) gets the stronger one, beside its driver
set port_buffer sg13g2_buf_4
set far_port_buffer sg13g2_buf_8
set port_reach 200.0
# buffer trees of scan enable and the synchronized reset, at the kit's
# fanout limit; both are kept whole against the repairs, so they are built
# of buffers that drive their longest branches alone
set tree_buffer sg13g2_buf_8
set tree_fanout 8
# reset synchronizer and its scan bypass, placed together, and each tile
# group's reset register, placed with its scan bypass between its two tiles
set reset_sync_pattern {u_reset_sync.*}
set tile_groups {group0_rst_q* {u_tile0 u_tile1} group1_rst_q* {u_tile2 u_tile3} group2_rst_q* {u_tile4 u_tile5}}
# spare groups for about 5% of the placed cell area, shared out by register
# count over these regions of the L and over square bins within each; they
# are counted after global placement, and the clock tree and the repairs add
# about a tenth to the cell area after that
set spare_fraction 0.056
set spare_bin 200.0
set spare_regions {west_strip collector_strip_west collector_strip_south elbow west_arm south_arm}

# long nets planned after global placement, each class with its routing
# layers, repeater and wire spacing as a multiple of the layer's: the
# broadcast word from kdp_bcast to the six tiles, each tile group's hold,
# tap and coefficient control registers, the feeder payload, and the DAC
# words. The broadcast word changes at every advancing edge. Held to Metal4
# and Metal5 at the layers' own spacing, its 33 wires read 0.151 fF/um at
# sign-off against 0.134 fF/um spread over Metal2 to Metal5, since each runs
# beside the others over most of its length; at twice the spacing they keep
# the two layers' third of the resistance without that coupling.
set long_net_classes {
  broadcast {Metal4-Metal5 sg13g2_buf_4 2}
  group {Metal2-Metal5 sg13g2_buf_4 1}
  payload {Metal2-Metal5 sg13g2_buf_4 1}
  dac {Metal2-Metal5 sg13g2_buf_4 1}
}
# every planned wire ends at this slew or less at the slow corner, three
# quarters of the 0.595 ns that the SRAMs' inputs allow, the tightest limit
# among the classes' loads
set long_net_slew 0.45

# clock tree, under the kit's fanout limit of 8 at every level
set clock_fanout 8
# macro clock pins hang on the tree through a buffer of their own, on the
# nearest of these tree nets that lands them within the tolerance, in ns
set clock_pin_buffer sg13g2_buf_8
set clock_candidates 12
set clock_tolerance 0.03
# leaves are sized for the clock-pin slew limit rather than for sharp edges
set clock_sink_slew 0.150
# every clock net's drivers are sized for this slew at the slow corner; the
# routed and filled tree read up to 20 ps over the placement estimate on the
# turn delay's leaves, so the aim keeps that much under the 150 ps limit
set clock_node_slew 0.120
# a clock gate's net over the aim gets its tree cells within this reach, in
# um, or else this buffer beside it
set clock_gate_reach 10.0
set clock_gate_buffer sg13g2_buf_4
# hold is repaired to this margin, in ns, which the routed layout keeps
# after up to hold_rounds repairs on its extracted wires; the extracted
# wires time hold within a few ps of sign-off
set hold_margin 0.03
set hold_rounds 3
# hold into the SRAMs needs a margin of its own, which their clock pins
# get as extra hold uncertainty in the flow's sessions alone
set sram_hold_margin 0.1
# power recovery after the hold repair gives the slack above this margin,
# in ns, to smaller cells; routing and the fill take about a tenth of it
set recover_setup_margin 0.25

# routing: capacity kept back on each layer for the detailed router, and
# diodes for the tiles' pins and the antenna repair
set layer_adjustments {Metal2 0.15 Metal3 0.30 Metal4 0.10 Metal5 0.15}
set diode_cell sg13g2_antennanp
# the stricter antenna deck read nets at 198 of 200 that the router's repair
# had left under its 10% margin, so the repair aims 20% under the limit
set antenna_margin 20
# decaps in the rows, placed ahead of detailed routing so that the router keeps
# its Metal1 spacing to them; the plain fill cells leave the L under the kit's
# minimum Activ density, and the rows leave no room for Activ fill
set fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

# scan: the top's chains on ports 18 to 20, stitched in bands of this height
set top_chains {18 19 20}
set scan_band 30.0
# first stage of the reset synchronizer, which no chain may end on
set sync_first_pattern {*first_stage*}

# used by every stage

proc read_libraries {} {
  foreach lib [dict get $::corner_libs slow] {
    read_liberty $lib
  }
}

# with corners, each corner gets its own libraries
proc open_stage {stage {corners {}}} {
  set_thread_count $::threads
  if {$corners eq {}} {
    read_libraries
  } else {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [dict get $::corner_libs $corner] {
        read_liberty -corner $corner $lib
      }
    }
  }
  read_db [file join $::build $stage.odb]
  read_sdc -mode func $::sdc
  uplevel #0 [list source [file join $::common rc.tcl]]
  set_dont_use $::dont_use_cells
}

# the shift constraints at each timing corner, for the repairs after the
# clock tree; gives the names of all scenes, the mission corners first
proc open_shift_mode {} {
  uplevel #0 [list source [file join $::common modes.tcl]]
  set corner_libs {}
  foreach corner $::timing_corners {
    lappend corner_libs $corner [dict get $::corner_libs $corner]
  }
  return [concat $::timing_corners [add_shift_mode $::shift_sdc $corner_libs]]
}

# the SRAMs' own hold margin, on top of the hold uncertainty of each mode's
# constraints; the flow's repairs see it, the written constraints do not
proc add_sram_hold_margin {} {
  set srams [get_cells -filter "ref_name == $::feeder_sram || ref_name == $::delay_sram" *]
  set pins [get_pins -of_objects $srams -filter "name =~ *_CLK"]
  foreach {mode file} [list func $::sdc shift $::shift_sdc] {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp {set_clock_uncertainty\s+-hold\s+([0-9.]+)} $text -> uncertainty]} {
      error "no hold uncertainty in $file"
    }
    set_mode $mode
    set_clock_uncertainty -hold [expr {$uncertainty + $::sram_hold_margin}] $pins
  }
  set_mode func
}

proc save_stage {stage} {
  write_db [file join $::build $stage.odb]
  write_def [file join $::build $stage.def]
}

proc snap {value step direction} {
  if {$direction eq "up"} {
    return [expr {int(ceil(double($value) / $step)) * $step}]
  }
  return [expr {int(floor(double($value) / $step)) * $step}]
}

# die and core of the L in database units: the notch corner is the one die
# vertex off the bounding rectangle, and the core is inset by the margin and
# snapped inward to the site grid
proc outline {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [$die xMax]
  set height [$die yMax]
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > 0 && $x < $width && $y > 0 && $y < $height} {
      set notch_x $x
      set notch_y $y
    }
  }
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::site]
    if {$site ne "NULL"} {
      break
    }
  }
  set site_width [$site getWidth]
  set site_height [$site getHeight]
  set m [units $::core_margin]
  return [dict create die_width $width die_height $height notch_x $notch_x notch_y $notch_y \
    site_width $site_width site_height $site_height \
    core_left [snap $m $site_width up] core_bottom [snap $m $site_height up] \
    core_right [snap [expr {$width - $m}] $site_width down] \
    core_top [snap [expr {$height - $m}] $site_height down] \
    core_notch_x [snap [expr {$notch_x - $m}] $site_width down] \
    core_notch_y [snap [expr {$notch_y - $m}] $site_height down]]
}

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

# drivers of each class of long net, by query
proc class_drivers {class} {
  set block [ord::get_db_block]
  set drivers {}
  switch $class {
    broadcast {
      foreach inst [$block getInsts] {
        if {[string match u_bcast.* [$inst getName]] && [$inst findITerm Q] ne "NULL"} {
          lappend drivers [$inst findITerm Q]
        }
      }
    }
    group {
      foreach name [dict keys [one_cycle_registers]] {
        lappend drivers [[$block findInst $name] findITerm Q]
      }
    }
    payload {
      foreach inst [$block getInsts] {
        if {[string match {u_stream_rx.word\\\[*} [$inst getName]] && [$inst findITerm Q] ne "NULL"} {
          lappend drivers [$inst findITerm Q]
        }
      }
    }
    dac {
      foreach bterm [$block getBTerms] {
        if {[string match dac_* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
          lappend drivers [driver_of [lindex [[$bterm getNet] getITerms] 0]]
        }
      }
    }
    default {
      error "wires: no class $class"
    }
  }
  if {$drivers eq {} || "NULL" in $drivers} {
    error "wires: class $class has no drivers or a driverless net"
  }
  return $drivers
}

# the nets and repeaters of a class's planned trees, which repair_design
# would cut again for its own wire length, are kept whole across it
proc keep_planned {class keep} {
  set count 0
  foreach driver [class_drivers $class] {
    set nets [list [$driver getNet]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
      set net [lindex $nets $index]
      $net setDoNotTouch $keep
      incr count
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^wire[0-9]+$} [$inst getName]]} {
          $inst setDoNotTouch $keep
          lappend nets [[$inst findITerm X] getNet]
        }
      }
    }
  }
  return $count
}

proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return NULL
}

# the register behind a pin, traced back through buffers and inverters;
# NULL where the pin is driven through logic or from a port
proc register_of {iterm} {
  set driver [driver_of $iterm]
  while {$driver ne "NULL" && ![[[$driver getInst] getMaster] isSequential]} {
    set inputs {}
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      return NULL
    }
    set driver [driver_of [lindex $inputs 0]]
  }
  if {$driver eq "NULL"} {
    return NULL
  }
  return [$driver getInst]
}

# the hold register of the first tile's group
proc hold_register {} {
  set register [register_of [[[ord::get_db_block] findInst [lindex $::tiles 0]] findITerm hold]]
  if {$register eq "NULL"} {
    error "no register drives the hold pin of [lindex $::tiles 0]"
  }
  return $register
}

proc one_cycle_pin {name} {
  foreach pattern $::one_cycle_pins {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# registers of the one-cycle group: those behind the tiles' one-cycle pins
# and the SRAMs' enables, each with the macro pins that it reaches
proc one_cycle_registers {} {
  set registers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$master eq $::tile_master} {
        set wanted [expr {[one_cycle_pin $pin]}]
      } else {
        set wanted [string match {?_MEN} $pin]
      }
      if {!$wanted || [$iterm getNet] eq "NULL"} {
        continue
      }
      set register [register_of $iterm]
      if {$register ne "NULL"} {
        dict lappend registers [$register getName] $iterm
      }
    }
  }
  return $registers
}

# loads of a net, followed through buffers and inverters to the cells or
# macros that use it
proc leaf_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set inputs 0
    set outputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        incr inputs
      } elseif {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend outputs $pin
      }
    }
    if {![$master isBlock] && ![$master isSequential] && $inputs == 1 && [llength $outputs] == 1} {
      lappend loads {*}[leaf_loads [[lindex $outputs 0] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# capture registers of every SRAM output, as {sram pin_x register} items
proc capture_registers {} {
  set captures {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni [list $::feeder_sram $::delay_sram]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set box [$iterm getBBox]
      foreach load [leaf_loads [$iterm getNet]] {
        set register [$load getInst]
        if {[[$register getMaster] isSequential]} {
          lappend captures [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] $register]
        }
      }
    }
  }
  return $captures
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc units {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# region of the L that a point in microns lies in: the collector strips
# along the notch's west and south edges (their corner goes with the south
# one), the west routing strip, the elbow under the west arm's lower row, and
# the rest of each arm
proc spare_region_of {x y} {
  if {![info exists ::region_outline]} {
    set ::region_outline [outline]
  }
  set notch_x [microns [dict get $::region_outline core_notch_x]]
  set notch_y [microns [dict get $::region_outline core_notch_y]]
  if {$x >= $notch_x - $::collector_strip && $y >= $notch_y - $::collector_strip} {
    return [expr {$y >= $notch_y ? "collector_strip_west" : "collector_strip_south"}]
  }
  if {$x < [microns [dict get $::region_outline core_left]] + $::west_strip} {
    return west_strip
  }
  if {$y >= $notch_y} {
    return west_arm
  }
  return [expr {$x < $notch_x ? "elbow" : "south_arm"}]
}
