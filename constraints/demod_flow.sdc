# Top demod, for synthesis and the physical flow
# scan_en stays free, with the shift clock's budget below.
# test_mode stays low, so the tree is built for the functional clocks. Sign-off times each
# mode with its own case analysis.
set core_period 7.5

# The flow builds the register port and TAP trees on their own clocks
set_case_analysis 0 [get_ports test_mode]

source constraints/demod.sdc

# Scan data leaves the block only in shift mode, so its setup at the functional period is not timed
set_false_path -setup -to [get_ports scan_out[*]]

# The kit's Liberty allows a fanout of 8, which repair follows only when it is set
set_max_fanout 8 [current_design]

# Scan enable
# scan_en switches only in test, while core_clk runs at the 25 MHz shift clock, and sign-off
# times its paths in shift mode at that period with no exception, 24 ns after its 40% outside.
# The flow gives it three functional periods, which leave 19.5 ns after the 3 ns outside, so
# that repair does not work on it at 7.5 ns. Into the register port and the TAP, whose scan
# flops run on core_clk in test, it gets the same bound in place of the crossings' one period.
# The TAP's two falling-edge flops capture at half the shift period in test, only 4 ns after
# the 16 ns outside, so they keep the crossings' bound. With 22.5 ns there, the release
# candidate of r31 built a scan_en tree of buf_1 cells that reached tdo_en 0.9 ns late in shift.
set_multicycle_path -setup 3 -from [get_ports scan_en]
set_multicycle_path -hold 2 -from [get_ports scan_en]
set_max_delay -ignore_clock_latency 22.5 -from [get_ports scan_en] \
  -to [all_registers -rise_clock [get_clocks {reg_clk tck}]]
