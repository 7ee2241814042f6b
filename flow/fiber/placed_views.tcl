# Partition fiber: LEF or one corner's Liberty of the globally placed partition, for CI's top
source flow/common.tcl

set corner $::env(FLOW_CORNER)
set views $::env(FLOW_VIEWS)
file mkdir $views

# Outline, pins and supply pins are final from the grid stage on
if {$corner eq "lef"} {
  load_stage 5_global_place slow
  write_abstract_lef $views/fiber.lef
  puts "flow: wrote $views/fiber.lef"
  exit
}

# Ideal clocks and placement parasitics, so the arcs are estimates
load_stage 5_global_place $corner
set ::timing_model_view 1
read_constraints flow
estimate_parasitics -placement
write_timing_model -library_name fiber_$corner -cell_name fiber $views/fiber_$corner.lib
puts "flow: wrote $views/fiber_$corner.lib"
