# Formal copy of one generator with its macro ports on the module boundary
read_verilog -sv stubs.sv
read_verilog -sv generator.sv
hierarchy -auto-top
chformal -remove
proc
opt
setundef -zero
flatten

# macros and gates out
expose w:line_rd_en w:line_rd_addr w:line_wr_en w:line_wr_addr w:line_wr_data
expose w:map_rd_en w:map_rd_addr w:map_wr_en w:map_wr_addr w:map_wr_data
delete t:sram_256x64 t:sram_128x64 t:clock_gate
expose -input w:line_rd_data w:map_rd_data
opt_clean
hierarchy -auto-top
select A:top
write_rtlil -selected generator.il
