# Clock tree, then setup and hold repair against the built tree at both corners
source flow/common.tcl

load_stage 6_place
read_constraints flow
set_routing_layers -signal $signal_layers($level)
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Tree
# Liberty allows a fanout of 8, on clock nets too, so leaves take at most 8 sinks. The small
# cluster diameter keeps leaf buffers near their sinks and spreads them along the CORDIC and
# the SRAM pin bands, where the flops crowd.
# At the top, buffers 200 um apart gave 0.4 ns less latency than 100 um on the long runs
# around the partitions, with the same spread.
set buffer_distance 100
if {$level eq "demod"} {
  source flow/demod/clock_sinks.tcl
  set buffer_distance 200
}
# Only the root is a buf_16. With buf_16 in the list, five of them stood within 16 um of the
# partition's VSS hot spot between the SRAM strips (r22), and four stood at the top's worst drop
# beside dec_b (r23). buf_4 and buf_8 spread the tree's current over more, smaller buffers.
set clock_buffer_list {sg13g2_buf_4 sg13g2_buf_8}
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffer_list -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 40 \
  -distance_between_buffers $buffer_distance -repair_clock_nets
set_propagated_clock [all_clocks]
if {$level eq "demod"} {
  estimate_parasitics -placement
  source flow/demod/clock_branches.tcl
}

# Clock buffers get two sites of room on each side, so that they crowd less at the CORDIC and
# the SRAM clock pins
set clock_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(clkbuf|clkload|delaybuf)} [$inst getName]]} {
    lappend clock_buffers [$inst getName]
  }
}
set_placement_padding -instances [get_cells $clock_buffers] \
  -left 2 -right 2

# At the top, the tree's buffers can land over a partition or a closed channel, far from a
# free row
detailed_placement -max_displacement {1000 500}

# Port budgets count from the mean clock arrival, so the constraints are read again
# against the built tree.
set ::clock_tree_built 1
read_constraints flow
estimate_parasitics -placement
report_clock_latency -clocks core_clk -digits 3 > $build/reports/cts_latency.txt
report_clock_skew -digits 3 >> $build/reports/cts_latency.txt

# Repair
# The SRAM inputs want up to 0.41 ns of hold at the fast corner; their hold cells land in
# the bands that the floorplan keeps free beside the pin edges.
repair_design
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.05
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
check_grid

estimate_parasitics -placement
report_design_area
report_clock_latency -clocks core_clk -digits 3 >> $build/reports/cts_latency.txt
if {$level eq "demod"} {
  report_branches
}
puts [format "flow: clock tree %d buffers" [llength $clock_buffers]]
report_stage_slack
save_stage 7_cts
