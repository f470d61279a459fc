# Hold cells on setup-critical loads, taken off or trimmed

# Loads of a hold cell, without the clock, scan-in and SRAM pins, which stay where they are
proc hold_cell_loads {cell {movable 1}} {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set loads {}
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    if {$movable} {
      set iterm [sta::sta_to_db_pin $pin]
      if {[[[$iterm getInst] getMaster] isBlock] || [get_property $pin lib_pin_name] eq "SI"
          || [get_property $pin is_clock] || [llength [get_property $pin clocks]]} {
        continue
      }
    }
    lappend loads $pin
  }
  return $loads
}

proc hold_cell_pins {cell} {
  return [list [get_pins -of_objects $cell -filter "direction == input"] [get_pins -of_objects $cell -filter "direction == output"]]
}

# Delay from input to output at FF, the larger of rise and fall
proc hold_cell_delay {cell} {
  lassign [hold_cell_pins $cell] input output
  set delay 0.0
  foreach edge {rise fall} {
    set delay [expr {max($delay, [get_property $output arrival_min_$edge] - [get_property $input arrival_min_$edge])}]
  }
  return $delay
}

# Cells named by the hold repair, and delay cells of any name
proc hold_cells {} {
  set cells [get_cells hold*]
  foreach cell [get_cells * -filter "ref_name =~ HB*"] {
    if {![string match hold* [get_name $cell]]} {
      lappend cells $cell
    }
  }
  return $cells
}

# Hold cells left without loads
proc remove_unloaded_hold_cells {} {
  set removed 0
  foreach cell [hold_cells] {
    lassign [hold_cell_pins $cell] input output
    set net [get_nets -of_objects $output]
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] == 0 && [llength [get_ports -of_objects $net]] == 0} {
      set db_net [sta::sta_to_db_net $net]
      odb::dbInst_destroy [sta::sta_to_db_inst $cell]
      odb::dbNet_destroy $db_net
      incr removed
    }
  }
  return $removed
}

proc move_load {pin net} {
  set iterm [sta::sta_to_db_pin $pin]
  $iterm disconnect
  $iterm connect [sta::sta_to_db_net $net]
}

# A load may leave its hold cell only if its hold slack less the cell's delay keeps hold_target.
# Returns the reason for a refusal, or nothing.
proc hold_move_refusal {pin delay hold_target} {
  set after [expr {[get_property $pin slack_min] - $delay}]
  if {$after < $hold_target} {
    return [format "hold %.1f ps after the move, under %.1f ps" $after $hold_target]
  }
  return ""
}

proc move_hold_load {pin cell hold_target} {
  set reason [hold_move_refusal $pin [hold_cell_delay $cell] $hold_target]
  if {$reason eq ""} {
    lassign [hold_cell_pins $cell] input
    move_load $pin [get_nets -of_objects $input]
  }
  return $reason
}

# Own delay cell, removed again with its net
proc remove_own_cell {cell pin origin_net} {
  set inst [sta::sta_to_db_inst $cell]
  set net [[$inst getFirstOutput] getNet]
  move_load $pin $origin_net
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# repair_timing -hold puts its delay cell at the driver, so every load of the net gets the delay. Each
# load under setup_target goes back to the cell's input net where its hold allows it, or else behind
# a smaller delay cell of its own. Pin slacks are the worst of the loaded corners, which on this block
# is SS for setup and FF for hold. The parasitics are estimated again after every batch of edits,
# from placement unless the caller names global_routing.
proc unshare_hold_cells {hold_target setup_target {parasitics placement}} {
  set started [clock milliseconds]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set delay_cells [lsort [lsearch -all -inline $::hold_buffer_cells HB*]]
  set setup_before [worst_slack -max -scene ss]
  set hold_before [worst_slack -min -scene ff]

  set cells [hold_cells]
  set all_cells $cells

  set looked [dict create]
  set moved 0
  set added 0
  set removed 0
  set refused [dict create]
  set split_index 0
  set held {}
  set stale 0
  for {set pass 0} {$pass < 3} {incr pass} {
    # Loads to move, all picked on today's slacks before the first edit. A further pass only looks
    # at the hold cells that drive moved loads now.
    if {$pass > 0} {
      estimate_parasitics -$parasitics
      set cells $held
      set held {}
    }
    set moves {}
    set splits {}
    foreach cell $cells {
      if {[llength [hold_cell_loads $cell 0]] < 2} {
        continue
      }
      lassign [hold_cell_pins $cell] input output
      if {[llength [get_property $output clocks]]} {
        continue
      }
      dict set looked [get_full_name $cell] 1
      set delay ""
      foreach pin [hold_cell_loads $cell] {
        set setup [get_property $pin slack_max]
        if {$setup >= $setup_target || [dict exists $refused [get_full_name $pin]]} {
          continue
        }
        if {$delay eq ""} {
          set delay [hold_cell_delay $cell]
        }
        set entry [list $pin [get_nets -of_objects $output] [get_nets -of_objects $input] $setup]
        if {[hold_move_refusal $pin $delay $hold_target] eq ""} {
          lappend moves $entry
        } else {
          dict set refused [get_full_name $pin] 1
          lappend splits $entry
        }
      }
    }
    if {[llength $moves] + [llength $splits] == 0} {
      break
    }

    # Refused loads go over too, each behind a delay cell of its own below
    foreach entry [concat $moves $splits] {
      lassign $entry pin origin input
      move_load $pin $input
    }
    estimate_parasitics -$parasitics
    foreach entry $moves {
      lassign $entry pin
      if {[get_property $pin slack_min] < $hold_target} {
        dict set refused [get_full_name $pin] 1
        lappend splits $entry
      } else {
        incr moved
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        if {[llength $driver] && [lsearch -exact $all_cells $driver] >= 0} {
          lappend held $driver
        }
      }
    }

    # Own delay cells, smallest first. A cell stays only while it costs the load less setup than the
    # hold cell it left did, so a load that needs more goes back to that cell.
    set trials {}
    foreach entry $splits {
      lassign $entry pin origin input setup
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set name [format "hold_split_%d" [incr split_index]]
      insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_out
      set own [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
      lappend trials [list $pin $origin $setup $own 0]
    }
    while {[llength $trials]} {
      estimate_parasitics -$parasitics
      set stale 0
      set slacks [lmap trial $trials {list [get_property [lindex $trial 0] slack_max] [get_property [lindex $trial 0] slack_min]}]
      set next {}
      foreach trial $trials slack $slacks {
        lassign $trial pin origin setup own size
        lassign $slack setup_now hold_now
        if {$setup_now <= $setup} {
          remove_own_cell $own $pin $origin
          set stale 1
        } elseif {$hold_now >= $hold_target} {
          incr moved
          incr added
        } elseif {$size + 1 < [llength $delay_cells]} {
          incr size
          [sta::sta_to_db_inst $own] swapMaster [[ord::get_db] findMaster [lindex $delay_cells $size]]
          lappend next [list $pin $origin $setup $own $size]
        } else {
          remove_own_cell $own $pin $origin
          set stale 1
        }
      }
      set trials $next
    }
    if {[llength $held] == 0} {
      break
    }
  }

  set unloaded [remove_unloaded_hold_cells]
  incr removed $unloaded
  if {$stale || $unloaded} {
    estimate_parasitics -$parasitics
  }

  puts [format "hold unshare: %d cells looked at, %d loads moved, %d cells removed, %d cells added, setup %.1f to %.1f ps at SS, hold %.1f to %.1f ps at FF (%.0f s)" \
    [dict size $looked] $moved $removed $added $setup_before [worst_slack -max -scene ss] $hold_before [worst_slack -min -scene ff] \
    [expr {([clock milliseconds] - $started) / 1000.0}]]
}

proc hold_cell_nets {cell} {
  return [lmap net [get_nets -of_objects [hold_cell_pins $cell]] {get_full_name $net}]
}

# A removed cell keeps its input until it is destroyed, so that a chain of hold cells can be taken
# apart in any order and put back in the reverse one.
proc trim_remove {cell} {
  lassign [hold_cell_pins $cell] input
  set net [get_nets -of_objects $input]
  set pins [hold_cell_loads $cell 0]
  foreach pin $pins {
    move_load $pin $net
  }
  return $pins
}

proc trim_restore {cell pins} {
  lassign [hold_cell_pins $cell] input output
  set net [get_nets -of_objects $output]
  foreach pin $pins {
    move_load $pin $net
  }
}

proc swap_master {cell master} {
  [sta::sta_to_db_inst $cell] swapMaster [[ord::get_db] findMaster $master]
}

# Only the nets that an edit touched are estimated again, with the source of the last
# estimate_parasitics. A whole estimate costs 50 s of parasitics and timing on this block.
proc estimate_nets {names} {
  foreach name [lsort -unique $names] {
    set net [get_nets -quiet $name]
    if {[llength $net] == 1} {
      est::estimate_parasitic_net $net
    }
  }
}

# Hold cells on loads under setup_target at SS are removed, or else swapped for the smallest delay
# cell whose hold at FF keeps hold_target on every load, measured after the edit. Options are tried
# by rising delay and every open cell moves to its next option in the same batch, so a cell that
# passed never sees less delay around it afterwards. Cells that feed clock, scan-in or SRAM pins or
# a port stay as they are.
proc trim_hold_cells {hold_target setup_target {cells {}}} {
  set started [clock milliseconds]
  set setup_before [worst_slack -max -scene ss]
  set tns_before [total_negative_slack -max -scene ss]
  set hold_before [worst_slack -min -scene ff]
  if {[llength $cells] == 0} {
    set cells [hold_cells]
  }

  # Options by rising delay, the plain buffer ahead of the delay cells
  set buffer [lsearch -inline -not $::hold_buffer_cells HB*]
  set options [concat remove $buffer [lsort [lsearch -all -inline $::hold_buffer_cells HB*]]]

  # Cells to trim, each with the options below its own cell
  set open {}
  foreach cell $cells {
    lassign [hold_cell_pins $cell] input output
    set net [get_nets -of_objects $output]
    if {[llength [get_property $output clocks]] || [llength [get_ports -of_objects $net]]} {
      continue
    }
    set loads [hold_cell_loads $cell]
    if {[llength $loads] == 0 || [llength $loads] != [llength [hold_cell_loads $cell 0]]} {
      continue
    }
    set worst [tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin slack_max}]]
    if {$worst >= $setup_target} {
      continue
    }
    set master [get_property $cell ref_name]
    set last [lsearch -exact $options $master]
    if {$last < 0} {
      set last 1
    }
    lappend open [list $cell $master [lrange $options 0 [expr {$last - 1}]]]
  }
  set looked [llength $open]

  set removed {}
  set downsized 0
  set batch 0
  set touched {}
  while {[llength $open]} {
    incr batch
    set applied {}
    foreach trial $open {
      lassign $trial cell master choices
      set choice [lindex $choices 0]
      lappend touched {*}[hold_cell_nets $cell]
      if {$choice eq "remove"} {
        lappend applied [list {*}$trial [trim_remove $cell]]
      } else {
        swap_master $cell $choice
        lappend applied [list {*}$trial {}]
      }
    }
    estimate_nets $touched
    set touched {}

    # Hold on every load, then undo in the reverse order of the edits
    set verdicts {}
    foreach trial $applied {
      lassign $trial cell master choices pins
      if {[lindex $choices 0] ne "remove"} {
        set pins [hold_cell_loads $cell 0]
      }
      set pass 1
      foreach pin $pins {
        if {[get_property $pin slack_min] < $hold_target} {
          set pass 0
          break
        }
      }
      lappend verdicts $pass
    }
    set open {}
    foreach trial [lreverse $applied] pass [lreverse $verdicts] {
      lassign $trial cell master choices pins
      set choice [lindex $choices 0]
      if {$pass} {
        if {$choice eq "remove"} {
          lappend removed $cell
        } else {
          incr downsized
        }
        continue
      }
      lappend touched {*}[hold_cell_nets $cell]
      if {$choice eq "remove"} {
        trim_restore $cell $pins
      }
      if {[llength $choices] > 1} {
        lappend open [list $cell $master [lrange $choices 1 end]]
      } elseif {$choice ne "remove"} {
        swap_master $cell $master
      }
    }
    puts [format "hold trim: batch %d, %d of %d edits kept (%.0f s)" $batch [tcl::mathop::+ {*}$verdicts] [llength $applied] \
      [expr {([clock milliseconds] - $started) / 1000.0}]]
  }

  # Removed cells go with their nets. A removed cell can leave the cell ahead of it in a chain
  # without loads, and that one goes too.
  foreach cell $removed {
    lassign [hold_cell_pins $cell] input output
    lappend touched [get_full_name [get_nets -of_objects $input]]
    set net [sta::sta_to_db_net [get_nets -of_objects $output]]
    odb::dbInst_destroy [sta::sta_to_db_inst $cell]
    odb::dbNet_destroy $net
  }
  set unloaded [remove_unloaded_hold_cells]
  estimate_nets $touched

  puts [format "hold trim: %d cells looked at, %d trimmed (%d removed, %d downsized), setup %.1f to %.1f ps and TNS %.1f to %.1f ps at SS, hold %.1f to %.1f ps at FF (%.0f s)" \
    $looked [expr {[llength $removed] + $unloaded + $downsized}] [expr {[llength $removed] + $unloaded}] $downsized \
    $setup_before [worst_slack -max -scene ss] $tns_before [total_negative_slack -max -scene ss] \
    $hold_before [worst_slack -min -scene ff] [expr {([clock milliseconds] - $started) / 1000.0}]]
}
