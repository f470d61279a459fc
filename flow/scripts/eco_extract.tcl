# Extraction of the routed block for the ECO stage, in a session that saves nothing.
# extract_parasitics rewrites the block's wires in place and drops every patch that the router
# laid (route_r8's routed block: 197,906 patches in its DEF before extraction, none after, and
# the NETS section shrank from 2.6 to 0.6 million lines). A block saved after it reads as
# millions of violations to the router: route_r8's ECO router passed 45 GB with 1.9 million
# markers at 30% of its first pass, and was stopped.
source [file join [file dirname [info script]] session.tcl]

read_db $pnr_dir/5_2_route.odb
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $::rcx_rules
write_spef $pnr_dir/5_3_eco_before.spef
