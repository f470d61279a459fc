# One fault put into the placed design, then the place stage's own closing checks
source [file join [file dirname [info script]] .. scripts session.tcl]

set fault $::env(PNR_FAULT)
open_checkpoint 3_place ss
set block [ord::get_db_block]

proc macro_in_slot {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  fail "no macro matches $pattern"
}

switch $fault {
  unmatched -
  unconstrained {
    # The make target writes the faulty copy of the SDC
    set ::env(SDC) $pnr_dir/fault_$fault.sdc
  }
  macro {
    # L0 1 pushed 10 um up into L0 0
    set inst [macro_in_slot {candidate\\\[1\\\]\.list\\\[0\\\]\.prediction_store\.}]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + 10 * [$block getDbUnitsPerMicron]}]
    $inst setPlacementStatus FIRM
  }
  supply {
    # The corner map loses the vias that join its M4 pins to the M5 straps
    set inst [macro_in_slot {corner_map\.}]
    set box [$inst getBBox]
    set removed 0
    foreach net {VDD VSS} {
      foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia] || [$wire xMin] < [$box xMin] || [$wire xMax] > [$box xMax]
              || [$wire yMin] < [$box yMin] || [$wire yMax] > [$box yMax]} {
            continue
          }
          odb::dbSBox_destroy $wire
          incr removed
        }
      }
    }
    puts "fault: $removed vias removed over [$inst getName]"
  }
  default {
    fail "unknown fault $fault"
  }
}

read_constraints flow
check_constraints
check_macros
check_supply 1
puts "fault $fault: every check passed"
