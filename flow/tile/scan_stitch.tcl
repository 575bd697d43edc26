source flow/tile/settings.tcl
source flow/common/kit.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/common/checks.tcl
set_thread_count $threads

read_db $build_dir/global_place.odb

# registers that take an asynchronous input straight from its port
set first_stages {}
foreach port $asynchronous_inputs {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} {
      lappend first_stages [[$iterm getInst] getName]
    }
  }
}

# the retimed reset: the net behind buffers that most RESET_B pins share
set block [ord::get_db_block]
set reset_roots [dict create]
foreach inst [$block getInsts] {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set net [$pin getNet]
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match {*_buf_*} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  dict incr reset_roots [$net getName]
}
set reset_name [lindex [lsort -integer -decreasing -stride 2 -index 1 $reset_roots] 0]
set reset_net [$block findNet $reset_name]
if {[llength [$reset_net getBTerms]] > 0} {
  error "scan_stitch: the registers' reset comes straight from a port"
}
puts "spares: reset [$reset_net getName], shared by [dict get $reset_roots $reset_name] registers"

# spare groups, ahead of the chains, which then take their flops
insert_spares $spare_fraction $spare_bin 0.0 $spare_regions spare_region_of [[$block findBTerm clk] getNet] \
  $reset_net [[$block findBTerm scan_en] getNet]

set lengths [scan_stitch $scan_chains scan_in scan_out $scan_band $first_stages]
puts "scan chains: $lengths flops"

# scan_en is held by case analysis, which repair may leave unbuffered, so
# its loads get a tree by place
set buffers [buffer_tree scan_en $scan_buffer $scan_fanout]
puts "scan enable tree: $buffers buffers"

# the retimed reset gets a tree by place too, kept whole against repair: the
# mission mode's repairs strung a chain of ten 1x buffers on it, which the
# shift mode's recovery from rst_n missed by 0.08 ns; each leaf keeps one
# load to spare for a diode
set repeaters [flatten_repeaters $reset_net]
set buffers [buffer_tree [$reset_net getName] $scan_buffer [expr {$scan_fanout - 1}]]
set kept 0
set prefix [regsub -all {[^A-Za-z0-9_]} [$reset_net getName] _]
foreach net [$block getNets] {
  if {[string match ${prefix}_tree_* [$net getName]] || $net eq $reset_net} {
    $net setDoNotTouch 1
    incr kept
  }
}
foreach inst [$block getInsts] {
  if {[string match ${prefix}_tree_*_buffer [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "reset tree: $buffers buffers for $repeaters repeaters removed, $kept nets kept whole"
global_connect
check_supply_pins

write_db $build_dir/scan_stitch.odb
write_def $build_dir/scan_stitch.def
