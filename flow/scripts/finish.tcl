# Fill, final checkpoint, DEF and netlist for the GDS
source [file join [file dirname [info script]] session.tcl]

open_checkpoint 5_3_eco {ss ff}

# Fill continues the implant of the cells beside it (DPL-0050 with the RVT list alone), so each
# fill cell also goes in as its LVT and SLVT twin.
set fill_masters {}
foreach cell $fill_cells {
  foreach flavour {R L SL} {
    lappend fill_masters [regsub {_R$} $cell _$flavour]
  }
}
filler_placement $fill_masters
global_connect
check_legal "finish"
check_supply 1

save_checkpoint 6_final
write_def $pnr_dir/6_final.def
write_verilog -remove_cells [concat $tap_cell $fill_masters] $pnr_dir/6_final.v
