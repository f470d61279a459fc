# Extracted timing of the ECO stage at SS, TT and FF
set corners {ss tt ff}
define_process_corner -ext_model_index 0 rcx
proc read_extraction {name} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $::pnr_dir/$name.spef
  foreach corner $::corners {
    read_spef -corner $corner $::pnr_dir/$name.spef
  }
}

proc report_corners {when} {
  foreach corner $::corners {
    puts [format "eco: %s: %s setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" $when \
      [string toupper $corner] \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
}
