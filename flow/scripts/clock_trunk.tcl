# Register tree of clk: bays, taps, clock gate copies and the trunk, with the builder below the taps

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc place_at {inst point} {
  set master [$inst getMaster]
  lassign $point x y
  $inst setLocation [expr {round($x * $::dbu - [$master getWidth] / 2.0)}] \
    [expr {round($y * $::dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

proc average {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Macro walls
# Macros whose x ranges overlap or touch form a column. A column clear of both core edges is a
# wall, and its centre line divides the core into bays.
set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}

set macro_columns {}
foreach box [lsort -real -index 0 $macro_boxes] {
  lassign $box x_min y_min x_max
  if {[llength $macro_columns] && $x_min <= [lindex $macro_columns end 1]} {
    lset macro_columns end 1 [expr {max([lindex $macro_columns end 1], $x_max)}]
  } else {
    lappend macro_columns [list $x_min $x_max]
  }
}
set walls {}
foreach column $macro_columns {
  lassign $column x_min x_max
  if {$x_min > [lindex $core_box 0] + 10.0 && $x_max < [lindex $core_box 2] - 10.0} {
    lappend walls [expr {($x_min + $x_max) / 2.0}]
  }
}
puts "cts: [llength $macro_columns] macro columns, walls at x = [lmap x $walls {format %.1f $x}] um"

proc bay_of {point} {
  set bay 0
  foreach wall $::walls {
    if {[lindex $point 0] > $wall} {
      incr bay
    }
  }
  return $bay
}

# A point on a macro moves out across the nearest macro edge, since the legaliser would otherwise
# carry its cell to wherever the rows have room.
proc free_point {point} {
  lassign $point x y
  lassign $::core_box core_x0 core_y0 core_x1 core_y1
  for {set round 0} {$round < 4} {incr round} {
    set moved 0
    foreach box $::macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x <= $x0 - 1.0 || $x >= $x1 + 1.0 || $y <= $y0 - 1.0 || $y >= $y1 + 1.0} {
        continue
      }
      set best ""
      foreach candidate [list [list [expr {$x0 - 2.0}] $y] [list [expr {$x1 + 2.0}] $y] \
                              [list $x [expr {$y0 - 2.0}]] [list $x [expr {$y1 + 2.0}]]] {
        lassign $candidate cx cy
        if {$cx < $core_x0 + 1.0 || $cx > $core_x1 - 1.0 || $cy < $core_y0 + 1.0 || $cy > $core_y1 - 1.0} {
          continue
        }
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $cx $cy]
        }
      }
      lassign $best distance x y
      set moved 1
    }
    if {!$moved} {
      break
    }
  }
  return [list $x $y]
}

# Sinks
# The SRAM gates are off the net by now. Every other clock gate on clk gates registers.
set clock_net [[$block findBTerm clk] getNet]
set sinks {}
set gates {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend sinks [concat [centre [$load getInst]] [list $load $inst]]
      }
    }
  } else {
    lappend sinks [concat [centre $inst] [list $iterm ""]]
  }
}
puts "cts: [llength $sinks] register clock pins, [llength $gates] register clock gates"

# Tap regions
# Each bay is cut in halves across its longer side until a part holds at most tap_sinks clock
# pins. Every part gets one tap of the trunk.
set tap_sinks 1800
proc cut_region {sinks} {
  if {[llength $sinks] <= $::tap_sinks} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cut_region [lrange $sorted 0 $half-1]] [cut_region [lrange $sorted $half end]]]
}

set bay_sinks [dict create]
foreach sink $sinks {
  dict lappend bay_sinks [bay_of $sink] $sink
}
set regions {}
foreach bay [lsort -integer [dict keys $bay_sinks]] {
  foreach part [cut_region [dict get $bay_sinks $bay]] {
    lappend regions [list $bay $part]
  }
}
puts "cts: [llength $regions] tap regions"

# Clock gate copies
# A gate whose registers lie in several tap regions gets a copy for each, so that every gate sits
# among its registers, on their side of the macro wall, and hangs below their tap. A group of
# fewer than gate_cluster registers joins the gate's largest group in the same bay. The largest
# group keeps the original instance, and the copies take the suffix _copy_N.
set gate_cluster 24
set gate_groups [dict create]
set region_index 0
foreach region $regions {
  lassign $region bay part
  foreach sink $part {
    if {[lindex $sink 3] ne ""} {
      dict lappend gate_groups [list [lindex $sink 3] $bay $region_index] $sink
    }
  }
  incr region_index
}

# A gate's group in one region is cut in halves across its longer side while it spans more than
# gate_span um and holds at least two gate_cluster registers, so that each copy drives a compact
# cluster. On route_r12's placement (trial cts_r21) this took the worst tree net after the slew
# repair from 98.8 to 58.7 ps, the register skew from 83.0 to 54.0 ps and the port registers from
# within 51.0 to within 32.5 ps of the mean: one gated group of candidates.skid_clock spanned 157 um
# of a tap region, and the builder's upper nets across it were 100 ps slow with their buffer at its
# largest size.
set gate_span 60.0
proc cut_span {members} {
  set xs [lmap sink $members {lindex $sink 0}]
  set ys [lmap sink $members {lindex $sink 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($dx, $dy) <= $::gate_span || [llength $members] < 2 * $::gate_cluster} {
    return [list $members]
  }
  set sorted [lsort -real -index [expr {$dx >= $dy ? 0 : 1}] $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cut_span [lrange $sorted 0 $half-1]] [cut_span [lrange $sorted $half end]]]
}
set cut_groups [dict create]
set span_cuts 0
dict for {key members} $gate_groups {
  set part 0
  foreach piece [cut_span $members] {
    dict set cut_groups [concat $key $part] $piece
    incr part
  }
  incr span_cuts [expr {$part - 1}]
}
set gate_groups $cut_groups
puts "cts: $span_cuts gate groups cut for their span"

proc group_size {groups key} {
  return [llength [dict get $groups $key]]
}

set region_gates [dict create]
set gate_copies 0
foreach gate $gates {
  set groups [dict filter $gate_groups script {key members} {expr {[lindex $key 0] eq $gate}}]
  set merged [dict create]
  dict for {key members} $groups {
    set largest $key
    foreach other [dict keys $groups] {
      if {[lindex $other 1] == [lindex $key 1] && [group_size $groups $other] > [group_size $groups $largest]} {
        set largest $other
      }
    }
    if {[llength $members] >= $gate_cluster} {
      set largest $key
    }
    dict lappend merged $largest {*}$members
  }
  set keys [lsort -decreasing -command [list apply {{groups a b} {
    expr {[llength [dict get $groups $a]] - [llength [dict get $groups $b]]}}} $merged] [dict keys $merged]]
  set copy 0
  foreach key $keys {
    set members [dict get $merged $key]
    if {$copy == 0} {
      set inst $gate
    } else {
      set inst [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$copy"]
      foreach pin {ENA SE} {
        [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_copy_$copy"]
      $net setSigType CLOCK
      [$inst findITerm GCLK] connect $net
      foreach sink $members {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr gate_copies
    }
    place_at $inst [free_point [average $members]]
    dict lappend region_gates [lindex $key 2] $inst
    incr copy
  }
  if {$copy == 0} {
    fail "cts: clock gate [$gate getName] drives no register"
  }
}
puts "cts: $gate_copies clock gate copies"

# Taps
# Each tap buffer drives the clock pins of its region's gates and one buffer for the ungated
# registers, whose net the builder takes as its own.
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
  }
}

proc add_buffer {cell name point input_net} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] $name]
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $::block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  place_at $inst [free_point $point]
  return $net
}

set taps {}
set region_index 0
foreach region $regions {
  lassign $region bay part
  lappend taps [list [free_point [average $part]] $bay $region_index]
  incr region_index
}

# Trunk
# Taps are joined in pairs from the top down: the root buffer at the clock port feeds one line
# for each bay, and each bay node splits its taps in halves across their longer extent. Every node
# is a BUFx12f at the centre of its taps, with repeaters every trunk_step um of wire.
set trunk_step 75.0
set trunk_cell BUFx12f_ASAP7_75t_L
set trunk_index 0

# A repeater that lands on a macro moves off it (free_point), which lengthened route_r9's SRAM
# line segment to sram_branch_47 to 89 um (105 ps of slew at SS, routed). The line takes one more
# repeater until no segment is longer than the step by over 10%.
proc add_line {from to input_net {prefix clock_trunk}} {
  lassign $from x0 y0
  lassign $to x1 y1
  set step $::trunk_step
  set count [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $step)))}]
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    set points {}
    set previous $from
    set longest 0.0
    for {set index 1} {$index <= $count} {incr index} {
      set fraction [expr {double($index) / $count}]
      set point [free_point [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]]
      set longest [expr {max($longest, [distance $previous $point])}]
      lappend points $point
      set previous $point
    }
    if {$longest <= 1.1 * $step} {
      break
    }
    incr count
  }
  set net $input_net
  foreach point $points {
    set net [add_buffer $::trunk_cell [format "%s_%d" $prefix [incr ::trunk_index]] $point $net]
  }
  return $net
}

proc split_taps {taps} {
  set bays [lsort -unique [lmap tap $taps {lindex $tap 1}]]
  if {[llength $bays] > 1} {
    set halves [dict create]
    foreach tap $taps {
      dict lappend halves [lindex $tap 1] $tap
    }
    return [dict values $halves]
  }
  set xs [lmap tap $taps {lindex $tap 0 0}]
  set ys [lmap tap $taps {lindex $tap 0 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex $a 0 $axis] < [lindex $b 0 $axis] ? -1 : 1}}} $axis] $taps]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]]
}

proc distance {from to} {
  return [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}

# Returns a dict from region index to tap net. A node that only splits bays stays where the trunk
# already is, since a node between the bays would lengthen the way to both, and a node closer than
# half a step to its parent drives its children from the parent's net.
proc build_trunk {taps from input_net} {
  if {[llength $taps] == 1} {
    return [dict create [lindex $taps 0 2] [add_line $from [lindex $taps 0 0] $input_net]]
  }
  set point [free_point [average [lmap tap $taps {lindex $tap 0}]]]
  set net $input_net
  if {[llength [lsort -unique [lmap tap $taps {lindex $tap 1}]]] == 1 && [distance $from $point] > $::trunk_step / 2} {
    set net [add_line $from $point $input_net]
  } else {
    set point $from
  }
  set tap_nets [dict create]
  foreach half [split_taps $taps] {
    set tap_nets [dict merge $tap_nets [build_trunk $half $point $net]]
  }
  return $tap_nets
}

set port_box [[$block findBTerm clk] getBBox]
set root_point [free_point [list [microns [$port_box xCenter]] [expr {[lindex $core_box 1] + 1.0}]]]
set root_net [add_buffer $clock_root_cell clock_root $root_point $clock_net]
set tap_nets [build_trunk $taps $root_point $root_net]
puts "cts: trunk of $trunk_index buffers to [llength $taps] taps"

# Tap loads
set region_index 0
set builder_nets {}
set free_nets {}
set group_tap [dict create]
foreach region $regions {
  lassign $region bay part
  set tap_net [dict get $tap_nets $region_index]
  foreach gate [expr {[dict exists $region_gates $region_index] ? [dict get $region_gates $region_index] : {}}] {
    [$gate findITerm CLK] connect $tap_net
    lappend builder_nets [[[$gate findITerm GCLK] getNet] getName]
    dict set group_tap [[[$gate findITerm GCLK] getNet] getName] $tap_net
  }
  set free {}
  foreach sink $part {
    if {[lindex $sink 3] eq ""} {
      lappend free $sink
    }
  }
  if {[llength $free]} {
    set free_net [add_buffer BUFx8_ASAP7_75t_L "clock_free_$region_index" [average $free] $tap_net]
    foreach sink $free {
      [lindex $sink 2] connect $free_net
    }
    lappend builder_nets [$free_net getName]
    lappend free_nets [$free_net getName]
    dict set group_tap [$free_net getName] $tap_net
  }
  incr region_index
}

# The registers of each group, by clock pin, for the balance step
set pin_group [dict create]
foreach name $builder_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isInputSignal]} {
      dict set pin_group $iterm $name
    }
  }
}

# Builder below the taps
# The builder takes each tap net, whose loads are the gates' clock pins and the ungated buffer,
# and each net below them. Gated nets are not balanced against each other, which the balance step
# does instead. It takes its balancing loads from the FF views, which have no master in the
# database (CTS-0118), so it runs without them.
set tree_nets [concat $builder_nets [lmap net [dict values $tap_nets] {$net getName}] \
  [[[$block findBTerm pclk] getNet] getName]]
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_buffer_cells -sink_clustering_enable \
  -dont_use_dummy_load -clk_nets [join $tree_nets " "]
set_propagated_clock [all_clocks]
