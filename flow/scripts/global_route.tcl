# Global routing, then repair at SS and FF on its parasitics
source [file join [file dirname [info script]] session.tcl]
source [file join $scripts_dir .. tech margins.tcl]
source [file join $scripts_dir hold_keepout.tcl]
source [file join $scripts_dir hold_unshare.tcl]
source [file join $scripts_dir shift_hold.tcl]
source [file join $scripts_dir useful_skew.tcl]
source [file join $scripts_dir cone_pull.tcl]

# After a round of useful skew the parasitics are estimated from placement first and then from
# the global routes. Estimated from the global routes alone, a round of leads only left the
# estimator inconsistent and the next repair stopped (EST-0104) in trials grt_r13, grt_r13a,
# grt_r13c, grt_r13m and grt_r14; routing every net again did not help (lead2_C), the two
# estimates did (lead2_D).
proc estimate_skew_round {} {
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}

# Up to two rounds of useful skew, each routed before the next
proc useful_skew_rounds {label} {
  for {set round 0} {$round < 2} {incr round} {
    global_route -start_incremental
    set moves [apply_useful_skew [dict get $::setup_margin global_route]]
    if {$moves > 0} {
      detailed_placement
    }
    global_route -end_incremental -congestion_report_file $::pnr_dir/5_1_grt_congestion_skew.rpt
    estimate_skew_round
    puts [format "global route: %s round %d: %d moves, setup %.1f ps, total %.1f ps at SS" \
      $label $round $moves [worst_slack -max] [total_negative_slack -max]]
    if {$moves == 0} {
      break
    }
  }
}

# Hold repair on the global routes, which reroutes the nets it touched
proc repair_hold_on_routes {target} {
  global_route -start_incremental
  set existing [hold_keepout_begin]
  repair_timing -hold -hold_margin $target
  hold_keepout_end $existing
  detailed_placement
  global_route -end_incremental -congestion_report_file $::pnr_dir/5_1_grt_congestion_repaired.rpt
}

open_checkpoint 4_cts {ss ff}
set ::clock_tree_built 1
set_layers routing

pin_access
# The stage ends with any overflow that is left, which the congestion report lists and detailed
# routing then meets as violations.
global_route -allow_congestion -congestion_report_file $pnr_dir/5_1_grt_congestion.rpt
estimate_parasitics -global_routing

# The SDC is read once the global routes are estimated, since the port budgets' reference
# register is picked on the parasitics loaded at that time. Picked without any, it made the
# recon_* hold paths read 45 ps better than sign-off (-20.5 against -65.3 ps at SS on run
# route_r6's final netlist), and those misses went unrepaired.
read_constraints flow
report_timing_summary $pnr_dir/5_1_grt_before

# Repair
# Each round of repair reroutes only the nets it touched. PNR_GRT_REPAIR=0 leaves it out, for a
# first pass that must reach the GDS in the time left.
if {![info exists ::env(PNR_GRT_REPAIR)] || $::env(PNR_GRT_REPAIR) ne "0"} {
  # Clock offsets first (useful_skew.tcl), each round routed before the next, so that the repairs
  # below work on what they leave. On route_r9's tree the two rounds made 56 and 17 moves and took
  # the total negative slack on the global routes from -6,542 to -2,915 ps (trial grt_skew_t3).
  useful_skew_rounds "useful skew"
  global_route -start_incremental
  # Slew is repaired to 70% of the limit. On broadcast nets of 40 to 60 loads, route_r8's routed
  # slew was 1.44 times this estimate (291.6 ps here, 420.9 ps extracted), and 267 pins broke the
  # 320 ps limit at sign-off. On route_r8's global routes this margin took 302 nets and 563
  # buffers in 9.4 minutes, and total setup slack went from -35,700 to -34,836 ps.
  repair_design -slew_margin 30
  set skipped [cut_skipped_units]
  # The worst tenth of the endpoints only: on all 2,898 the repair had passed 689 moves in 19
  # minutes, at -149.5 ps from -211.6 after repair_design (trial on route_r5's tree)
  repair_timing -setup -setup_margin [dict get $setup_margin global_route] -skip_last_gasp -max_iterations 400 \
    -repair_tns 10
  restore_skipped_units $skipped
  global_route -end_incremental -congestion_report_file $pnr_dir/5_1_grt_congestion_repaired.rpt
  estimate_parasitics -global_routing
  puts [format "global route: repaired: setup %.1f ps, total %.1f ps at SS" [worst_slack -max] [total_negative_slack -max]]

  # Cones that still run far from their register are pulled to it (cone_pull.tcl), routed, and
  # estimated as after a round of useful skew
  global_route -start_incremental
  pull_detoured_cones [dict get $setup_margin global_route] 100 40
  global_route -end_incremental -congestion_report_file $pnr_dir/5_1_grt_congestion_repaired.rpt
  estimate_skew_round
  puts [format "global route: after the cone pull: setup %.1f ps, total %.1f ps at SS" [worst_slack -max] [total_negative_slack -max]]

  # Useful skew again on the repaired routes, and a second repair. Before the repair, launch paths
  # that the repair then mends held moves back: candidates.entry_bi showed 7.3 ps on its launch side
  # in route_r10's first round and 102.6 ps once repaired. On route_r10's repaired global routes,
  # two such rounds (62 moves, then 1) and a second repair went from -57.3 ps (total -1,469 ps) to
  # -39.0 ps (total -188 ps) at SS, with FF hold from +6.1 to -36.2 ps for the hold repair below
  # (trial skew2).
  useful_skew_rounds "useful skew after repair,"
  global_route -start_incremental
  set skipped [cut_skipped_units]
  repair_timing -setup -setup_margin [dict get $setup_margin global_route] -skip_last_gasp -max_iterations 400 \
    -repair_tns 10
  restore_skipped_units $skipped

  # Hold repair on placement estimates. On global-route parasitics every hold buffer rerouted the
  # block incrementally, which took 30 of the stage's 45 minutes in run route_r6. Here the
  # buffers go in unrouted and the incremental route below lays them all at once. A second
  # round on the global routes then mends what the estimate missed.
  set hold_target [dict get $hold_margin global_route]
  estimate_parasitics -placement
  set existing [hold_keepout_begin]
  repair_timing -hold -hold_margin $hold_target
  trim_hold_cells $hold_target [dict get $setup_margin global_route]
  unshare_hold_cells $hold_target [dict get $setup_margin global_route]
  hold_keepout_end $existing
  detailed_placement
  global_route -end_incremental -congestion_report_file $pnr_dir/5_1_grt_congestion_repaired.rpt
  estimate_parasitics -global_routing
  puts [format "global route: hold on placement estimates, now %.1f ps on the global routes" [worst_slack -min]]

  if {[worst_slack -min] < $hold_target} {
    repair_hold_on_routes $hold_target
  }

  # The round above lays a whole delay cell where a path misses its margin by a few ps. On trial
  # grt_r14 the recon_* input paths ended the stage with two or three delay cells each, +64 ps of
  # hold at FF against -24 ps of setup at SS on the global routes (-13 ps and +62 ps on placement
  # estimates). So the delay cells on loads that miss setup are trimmed once more, down to the
  # hold margin. Like the trim above, it edits on placement estimates, since a netlist change read
  # against global-route parasitics stops the estimator (EST-0104).
  global_route -start_incremental
  estimate_parasitics -placement
  trim_hold_cells $hold_target [dict get $setup_margin global_route]
  detailed_placement
  global_route -end_incremental -congestion_report_file $pnr_dir/5_1_grt_congestion_repaired.rpt
  # Estimated from the global routes alone after the trim's edits, the next hold repair stopped
  # on EST-0104 (trial grt_r16), as after a round of leads; both estimates clear it.
  estimate_skew_round
  puts [format "global route: delay cells trimmed on the global routes: setup %.1f ps, total %.1f ps at SS, hold %.1f ps at FF" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -corner ff -min]]
  # The trim keeps the margin on placement estimates, which read up to 16 ps more hold than the
  # global routes (trial grt_r16: +15.0 ps on the estimates, -0.9 ps on the routes at FF), so the
  # routes' own hold repair runs once more where the margin is gone.
  if {[worst_slack -min] < $hold_target} {
    repair_hold_on_routes $hold_target
    estimate_skew_round
    puts [format "global route: hold repaired again on the global routes: setup %.1f ps, total %.1f ps at SS, hold %.1f ps at FF" \
      [worst_slack -max] [total_negative_slack -max] [worst_slack -corner ff -min]]
  }
}

check_legal "global route"
check_supply

save_checkpoint 5_1_grt
write_guides $pnr_dir/5_1_grt.guide

# Both estimates, as after each edit above: with the global routes' estimate alone here, the shift
# mode's hold repair below stopped on EST-0104 (first clean make signoff of e4b6ec0, run route_r12).
estimate_skew_round
report_timing_summary $pnr_dir/5_1_grt
report_cells

# Hold of the clock crossings in shift mode (shift_hold.tcl), on the global routes. The tree stage
# repairs them on placement estimates; route_r8's routed block still missed 6.5 ps at FF in shift
# on 32 of them at sign-off. The session's constraints are shift's from here on.
if {![info exists ::env(PNR_GRT_REPAIR)] || $::env(PNR_GRT_REPAIR) ne "0"} {
  set hold_target [dict get $hold_margin global_route]
  time_shift_crossings
  puts [format "global route: shift mode crossings: hold %.1f ps at FF" [worst_slack -corner ff -min]]
  if {[worst_slack -min] < $hold_target} {
    repair_hold_on_routes $hold_target
    check_legal "global route shift hold repair"
    save_checkpoint 5_1_grt
    write_guides $pnr_dir/5_1_grt.guide
    estimate_skew_round
    puts [format "global route: shift mode crossings after repair: hold %.1f ps at FF" [worst_slack -corner ff -min]]
  }
}
