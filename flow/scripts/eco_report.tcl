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

# Hold of the clock crossings in shift mode, as eco.tcl repairs it
source [file join $scripts_dir shift_hold.tcl]
time_shift_crossings
foreach corner $corners {
  puts [format "eco: after: shift mode crossings: %s hold %.1f ps" [string toupper $corner] [worst_slack -corner $corner -min]]
}
