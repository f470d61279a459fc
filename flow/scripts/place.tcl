# Placement: scan chains, repair, legalisation and timing at SS
source [file join [file dirname [info script]] session.tcl]
source [file join $scripts_dir .. tech margins.tcl]
source [file join $scripts_dir slvt_assign.tcl]

open_checkpoint 3_1_global ss
read_constraints flow
set_layers

# Scan chains
source $scripts_dir/scan_stitch.tcl

# Repair
estimate_parasitics -placement
buffer_ports

# Port buffers stay at their pins. Left free, setup repair took the input buffer out of 229 of the
# 609 input nets in run route_r8 and the slew repair then put a BUFx12f on the port net up to 107 um
# from the pin: the constraints' BUFx2 driver then drove 22 fF through that wire, which cost
# cand_data[30] 88 ps at the port, on the block's worst setup paths. The net from each port to its
# buffer is therefore kept as it is; the buffer itself can still be resized.
proc keep_port_nets {} {
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {clk pclk} || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      $net setDoNotTouch 1
      incr kept
    }
  }
  puts "place: $kept port nets kept from the pin to their buffer"
}
keep_port_nets
repair_design
repair_tie_fanout [get_lib_pins */$tie_low_cell/$tie_low_pin]
repair_tie_fanout [get_lib_pins */$tie_high_cell/$tie_high_pin]

# Setup repair stops after 1,500 moves. Uncapped, it worked on 2,400 violating endpoints of the
# first netlist for over 50 minutes without finishing.
# The SLVT pass then takes every logic cell under 130 ps, worst first, up to 18% of the logic
# cells: the later repairs swap about 2% each at global route and in the ECO, under the 25% cap
# (flow/scripts/slvt_assign.tcl). The 130 ps was the stage's margin when route_r9 measured the
# pass (18,505 cells under it reached the 18% share); it stays, now that the margin is refitted.
set slvt_share 0.18
set slvt_threshold 130
if {![quick_run]} {
  set skipped [cut_skipped_units]
  repair_timing -setup -setup_margin [dict get $setup_margin placement] -skip_last_gasp -max_iterations 1500
  assign_slvt $slvt_threshold $slvt_share
  restore_skipped_units $skipped
}

# Legalisation
detailed_placement -max_displacement {400 100}
optimize_mirroring
check_legal "place"

# Checks before the checkpoint
check_constraints
check_macros
check_supply 1

save_checkpoint 3_place

# Timing at SS
estimate_parasitics -placement
report_timing_summary $pnr_dir/3_place
report_cells
