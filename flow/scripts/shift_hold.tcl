# Hold of the clock crossings in shift mode
# The flow's constraints leave the clock crossings and the resets untimed for hold, since they are
# asynchronous in operation. Shift times them with both clocks in phase. read_sdc adds to what the
# session holds, so those exceptions are taken out first: left in, they hid -223.5 ps of hold from
# the tree stage's repair in run route_r6. The session's constraints are shift's afterwards.
#
# Only the crossings are timed for hold. Hold between registers of one clock is the same as in the
# flow mode, which leaves scan_en free and is repaired there, while shift's 10 ns period would hide
# every functional setup path from a repair. func bounds every crossing to one core period, which
# shift's 10 ns would also hide, so that bound is kept between registers: without it, in run
# route_r8, four HB4 cells of the tree stage's repair on one APB-to-core path took it to -42.8 ps
# at SS. Set from clock to clock, it also bound the scan inputs, which shift times from the clk
# port with 4 ns of input delay: the scan_in[14] to registers.reply_data[9] path then read
# -3,599.8 ps of setup, and the repair left its -59.5 ps of hold alone (route_r9's tree stage).
proc time_shift_crossings {} {
  unset_path_exceptions -from [get_clocks clk] -to [get_clocks pclk]
  unset_path_exceptions -from [get_clocks pclk] -to [get_clocks clk]
  unset_path_exceptions -from [get_ports {rst_n presetn}]
  read_constraints shift
  if {[llength [find_timing_paths -path_delay min -from [get_clocks clk] -to [get_clocks pclk]]] == 0} {
    fail "shift mode still leaves the clk to pclk paths untimed"
  }
  set_false_path -hold -from [all_registers -clock clk] -to [all_registers -clock clk]
  set_false_path -hold -from [all_registers -clock pclk] -to [all_registers -clock pclk]
  set_max_delay -ignore_clock_latency 909 -from [all_registers -clock clk] -to [all_registers -clock pclk]
  set_max_delay -ignore_clock_latency 909 -from [all_registers -clock pclk] -to [all_registers -clock clk]
}
