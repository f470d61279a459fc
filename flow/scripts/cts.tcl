# Clock tree: register tree, early SRAM branch, repair at SS and FF
source [file join [file dirname [info script]] session.tcl]
source [file join $scripts_dir .. tech margins.tcl]

open_checkpoint 3_place {ss ff}
read_constraints flow
set_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# SRAM clock gates
# Each SRAM has its own ICG. Their clock pins leave the net while the register tree is built and
# join the trunk afterwards, on a branch of their own.
set srams {}
set sram_gates [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gate ""
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq ""} {
    fail "cts: no clock gate drives [$inst getName]/clk"
  }
  lappend srams $inst
  dict set sram_gates [$inst getName] $gate
}
dict for {name gate} $sram_gates {
  [$gate findITerm CLK] disconnect
}

# Register tree
set started [clock seconds]
source [file join $scripts_dir clock_trunk.tcl]

# Long clock wires get buffers from the clock list only. Left free, the repair took SLVT buffers.
proc repair_clock_wires {} {
  set others {}
  foreach cell [get_lib_cells */BUF*] {
    set name [get_name $cell]
    if {$name ni $::clock_buffer_cells && $name ni $::dont_use_cells} {
      lappend others $cell
    }
  }
  set_dont_use $others
  estimate_parasitics -placement
  repair_clock_nets
  unset_dont_use $others
}

repair_clock_wires
puts [format "cts: register tree built in %.1f min" [expr {([clock seconds] - $started) / 60.0}]]

# Clock arrival at FF, the earliest of every scene. The search runs on demand only, and again
# after each change to the netlist.
proc early_arrival {pin_name} {
  sta::find_timing_cmd 0
  set arrival ""
  foreach vertex [[get_pins $pin_name] vertices] {
    set path [sta::vertex_worst_arrival_path $vertex min]
    if {$path ne "" && $path ne "NULL"} {
      set value [$path arrival]
      if {$arrival eq "" || $value < $arrival} {
        set arrival $value
      }
    }
  }
  return $arrival
}

proc sram_arrivals {} {
  set arrivals [dict create]
  foreach sram $::srams {
    dict set arrivals [$sram getName] [early_arrival "[$sram getName]/clk"]
  }
  return $arrivals
}

# Earliest register clock arrival at FF, in seconds as early_arrival gives it
proc earliest_register {} {
  # all_registers also returns the SRAMs, whose clock pins must not count here
  if {![info exists ::register_clock_pins]} {
    set ::register_clock_pins {}
    foreach cell [all_registers -clock clk -edge_triggered -cells] {
      if {![string match fakeram* [get_property $cell ref_name]]} {
        lappend ::register_clock_pins {*}[get_pins -of_objects $cell -filter "is_clock == 1"]
      }
    }
  }
  sta::find_timing_cmd 0
  set earliest ""
  foreach pin $::register_clock_pins {
    set arrival [get_property $pin arrival_min_rise]
    if {[string is double -strict $arrival] && ($earliest eq "" || $arrival < $earliest)} {
      set earliest $arrival
      set ::earliest_register_pin [get_full_name $pin]
    }
  }
  return [expr {$earliest * 1e-12}]
}

# SRAM timing in ps: gate enable and input setup at SS, read paths from the clock pin at SS,
# input hold at FF
proc worst_slack_of {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {[$path slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    fail "cts: no timed path for $args"
  }
  return $worst
}

proc sram_inputs {sram} {
  set pins {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
      lappend pins [get_pins [pin_name $iterm]]
    }
  }
  return $pins
}

proc sram_timing {sram} {
  set gate [dict get $::sram_gates [$sram getName]]
  set inputs [sram_inputs $sram]
  set clock [get_pins [$sram getName]/clk]
  return [dict create \
    enable [get_property [get_pins [pin_name [$gate findITerm ENA]]] slack_max] \
    setup [worst_slack_of -to $inputs -path_delay max -corner ss] \
    read [worst_slack_of -from $clock -path_delay max -corner ss] \
    hold [worst_slack_of -to $inputs -path_delay min -corner ff]]
}

# Mean register clock arrival at FF, in seconds as early_arrival gives it
proc register_mean {} {
  earliest_register
  set total 0.0
  foreach pin $::register_clock_pins {
    set total [expr {$total + [get_property $pin arrival_min_rise]}]
  }
  return [expr {$total / [llength $::register_clock_pins] * 1e-12}]
}

# The lead exists for the SRAM inputs' 50 ps hold. Every SRAM input must keep sram_hold_margin of
# hold slack at FF with the clock its SRAM gets, and no SRAM may be clocked after the register mean
# at FF.
set sram_hold_margin [dict get $hold_margin cts]
proc check_sram_branch {stage} {
  estimate_parasitics -placement
  set mean [expr {[register_mean] * 1e12}]
  set register [expr {[earliest_register] * 1e12}]
  set arrivals [lmap value [dict values [sram_arrivals]] {expr {$value * 1e12}}]
  set worst ""
  set misses 0
  foreach sram $::srams {
    set arrival [expr {[early_arrival "[$sram getName]/clk"] * 1e12}]
    set hold [worst_slack_of -to [sram_inputs $sram] -path_delay min -corner ff]
    if {$worst eq "" || $hold < [lindex $worst 0]} {
      set worst [list $hold [$sram getName]]
    }
    if {$hold < $::sram_hold_margin || $arrival > $mean} {
      puts [format "cts: %s: %s misses its limit (clock %.1f ps at FF, input hold %.1f ps)" $stage [$sram getName] $arrival $hold]
      incr misses
    }
  }
  # A miss is printed and the stage goes on, so that the block can still be routed and signed off
  # with the miss listed. make check-sram-branch judges the saved tree.
  puts [format "cts: %s: SRAMs %.1f to %.1f ps at FF, registers from %.1f ps (mean %.1f ps, %s), worst SRAM input hold %.1f ps (%s), %d misses" \
    $stage [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $register $mean $::earliest_register_pin \
    {*}$worst $misses]
}

# SRAM branch
# Each SRAM gate hangs on the latest trunk net from which a line of trunk buffers, the gate and
# the SRAM's pin still reach the SRAM sram_lead before the earliest register at FF, by the estimate
# below, so that the padding after the balance has little left to add. With no such net, the
# earliest one serves. A BUFx8 at the trunk buffer starts each line, so that the trunk net takes one
# pin and no wire.
set sram_lead 55e-12
set line_delay 0.22e-12
set gate_delay 40e-12
set sram_drive_index 0
estimate_parasitics -placement
set sram_target [expr {[earliest_register] - $sram_lead}]
set trunk_points {}
foreach inst [$block getInsts] {
  if {[string match clock_trunk_* [$inst getName]] || [$inst getName] eq "clock_root"} {
    lappend trunk_points [list [centre $inst] [[$inst findITerm Y] getNet] [early_arrival "[$inst getName]/Y"]]
  }
}

# The gates' own drive sets most of the SRAM clock slew, so they are sized up. Each stands in
# front of its SRAM's clock pin, 7 um out from the pin edge. Placement had left some gates up to
# 56 um from their SRAM (run route_r4). The legalisation below snaps them.
set sram_buffer_index $trunk_index
foreach sram $srams {
  set gate [dict get $sram_gates [$sram getName]]
  $gate swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
  lassign [[$sram findITerm clk] getAvgXY] found pin_x pin_y
  set box [$sram getBBox]
  set gap [expr {round(7.0 * $dbu)}]
  if {[$sram getOrient] in {R0 MX}} {
    set x [expr {[$box xMin] - $gap - [[$gate getMaster] getWidth]}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  $gate setLocation $x $pin_y

  set gate_point [centre $gate]
  set latest ""
  set earliest ""
  foreach point $trunk_points {
    lassign $point trunk_point net arrival
    set estimate [expr {$arrival + $line_delay * [distance $trunk_point $gate_point] + $gate_delay}]
    if {$estimate <= $sram_target && ($latest eq "" || $estimate > [lindex $latest 0])} {
      set latest [list $estimate $trunk_point $net]
    }
    if {$earliest eq "" || $estimate < [lindex $earliest 0]} {
      set earliest [list $estimate $trunk_point $net]
    }
  }
  if {$latest eq ""} {
    set latest $earliest
  }
  lassign $latest estimate trunk_point net
  set start [add_buffer BUFx8_ASAP7_75t_L "sram_branch_[incr trunk_index]" $trunk_point $net]
  [$gate findITerm CLK] connect [add_line $trunk_point $gate_point $start sram_branch]

  # The gate drives the SRAM's clock pin through a BUFx8 beside it. Driving the 25 fF pin itself,
  # even an ICGx5 read 74 ps at its output at SS on route_r9's routed block, over the 60 ps limit.
  set sram_clock [$sram findITerm clk]
  set gate_net [$sram_clock getNet]
  $sram_clock disconnect
  set drive_net [add_buffer BUFx8_ASAP7_75t_L "sram_drive_[incr sram_drive_index]" $gate_point $gate_net]
  $sram_clock connect $drive_net
}
repair_clock_wires
puts "cts: SRAM branch of [expr {$trunk_index - $sram_buffer_index}] buffers"

# Register tree balance
source [file join $scripts_dir clock_balance.tcl]
report_register_tree balanced

# SRAM padding
# Buffers in front of the gates bring each SRAM to sram_lead before the earliest register at FF,
# or to the latest SRAM if that one is later, within 10 ps. The first round inserts 80% of each gap
# and measures the step of a buffer for the rounds after it.
proc pad_gate {pin count} {
  for {set index 0} {$index < $count} {incr index} {
    set name [format "sram_clock_%d" [incr ::sram_pad_index]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list [pin_name $pin]] -location [centre [$pin getInst]] \
      -buffer_name $name -net_name ${name}_out
  }
}
set sram_pad_index 0
set sram_step 12e-12
estimate_parasitics -placement
set sram_target [expr {[earliest_register] - $sram_lead}]
set first_latest [tcl::mathfunc::max {*}[dict values [sram_arrivals]]]
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set arrivals [sram_arrivals]
  if {$round > 0} {
    set sram_step [expr {max(5e-12, ($previous_mean - [mean [dict values $arrivals]]) / -$padded)}]
  }
  set target [expr {max($sram_target, $first_latest)}]
  set previous_mean [mean [dict values $arrivals]]
  set padded 0
  foreach sram $srams {
    set count [expr {int(($target - [dict get $arrivals [$sram getName]]) / $sram_step * ($round > 0 ? 1.0 : 0.8) + ($round > 0 ? 0.4 : 0.0))}]
    if {$target - [dict get $arrivals [$sram getName]] > 10e-12 && $count >= 1} {
      pad_gate [[dict get $sram_gates [$sram getName]] findITerm CLK] $count
      incr padded $count
    }
  }
  puts [format "cts: SRAM padding round %d: target %.1f ps at FF, step %.1f ps, %d buffers" $round [expr {$target * 1e12}] \
    [expr {$sram_step * 1e12}] $padded]
  if {$padded == 0} {
    break
  }
  set padded [expr {double($padded) / [llength $srams]}]
}

# Per-SRAM lead
# The common lead is kept for the SRAMs whose inputs need it. An SRAM whose gate enable or inputs
# miss setup at SS moves later, by buffers in front of its gate, until those slacks and its read
# paths meet halfway. Its input hold at FF keeps sram_hold_margin and its clock stays ahead of the
# register mean at FF. The steps at SS and FF are measured on the padding cells.
proc padding_steps {} {
  set late {}
  set early {}
  foreach inst [$::block getInsts] {
    if {[string match sram_clock_* [$inst getName]]} {
      set input [get_pins [$inst getName]/A]
      set output [get_pins [$inst getName]/Y]
      lappend late [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
      lappend early [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
    }
  }
  if {[llength $late] == 0} {
    return {25.0 12.0}
  }
  return [list [mean $late] [mean $early]]
}

estimate_parasitics -placement
set late_srams {}
foreach sram $srams {
  set timing [sram_timing $sram]
  if {min([dict get $timing enable], [dict get $timing setup]) < 0.0} {
    lappend late_srams $sram
  }
}
set moved [dict create]
for {set round 0} {$round < 5 && [llength $late_srams]} {incr round} {
  estimate_parasitics -placement
  lassign [padding_steps] step_ss step_ff
  set mean [expr {[register_mean] * 1e12}]
  set padded 0
  foreach sram $late_srams {
    set timing [sram_timing $sram]
    set balance [expr {([dict get $timing read] - min([dict get $timing enable], [dict get $timing setup])) / 2.0}]
    set hold_room [expr {[dict get $timing hold] - $sram_hold_margin}]
    set mean_room [expr {$mean - [early_arrival "[$sram getName]/clk"] * 1e12}]
    set count [expr {min(int(floor($balance / $step_ss + 0.5)), int(floor($hold_room / $step_ff)), int(floor($mean_room / $step_ff)))}]
    puts [format "cts: per-SRAM lead round %d: %s enable %.1f, inputs %.1f, read %.1f ps at SS, hold %.1f ps at FF, %d buffers" \
      $round [$sram getName] [dict get $timing enable] [dict get $timing setup] [dict get $timing read] [dict get $timing hold] \
      [expr {max($count, 0)}]]
    if {$count >= 1} {
      pad_gate [[dict get $sram_gates [$sram getName]] findITerm CLK] $count
      dict incr moved [$sram getName] $count
      incr padded $count
    }
  }
  puts [format "cts: per-SRAM lead round %d: steps %.1f ps at SS and %.1f ps at FF, %d buffers" $round $step_ss $step_ff $padded]
  if {$padded == 0} {
    break
  }
}

dict for {name arrival} [sram_arrivals] {
  puts [format "cts: %s at %.1f ps, %d buffers later" $name [expr {$arrival * 1e12}] \
    [expr {[dict exists $moved $name] ? [dict get $moved $name] : 0}]]
}
check_sram_branch "branch built"
puts [format "cts: clock tree done in %.1f min" [expr {([clock seconds] - $started) / 60.0}]]

# Gate enables
# Each gate copy adds its enable pin and the wire to it to a net that placement had repaired
# without them.
repair_design

# Port-fed clock gates
# A gate whose enable comes from a data input port sits a subtree ahead of its registers, so its
# enable logic moves or is copied next to it, where the registered side inputs have the time.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints flow
source [file join $scripts_dir port_gates.tcl]

source [file join $scripts_dir cts_pclk.tcl]
