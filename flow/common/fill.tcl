# metal fill into the routed database, from the rectangles that the fill
# script drew into the layout, so that the database and the GDS agree
read_db $::env(FILL_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set count 0
set file [open $::env(FILL_RECTS)]
while {[gets $file line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line name x1 y1 x2 y2
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    puts "fill: no layer $name"
    exit 1
  }
  odb::dbFill_create $block 0 0 $layer $x1 $y1 $x2 $y2
  incr count
}
close $file
puts "fill: $count shapes"

write_db $::env(FILL_OUT).odb
write_def $::env(FILL_OUT).def
