# Power grid: M1/M2 rails, M5 straps, M8/M9 mesh with the block pins on M9
source [file join [file dirname [info script]] session.tcl]

read_db $pnr_dir/2_floorplan.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 tracks kept free for the encoder top
# They are the points of the M7 lattice that the track grid leaves out.
proc reserved_m7_tracks {} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M7]]
  set tracks [lsort -integer -unique [$grid getGridX]]
  set pitch [[[[ord::get_db] getTech] findLayer M7] getPitch]
  set reserved {}
  set expected [lindex $tracks 0]
  foreach x $tracks {
    while {$expected < $x} {
      lappend reserved $expected
      incr expected $pitch
    }
    set expected [expr {$x + $pitch}]
  }
  return [list $tracks $reserved]
}
lassign [reserved_m7_tracks] m7_tracks m7_reserved
if {[llength $m7_reserved] == 0} {
  fail "pdn: the M7 track grid has no reserved tracks"
}
set reserve_period [expr {[lindex $m7_reserved 1] - [lindex $m7_reserved 0]}]

# M5 strap pairs sit on a pitch of 28 reserve periods (5.376 um), with both straps of a pair centred
# on free M7 tracks, because the via stacks to M8 are one cut wide and take the strap's centre line.
set m5_width 0.12
set m5_spacing [expr {double($reserve_period) / $dbu - $m5_width}]
set m5_pitch [expr {28.0 * $reserve_period / $dbu}]
set m5_centre {}
foreach x $m7_tracks {
  if {$x > [$core xMin] + 0.5 * $dbu} {
    set m5_centre [expr {double($x) / $dbu}]
    break
  }
}
# pdngen centres the first strap of a pair on the offset
set m5_offset [expr {$m5_centre - $core_lx}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# One column of cuts keeps the M6 and M7 pads to a single track, and the 78 nm pitch meets
# the V6 spacing that the stock 66 nm arrays break
add_pdn_connect -grid core -layers {M5 M8} -max_columns 1 -max_rows 4 -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macros
define_pdn_grid -macro -default -name macros -voltage_domains CORE -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Supply metal on M6 and M7 stays within the via stacks and off the reserved tracks
# pdngen merges the pads of a stack with DRCFILL patches, which are part of the stack.
set m7 [$tech findLayer M7]
set keep_out [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set m7_shapes {}
set strays 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[[$via getViaParams] getCutLayer] getName] in {V6 V7}} {
          set centre [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend m7_shapes [expr {$centre - [$m7 getWidth] / 2}] [expr {$centre + [$m7 getWidth] / 2}]
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M6 M7}} {
        continue
      }
      if {[$box getWireShapeType] ne "DRCFILL" || [$box getDX] > 0.2 * $dbu || [$box getDY] > 2.0 * $dbu} {
        incr strays
      }
      if {$layer eq "M7"} {
        lappend m7_shapes [$box xMin] [$box xMax]
      }
    }
  }
}
if {$strays > 0} {
  fail "pdn: $strays supply wires on M6 or M7 outside the via stacks"
}
set crossing 0
foreach {x_min x_max} $m7_shapes {
  set index [lsearch -sorted -integer -bisect $m7_reserved $x_min]
  foreach track [lrange $m7_reserved [expr {max($index, 0)}] [expr {$index + 2}]] {
    if {$x_max > $track - $keep_out && $x_min < $track + $keep_out} {
      incr crossing
    }
  }
}
if {$crossing > 0} {
  fail "pdn: $crossing M7 supply shapes crowd a reserved track"
}
puts "pdn: [expr {[llength $m7_shapes] / 2}] M7 supply shapes, all on free tracks"

# The grid's connection in metal is checked with the cells on it at the end of the place stage
# (check_supply 1), which covers the straps, the rails and the macros' pins.

save_checkpoint 2_pdn
