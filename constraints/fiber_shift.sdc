# Partition fiber, scan shift at 25 MHz on core_clk
set core_period 40.0

# scan_en is left free, so that its paths into the scan flops and the clock gates are timed at
# the shift clock, and capture is timed at 25 MHz as well
# Shift mode holds the clock gates open and the reset bypasses on the pins
set_case_analysis 1 [get_ports test_mode]

source constraints/fiber.sdc
