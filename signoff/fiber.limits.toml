# Partition fiber: one fiber's slot demodulator, placed four times in demod.
# Targets from the Pachanga-DEMOD partition hand-off sheet (Targets, Floorplan, Size).

kind = "block"
kit = "ihp-sg13g2"

# Planned size 16,000 cells; the ceiling is twice that
cells = 32000

[limits]
# 2% per rail at 1.25 times virus power, shared with demod (1.1%): 1.6% at 1.0 times
ir_drop_pct = 0.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# One slot retired every 16 cycles per fiber
[[goal]]
figure = "bench_slot_cycles"
max = 16

# Last sample of a slot to its tracked phase at the partition output
[[goal]]
figure = "bench_slot_latency"
max = 17

# Outline at RTL freeze: the 53% starting utilization gives a die of 1588.32 x 378.00 um
# (600,385 um2); the bar leaves 1% for row and site snapping
[[goal]]
figure = "die_area_um2"
max = 606000
