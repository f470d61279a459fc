# ECO on the routed block: extracted timing at SS, TT and FF, setup and hold repair where they
# miss, and only the touched nets routed again
source [file join [file dirname [info script]] session.tcl]
source [file join $scripts_dir .. tech margins.tcl]
source [file join $scripts_dir shift_hold.tcl]

set started [clock seconds]
proc lap {part} {
  puts [format "eco: %s done at %.1f min" $part [expr {([clock seconds] - $::started) / 60.0}]]
}

file delete -force $pnr_dir/5_3_eco_route.txt
open_checkpoint 5_2_route {ss tt ff}
set ::clock_tree_built 1
set_layers routing
set block [ord::get_db_block]

# The routed block passes on as it came unless the repair below saves it again after its own
# detailed route.
save_checkpoint 5_3_eco

# The parasitics come from eco_extract.tcl's session, since extraction drops the router's
# patches from the block that this session saves for the router.
source [file join $scripts_dir eco_timing.tcl]
read_parasitics 5_3_eco_before

# The SDC is read only now, since the port budgets' reference register is picked on the
# parasitics loaded at that time. Picked without any, it made the recon_* hold paths read 45 ps
# better than sign-off (-20.5 against -65.3 ps at SS on run route_r6's final netlist).
read_constraints flow
report_timing_summary $pnr_dir/5_3_eco_before
report_corners before
set hold_before [worst_slack -min]
set setup_before [worst_slack -max]
lap "extraction and timing"

set setup_target [dict get $setup_margin detailed_route]
set hold_target [dict get $hold_margin detailed_route]
if {$setup_before >= $setup_target && $hold_before >= $hold_target} {
  puts "eco: nothing to repair"
  exit
}

# PNR_ECO=0 passes the routed block on unchanged, for a sign-off run of the routed block while
# the repair runs elsewhere
if {[info exists ::env(PNR_ECO)] && $::env(PNR_ECO) eq "0"} {
  puts "eco: repair left out (PNR_ECO=0), the routed block is passed on unchanged"
  exit
}

# Master, place and signal nets of a cell, to find the cells that the repair changes
proc cell_state {inst} {
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend state [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $state
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# The pins of a signal net, to find the nets that the repair changed
proc net_members {net} {
  set members {}
  foreach iterm [$net getITerms] {
    lappend members "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend members [$bterm getName]
  }
  return [lsort $members]
}

set members_before [dict create]
set wired_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set members_before [$net getName] [net_members $net]
    if {[$net getWire] ne "NULL"} {
      dict set wired_before [$net getName] 1
    }
  }
}

# Repair
# On a routed block repair_timing switches to detailed-route parasitics and takes each net's
# tree from the global router. Over the routed nets some of those routes miss pins, whether they
# come from a new global route, from the guides or from -start_incremental alone, and a move that
# rebuilds a buffer tree from them (unbuffer, buffer, split) stops the stage with RSZ-0074.
# Setup is therefore repaired by swapping threshold voltage, and on request by sizing and pin
# swaps, which need no tree. -start_incremental stays, since the first resize crashes in the router without it.
# The iteration limit ends only the work on the worst endpoint, and every other endpoint still
# gets its pass, which took over 20 minutes on this block. Only the worst 5% of them are taken.
global_route -start_incremental

# Slew and capacitance first. route_r8's routed block had 272 pins over the 320 ps slew limit
# at SS, on nets of 40 to 60 loads over 50 to 60 um whose extracted resistance (10.1 kohm on one)
# the global routes had put at about two thirds: 291.6 ps at global route, 420.9 ps routed, and
# 136.8 ps of wire on the worst setup path.
repair_design
puts [format "eco: after slew repair: %d slew and capacitance violations, worst setup slack %.1f ps" \
  [electrical_violations] [worst_slack -max]]
lap "slew repair"

# The setup moves are PNR_ECO_SETUP_MOVES, threshold-voltage swaps alone by default. A swap keeps
# the cell's layout and its wires, while a size-up or a pin swap sends nets to the router, which
# keeps every wired net in its first three passes and visits the whole block in each (36 minutes
# on route_r8); the markers around the rerouted nets then need about three of them.
set setup_moves vt_swap
if {[info exists ::env(PNR_ECO_SETUP_MOVES)]} {
  set setup_moves $::env(PNR_ECO_SETUP_MOVES)
}
set skipped [cut_skipped_units]
repair_timing -setup -setup_margin $setup_target -sequence $setup_moves -skip_last_gasp \
  -repair_tns 5 -max_iterations 100
restore_skipped_units $skipped
puts [format "eco: after setup repair: worst setup slack %.1f ps, worst hold slack %.1f ps" \
  [worst_slack -max] [worst_slack -min]]
lap "setup repair"

# A hold buffer that the repair takes back resets its buffer count, so that one call ends after
# its first pass and reports too few buffers. We call it again while hold slack still improves.
set hold_total [total_negative_slack -min]
for {set round 1} {$round <= 5} {incr round} {
  repair_timing -hold -hold_margin $hold_target -setup_margin $setup_target -max_buffer_percent 2
  set total [total_negative_slack -min]
  puts [format "eco: hold round %d: worst hold slack %.1f ps, total %.1f ps" $round [worst_slack -min] $total]
  if {$total <= $hold_total + 1.0} {
    break
  }
  set hold_total $total
}

# The repair leaves some endpoints inside the margin (RSZ-0064, RSZ-0066). Each gets a delay cell in
# front of its own pin, which only the paths into that pin pass, where setup has 60 ps to spare.
# The pin names are taken first, since the next find_timing_paths frees the path ends.
proc hold_miss_pins {target} {
  set ends {}
  foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                 -slack_max $target] {
    lappend ends [get_full_name [[$end vertex] pin]]
  }
  return [lsearch -all -inline [lsort -unique $ends] */*]
}

proc add_delay_cells {pins name} {
  foreach pin $pins {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [list $pin] -buffer_name $name -net_name $name
  }
}

set mended 0
for {set round 1} {$round <= 4} {incr round} {
  set pins {}
  foreach pin [hold_miss_pins $hold_target] {
    set setup [find_timing_paths -to $pin -path_delay max]
    if {[llength $setup] && [[lindex $setup 0] slack] * 1e12 < $setup_target + 60} {
      continue
    }
    lappend pins $pin
  }
  if {[llength $pins] == 0} {
    break
  }
  add_delay_cells $pins eco_hold
  incr mended [llength $pins]
  puts [format "eco: delay cells, round %d: %d, worst hold slack %.1f ps" $round [llength $pins] [worst_slack -min]]
}
lap "hold repair"

# Hold in shift mode (shift_hold.tcl)
# The tree and global-route stages repair the crossings on their estimates. route_r8's
# routed block still missed 6.5 ps at FF on 32 APB-to-core endpoints at sign-off (worst
# registers.request_index[2] to bcw_ra[8]). Shift's 10 ns period would hide the functional setup
# paths into those endpoints, so each miss gets a delay cell in front of its own pin only where
# func's setup slack there, read before the switch, leaves 60 ps.
set func_setup [dict create]
foreach pin [all_registers -edge_triggered -data_pins] {
  dict set func_setup [get_full_name $pin] [get_property $pin slack_max]
}
time_shift_crossings
puts [format "eco: shift mode: crossing hold %.1f ps at FF before repair" [worst_slack -corner ff -min]]
set shift_cells 0
set shift_left {}
for {set round 1} {$round <= 4} {incr round} {
  set pins {}
  set shift_left {}
  foreach pin [hold_miss_pins $hold_target] {
    if {[dict exists $func_setup $pin] && [dict get $func_setup $pin] >= $setup_target + 60} {
      lappend pins $pin
    } else {
      lappend shift_left $pin
    }
  }
  if {[llength $pins] == 0} {
    break
  }
  add_delay_cells $pins eco_shift_hold
  incr shift_cells [llength $pins]
  puts [format "eco: shift mode, round %d: %d delay cells, crossing hold %.1f ps at FF" $round [llength $pins] \
    [worst_slack -corner ff -min]]
}
if {[llength $shift_left]} {
  puts "eco: shift mode: [llength $shift_left] crossing hold misses left without setup room: [lrange $shift_left 0 9]"
}
lap "shift hold repair"

# Legalisation moves only new and resized cells. The rest are locked meanwhile, since each
# cell it moves costs routed nets. A threshold-voltage swap keeps the cell's layout (the R, L and
# SL cells differ only in their implant layers), so a swapped cell is locked as well: left free,
# about 450 of route_r8's 2,537 swapped cells moved aside for the new cells, and with the nets of
# every moved cell the router had 5,606 nets to lay anew, 23,568 violations after its first pass.
proc flavourless {master} {
  regsub {_(R|L|SL)$} $master {} name
  return $name
}

proc same_footprint {old inst} {
  return [expr {[flavourless [lindex $old 0]] eq [flavourless [[$inst getMaster] getName]]
                && [lrange $old 1 3] eq [list {*}[$inst getLocation] [$inst getOrient]]}]
}

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [same_footprint [dict get $before $name] $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Access points
# The router computes its own pin access for the whole block. With the access points that the
# routing stage stored, and a changed cell given those of a twin of the same master and track
# phase (-no_pin_access), it stopped twice on route_r8 in its third pass with DRT-1231 on a
# register's D pin that it had not changed and whose access point was stored
# (datapath.block_intra[113]), after 70 to 80 minutes each time.
check_legal "eco"

# Changed cells and nets
# A threshold-voltage swap keeps the cell's layout (the R, L and SL cells share it), so the repair
# itself keeps its wires (the incremental global route below does not). A new, moved or resized
# cell loses the wires of all its nets. A net whose pins changed (split by a buffer, a pin swap, a
# delay cell in front of a pin) loses its wires, but a cell that only saw one of its inputs move to
# another net keeps the wires of its other nets. route_r8's
# first ECO laid every net of such a cell anew: 5,606 nets, most of them for the loads of the 78
# nets that repair_design buffered.
proc add_net {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::nets [$net getName] $net
  }
}

set nets [dict create]
set added 0
set swapped 0
set moved_cells 0
set reconnected 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [cell_state $inst]
  if {![dict exists $before $name]} {
    incr added
  } else {
    set old [dict get $before $name]
    if {$old eq $state} {
      continue
    }
    if {[same_footprint $old $inst]} {
      if {[lrange $old 4 end] eq [lrange $state 4 end]} {
        incr swapped
      } else {
        incr reconnected
      }
      continue
    }
    incr moved_cells
  }
  foreach iterm [$inst getITerms] {
    add_net [$iterm getNet]
  }
}
set regrouped 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $members_before $name] || [dict get $members_before $name] ne [net_members $net]} {
    if {![dict exists $nets $name]} {
      incr regrouped
    }
    add_net $net
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $added cells added, $moved_cells moved or resized, $swapped threshold-voltage swaps, $reconnected reconnected in place; [dict size $nets] nets to route again, $regrouped of them only for changed pins"

global_route -end_incremental -allow_congestion

# The incremental global router also takes the wires of every net on a cell whose master changed,
# a threshold-voltage swap included (route_r14: 4 swaps left 14 nets without wires and no net to
# route, and sign-off found them open). Every net that had wires and has none now is routed again.
set unwired 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $wired_before $name] && [$net getWire] eq "NULL" && ![dict exists $nets $name]} {
    add_net $net
    incr unwired
  }
}
puts "eco: $unwired nets lost their wires in the incremental global route; [dict size $nets] nets to route again"
write_guides $pnr_dir/5_3_eco.guide

# Only the nets laid anew keep their guides. With guides on every net the router assigned tracks
# to all of them, and its first iteration passed 24 GB at a tenth of the block.
set guided 0
foreach net [$block getNets] {
  if {[dict exists $nets [$net getName]]} {
    incr guided
  } else {
    $net clearGuides
  }
}
puts "eco: guides kept on $guided nets"
lap "placement and global route"

# Detailed route
# The router runs in a session of its own (eco_route.tcl). Here, beside three corners of timing and
# their parasitics, it passed the machine's 47 GB in run route_r8 and was stopped; alone it still
# takes about 40 GB and 32 minutes a pass, since it visits the whole block. The request file tells
# that session whether any net lost its wires.
set access [expr {[dict size $nets] == 0 ? "none" : "route"}]
set marker [open $pnr_dir/5_3_eco_route.txt w]
puts $marker $access
close $marker
save_checkpoint 5_3_eco_repaired
