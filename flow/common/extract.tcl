# nominal extraction of a routed block for its timing views, read from its DEF
# the router's own extraction gave clock-tree stages 10 to 12 ps faster than
# the sign-off extraction, so the views take this one, which matches it
source [file join [file dirname [info script]] lef.tcl]
foreach lef [split [string trim $::env(EXTRACT_LEFS)]] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# the extractor passes over the database's fill, so each fill shape joins a
# grounded net as a wire; floating fill couples somewhat less than this
if {[info exists ::env(EXTRACT_FILL)] && $::env(EXTRACT_FILL) eq "1"} {
  set block [ord::get_db_block]
  set fills [$block getFills]
  if {[llength $fills] == 0} {
    puts "extract: no fill in $::env(EXTRACT_DEF)"
    exit 1
  }
  set fill_net [odb::dbNet_create $block fill_ground]
  $fill_net setSpecial
  $fill_net setSigType GROUND
  set fill_wire [odb::dbSWire_create $fill_net ROUTED]
  foreach fill $fills {
    set box [$fill getRect]
    odb::dbSBox_create $fill_wire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] FILLWIRE
  }
  puts "extract: [llength $fills] fill shapes as grounded wires"
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)

# copies at each corner, with the capacitance scaled as sign-off scales it
if {[info exists ::env(EXTRACT_SCALES)]} {
  foreach {corner scale} $::env(EXTRACT_SCALES) {
    set source [open $::env(EXTRACT_SPEF)]
    set target [open [string map [list _nominal.spef _$corner.spef] $::env(EXTRACT_SPEF)] w]
    set section ""
    while {[gets $source line] >= 0} {
      if {[regexp {^\*(\S+)} $line -> keyword]} {
        set section $keyword
      }
      if {($section eq "D_NET" && [string match {\*D_NET *} $line])
          || ($section eq "CAP" && [string is digit [string index $line 0]] && $line ne "")} {
        regexp {^(.*\s)(\S+)$} $line -> head value
        set line "$head[format %.6g [expr {$value * $scale}]]"
      }
      puts $target $line
    }
    close $source
    close $target
  }
}
