# Detailed route, with a second antenna repair on the real wires
source flow/common.tcl

load_stage 9_antenna
set ::clock_tree_built 1
read_constraints flow
set_routing_layers -signal $signal_layers($level)

# A violation report every 5 iterations shows where a slow pass works (r18: one worker held a
# single thread for over half an hour, and the router names no region while it runs)
set route_options [list -output_drc $build/reports/route_drc.rpt -output_maze $build/reports/maze.log \
  -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_options

# Antennas left by the router's detours get diodes and one more routing pass
if {[check_antennas]} {
  set repair_options [list -iterations 3 -ratio_margin 10]
  if {$level eq "demod"} {
    lappend repair_options -allow_congestion
  }
  repair_antennas sg13g2_antennanp {*}$repair_options
  global_connect
  detailed_route {*}$route_options
}
check_antennas -report_file $build/reports/antenna_route.txt
if {![design_is_routed]} {
  error "nets left unrouted"
}

report_design_area
save_stage 10_detail_route
