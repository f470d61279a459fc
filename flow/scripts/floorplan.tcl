# Floorplan: scan netlist, outline, macro columns, rows, taps and pins
source [file join [file dirname [info script]] session.tcl]

read_physical
read_views ss
read_verilog $::env(NETLIST)
link_design bouzouki
set_dont_use $dont_use_cells

# Scan flops
source $scripts_dir/scan_swap.tcl

# Outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Fixed outline: 52% of the netlist frozen at commit d420166 with its macros, width 1.2 times
# height. Closure changes to the netlist must not move it.
# Height in steps of 2.16 um, the common multiple of the row (0.27) and the M4 pitch (0.048),
# so that macros flush with either core edge keep their pins on the M4 tracks
set margin 2.16
set width 298.944
set height 250.56
set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $width}]
set core_uy [expr {$margin + $height}]
set die_ux [expr {$core_ux + $margin}]
set die_uy [expr {$core_uy + $margin}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $tech_dir/tracks.tcl

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, utilisation %.1f%%" \
  $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

# Macro slots
# Prediction stores and original banks sit in candidate_store, the line buffer and corner map in planar_generator.
set slots {}
for {set k 0} {$k < 6} {incr k} {
  lappend slots L0_$k fakeram7_64x256 "candidate\\\[$k\\\]\\.list\\\[0\\\]\\.prediction_store\\."
  lappend slots L1_$k fakeram7_64x256 "candidate\\\[$k\\\]\\.list\\\[1\\\]\\.prediction_store\\."
}
for {set b 0} {$b < 2} {incr b} {
  lappend slots OR_$b fakeram7_64x256 "bank\\\[$b\\\]\\.original_store\\."
}
for {set i 0} {$i < 3} {incr i} {
  lappend slots LB_$i fakeram_256x64 "line_buffer\\\[$i\\\]\\."
}
lappend slots CM fakeram7_128x64 {corner_map\.}

set macros [dict create]
foreach {slot master_name pattern} $slots {
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "macro slot $slot ($master_name, /$pattern/) matches [llength $found] instances"
  }
  dict set macros $slot [lindex $found 0]
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != [dict size $macros]} {
  fail "$macro_count macros in the netlist, [dict size $macros] slots"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# A macro narrower than its column stands at the column's back, so that the space in front of its pins joins the bay
proc put_macro {inst column_x y orientation} {
  set x $column_x
  if {$orientation eq "R0"} {
    set x [expr {$column_x + $::column_width - [lindex [macro_size $inst] 0]}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Columns: A on the west edge, B and C back to back as the spine, D on the east edge.
# The west bay takes a third of the free width and the east bay, which holds the datapath, the rest.
set column_width 33.25
set west_bay [expr {0.432 * round(($width - 4 * $column_width) / 3.0 / 0.432)}]
set column_x [dict create \
  A $core_lx \
  B [expr {$core_lx + $column_width + $west_bay}] \
  C [expr {$core_lx + 2 * $column_width + $west_bay}] \
  D [expr {$core_ux - $column_width}]]
set column_orientation {A MY B R0 C MY D R0}
set column_slots {
  A {L0_0 L0_1 L0_2 LB_0}
  B {L0_3 L0_4 L0_5 LB_1}
  C {L1_0 L1_1 L1_2 OR_0}
  D {L1_3 L1_4 L1_5 OR_1}
}

# Stacked macros stand 0.432 um (nine M4 pitches) apart. Abutted, the read pin one M4 pitch above
# a macro's bottom edge (rd_out[0]) could only be reached within M4 spacing of the macro below,
# which left 8 routing violations in run route_r7.
set stack_gap 0.432

# Fill macros take the first column with room below its stack, else the north end of the west bay
set fill_preference {
  LB_2 {A B C D}
  CM {C D B A}
}
set column_fill [dict create]
foreach {slot preference} $fill_preference {
  set fill_height [lindex [macro_size [dict get $macros $slot]] 1]
  foreach column $preference {
    if {[dict exists $column_fill $column]} {
      continue
    }
    set stack 0.0
    foreach stacked [dict get $column_slots $column] {
      set stack [expr {$stack + [lindex [macro_size [dict get $macros $stacked]] 1] + $stack_gap}]
    }
    if {$stack + $fill_height <= $height} {
      dict set column_fill $column $slot
      break
    }
  }
}

# Each column hangs from the top edge and stands on the bottom edge
foreach {column stacked_slots} $column_slots {
  set x [dict get $column_x $column]
  set orientation [dict get $column_orientation $column]
  if {[dict exists $column_fill $column]} {
    set top_group $stacked_slots
    set bottom_group {}
  } else {
    set top_group [lrange $stacked_slots 0 1]
    set bottom_group [lrange $stacked_slots 2 end]
  }
  set y [expr {$core_uy + $stack_gap}]
  foreach slot $top_group {
    set inst [dict get $macros $slot]
    set y [expr {$y - $stack_gap - [lindex [macro_size $inst] 1]}]
    put_macro $inst $x $y $orientation
  }
  set y $core_ly
  foreach slot [lreverse $bottom_group] {
    set inst [dict get $macros $slot]
    put_macro $inst $x $y $orientation
    set y [expr {$y + [lindex [macro_size $inst] 1] + $stack_gap}]
  }

  if {[dict exists $column_fill $column]} {
    set inst [dict get $macros [dict get $column_fill $column]]
    put_macro $inst $x $core_ly $orientation
  }
}

set west_bay_x [expr {$core_lx + $column_width}]
set fill_y [expr {$core_uy + $stack_gap}]
foreach {slot preference} $fill_preference {
  if {$slot in [dict values $column_fill]} {
    continue
  }
  set inst [dict get $macros $slot]
  lassign [macro_size $inst] fill_width fill_height
  set fill_y [expr {$fill_y - $stack_gap - $fill_height}]
  set fill_x [expr {0.432 * round(($west_bay_x + ($west_bay - $fill_width) / 2.0) / 0.432)}]
  place_macro -macro_name [$inst getName] -location [list $fill_x $fill_y] -orientation R0
  $inst setPlacementStatus FIRM
  puts "floorplan: $slot stands at the north end of the west bay"
}

# Rows and taps
# Rows are cut 2 um short of a macro's sides and 1.08 um short of its top and bottom, which keeps
# cells off the pin edges and leaves the router room to reach the pins.
set halo_x 2.0
set halo_y 1.08
tapcell -distance 25 \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

# Room at the pin edges
# Global placement keeps logic out of the halo and a 3 um strip beyond it in front of each
# macro's pins. The blockages are soft, so that legalisation can still put the repair and hold
# buffers of the SRAM inputs there, next to the pins.
set pin_strip [expr {$halo_x + 3.0}]
foreach inst [dict values $macros] {
  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MX}} {
    set x_min [expr {[$box xMin] - round($pin_strip * $dbu)}]
    set x_max [$box xMin]
  } else {
    set x_min [$box xMax]
    set x_max [expr {[$box xMax] + round($pin_strip * $dbu)}]
  }
  set blockage [odb::dbBlockage_create $block $x_min [$box yMin] $x_max [$box yMax]]
  $blockage setSoft
}

# Pins
constrain_pins

# Scan chain ends stand in pairs, in chain order from west to east along both bays
set east_bay_x [expr {[dict get $column_x C] + $column_width}]
set bay_length [expr {$west_bay + [dict get $column_x D] - $east_bay_x}]
for {set chain 0} {$chain < 16} {incr chain} {
  set offset [expr {$bay_length * ($chain + 0.5) / 16}]
  if {$offset < $west_bay} {
    set x [expr {$west_bay_x + $offset}]
  } else {
    set x [expr {$east_bay_x + $offset - $west_bay}]
  }
  place_pin -pin_name scan_in\[$chain\] -layer M5 -location [list [expr {$x - 0.48}] 0] -pin_size {0.024 0.24} -force_to_die_boundary
  place_pin -pin_name scan_out\[$chain\] -layer M5 -location [list [expr {$x + 0.48}] 0] -pin_size {0.024 0.24} -force_to_die_boundary
}

# The clock port stands under the spine, at the boundary of columns B and C, so that the SRAM
# branch and the register tree both start from the middle of the south edge. At the south-west
# corner the farthest SRAM gate was about 500 um away (run route_r4).
place_pin -pin_name clk -layer M5 -location [list [dict get $column_x C] 0] -pin_size {0.024 0.24} -force_to_die_boundary

place_pins_by_side

save_checkpoint 2_floorplan
