# Enable logic of port-fed clock gates, moved or copied next to its gate
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  fail "port gates: the constraints must be read with the built tree first"
}

proc port_gate_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc port_gate_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc port_gate_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The net a pin would see with the cone's buffers taken out. The first buffer at a port stays, so
# that the driving cell of the constraints sees no new load. Buffers go by name, since a swept one is
# destroyed and its pointer can come back as a new cell.
proc port_gate_source {net buffers} {
  while {[set driver [port_gate_driver $net]] ne "" && [$driver getName] in $buffers} {
    set input [[$driver findITerm A] getNet]
    if {[llength [$input getBTerms]]} {
      break
    }
    set net $input
  }
  return $net
}

proc port_gate_place {inst point} {
  lassign $point x y
  $inst setLocation [expr {round($x * $::dbu - [[$inst getMaster] getWidth] / 2.0)}] \
    [expr {round($y * $::dbu - [[$inst getMaster] getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

proc port_gate_point {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Worst setup at SS of the paths to an enable through any of the pins, in ps
proc port_gate_slack {enable pins} {
  if {[llength $pins] == 0} {
    return ""
  }
  set paths [find_timing_paths -through $pins -to $enable -path_delay max -corner ss]
  if {[llength $paths] == 0} {
    return ""
  }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}

proc port_gate_side_pins {cells inside} {
  set pins {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [port_gate_driver [$iterm getNet]]
      if {$driver ne "" && [lsearch -exact $inside $driver] < 0} {
        lappend pins [port_gate_pin $iterm]
      }
    }
  }
  return $pins
}

# Buffers of the cone left without loads
proc port_gate_sweep {buffers} {
  set removed 1
  while {$removed} {
    set removed 0
    foreach name $buffers {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {[llength [port_gate_loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr ::port_gate_removed
        set removed 1
      }
    }
  }
}

# Gates and their cones
# The cone holds the combinational cells on the paths from the ports to the enable. Its logic is
# listed from the enable towards the port, by arrival, so that each cell later sees which of its
# loads already belong to the gate.
estimate_parasitics -placement
set port_gate_excluded {clk pclk rst_n presetn scan_*}
set port_gate_registers [dict create]
foreach cell [all_registers -cells] {
  dict set port_gate_registers [get_full_name $cell] 1
}

set port_gates {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set enable [get_pins [get_full_name $cell]/ENA]
  set ports {}
  foreach start [get_fanin -to $enable -startpoints_only -flat] {
    set port [get_ports -quiet [get_full_name $start]]
    if {[llength $port] == 0 || [get_property $port direction] ne "input"} {
      continue
    }
    set excluded 0
    foreach pattern $port_gate_excluded {
      if {[string match $pattern [get_full_name $port]]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      lappend ports $port
    }
  }
  if {[llength $ports] == 0} {
    continue
  }

  set fanout [get_fanout -from $ports -flat -only_cells]
  set logic {}
  set buffers {}
  foreach member [get_fanin -to $enable -flat -only_cells] {
    set name [get_full_name $member]
    if {$name eq "" || [dict exists $port_gate_registers $name] || $member ni $fanout} {
      continue
    }
    set inst [sta::sta_to_db_inst $member]
    if {[[$inst getMaster] isBlock] || [string match ICG* [get_property $member ref_name]]} {
      continue
    }
    if {[get_property [get_lib_cells -of_objects $member] is_buffer]} {
      lappend buffers [$inst getName]
      continue
    }
    set arrival 0.0
    foreach pin [get_pins -of_objects $member -filter "direction == output"] {
      foreach edge {rise fall} {
        set value [get_property $pin arrival_max_$edge]
        if {[string is double -strict $value]} {
          set arrival [expr {max($arrival, $value)}]
        }
      }
    }
    lappend logic [list $inst $arrival]
  }
  set logic [lmap item [lsort -real -decreasing -index 1 $logic] {lindex $item 0}]
  set slack [get_property $enable slack_max]
  lappend port_gates [list $slack [sta::sta_to_db_inst $cell] $ports $logic $buffers]
}
if {[llength $port_gates] == 0} {
  fail "port gates: no clock gate takes its enable from a data input port"
}
set port_gates [lsort -real -index 0 $port_gates]
puts [format "port gates: %d gates fed from ports, worst setup %.1f ps, total negative slack %.1f ps" \
  [llength $port_gates] [worst_slack -max] [total_negative_slack -max]]

# Moves and copies
# The placer keeps a gate's enable logic with its registered side inputs, so the port path runs
# there and back (candidates.orig_gate.icg at -189.4 ps in trial r8). The logic goes next to the
# gate, which did better than the middle of the port-gate line for every gate in that trial, and a
# cell that also drives other logic is copied instead. Gates that already meet setup stay as they
# are, since the side inputs pay for the move.
set port_gate_index 0
set port_gate_removed 0
set port_gate_results {}
set port_gate_cells {}
foreach entry $port_gates {
  lassign $entry slack gate ports logic buffers
  set enable_iterm [$gate findITerm ENA]
  set enable [port_gate_pin $enable_iterm]
  set port_names [join [lmap port $ports {get_full_name $port}] ,]
  if {$slack >= 0.0} {
    puts [format "port gates: %s from %s: enable %.1f ps at SS, left in place" [$gate getName] $port_names $slack]
    continue
  }
  set inside [concat $logic [lmap name $buffers {$::block findInst $name}]]
  set side_before [port_gate_slack $enable [port_gate_side_pins $logic $inside]]

  set target [port_gate_point $gate]
  set source [port_gate_source [$enable_iterm getNet] $buffers]
  if {$source ne [$enable_iterm getNet]} {
    $enable_iterm disconnect
    $enable_iterm connect $source
  }
  port_gate_sweep $buffers

  set own [list $gate]
  set moved 0
  set copied 0
  foreach inst $logic {
    set outputs {}
    set shared 0
    set used 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set gate_loads {}
      foreach load [port_gate_loads [$iterm getNet]] {
        if {[$load getInst] in $own} {
          lappend gate_loads $load
        } else {
          set shared 1
        }
      }
      if {[llength $gate_loads]} {
        set used 1
      }
      lappend outputs [list [[$iterm getMTerm] getName] $gate_loads]
    }
    if {!$used} {
      continue
    }

    if {$shared} {
      set name "port_gate_[incr port_gate_index]"
      set cell [odb::dbInst_create $::block [$inst getMaster] $name]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$cell findITerm [[$iterm getMTerm] getName]] connect [port_gate_source [$iterm getNet] $buffers]
        }
      }
      foreach output $outputs {
        lassign $output pin gate_loads
        if {[llength $gate_loads] == 0} {
          continue
        }
        set net [odb::dbNet_create $::block ${name}_[string tolower $pin]]
        [$cell findITerm $pin] connect $net
        foreach load $gate_loads {
          $load disconnect
          $load connect $net
        }
      }
      incr copied
    } else {
      set cell $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set net [port_gate_source [$iterm getNet] $buffers]
          if {$net ne [$iterm getNet]} {
            $iterm disconnect
            $iterm connect $net
          }
        }
      }
      incr moved
    }
    port_gate_place $cell $target
    lappend own $cell
    port_gate_sweep $buffers
  }

  lappend port_gate_cells {*}[lrange $own 1 end]

  # Side pins are named now, before repair buffers the nets into the gate's own cells.
  set side_pins [lmap pin [port_gate_side_pins [lrange $own 1 end] $own] {get_full_name $pin}]
  lappend port_gate_results [list [$gate getName] $port_names $slack $side_before $side_pins $moved $copied]
}

# Input buffers
# Every net into the moved and copied cells reaches them through a buffer of its own at the driver,
# so that the new wire loads neither the port's driving cell nor the registered side. Hung directly
# on the nets, the copies put a 276 ps slew on pred_valid and 223 ps on place27658, and
# entry_gate.icg_copy_2 lost 100 ps (trial r8). BUFx4 has the input pin of a BUFx2.
estimate_parasitics -placement
set port_gate_inputs [dict create]
foreach cell $port_gate_cells {
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [port_gate_driver [$iterm getNet]] ni $port_gate_cells} {
      dict lappend port_gate_inputs [$iterm getNet] $iterm
    }
  }
}
set port_gate_buffers 0
dict for {net iterms} $port_gate_inputs {
  if {[llength [port_gate_loads $net]] == [llength $iterms]} {
    continue
  }
  set driver [port_gate_driver $net]
  if {$driver ne ""} {
    set location [port_gate_point $driver]
  } else {
    set location [port_gate_point [lindex [$net getBTerms] 0]]
    foreach load [port_gate_loads $net] {
      if {$load ni $iterms} {
        set location [port_gate_point [$load getInst]]
      }
    }
  }
  set name port_gate_buffer_[incr port_gate_buffers]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [lmap iterm $iterms {port_gate_pin $iterm}] -location $location \
    -buffer_name $name -net_name ${name}_out
}

# Repair and legalise
# repair_design runs on the whole block. Only the nets touched above are new to it.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

proc port_gate_format {value} {
  return [expr {$value eq "" ? "none" : [format %.1f $value]}]
}

foreach result $port_gate_results {
  lassign $result name port_names slack side_before side_pins moved copied
  set enable [get_pins $name/ENA]
  set side_after [port_gate_slack $enable [lmap pin $side_pins {get_pins $pin}]]
  puts [format "port gates: %s from %s: enable %.1f -> %.1f ps at SS, registered side inputs %s -> %s ps, %d cells moved, %d copied" \
    $name $port_names $slack [get_property $enable slack_max] [port_gate_format $side_before] \
    [port_gate_format $side_after] $moved $copied]
}
puts [format "port gates: %d buffers removed, %d inserted, worst setup %.1f ps, total negative slack %.1f ps" \
  $port_gate_removed $port_gate_buffers [worst_slack -max] [total_negative_slack -max]]
