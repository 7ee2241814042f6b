# Partition fiber, for synthesis and the physical flow
# scan_en and test_mode stay free here, so repair sees the shift and test paths as well, scan_en
# with the shift clock's budget below. Sign-off times each mode with its own case analysis.
set core_period 7.5

source constraints/fiber.sdc

# Scan enable
# scan_en switches only in test, while core_clk runs at the 25 MHz shift clock, and sign-off
# times its paths in shift mode at that period with no exception, 16 ns after its 60% outside.
# The flow gives it two functional periods, which leave 10.5 ns after the 4.5 ns outside, so
# that repair does not work on it at 7.5 ns. The timing views keep the plain arcs.
if {![info exists ::timing_model_view] || !$::timing_model_view} {
  set_multicycle_path -setup 2 -from [get_ports scan_en]
  set_multicycle_path -hold 1 -from [get_ports scan_en]
}
