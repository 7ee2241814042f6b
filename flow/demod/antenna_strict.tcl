# Top demod: diodes where the stricter antenna deck finds gates, after the last ECO round
# The router's check credits a driver's diffusion to every gate of its net, so it passes gates
# that the stricter deck fails (r26), and diodes placed before routing only moved the failures
# to other nets (r27). So we work from the deck's own report on the routed top.
source flow/common.tcl

load_stage eco2
set ::clock_tree_built 1
set_routing_layers -signal $signal_layers($level)
set block [ord::get_db_block]

# Timing before, on the ECO's scaled extraction
foreach {corner factor} {slow 1.12 fast 0.88} {
  exec python3 flow/scale_spef.py $build/eco2.spef $build/eco2_$corner.spef $factor
  read_spef -corner $corner $build/eco2_$corner.spef
}
read_constraints flow
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco2_$corner.spef
}
puts "flow: timing before the antenna repair"
report_stage_slack

# One pass of the deck on the database as it stands, returning {rule x0 y0 x1 y1 ratio} for
# each item. A deck that did not run, or a report that was not read whole, stops the stage.
set work $build/antenna
file mkdir $work
proc strict_deck {round} {
  global work
  set def $work/round_$round.def
  set gds $work/round_$round.gds
  write_def $def
  exec klayout -b -r flow/gds.py -rd def_file=$def -rd top_name=demod -rd lefs=$::env(FLOW_GDS_LEFS) \
    -rd gds_files=$::env(FLOW_GDS_FILES) -rd layer_map=$::env(FLOW_GDS_MAP) -rd out_file=$gds \
    > $work/round_${round}_gds.log 2>@1
  set table $work/round_$round.tsv
  set status [catch {exec python3 scripts/signoff/antenna_strict.py $gds --top demod --out $work/round_$round \
    --threads $::env(FLOW_ANTENNA_THREADS) --items $table 2>@1} output]
  puts $output
  if {$status == 0 && [regexp -line {^ANTENNA PASS: demod} $output]} {
    set ::deck_items 0
    return {}
  }
  if {![regexp -line {^ANTENNA FAIL: demod: (\d+) items} $output -> count] || ![file exists $table]} {
    error "stricter antenna deck of round $round did not run to a report"
  }
  set file [open $table]
  set lines [lrange [split [string trim [read $file]] "\n"] 1 end]
  close $file
  set items {}
  foreach line $lines {
    lassign [split $line "\t"] rule cell x0 y0 x1 y1 ratio
    lappend items [list $rule [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] $ratio [lrange [split $line "\t"] 7 end]]
  }
  if {[llength $items] < $count} {
    error "round $round: the deck reported $count items, its table holds [llength $items]"
  }
  set ::deck_items $count
  return $items
}

# Distance from a point to a box, in database units
proc box_distance {box x y} {
  set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
  set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
  return [expr {hypot($dx, $dy)}]
}

# Input pins of an instance, nearest to a point first
proc inputs_by_distance {inst x y} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
    lappend found [list $iterm [box_distance [$iterm getBBox] $x $y]]
  }
  return [lsort -real -index 1 $found]
}

# The input pins within 2 um of the nearest one
proc nearest_inputs {inst x y} {
  set found [inputs_by_distance $inst $x $y]
  set reach [expr {[lindex $found 0 1] + [dbu 2.0]}]
  set near {}
  foreach entry $found {
    if {[lindex $entry 1] <= $reach} {
      lappend near [lindex $entry 0]
    }
  }
  return $near
}

# How well a pin's net matches a flagged gate's ratios. The deck gives each metal layer's own
# ratio, which is either the router's partial ratio for that layer or zero where a diode is
# reached. From Metal3 up the wires are the top's own, so the score sums the relative misses
# there over the layers that the deck counts. The router's cumulative ratio breaks ties.
set metal_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
proc net_match {iterm profile} {
  global metal_layers
  tee -quiet -variable report [list check_antennas -net [[$iterm getNet] getName] -verbose]
  set partial [dict create]
  set cumulative 0.0
  set inside 0
  set layer ""
  set last_partial ""
  set last_cumulative ""
  foreach line [split $report "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set inside [expr {$name eq [pin_name $iterm]}]
    } elseif {!$inside} {
      continue
    } elseif {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} {
    } elseif {[regexp {Partial area ratio:\s+([-\d.]+)} $line -> last_partial]} {
    } elseif {[regexp {Cumulative area ratio:\s+([-\d.]+)} $line -> last_cumulative]} {
    } elseif {[regexp {\(Gate area\)} $line] && $last_partial ne "" && ![dict exists $partial $layer]} {
      dict set partial $layer $last_partial
    } elseif {[regexp {\(Cumulative area\)} $line] && $last_cumulative ne ""} {
      set cumulative [expr {max($cumulative, $last_cumulative)}]
    }
  }
  set score 0.0
  foreach layer [lrange $metal_layers 2 end] deck [lrange $profile 2 end] {
    if {$deck eq "-" || $deck <= 1.0} continue
    set router [expr {[dict exists $partial $layer] ? [dict get $partial $layer] : 0.0}]
    set score [expr {$score + abs($deck - $router) / $deck}]
  }
  return [list $score $cumulative]
}

# A point of the top into an instance's own frame
proc into_instance {inst x y} {
  lassign [$inst getOrigin] origin_x origin_y
  set x [expr {$x - $origin_x}]
  set y [expr {$y - $origin_y}]
  switch [$inst getOrient] {
    R0 {return [list $x $y]}
    R90 {return [list $y [expr {-$x}]]}
    R180 {return [list [expr {-$x}] [expr {-$y}]]}
    R270 {return [list [expr {-$y}] $x]}
    MY {return [list [expr {-$x}] $y]}
    MX {return [list $x [expr {-$y}]]}
    MXR90 {return [list $y $x]}
    MYR90 {return [list [expr {-$y}] [expr {-$x}]]}
  }
}

# A gate inside a partition is found in the partition's own final database. Its input pins
# that sit on a net with a port give the partition's pins, nearest first, and the repair goes
# at the top side of those.
set partition_blocks [dict create]
proc partition_inputs {partition x y} {
  global partition_blocks
  set master [[$partition getMaster] getName]
  if {![dict exists $partition_blocks $master]} {
    set partition_db [odb::dbDatabase_create]
    odb::read_db $partition_db build/$master/final.odb
    dict set partition_blocks $master [[$partition_db getChip] getBlock]
  }
  lassign [into_instance $partition $x $y] local_x local_y
  set found {}
  foreach inst [[dict get $partition_blocks $master] getInsts] {
    set box [$inst getBBox]
    if {$local_x < [$box xMin] || $local_x > [$box xMax] || $local_y < [$box yMin] || $local_y > [$box yMax]} continue
    foreach entry [inputs_by_distance $inst $local_x $local_y] {
      set iterm [lindex $entry 0]
      foreach bterm [[$iterm getNet] getBTerms] {
        set outer [$partition findITerm [$bterm getName]]
        if {$outer ne "NULL" && [$outer getNet] ne "NULL"} {
          lappend found $outer
        }
      }
    }
  }
  return $found
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Where a diode goes: beside a cell, or just outside the macro edge nearest the pin
proc diode_spot {iterm} {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] ok x y
  if {![[$inst getMaster] isBlock]} {
    return [list $x $y]
  }
  set box [$inst getBBox]
  set gap [dbu 3.0]
  set sides [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
  return [lrange [lindex [lsort -integer -index 0 $sides] 0] 1 2]
}

set rounds 3
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set route_drc $build/reports/antenna_route_drc.rpt
file delete -force $route_drc
set repaired_nets [dict create]
set repaired_pins [dict create]
for {set round 0} {1} {incr round} {
  set start [clock seconds]
  set items [strict_deck $round]
  puts [format "flow: antenna round %d: %d items of the stricter deck (%d s)" $round $deck_items \
    [expr {[clock seconds] - $start}]]
  if {![llength $items] || $round == $rounds} break

  # Flagged gates, each once over its rules, with their highest cumulative ratio and each
  # layer's own ratio
  set gates [dict create]
  set profiles [dict create]
  foreach item $items {
    lassign $item rule x0 y0 x1 y1 ratio profile
    set key [list $x0 $y0 $x1 $y1]
    if {![dict exists $gates $key] || $ratio > [dict get $gates $key]} {
      dict set gates $key $ratio
    }
    dict set profiles $key $profile
  }

  # The instance under each gate
  set owners [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict for {key ratio} $gates {
      lassign $key x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        dict set owners $key $inst
      }
    }
  }

  # Gates of one instance with one ratio sit on one net. Its pin is one of the instance's
  # inputs nearest the gates (an SRAM's address and BIST address pins of a column lie within
  # a few tens of nanometres of each other), the one whose wires best match the deck's ratios
  # (net_match). A pin that this stage gave a diode in an earlier round is passed over.
  set nets [dict create]
  set group_profiles [dict create]
  dict for {key ratio} $gates {
    lassign $key x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {![dict exists $owners $key]} {
      puts [format "flow: antenna round %d: gate at (%.2f, %.2f) (ratio %s) lies in no instance" $round \
        [um $x] [um $y] $ratio]
      continue
    }
    dict lappend nets [list [dict get $owners $key] $ratio] [list $x $y]
    dict set group_profiles [list [dict get $owners $key] $ratio] [dict get $profiles $key]
  }
  set targets [dict create]
  set taken [dict create]
  foreach group [lsort -real -decreasing -index 1 [dict keys $nets]] {
    lassign $group inst ratio
    lassign [lindex [dict get $nets $group] 0] x y
    set where [join [lmap point [dict get $nets $group] {format "(%.2f, %.2f)" {*}[lmap v $point {um $v}]}]]
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch -exact $sram_masters($level) [$master getName]] < 0} {
      set candidates [partition_inputs $inst $x $y]
    } else {
      set candidates [nearest_inputs $inst $x $y]
    }
    set ranked {}
    foreach iterm $candidates {
      if {[dict exists $repaired_pins [pin_name $iterm]] || [dict exists $taken [pin_name $iterm]]} continue
      lappend ranked [list $iterm {*}[net_match $iterm [dict get $group_profiles $group]]]
    }
    if {![llength $ranked]} {
      puts "flow: antenna round $round: gates at $where (ratio $ratio) have no pin left"
      continue
    }
    set ranked [lsort -real -decreasing -index 2 $ranked]
    lassign [lindex [lsort -real -increasing -index 1 $ranked] 0] target score router_ratio
    dict set taken [pin_name $target] 1
    dict set targets [pin_name $target] $target
    puts "flow: antenna round $round: gates at $where (ratio $ratio) on [pin_name $target],\
      net [[$target getNet] getName] (match [format %.2f $score], router's ratio $router_ratio)"
  }
  if {![dict size $targets]} {
    puts "flow: antenna round $round: no gate could take a diode"
    break
  }

  remove_fillers
  global_route -start_incremental
  set added {}
  set touched [dict create]
  dict for {name target} $targets {
    set net [$target getNet]
    set diode [odb::dbInst_create $block $diode_master antenna_strict_${round}_[llength $added]]
    lassign [diode_spot $target] spot_x spot_y
    $diode setLocation [expr {$spot_x - [$diode_master getWidth] / 2}] [expr {$spot_y - [$diode_master getHeight] / 2}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend added $diode
    dict set touched [$net getName] $net
    dict set repaired_nets [$net getName] 1
    dict set repaired_pins $name 1
  }
  global_connect

  # Only the new diodes move
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {100 50}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach diode $added name [dict keys $targets] {
    lassign [$diode getLocation] diode_x diode_y
    puts [format "flow: %s at (%.2f, %.2f) beside %s" [$diode getName] [um $diode_x] [um $diode_y] $name]
  }

  # The nets that got a diode are routed again
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $route_drc -verbose 1
  if {![design_is_routed]} {
    error "nets left unrouted after antenna round $round"
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
}

if {$deck_items} {
  puts "flow: antenna repair: $deck_items items of the stricter deck remain after $round repair rounds"
}

# The router's own report of the last reroute
if {[file exists $route_drc]} {
  set file [open $route_drc]
  set violations [regexp -all -line {^violation type:} [read $file]]
  close $file
  puts "flow: antenna repair: $violations routing violations in the last reroute"
}
puts "flow: antenna repair: [dict size $repaired_pins] diodes on [dict size $repaired_nets] nets:\
  [dict keys $repaired_nets]"
check_placement -verbose
report_design_area
save_stage 14_antenna

# Timing after, on a fresh extraction scaled as before. Extraction drops the router's patches,
# so it comes after the database is saved.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $work/after.spef
foreach {corner factor} {slow 1.12 fast 0.88} {
  exec python3 flow/scale_spef.py $work/after.spef $work/after_$corner.spef $factor
  read_spef -corner $corner $work/after_$corner.spef
}
puts "flow: timing after the antenna repair"
report_stage_slack
