# Shared set-up of the physical stages
if {[info exists ::env(PNR_THREADS)]} {
  set_thread_count $::env(PNR_THREADS)
} else {
  set_thread_count 6
}

set pnr_dir $::env(PNR_DIR)
set tech_dir $::env(TECH_DIR)
set scripts_dir [file dirname [info script]]
source $tech_dir/views.tcl
source $tech_dir/cells.tcl

proc read_views {corners} {
  foreach corner $corners {
    lappend names [string tolower $corner]
  }
  define_corners {*}$names
  foreach corner $names {
    read_liberty -corner $corner $::liberty([string toupper $corner])
    foreach liberty $::macro_liberty {
      read_liberty -corner $corner $liberty
    }
  }
}

proc read_physical {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

# Every warning of the SDC read, such as a name that matches nothing, stops the stage
proc read_constraints {mode} {
  if {$mode eq "flow"} {
    unset -nocomplain ::env(SIGNOFF_MODE)
  } else {
    set ::env(SIGNOFF_MODE) $mode
  }
  utl::teeStringBegin
  read_sdc $::env(SDC)
  set messages [utl::teeStringEnd]
  if {[regexp -line {^.*(WARNING|ERROR|Warning|Error).*$} $messages line]} {
    fail "constraints: $line"
  }
}

proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks
  set messages [string trim [utl::teeStringEnd]]
  if {$messages ne ""} {
    fail "check_setup is not clean"
  }

  # An input without an input delay is asynchronous and must be bounded by a set_max_delay instead
  utl::teeStringBegin
  check_setup -verbose -no_input_delay
  set messages [string trim [utl::teeStringEnd]]
  foreach line [lrange [split $messages "\n"] 1 end] {
    set port [string trim $line]
    if {[llength [find_timing_paths -from [get_ports $port] -path_delay max]] == 0} {
      fail "input $port has neither an input delay nor a set_max_delay"
    }
  }
}

# Units named in PNR_REPAIR_SKIP miss the period by a nanosecond or more until their RTL is
# pipelined. Their paths are cut while the placer weighs nets and repair runs, so that both spend
# their effort on the rest, and are timed again before any check or report.
proc cut_skipped_units {} {
  set cells {}
  foreach cell [all_registers -cells] {
    foreach unit $::env(PNR_REPAIR_SKIP) {
      if {[string match $unit.* [get_full_name $cell]]} {
        lappend cells $cell
      }
    }
  }
  if {[llength $cells]} {
    set_false_path -from $cells
    set_false_path -to $cells
  }
  return $cells
}

proc restore_skipped_units {cells} {
  if {[llength $cells]} {
    unset_path_exceptions -from $cells
    unset_path_exceptions -to $cells
  }
}

# Signal and clock routing stays on M2 to M7, and supply has M8 and M9 to itself.
# Placement sees the platform's flat adjustment of 0.25. Global routing takes more off M2, where
# the cells' pins are reached, and less from M4 up: with the flat 0.25, FastRoute's maze rerouting
# had not converged after 105 minutes (run route_r4).
# The global router puts clock nets on M4 to M7. M2 and M3 have 1.7 times the resistance of M4,
# and route_r9's routed tree read up to 105 ps of slew at SS against the 60 ps limit. Routed again
# globally with M4 to M7, the same tree's two worst nets between tree cells went from 72.9 to 63.0
# ps and from 64.1 to 54.8 ps on the global routes at SS (trial slewcal), and its worst
# register-pin net from 47.9 to 44.0 ps.
proc set_layers {{stage placement}} {
  if {$stage eq "routing"} {
    set_routing_layers -signal M2-M7 -clock M4-M7
  } else {
    set_routing_layers -signal M2-M7 -clock M2-M7
  }
  if {$stage eq "routing"} {
    set_global_routing_layer_adjustment M2 0.4
    set_global_routing_layer_adjustment M3 0.25
    set_global_routing_layer_adjustment M4-M7 0.1
  } else {
    set_global_routing_layer_adjustment M2-M7 0.25
  }
}

# Pin sides by interface. The clock port is placed by the floorplan, under the spine.
proc constrain_pins {} {
  set_io_pin_constraint -pin_names [get_ports {pred_* cand_*}] -region left:*
  set_io_pin_constraint -pin_names [get_ports {orig_* recon_*}] -region top:*
  set_io_pin_constraint -pin_names [get_ports {final_* dec_*}] -region right:*
  set_io_pin_constraint -pin_names [get_ports {paddr* psel penable pwrite pwdata* pstrb* pprot* prdata* pready pslverr scan_en scan_mode rst_n pclk presetn}] -region bottom:*
}

proc place_pins_by_side {} {
  set margin [expr {double([[[ord::get_db_block] getCoreArea] xMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  place_pins -hor_layers {M4 M6} -ver_layers {M5} -corner_avoidance [expr {$margin + 1.0}] -min_distance 2 -min_distance_in_tracks
}

proc set_parasitic_estimates {} {
  source [file join $::scripts_dir .. tech rc.tcl]
}

# CI places without the timing passes
proc quick_run {} {
  return [expr {[info exists ::env(PNR_QUICK)] && $::env(PNR_QUICK) eq "1"}]
}

proc open_checkpoint {name corners} {
  read_db $::pnr_dir/$name.odb
  read_views $corners
  set_parasitic_estimates
  set_dont_use $::dont_use_cells
}

proc save_checkpoint {name} {
  write_db $::pnr_dir/$name.odb
}

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

# Macros inside the core, apart and fixed in place
proc check_legal {stage} {
  utl::teeStringBegin
  check_placement -verbose
  set messages [utl::teeStringEnd]
  if {[regexp {ERROR|violation} $messages]} {
    fail "$stage: check_placement failed"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro [$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro [$inst getName] leaves the core"
    }
    foreach other $boxes {
      lassign $other name x_min y_min x_max y_max
      if {[$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min} {
        fail "macro [$inst getName] overlaps $name"
      }
    }
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Every supply pin on its net and, with grid 1, both nets connected in metal. The metal check
# (check_power_grid, about three minutes a net on this block) runs where the grid or the cells on it
# can change: at placement, which first puts the cells on the rails, and at finish. The stages in
# between add only legally placed cells, which sit on the rails, and signal wires, so they check
# the pins alone.
proc check_supply {{grid 0}} {
  global_connect
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
  if {!$grid} {
    return
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $::pnr_dir/power_grid_$net.rpt} connected] || !$connected} {
      fail "$net is not connected, see power_grid_$net.rpt"
    }
  }
}

# Slack, total negative slack and the worst paths, to the log and to files.
# Paths that start or end in winner_emit or planar_generator form a group of their own, since
# their RTL is being pipelined. The rest are the ones that floorplan, pins and settings must close.
proc report_timing_summary {prefix} {
  set reworked {}
  foreach cell [all_registers -cells] {
    if {[regexp {^(emission|planar_unit)\.} [get_full_name $cell]]} {
      lappend reworked $cell
    }
  }
  group_path -name reworked -from $reworked
  group_path -name reworked_in -to $reworked

  set wns [worst_slack -max]
  set tns [total_negative_slack -max]
  puts [format "timing: worst setup slack %.1f ps, total negative slack %.1f ps" $wns $tns]
  set rest {}
  foreach group [sta::path_group_names] {
    set paths [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
      continue
    }
    set slack [expr {[[lindex $paths 0] slack] * 1e12}]
    puts [format "timing: group %s worst setup slack %.1f ps" $group $slack]
    if {$group ni {reworked reworked_in}} {
      lappend rest $slack
    }
  }
  if {[llength $rest]} {
    puts [format "timing: worst setup slack outside winner_emit and planar_generator %.1f ps" [tcl::mathfunc::min {*}$rest]]
  }
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew input_pins} -digits 1 > ${prefix}_setup.rpt
  report_checks -path_delay max -group_path_count 5 -format end > ${prefix}_endpoints.rpt
  report_tns -digits 1
  report_wns -digits 1
}

# Cells, their area and the SLVT share, without taps, fill and macros
proc report_cells {} {
  set count 0
  set slvt 0
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
      continue
    }
    incr count
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "cells: %d, %.1f um2, SLVT %.1f%%" $count $area [expr {100.0 * $slvt / max($count, 1)}]]
}
