# Antennas and fill of the routed ECO
source flow/common.tcl

set eco_from $::env(ECO_FROM)
set eco_name $::env(ECO_NAME)
load_stage $eco_from
set_routing_layers -signal $signal_layers($level)
set block [ord::get_db_block]
set db [ord::get_db]
remove_fillers

# Gates over the antenna rule, from the router's check
proc violating_pins {report} {
  check_antennas -report_file $report
  set file [open $report]
  set pin ""
  set found {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
      lappend found $pin
    }
  }
  close $file
  return [lsort -unique $found]
}

# A diode beside each such gate, placed with every other cell locked, and the nets of the
# diodes routed again. repair_antennas stopped the global router here on a clock net of the
# tree (GRT-0183, heap underflow on delaynet_13_core_clk), in its first round and in its second.
set_global_routing_layer_adjustment Metal2-Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 1.0
set diodes 0
for {set round 0} {$round < 3} {incr round} {
  set pins [violating_pins $build/reports/${eco_name}_antenna_$round.txt]
  puts "flow: antenna round $round: [llength $pins] gate pins over the rule"
  if {![llength $pins]} break
  global_route -start_incremental
  set added {}
  set nets {}
  foreach name $pins {
    set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
    set inst [$iterm getInst]
    set diode [odb::dbInst_create $block [$db findMaster sg13g2_antennanp] eco_diode_$diodes]
    lassign [$inst getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    lappend added $diode
    lappend nets [$iterm getNet]
    incr diodes
  }
  global_connect
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {100 20}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $build/reports/${eco_name}_drc.rpt -verbose 1
}
puts "flow: $diodes diodes added"
if {[llength [violating_pins $build/reports/${eco_name}_antenna.txt]]} {
  error "gates over the antenna rule remain, see $build/reports/${eco_name}_antenna.txt"
}
if {![design_is_routed]} {
  error "nets left unrouted"
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
report_design_area
save_stage $eco_name
