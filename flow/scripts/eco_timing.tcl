# Extracted timing of the ECO stage at SS, TT and FF
set corners {ss tt ff}
define_process_corner -ext_model_index 0 rcx
# Extraction drops the router's patches from the block (eco_extract.tcl), so a session that
# extracts saves nothing afterwards.
proc read_extraction {name} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $::pnr_dir/$name.spef
  read_parasitics $name
}

proc read_parasitics {name} {
  if {![file exists $::pnr_dir/$name.spef]} {
    fail "eco: $::pnr_dir/$name.spef is missing"
  }
  foreach corner $::corners {
    read_spef -corner $corner $::pnr_dir/$name.spef
  }
}

# Pins over their slew or capacitance limit, from the limits of the Liberty and the SDC
proc electrical_violations {} {
  set count 0
  foreach corner $::corners {
    utl::redirectStringBegin
    report_check_types -max_slew -max_capacitance -violators -corner $corner
    set text [utl::redirectStringEnd]
    incr count [regexp -all -line {\(VIOLATED\)$} $text]
  }
  return $count
}

proc report_corners {when} {
  puts [format "eco: %s: %d slew and capacitance violations over the corners" $when [electrical_violations]]
  foreach corner $::corners {
    puts [format "eco: %s: %s setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" $when \
      [string toupper $corner] \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
}
