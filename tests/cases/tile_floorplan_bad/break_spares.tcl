# the placed tile with its spares broken, each in its own way: a flop on a
# gated clock, one reset from the port, one off its chain, inputs off their
# tie cells, an output driving a load, the east third's groups moved west,
# and every cell but the flops gone from the later groups
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_def $::env(BAD_SOURCE_DEF)
set block [ord::get_db_block]

proc move_pin {inst pin net} {
  set iterm [[[ord::get_db_block] findInst $inst] findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

foreach inst [$block getInsts] {
  if {[$inst findITerm GCLK] ne "NULL" && ![string match spare_* [$inst getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    break
  }
}
move_pin spare_g00_flop_0 CLK $gated
move_pin spare_g00_flop_1 RESET_B [[$block findBTerm rst_n] getNet]
move_pin spare_g01_nand2_0 A [[$block findBTerm scan_mode] getNet]
set output [odb::dbNet_create $block spare_g01_inv_0_used]
[[$block findInst spare_g01_inv_0] findITerm Y] connect $output
move_pin spare_g01_nor2_0 B $output
[[$block findInst spare_g02_flop_0] findITerm SCD] disconnect

set core [$block getCoreArea]
set east [expr {[$core xMin] + 2 * [$core dx] / 3}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_g(\d+)_} $name -> group]} {
    continue
  }
  set flop [$block findInst "spare_g${group}_flop_0"]
  lassign [$flop getLocation] flop_x
  lassign [$inst getLocation] x y
  if {$flop_x > $east} {
    $inst setLocation [expr {$x - [$core dx] / 2}] $y
  }
  if {[scan $group %d] >= 3 && [$inst findITerm SCD] eq "NULL"} {
    odb::dbInst_destroy $inst
  }
}

write_def $::env(BAD_DEF)
