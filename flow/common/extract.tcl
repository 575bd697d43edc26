# nominal extraction of a routed block for its timing views, read from its DEF
# the router's own extraction gave clock-tree stages 10 to 12 ps faster than
# the sign-off extraction, so the views take this one, which matches it
source [file join [file dirname [info script]] lef.tcl]
foreach lef [split [string trim $::env(EXTRACT_LEFS)]] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
