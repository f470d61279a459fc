# APB clock delay line and shift-mode hold
source [file join $scripts_dir hold_keepout.tcl]
source [file join $scripts_dir hold_unshare.tcl]
source [file join $scripts_dir shift_hold.tcl]

# APB clock delay line
# In shift both clocks come from the tester in phase, and the pclk tree alone reaches its registers
# some 500 ps before the core tree. A line of leaf buffers at the pclk port brings the mean register
# arrival of pclk to that of clk at SS. The register tree sets the target, so each round measures
# the mean again and adds or removes buffers by the step it measured, and the buffer at the port is
# then sized for the last few ps. In run route_r6 a line counted from one buffer's step overshot
# by 126 ps.
set apb_line_cell BUFx4_ASAP7_75t_L
set apb_trim_cells {
  BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R
}
set apb_tolerance 3.0

# Line cells from the port towards the tree root
proc apb_delay_line {} {
  set cells {}
  set net [[$::block findBTerm pclk] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match pclk_delay_* [$inst getName]]} {
      break
    }
    lappend cells $inst
    set net [[$inst findITerm Y] getNet]
  }
  return $cells
}

proc add_apb_delay {count} {
  set port_net [[$::block findBTerm pclk] getNet]
  for {set index 0} {$index < $count} {incr index} {
    set loads {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [pin_name $iterm]
      }
    }
    set name [format "pclk_delay_%d" [incr ::apb_delay_index]]
    insert_buffer -buffer_cell $::apb_line_cell -load_pins $loads -location $::apb_location \
      -buffer_name $name -net_name ${name}_out
  }
}

# The cell at the port goes first, and its loads move to the port net.
proc remove_apb_delay {count} {
  foreach inst [lrange [apb_delay_line] 0 [expr {$count - 1}]] {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

# Mean register arrival as the port budgets count it, in ps
proc apb_gap {corner} {
  return [expr {[mean_clock_arrival clk $corner] - [mean_clock_arrival pclk $corner]}]
}

set apb_port [$block findBTerm pclk]
set apb_box [$apb_port getBBox]
set apb_location [list [expr {double([$apb_box xCenter]) / $dbu}] [expr {double([[$block getCoreArea] yMin]) / $dbu}]]
set apb_delay_index 0

# Coarse count
# Rounds stop once the gap is within half a step. The first buffer also unloads the port and adds
# less than the others, so the first round measures the step over a quarter of the line.
estimate_parasitics -placement
set core_mean [mean_clock_arrival clk ss]
set gap [apb_gap ss]
set step 25.0
for {set round 0} {$round < 10 && abs($gap) > 0.5 * $step} {incr round} {
  set count [expr {int(round($gap / $step))}]
  if {$round == 0 && $gap > 0} {
    set count [expr {max(1, int(0.25 * $gap / $step))}]
  }
  if {$count > 0} {
    add_apb_delay $count
  } else {
    set count [expr {-min(-$count, [llength [apb_delay_line]])}]
    if {$count == 0} {
      break
    }
    remove_apb_delay [expr {-$count}]
  }
  estimate_parasitics -placement
  set previous $gap
  set gap [apb_gap ss]
  if {$previous != $gap} {
    set step [expr {max(5.0, ($previous - $gap) / $count)}]
  }
  puts [format "cts: pclk delay line round %d: %+d buffers, %d in line, gap %.1f ps at SS, step %.1f ps" \
    $round $count [llength [apb_delay_line]] $gap $step]
}

# Trim
# The buffer at the port takes the cell that lands closest to the target. Sizes only change pin
# loads, so the placement estimate stands.
set line [apb_delay_line]
if {[llength $line] > 0} {
  set trimmed [lindex $line 0]
  set best_cell [[$trimmed getMaster] getName]
  set best_gap $gap
  foreach cell $apb_trim_cells {
    if {abs($best_gap) <= $apb_tolerance} {
      break
    }
    $trimmed swapMaster [[ord::get_db] findMaster $cell]
    set trial [apb_gap ss]
    if {abs($trial) < abs($best_gap)} {
      set best_cell $cell
      set best_gap $trial
    }
  }
  $trimmed swapMaster [[ord::get_db] findMaster $best_cell]
  set gap [apb_gap ss]
  puts "cts: pclk delay line trimmed with $best_cell at the port"
}
puts [format "cts: pclk delay line of %d buffers, mean register arrival %.1f ps against clk %.1f ps at SS (gap %.1f ps), gap %.1f ps at FF" \
  [llength [apb_delay_line]] [expr {$core_mean - $gap}] $core_mean $gap [apb_gap ff]]
if {abs($gap) > $apb_tolerance} {
  puts [format "cts: pclk delay line misses the core mean by %.1f ps at SS" $gap]
}

# Constraints with the built tree
# The port budgets count from a register picked on the parasitics, so they come first.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints flow

# Legalise the tree, then repair hold at FF
# Setup is repaired after global routing only. With the propagated tree, setup repair here made
# no visible progress in 26 minutes on 1,262 endpoints (run route_r4).
detailed_placement
estimate_parasitics -placement
set existing [hold_keepout_begin]
repair_timing -hold -hold_margin [dict get $hold_margin cts]
trim_hold_cells [dict get $hold_margin cts] 0
unshare_hold_cells [dict get $hold_margin cts] 0
hold_keepout_end $existing
detailed_placement
optimize_mirroring
check_legal "cts"
check_sram_branch "legalised"
check_constraints
check_macros
check_supply

save_checkpoint 4_cts

estimate_parasitics -placement
report_timing_summary $pnr_dir/4_cts
report_clock_skew
report_worst_slack -min -digits 1
report_cells

# Hold in shift mode (shift_hold.tcl)
estimate_parasitics -placement
time_shift_crossings
puts [format "cts: shift mode before repair: worst hold slack %.1f ps" [worst_slack -min]]
set existing [hold_keepout_begin]
repair_timing -hold -hold_margin [dict get $hold_margin cts]
hold_keepout_end $existing
detailed_placement
check_legal "cts shift hold repair"
save_checkpoint 4_cts
puts [format "cts: shift mode: worst hold slack %.1f ps" [worst_slack -min]]
