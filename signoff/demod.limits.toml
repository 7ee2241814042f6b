# Top level demod: reference canceller, decimator, output buffer, register port, BIST and TAP,
# with four fiber partitions. Targets from the Pachanga-DEMOD partition hand-off sheet.

kind = "block"
kit = "ihp-sg13g2"

# Planned size 13,000 cells of its own; the ceiling is twice that
cells = 26000

[limits]
# 2% per rail at 1.25 times virus power, shared with fiber (0.5%): 1.6% at 1.0 times
ir_drop_pct = 1.1

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Core clock: 133.33 MHz in func and bist, 25 MHz scan shift
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Register port clock, 50 MHz
[[timing.clock]]
name = "reg_clk"
modes = ["func", "shift", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

# TAP clock, 20 MHz
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

# Sample buses
[[timing.port]]
name = ["adc0_data", "adc0_frame", "adc1_data", "adc1_frame", "adc2_data", "adc2_frame", "adc3_data", "adc3_frame"]
modes = ["func", "shift", "bist"]
input_ns = [0.0, 3.4]

# Phase stream
[[timing.port]]
name = ["phase_ready"]
modes = ["func", "shift", "bist"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = ["phase_valid", "phase_data"]
modes = ["func", "shift", "bist"]
output_ns = [0.0, 3.75]

# Register port, 8 ns of 20 ns
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata"]
modes = ["func", "shift", "bist"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["reg_ack", "reg_rdata"]
modes = ["func", "shift", "bist"]
output_ns = [0.0, 8.0]

# TAP, 20 ns of 50 ns
[[timing.port]]
name = ["tms", "tdi"]
modes = ["func", "shift", "bist"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["tdo", "tdo_en"]
modes = ["func", "shift", "bist"]
output_ns = [0.0, 20.0]

# 256 words every 32,768 cycles
[[goal]]
figure = "bench_block_cycles"
max = 32768

# Outline at RTL freeze: four 53% partitions stacked with channels of at most 30 um and the
# 3:2 ratio give a die of 2491.65 x 1661.10 um (4,138,881 um2); the bar leaves 1% for snapping
[[goal]]
figure = "die_area_um2"
max = 4180000
