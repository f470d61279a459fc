# Detailed route of the nets that the ECO laid anew, in a session without timing
source [file join [file dirname [info script]] session.tcl]

set request $pnr_dir/5_3_eco_route.txt
if {![file exists $request]} {
  puts "eco route: nothing to route"
  exit
}
set channel [open $request]
set access [string trim [read $channel]]
close $channel

read_db $pnr_dir/5_3_eco_repaired.odb
if {$access eq "none"} {
  puts "eco route: no net lost its wires, the repaired block needs no router"
  save_checkpoint 5_3_eco
  exit
}
set_layers routing

# With wires on the block the router works incrementally: in its first three iterations it keeps
# every net that has wires and routes only the others, which are the nets that the repair laid
# anew and the only ones with guides. Later iterations rip up around the markers that are left.
# It stops once none is left, or after PNR_ECO_ROUTE_ITERATIONS, and runs on the routing stage's
# PNR_ROUTE_THREADS.
if {[info exists ::env(PNR_ROUTE_THREADS)]} {
  set_thread_count $::env(PNR_ROUTE_THREADS)
}
set route_iterations 20
if {[info exists ::env(PNR_ECO_ROUTE_ITERATIONS)]} {
  set route_iterations $::env(PNR_ECO_ROUTE_ITERATIONS)
}
detailed_route \
  -output_drc $pnr_dir/5_3_eco_drc.rpt \
  -droute_end_iter $route_iterations \
  -verbose 1

set markers 0
if {[file exists $pnr_dir/5_3_eco_drc.rpt]} {
  set report [open $pnr_dir/5_3_eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "eco route: $markers routing violations left"

check_supply
save_checkpoint 5_3_eco
