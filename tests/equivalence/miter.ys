# Miter AIGs: any start for the BMC, zero start for the proof
read_rtlil old/generator.il
read_rtlil new/generator.il
read_verilog -sv -formal miter.sv
prep -top miter
flatten
techmap t:$shift t:$shiftx
opt -fast
setundef -zero
design -save miter

# any start
script aiger.ys
write_aiger -zinit -ywmap any_start.ywa any_start.aig

# zero start
design -load miter
zinit -all
script aiger.ys
write_aiger -zinit -ywmap zero_start.ywa zero_start.aig
