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

# Setup on the changed paths, to a margin of 0.3 ns: the ECO's goal is 0.213 ns at sign-off,
# whose slack read up to 0.05 ns below this stage's in r36. Only new cells change, so the
# release's own paths are left alone. No cell of the release is resized, moved or removed: on
# each failing path a new cell takes the next drive strength, or a buffer once it has none.
# The first extraction of the rectified patch missed by 1.109 ns on the read select, where the
# new nor3_1 eco_41305 drove 8 pins at 1.18 ns of slew.
set setup_margin 0.3
set scene [sta::find_scene slow]
proc new_cell {inst} {
  return [expr {[string match eco_* [$inst getName]] || [string match {u_reg_block.dropped_words*} [$inst getName]]}]
}
set timing_buffers 0
for {set round 0} {$round < 6} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $setup_margin -sort_by_slack]
  set sized 0
  set seen [dict create]
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      set master [[$inst getMaster] getName]
      if {![new_cell $inst]} continue
      # Next drive strength of a new cell, and a buf_8 after one that drives four or more pins
      # slowly at its largest size
      set larger_found 0
      if {[regexp {^(sg13g2_\w+)_(\d+)$} $master -> function strength]} {
        foreach larger {2 4 8} {
          if {$larger > $strength && [[ord::get_db] findMaster ${function}_$larger] ne "NULL"} {
            replace_cell [$inst getName] ${function}_$larger
            incr sized
            set larger_found 1
            break
          }
        }
      }
      set net [$iterm getNet]
      if {!$larger_found && ![string match sg13g2_buf_* $master] && [llength [$net getITerms]] > 4
          && [get_property $pin slew_max] > 0.6} {
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -location [list [um $x] [um $y]] \
          -buffer_name eco_timing_buffer_$timing_buffers -net_name eco_timing_net_$timing_buffers
        incr timing_buffers
        incr sized
      }
    }
  }
  global_connect
  puts [format "flow: setup round %d: %d endpoints under %.2f ns, worst %.3f ns; %d new cells sized up or buffered" \
    $round [llength $ends] $setup_margin [sta::time_sta_ui [sta::worst_slack_cmd max]] $sized]
  if {$sized == 0} break
}

report_checks -path_delay max -group_path_count 3 -digits 3 -fields {slew cap fanout}

# Then sizing of the new cells alone, with the release's cells held
set held {}
foreach inst [$block getInsts] {
  if {![new_cell $inst] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -skip_pin_swap
foreach inst $held {
  $inst setDoNotTouch 0
}

# Hold in both test settings, with delay cells in front of pins and nothing held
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
if {[dict size $nets]} {
  detailed_route -output_drc $build/reports/${eco_name}_drc.rpt -verbose 1
}
if {![design_is_routed]} {
  error "nets left unrouted"
}

# Antennas and fill follow in eco/fill.tcl
save_stage $eco_name
