# Timing repair of revision 2 on its extracted wires: hold and setup on the changed paths,
# with every start cell locked and only the nets of new or resized cells to be routed again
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

# Setup on the changed paths, then hold in both test settings. The release met setup by
# 0.284 ns at sign-off, so a margin of 0.1 ns leaves its paths alone. The release's cells are
# held for setup, so that none is resized, moved or removed, and setup repair only sizes the
# new cells: with buffering it stopped where a buffer would go in front of a held pin
# (RSZ-3006). Hold repair, which inserts delay cells in front of pins, runs with nothing held.
set held {}
foreach inst [$block getInsts] {
  if {![string match eco_* [$inst getName]] && ![string match u_reg_block.dropped_words* [$inst getName]]
      && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
repair_timing -setup -setup_margin 0.1 -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
foreach inst $held {
  $inst setDoNotTouch 0
}
repair_timing -hold -hold_margin 0.05
set_case_analysis 1 [get_ports test_mode]
repair_timing -hold -hold_margin 0.05
set_case_analysis 0 [get_ports test_mode]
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

# Detailed routing follows in eco/route.py, which holds the release's wires, and fill in
# eco/fill.tcl
save_stage $eco_name
