# Useful skew at the clock pins of registers on failing paths
# After the SLVT pass, route_r9's tree stage left 35 endpoints under 0 ps at SS, and most of them
# where a clock offset, not logic, sets the slack:
# - registers that capture a data input port (pred_data[231] to candidates.entry_bi, cand_data[31]
#   to candidates.next_dir, recon_x[10] to planar_unit.port_x[10]): the port budget counts from the
#   register mean, and the balance step leaves port registers up to 27 ps before it;
# - core_reset.stages[1], which launches the enables of eleven clock gates and recon_ready: a gate
#   takes its clock a subtree ahead of its registers, so its enable has that much less time.
# A register that captures a failing input path takes a delay cell in front of its clock pin
# (lag), and a register that launches failing paths moves its clock pin from its leaf net to the
# input net of the leaf's buffer (lead), one level per round. Either move is made only where the
# register's paths on the other side keep the move plus a margin, and where its late arrival at
# SS stays within skew_window of the mean: sign-off holds the registers on port paths to 5% of the
# period (45.45 ps) at every corner. A lead never passes a clock gate, so no register leaves its
# gate. Hold is repaired afterwards by the stage's own hold repair, at FF in the flow mode, which
# leaves scan_en free and so covers the scan paths as well. On route_r9's tree (trial grt_skew_t3)
# two rounds lagged 26 registers and led 47, and the total negative slack on the global routes
# went from -6,542 to -2,915 ps; FF hold from -13.8 to -7.6 ps before the stage's hold repair.

# The delay cell's step at SS, as the tree stage's balance measures it (21.1 to 24.0 ps)
set skew_delay_cell BUFx2_ASAP7_75t_L
set skew_step 24.0
set skew_window 35.0
set skew_margin 15.0
set skew_data_ports {pred_* cand_* orig_* recon_* final_* dec_*}

proc skew_clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

proc skew_iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Clock latency at SS of a pin in ps, midway between its early and late arrival, which is how
# sign-off measures the mean that the port budgets and the port-register window count from
proc skew_arrival {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set latencies [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $latencies clk ss]} {
    fail "useful skew: no clk latency at SS on $pin_name"
  }
  return [sta::time_sta_ui [dict get $latencies clk ss]]
}

# Worst setup slack at SS of the paths through a register's data outputs, or through its data inputs
proc skew_slack {inst side} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {($side eq "out" && [$iterm isOutputSignal]) || ($side eq "in" && [$iterm isInputSignal])} {
      set slack [get_property [get_pins [skew_iterm_name $iterm]] slack_max]
      if {[string is double -strict $slack]} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}

proc skew_is_data_port {name} {
  foreach pattern $::skew_data_ports {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Decides on the session's parasitics (the global routes), then makes the moves on placement
# estimates, since a netlist change read against global-route parasitics stops the estimator
# (EST-0104). Returns the number of moves; the caller legalises and routes them.
proc apply_useful_skew {target} {
  set block [ord::get_db_block]
  sta::find_timing_cmd 0
  set mean [mean_clock_arrival clk ss]
  set lags [dict create]
  set leads [dict create]
  foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $target] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set end_inst [sta::sta_to_db_inst [get_cells -of_objects $end]]
    if {[$start is_top_level_port]} {
      if {[skew_is_data_port [get_full_name $start]] && [[$end_inst getMaster] getName] in $::flop_cells} {
        dict set lags [$end_inst getName] 1
      }
    } else {
      set start_inst [sta::sta_to_db_inst [get_cells -of_objects $start]]
      if {[[$start_inst getMaster] getName] in $::flop_cells} {
        dict set leads [$start_inst getName] 1
      }
    }
  }

  # Each move with the figures it was judged on
  set moves {}
  dict for {name unused} $lags {
    set inst [$block findInst $name]
    set clock [skew_clock_iterm $inst]
    set arrival [skew_arrival [skew_iterm_name $clock]]
    set out [skew_slack $inst out]
    set verdict [expr {$out < $::skew_step + $::skew_margin ? "kept: launch slack" :
      ($arrival + $::skew_step > $mean + $::skew_window ? "kept: window" : "lag")}]
    lappend moves [list $verdict $name $clock "" $arrival $out]
  }
  set leaving [dict create]
  dict for {name unused} $leads {
    if {[dict exists $lags $name]} {
      continue
    }
    set inst [$block findInst $name]
    set clock [skew_clock_iterm $inst]
    set driver ""
    foreach iterm [[$clock getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      lappend moves [list "kept: no buffer above" $name $clock "" 0 0]
      continue
    }
    # The last load stays on its leaf buffer, so that no buffer is left without loads.
    set loads 0
    foreach iterm [[$clock getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set net_name [[$clock getNet] getName]
    if {$loads - ([dict exists $leaving $net_name] ? [dict get $leaving $net_name] : 0) < 2} {
      lappend moves [list "kept: last load" $name $clock "" 0 0]
      continue
    }
    set arrival [skew_arrival [skew_iterm_name $clock]]
    set lead [expr {$arrival - [skew_arrival "[$driver getName]/A"]}]
    set in [skew_slack $inst in]
    set verdict [expr {$in < $lead + $::skew_margin ? "kept: capture slack" :
      ($arrival - $lead < $mean - $::skew_window ? "kept: window" : "lead")}]
    if {$verdict eq "lead"} {
      dict incr leaving $net_name
    }
    lappend moves [list $verdict $name $clock $driver $arrival $in]
  }

  estimate_parasitics -placement
  set index 0
  set counts [dict create]
  foreach move $moves {
    lassign $move verdict name clock driver arrival slack
    dict incr counts $verdict
    if {$verdict eq "lag"} {
      set buffer [format "skew_lag_%d" [incr index]]
      insert_buffer -buffer_cell $::skew_delay_cell -load_pins [list [skew_iterm_name $clock]] \
        -location [skew_centre [$clock getInst]] -buffer_name $buffer -net_name ${buffer}_out
    } elseif {$verdict eq "lead"} {
      set pin [get_pins [skew_iterm_name $clock]]
      disconnect_pin [get_nets -of_objects $pin] $pin
      connect_pin [get_nets -of_objects [get_pins "[$driver getName]/A"]] $pin
    } else {
      puts [format "useful skew: %s %s (clock %.1f ps, slack on the other side %.1f ps)" $verdict $name $arrival $slack]
    }
  }
  puts [format "useful skew: mean %.1f ps at SS, %d input-capture and %d launching registers under %.0f ps: %s" \
    $mean [dict size $lags] [dict size $leads] $target $counts]
  sta::find_timing_cmd 0
  set moved 0
  foreach verdict {lag lead} {
    if {[dict exists $counts $verdict]} {
      incr moved [dict get $counts $verdict]
    }
  }
  return $moved
}

proc skew_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}
