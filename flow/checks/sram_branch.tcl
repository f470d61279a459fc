# Early SRAM branch of clk at FF: every SRAM input keeps its hold margin with the clock its SRAM
# gets, and no SRAM is clocked after the register mean
source [file join [file dirname [info script]] .. scripts session.tcl]
source [file join [file dirname [info script]] .. tech margins.tcl]

set stage $::env(BRANCH_STAGE)
open_checkpoint $stage ff
set ::clock_tree_built 1
read_constraints flow
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_BEFORE)]} {
  source $::env(CHECK_BEFORE)
}
estimate_parasitics -placement

# The tree stage's hold margin holds at every stage, since the later repairs keep off the SRAM pins
set margin [dict get $hold_margin cts]

proc early_arrival {pin} {
  set arrival ""
  foreach vertex [$pin vertices] {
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

# Register clock arrivals
sta::find_timing_cmd 0
set register ""
set total 0.0
set count 0
set srams {}
foreach cell [all_registers -clock clk -edge_triggered -cells] {
  if {[string match fakeram* [get_property $cell ref_name]]} {
    lappend srams $cell
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
    set arrival [early_arrival $pin]
    if {$arrival eq ""} {
      fail "sram branch: no clock arrival at [get_full_name $pin]"
    }
    set total [expr {$total + $arrival}]
    incr count
    if {$register eq "" || $arrival < $register} {
      set register $arrival
      set register_pin [get_full_name $pin]
    }
  }
}
if {[llength $srams] != 18} {
  fail "sram branch: [llength $srams] SRAMs found, 18 expected"
}
set mean [expr {$total / $count * 1e12}]

# SRAM limits
# Each SRAM's limit is the latest clock at which its worst input keeps the margin, and never after
# the register mean.
set rows {}
foreach sram $srams {
  set name [get_full_name $sram]
  set arrival [early_arrival [get_pins $name/clk]]
  if {$arrival eq ""} {
    fail "sram branch: no clock arrival at $name/clk"
  }
  set arrival [expr {$arrival * 1e12}]
  set inputs {}
  foreach pin [get_pins -of_objects $sram] {
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne "clk"} {
      lappend inputs $pin
    }
  }
  set paths [find_timing_paths -to $inputs -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    fail "sram branch: no hold path to the inputs of $name"
  }
  set hold ""
  foreach path $paths {
    set slack [expr {[$path slack] * 1e12}]
    if {$hold eq "" || $slack < $hold} {
      set hold $slack
      set hold_pin [get_full_name [$path pin]]
    }
  }
  set limit [expr {min($arrival + $hold - $margin, $mean)}]
  lappend rows [list $name $arrival $limit $hold [lindex [split $hold_pin /] end]]
}

set report [open $pnr_dir/${stage}_sram_branch.rpt w]
puts $report [format "%-56s %9s %9s %10s  %s" "SRAM" "clock" "limit" "hold" "worst input"]
foreach row [lsort -real -index 1 $rows] {
  puts $report [format "%-56s %6.1f ps %6.1f ps %7.1f ps  %s" {*}$row]
}
puts $report [format "registers from %.1f ps (%s), mean %.1f ps, hold margin %.1f ps" [expr {$register * 1e12}] $register_pin \
  $mean $margin]
set misses 0
foreach row $rows {
  lassign $row name arrival limit hold
  if {$hold < $margin} {
    puts $report [format "FAIL sram branch: %s input hold %.1f ps at FF, under %.1f ps" $name $hold $margin]
    incr misses
  }
  if {$arrival > $mean} {
    puts $report [format "FAIL sram branch: %s clocked at %.1f ps, after the register mean %.1f ps" $name $arrival $mean]
    incr misses
  }
}
set worst [lindex [lsort -real -index 3 $rows] 0]
puts $report [format "sram branch: SRAMs %.1f to %.1f ps at FF, worst input hold %.1f ps (%s), %d misses" \
  [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]] [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 1}]] \
  [lindex $worst 3] [lindex $worst 0] $misses]
close $report
