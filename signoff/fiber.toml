# Partition fiber
include = "signoff/fiber.limits.toml"
design = "designs/fiber.json"

[files]
synth = "build/fiber/1_synth.v"
odb = "build/fiber/final.odb"
gds = "build/fiber/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fiber_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fiber_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/fiber_bist.sdc"]

# Power and IR at the largest of the bench's runs on the final netlist: the BIST run over its
# second memory test (checkerboard and stripe backgrounds, one access a cycle on all three
# macros) drew 27.7 mW against 16.1 mW for the virus and 14.6 mW for the workload over their
# traffic (make activity, r16)
[power]
workload = "test=bist"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Partition ports: registered on both sides, each side may use 40% of the period
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "sg13g2_buf_4"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

[[coverage.exclude]]
module = "cordic"
text = ["12: arctangent", "13: arctangent", "14: arctangent", "15: arctangent"]
reason = "angles of iterations 12 to 15, which the built CORDIC_ITERATIONS of 12 never instantiates"

# Own checks, each seen to fail on a bad input
[[fault]]
name = "flipped_sram"
build = "openroad -no_init -no_splash -exit tests/cases/faults/flip_state_a.tcl"
command = "make -s floorplan-check-fiber"
says = "FLOORPLAN FAIL"
needs = ["build/fiber/6_place.odb"]

[[fault]]
name = "scan_enable_miswired"
patch = "tests/cases/faults/scan_enable_miswired.patch"
command = "CASE_ODB=build/fault_scan/fiber.odb openroad -no_init -no_splash -exit tests/cases/faults/scan_case/database.tcl > /dev/null && make -s own-scan-fiber OWN_BUILD=build/fault_scan OWN_FIBER_DB=build/fault_scan/fiber.odb OWN_FIBER_OUT=tests/cases/faults/scan_case/fiber"
says = "scan: scan_in[0] to scan_out[0]: 3 flops, 3 cycles, 64 bits compared, 28 of 64 bits wrong, first at cycle 4: 1, expected 0"

[[fault]]
name = "core_one_row_tall"
patch = "tests/cases/faults/layout_core_one_row_tall.patch"
command = "tests/cases/faults/layout_case/build.sh build/fault_layout && make -s own-layout-fiber OWN_BUILD=build/fault_layout OWN_FIBER_DB=build/fault_layout/fiber.odb OWN_FIBER_START_DB=build/fault_layout/fiber.odb"
says = "layout: FAIL utilization at the start 42.6%, not 53% within a point"
