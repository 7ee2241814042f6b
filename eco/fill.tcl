# Antennas and fill of the routed ECO
source flow/common.tcl

set eco_from $::env(ECO_FROM)
set eco_name $::env(ECO_NAME)
load_stage $eco_from
set_routing_layers -signal $signal_layers($level)
set block [ord::get_db_block]

# The router's own check; the stricter deck reads the GDS later (make antenna-strict)
set violations [check_antennas -report_file $build/reports/${eco_name}_antenna.txt]
puts "flow: $violations nets over the antenna rule"
if {$violations > 0} {
  error "$violations nets over the antenna rule, see $build/reports/${eco_name}_antenna.txt"
}
if {![design_is_routed]} {
  error "nets left unrouted"
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
report_design_area
save_stage $eco_name
