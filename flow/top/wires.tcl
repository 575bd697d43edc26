source [file join [file dirname [info script]] settings.tcl]
source [file join $common scan.tcl]
open_stage global

# wire values per um of a layer range, from the kit's estimates, as the mean
# of its layers
proc layer_wire {layers} {
  set file [open [file join $::platform_dir setRC.tcl]]
  set text [read $file]
  close $file
  lassign [split $layers -] low high
  set names [lmap layer [[[ord::get_db] getTech] getLayers] {
    expr {[$layer getRoutingLevel] > 0 ? [$layer getName] : [continue]}
  }]
  set names [lrange $names [lsearch $names $low] [lsearch $names $high]]
  set resistance 0.0
  set capacitance 0.0
  foreach name $names {
    if {![regexp "set_layer_rc -layer $name -resistance (\\S+) -capacitance (\\S+)" $text -> r c]} {
      error "wires: no wire values for $name in setRC.tcl"
    }
    set resistance [expr {$resistance + $r / [llength $names]}]
    set capacitance [expr {$capacitance + $c / [llength $names]}]
  }
  # kohm and pF per um
  return [list $resistance $capacitance]
}

# a cell's drive resistance and own delay, fitted to its slow Liberty
# rise and fall delays over the two lightest loads of its first table, at
# the table's second input slew (about 0.1 ns)
proc buffer_drive {master} {
  set file [open $::cell_lib]
  set text [read $file]
  close $file
  set start [string first "cell ($master)" $text]
  if {$start < 0} {
    error "wires: no cell $master in $::cell_lib"
  }
  set text [string range $text $start end]
  set slopes {}
  set intercepts {}
  foreach table {cell_rise cell_fall} {
    set pattern [format {%s\s*\([^\)]*\)\s*\{\s*index_1\s*\([^\)]*\);\s*index_2\s*\(\s*"([^"]*)"\s*\);\s*values\s*\(\s*\\?\s*"[^"]*",\s*\\?\s*"([^"]*)"} $table]
    if {![regexp $pattern $text -> loads values]} {
      error "wires: no $table table for $master"
    }
    set loads [split [string map {" " ""} $loads] ,]
    set values [split [string map {" " ""} $values] ,]
    set slope [expr {([lindex $values 1] - [lindex $values 0]) / ([lindex $loads 1] - [lindex $loads 0])}]
    lappend slopes $slope
    lappend intercepts [expr {[lindex $values 0] - $slope * [lindex $loads 0]}]
  }
  # kohm and ns
  return [list [expr {([lindex $slopes 0] + [lindex $slopes 1]) / 2}] \
    [expr {([lindex $intercepts 0] + [lindex $intercepts 1]) / 2}]]
}

# repeater spacing of least delay per um, sqrt(2 (t0 + Rd Cin) / (r c)),
# or shorter where the slew at the wire's end, 2.2 (Rd c L + r c L^2 / 2),
# would be over the limit
proc repeater_spacing {master layers slew} {
  lassign [layer_wire $layers] r c
  lassign [buffer_drive $master] drive own
  set input [get_property [get_lib_pins */$master/A] capacitance]
  set fastest [expr {sqrt(2.0 * ($own + $drive * $input) / ($r * $c))}]
  set a [expr {$r * $c / 2.0}]
  set b [expr {$drive * $c}]
  set sharpest [expr {(sqrt($b * $b + 4.0 * $a * $slew / 2.2) - $b) / (2.0 * $a)}]
  return [expr {min($fastest, $sharpest)}]
}

# a net's loads as {object x y} in um, each point a port or a pin
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[place_of $iterm]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [list $bterm {*}[place_of $bterm]]
  }
  return $loads
}

# path of an edge: along x at the parent's y, then along y; the point at a
# distance from the parent, and the nearest point of the edge to another
proc edge_point {parent child distance} {
  lassign $parent px py
  lassign $child cx cy
  set across [expr {abs($cx - $px)}]
  if {$distance <= $across} {
    return [list [expr {$px + ($cx >= $px ? $distance : -$distance)}] $py]
  }
  set distance [expr {min($distance - $across, abs($cy - $py))}]
  return [list $cx [expr {$py + ($cy >= $py ? $distance : -$distance)}]]
}
proc clamp {value low high} {
  return [expr {max(min($low, $high), min(max($low, $high), $value))}]
}
proc edge_nearest {parent child point} {
  lassign $parent px py
  lassign $child cx cy
  lassign $point qx qy
  set along [list [clamp $qx $px $cx] $py]
  set up [list $cx [clamp $qy $py $cy]]
  set best {}
  foreach candidate [list $along $up] {
    lassign $candidate x y
    set distance [expr {abs($x - $qx) + abs($y - $qy)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $x $y]
    }
  }
  return $best
}

# rectilinear tree from the driver through every load: each load in turn,
# the nearest first, joins the nearest point of the tree, which may split an
# edge at a new branch point; nodes are {x y parent object}
proc plan_tree {x y loads} {
  set nodes [list [list $x $y -1 {}]]
  while {$loads ne {}} {
    set best {}
    foreach load $loads {
      lassign $load object qx qy
      for {set index 0} {$index < [llength $nodes]} {incr index} {
        lassign [lindex $nodes $index] nx ny parent
        set distance [expr {abs($nx - $qx) + abs($ny - $qy)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $load $index {}]
        }
        if {$parent >= 0} {
          lassign [edge_nearest [lrange [lindex $nodes $parent] 0 1] [list $nx $ny] [list $qx $qy]] distance sx sy
          if {$distance < [lindex $best 0]} {
            set best [list $distance $load $index [list $sx $sy]]
          }
        }
      }
    }
    lassign $best distance load index split
    set attach $index
    if {$split ne {}} {
      # the branch point takes the edge's parent, and the edge's child hangs on it
      set child [lindex $nodes $index]
      lappend nodes [list {*}$split [lindex $child 2] {}]
      set attach [expr {[llength $nodes] - 1}]
      lset nodes $index 2 $attach
    }
    lassign $load object qx qy
    lappend nodes [list $qx $qy $attach $object]
    set loads [lsearch -all -inline -not -exact $loads $load]
  }
  return $nodes
}

proc edge_length {nodes index} {
  lassign [lindex $nodes $index] x y parent
  lassign [lindex $nodes $parent] px py
  return [expr {abs($x - $px) + abs($y - $py)}]
}

# repeaters bottom up: no cell drives more than the spacing's length of wire,
# a load pin counting as the wire of its capacitance, and the driver itself
# no more than reach; gives the repeaters of each edge as distances from its
# parent, with -1 for one right after the driver
proc plan_repeaters {nodes spacing reach wire_capacitance} {
  set children [dict create]
  for {set index 1} {$index < [llength $nodes]} {incr index} {
    dict lappend children [lindex $nodes $index 2] $index
  }
  # nodes in an order in which every child comes before its parent
  set order [list 0]
  for {set position 0} {$position < [llength $order]} {incr position} {
    if {[dict exists $children [lindex $order $position]]} {
      lappend order {*}[dict get $children [lindex $order $position]]
    }
  }
  set load [dict create]
  set repeaters [dict create]
  foreach index [lreverse $order] {
    set object [lindex $nodes $index 3]
    set own 0.0
    if {$object ne {} && [string match *ITerm* $object]} {
      set own [expr {[pin_capacitance $object] / $wire_capacitance}]
    }
    set shares [dict create]
    if {[dict exists $children $index]} {
      foreach child [dict get $children $index] {
        set length [edge_length $nodes $child]
        set carried [dict get $load $child]
        set marks {}
        # along the edge from the child up: a repeater wherever the wire
        # behind it reaches the spacing
        set distance $length
        while {$carried + $distance > $spacing} {
          set distance [expr {$distance - ($spacing - $carried)}]
          lappend marks $distance
          set carried 0.0
        }
        dict set repeaters $child [lsort -real $marks]
        dict set shares $child [expr {$carried + $distance}]
      }
      # where the branches together are over the spacing, the heaviest gets
      # a repeater at the branch point
      while {[tcl::mathop::+ 0.0 {*}[dict values $shares]] > $spacing} {
        set heaviest [lindex [lsort -real -decreasing -stride 2 -index 1 $shares] 0]
        dict set repeaters $heaviest [lsort -real [concat 0.0 [dict get $repeaters $heaviest]]]
        dict set shares $heaviest 0.0
      }
    }
    dict set load $index [expr {$own + [tcl::mathop::+ 0.0 {*}[dict values $shares]]}]
  }
  if {[dict get $load 0] > $reach} {
    dict set repeaters 0 -1
  }
  return $repeaters
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_capacitance {iterm} {
  set name "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  set port [get_lib_pins -quiet */$name]
  if {$port eq ""} {
    error "wires: no Liberty pin $name"
  }
  return [get_property [lindex $port 0] capacitance]
}

# the planned tree in cells and nets, each repeater clear of the macros;
# gives the count of repeaters and the nets of the tree
proc build_tree {net nodes repeaters master} {
  set cell [[ord::get_db] findMaster $master]
  foreach node $nodes {
    set object [lindex $node 3]
    if {$object ne {}} {
      $object disconnect
    }
  }
  set count 0
  set nets [dict create 0 $net]
  set start $net
  if {[dict exists $repeaters 0]} {
    lassign [lindex $nodes 0] x y
    set start [add_repeater $start $x $y $cell]
    incr count
  }
  dict set nets 0 $start
  set planned [list $net $start]
  # parents before children: the order of plan_repeaters, top down
  set children [dict create]
  for {set index 1} {$index < [llength $nodes]} {incr index} {
    dict lappend children [lindex $nodes $index 2] $index
  }
  set order [list 0]
  for {set position 0} {$position < [llength $order]} {incr position} {
    set index [lindex $order $position]
    if {![dict exists $children $index]} {
      continue
    }
    foreach child [dict get $children $index] {
      set current [dict get $nets $index]
      set parent [lrange [lindex $nodes $index] 0 1]
      set here [lrange [lindex $nodes $child] 0 1]
      foreach distance [dict get $repeaters $child] {
        lassign [edge_point $parent $here $distance] x y
        set current [add_repeater $current $x $y $cell]
        lappend planned $current
        incr count
      }
      dict set nets $child $current
      set object [lindex $nodes $child 3]
      if {$object ne {}} {
        $object connect $current
      }
      lappend order $child
    }
  }
  return [list $count [lsort -unique $planned]]
}

# repeaters are named as the repairs name theirs, so that they are counted
# with them
proc add_repeater {net x y cell} {
  set block [ord::get_db_block]
  lassign [clear_of_macros [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]] x y
  while {[$block findInst "wire$::repeater_count"] ne "NULL"} {
    incr ::repeater_count
  }
  set repeater [odb::dbInst_create $block $cell "wire$::repeater_count"]
  set output [odb::dbNet_create $block "wire${::repeater_count}_net"]
  incr ::repeater_count
  [$repeater findITerm A] connect $net
  [$repeater findITerm X] connect $output
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  return $output
}

# every class planned: repeater spacing from the layers' wire values and the
# repeater's drive, and a driver's reach in proportion to its own drive
set repeater_count 0
dict for {class entry} $long_net_classes {
  lassign $entry layers master spread
  lassign [layer_wire $layers] r c
  set spacing [repeater_spacing $master $layers $long_net_slew]
  set repeater_drive [lindex [buffer_drive $master] 0]
  set count 0
  set removed 0
  set inverted 0
  set wire 0.0
  set nets {}
  set drivers [class_drivers $class]
  foreach driver $drivers {
    set net [$driver getNet]
    if {[$net isDoNotTouch]} {
      error "wires: [$net getName] of class $class is kept whole"
    }
    # a net that reaches some loads inverted keeps its inverters, and only
    # its own wire is planned
    if {[llength [$net getBTerms]] == 0 && [catch {flatten_repeaters $net} flattened] == 0} {
      incr removed $flattened
    } elseif {[llength [$net getBTerms]] == 0} {
      incr inverted
    }
    set reach [expr {$spacing * $repeater_drive / [lindex [buffer_drive [[[$driver getInst] getMaster] getName]] 0]}]
    set nodes [plan_tree {*}[place_of $driver] [net_loads $net]]
    for {set index 1} {$index < [llength $nodes]} {incr index} {
      set wire [expr {$wire + [edge_length $nodes $index]}]
    }
    lassign [build_tree $net $nodes [plan_repeaters $nodes $spacing $reach $c] $master] added tree_nets
    incr count $added
    lappend nets {*}$tree_nets
  }
  set_net_routing -layers $layers [get_nets [lmap net $nets {$net getName}]]
  if {$spread != 1} {
    create_ndr -name ${class}_spacing -spacing *$spread -width *1
    foreach net $nets {
      assign_ndr -ndr ${class}_spacing -net [$net getName]
    }
  }
  keep_planned $class 1
  puts [format "wires: %-9s %3d nets on %s at %sx spacing, %s every %.0f um, %d repeaters for %.1f mm of planned wire, %d removed, %d nets with inverters kept" \
    $class [llength $drivers] $layers $spread $master $spacing $count [expr {$wire / 1000}] $removed $inverted]
}

# class slack on the planned wires
estimate_parasitics -placement
foreach class [dict keys $long_net_classes] {
  set pins [get_pins [lmap driver [class_drivers $class] {pin_name $driver}]]
  set path [lindex [find_timing_paths -through $pins -path_delay max -sort_by_slack] 0]
  puts [format "wires: %-9s worst setup %.3f ns at %s" $class [expr {[$path slack] * 1e9}] [get_full_name [$path pin]]]
}

save_stage wires
