# Extracted timing of the repaired and rerouted block
source [file join [file dirname [info script]] session.tcl]

if {![file exists $pnr_dir/5_3_eco_route.txt]} {
  puts "eco report: no repair, the routed block's figures stand"
  exit
}
open_checkpoint 5_3_eco {ss tt ff}
set ::clock_tree_built 1
source [file join $scripts_dir eco_timing.tcl]
read_extraction 5_3_eco
read_constraints flow
report_timing_summary $pnr_dir/5_3_eco
report_corners after
report_cells
