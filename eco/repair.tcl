# Timing repair of revision 2 on its extracted wires: hold and setup on the changed paths,
# with every start cell locked and only the nets of new or resized cells routed again
source flow/common.tcl

set eco_from $::env(ECO_FROM)
set eco_name $::env(ECO_NAME)
load_stage $eco_from
set ::clock_tree_built 1
set_routing_layers -signal $signal_layers($level)
set block [ord::get_db_block]

# Extraction scaled as sign-off scales it, read again after the constraints for their loads
foreach {corner factor} {slow 1.12 fast 0.88} {
  exec python3 flow/scale_spef.py $build/$eco_from.spef $build/${eco_from}_$corner.spef $factor
  read_spef -corner $corner $build/${eco_from}_$corner.spef
}
read_constraints flow
foreach corner {slow fast} {
  read_spef -corner $corner $build/${eco_from}_$corner.spef
}
report_stage_slack
report_checks -path_delay max -digits 3 -fields {slew cap fanout}
report_checks -path_delay min -digits 3
tee -quiet -variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts $limits

# Repairs
remove_fillers
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Slew and load first, with the margins of the release's rounds, then setup on the changed
# paths and hold in both test settings. The release met setup by 0.284 ns at sign-off, so a
# margin of 0.1 ns leaves its paths alone and repairs only what the patch made slower. The
# release's cells are held as they are, so that none is resized, moved or removed: repairs
# size the new cells and add buffers.
set held {}
foreach inst [$block getInsts] {
  if {![string match eco_* [$inst getName]] && ![string match u_reg_block.dropped_words* [$inst getName]]
      && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.1 -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 0.05
set_case_analysis 1 [get_ports test_mode]
repair_timing -hold -hold_margin 0.05
set_case_analysis 0 [get_ports test_mode]
foreach inst $held {
  $inst setDoNotTouch 0
}
report_stage_slack

# Only new and resized cells move
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {300 100}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "flow: repair changed [llength $changed] cells"

# Wires of the nets on changed cells
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "flow: repair reroutes [dict size $nets] nets"
global_route -end_incremental -allow_congestion
set route_options [list -output_drc $build/reports/${eco_name}_drc.rpt -verbose 1]
if {[dict size $nets]} {
  detailed_route {*}$route_options
}

# Antennas of the patch's routes and of these, with the release's margin round: every net
# within 30% of the limit gets a diode (flow/eco.tcl)
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30 -allow_congestion
  global_connect
  detailed_route {*}$route_options
}
set cells_before [llength [$block getInsts]]
repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30 -diode_only -allow_congestion
if {[llength [$block getInsts]] > $cells_before} {
  global_connect
  detailed_route {*}$route_options
}
puts "flow: antenna repair added [expr {[llength [$block getInsts]] - [dict size $before]}] cells in all"
if {![design_is_routed]} {
  error "nets left unrouted"
}

# Fill again
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
save_stage $eco_name
