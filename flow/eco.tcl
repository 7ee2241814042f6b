# Last repairs on the routed, filled database: loads on the SRAM outputs and hold
# The first sign-off of the partition found the macros' A_DOUT pins driving up to 105 fF of
# routed wire against their 64 fF limit, and one SRAM address input 14 ps short of hold. Both
# show only with extracted wires, so we extract, repair on the real loads and route again.
source flow/common.tcl

# The routed database and its extraction, as the finish stage wrote them
# The top takes a second round (FLOW_ECO_FROM=eco1, FLOW_ECO_NAME=13_eco) on the first
# round's database and a fresh extraction. The first round times the nets that its repairs
# change with no wires at all (EST-0027), so it read the top's setup 0.23 to 0.36 ns better
# than the extraction after it (r15); the second round repairs what that left, on real wires.
# The one-time edits (SRAM clock moves, clock-net splits and row cuts) stay in the first round.
set eco_from [expr {[info exists ::env(FLOW_ECO_FROM)] ? $::env(FLOW_ECO_FROM) : "routed"}]
set eco_name [expr {[info exists ::env(FLOW_ECO_NAME)] ? $::env(FLOW_ECO_NAME) : "12_eco"}]
set first_round [expr {$eco_from eq "routed"}]
set tag [expr {$first_round ? "eco" : "eco2"}]
load_stage $eco_from
set ::clock_tree_built 1
set_routing_layers -signal $signal_layers($level)
# The kit's extraction rules are nominal, and sign-off scales their capacitance by 1.12 at the
# slow corner and 0.88 at the fast one. The ECO reads the same, since the partition's third pass
# read 0.31 ns of setup here on a buf_1 chain that sign-off put at 0.01 ns.
# The constraints come after the extraction, as in sign-off: their port delays count from the
# register nearest the mean clock arrival, which the top's ECO had picked from unwired delays
# (r20), and the extraction is read again after them, for their loads.
foreach {corner factor} {slow 1.12 fast 0.88} {
  exec python3 flow/scale_spef.py $build/$eco_from.spef $build/${eco_from}_$corner.spef $factor
  read_spef -corner $corner $build/${eco_from}_$corner.spef
}
read_constraints flow
foreach corner {slow fast} {
  read_spef -corner $corner $build/${eco_from}_$corner.spef
}
report_worst_slack -max -digits 3
tee -quiet -variable cap_report {report_check_types -max_capacitance -violators}
puts $cap_report
report_worst_slack -min -digits 3

# A net whose extraction reaches only some of its pins has a wire that the router's check
# passes and the extraction does not (the partition's third pass: one net, two abutting sinks,
# which sign-off's extraction read the same way). Routed again in place it came out the same,
# so the cells of the pins left out move by a site and the net is routed again.
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
set partial_nets {}
set partial_cells {}
set in_partial 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set in_partial 1
  } elseif {[regexp {^Found } $line]} {
    set in_partial 0
  } elseif {$in_partial && [regexp {^ (\S+)$} $line -> driver]} {
    lappend partial_nets [get_name [get_nets -of_objects [get_pins $driver]]]
  } elseif {$in_partial && [regexp {^  (\S+)$} $line -> load]} {
    lappend partial_cells [get_name [get_cells -of_objects [get_pins $load]]]
  }
}
puts "flow: [llength $partial_nets] nets with partial parasitics: $partial_nets"

# Repairs
remove_fillers
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Top: rows 2 um from an SRAM still let a cell's N-well overhang come within 1.57 um of the
# macro's (NW.b1 at outbuf's corners), so the rows within 3 um of an SRAM are cut and their
# cells move. cut_rows would cut around the partitions too, and moving the diodes beside their
# pins kept the reroute from converging, so the rows are cut here one SRAM at a time.
set row_cut_cells [dict create]
foreach name [lsort -unique $partial_cells] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + [[[$inst getMaster] getSite] getWidth]}] $y
  dict set row_cut_cells $name 1
  puts "flow: $name moves by a site"
}
if {$level eq "demod" && $first_round} {
  set reach_x [dbu 2.4]
  set reach_y [dbu 3.0]
  set cut_rows 0
  foreach sram [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} continue
    set box [$sram getBBox]
    set x0 [expr {[$box xMin] - $reach_x}]
    set x1 [expr {[$box xMax] + $reach_x}]
    set y0 [expr {[$box yMin] - $reach_y}]
    set y1 [expr {[$box yMax] + $reach_y}]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMax] <= $y0 || [$row_box yMin] >= $y1} continue
      if {[$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} continue
      set site [$row getSite]
      set site_width [$site getWidth]
      lassign [$row getOrigin] origin_x origin_y
      set name [$row getName]
      set orient [$row getOrient]
      set sites_left [expr {($x0 - $origin_x) / $site_width}]
      set right_x [expr {$origin_x + int(ceil(double($x1 - $origin_x) / $site_width)) * $site_width}]
      set sites_right [expr {([$row_box xMax] - $right_x) / $site_width}]
      odb::dbRow_destroy $row
      if {$sites_left >= 1} {
        odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $sites_left $site_width
      }
      if {$sites_right >= 1} {
        odb::dbRow_create $block ${name}_east $site $right_x $origin_y $orient HORIZONTAL $sites_right $site_width
      }
      incr cut_rows
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set cell [$inst getBBox]
      if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
        dict set row_cut_cells [$inst getName] 1
      }
    }
  }
  puts "flow: $cut_rows rows cut beside the SRAMs"
  puts "flow: [dict size $row_cut_cells] cells near the SRAMs move off the cut rows"

  # The register port's and TAP's tree roots drive 16 buffers against Liberty's fanout of 8,
  # so each such clock net gets one buffer per eight loads, taken in order of position.
  set split 0
  foreach driver [$block getInsts] {
    if {![regexp {^clkbuf} [$driver getName]]} continue
    set output [$driver findITerm X]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $output} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {[llength $loads] <= 8} continue
    set loads [lsort -integer -index 1 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
      set group [lrange $loads $first [expr {$first + 7}]]
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load iterm x y
        incr sum_x $x
        incr sum_y $y
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_fanout_$split]
      set branch [odb::dbNet_create $block clock_fanout_$split]
      $branch setSigType CLOCK
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      incr split
    }
    puts "flow: [$net getName] drove [llength $loads] loads, now split"
  }
  global_connect
}

# The resizer leaves macro outputs alone, so each SRAM output near its load limit gets a buffer
# of its own right beside its pin, which then drives the wire. We buffer every output whose load
# at the slow corner is over 56 fF against the 64 fF limit, because sign-off's own extraction
# read 67.6 fF on a pin that this one put under 62 fF (third pass of the top).
set buffer_count 0
set core [$block getCoreArea]
set scene [sta::find_scene slow]
set outputs [get_pins -hierarchical */A_DOUT*]
if {[llength $outputs] == 0} {
  error "no SRAM outputs found"
}
foreach pin $outputs {
  set load [expr {[[get_nets -of_objects $pin] capacitance $scene max] * 1e15}]
  if {$load <= 56.0} {
    continue
  }
  set iterm [$block findITerm [get_full_name $pin]]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin] + [dbu 70.0]), [$core yMax] - [dbu 70.0])}]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -location [list [um $x] [um $y]] \
    -buffer_name ${tag}_dout_buffer_$buffer_count -net_name ${tag}_dout_net_$buffer_count
  puts [format "flow: %s drives %.1f fF" [get_full_name $pin] $load]
  incr buffer_count
}
puts "flow: $buffer_count SRAM outputs buffered"

# Top: SRAM clocks first. Then, at both levels, slew, load and fanout with margins for the slow
# corner's extra capacitance, and setup on the extracted wires. Setup repair can leave new slew
# misses, so slew is repaired again after it. The partition's third pass needed these too: one
# flop output drove 300.3 fF against 300 and missed setup by 0.085 ns at sign-off.
if {$level eq "demod" && $first_round} {
  source flow/demod/sram_clock_shift.tcl
}
if {$level eq "demod" && !$first_round} {
  source flow/demod/leaf_skew.tcl
}

# Flops on failing paths that drive a heavy net get a buf_8 beside them. The top's decimator
# write data start at stage7_index, whose sdfrbpq_2 drove 175 fF at 0.57 ns of slew (0.76 ns
# clock to output) into the multiplier, and repair_timing could not buffer it (RSZ-0075).
set flop_buffers 0
foreach inst [$block getInsts] {
  set output [$inst findITerm Q]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set pin [sta::find_pin [$inst getName]/Q]
  if {$pin eq "NULL"} continue
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack >= 0.0} continue
  set load [expr {[[get_nets -of_objects $pin] capacitance $scene max] * 1e15}]
  if {$load < 100.0} continue
  lassign [$output getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_8 -net [[$output getNet] getName] \
    -location [list [um $x] [um $y]] -buffer_name ${tag}_flop_buffer_$flop_buffers \
    -net_name ${tag}_flop_net_$flop_buffers
  puts [format "flow: %s drives %.1f fF at %.3f ns of slack" [$inst getName] $load $slack]
  incr flop_buffers
}
puts "flow: $flop_buffers flop outputs buffered"

# Top: gates on failing paths that drive a heavy net get a buf_8 beside them too. The
# resizer's own buffering fails on every extracted net here (RSZ-0075, 704 times in one ECO
# of the top, no buffer inserted), so it could only resize, and an xnor2_1 kept driving
# 185 fF of routed wire around the decimator SRAMs at 2.35 ns of slew into stage9_carry[24]
# (-0.674 ns, r19). A gate of the smallest sizes gains from a buffer from about 30 fF on.
if {$level eq "demod"} {
  set gate_buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch] || [$inst findITerm Q] ne "NULL"} continue
    if {[regexp {^sg13g2_(buf_(8|16)|inv_(8|16))$} [$master getName]]} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal]} continue
      set net [$output getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pin [sta::find_pin [$inst getName]/[[$output getMTerm] getName]]
      if {$pin eq "NULL"} continue
      set slack [get_property $pin slack_max]
      if {$slack eq "INF" || $slack >= 0.0} continue
      set load [expr {[[get_nets -of_objects $pin] capacitance $scene max] * 1e15}]
      if {$load < 50.0} continue
      lassign [$output getAvgXY] found x y
      insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] \
        -location [list [um $x] [um $y]] -buffer_name ${tag}_gate_buffer_$gate_buffers \
        -net_name ${tag}_gate_net_$gate_buffers
      puts [format "flow: %s (%s) drives %.1f fF at %.3f ns of slack" [$inst getName] \
        [$master getName] $load $slack]
      incr gate_buffers
    }
  }
  puts "flow: $gate_buffers gate outputs buffered"
}
# A later round leaves repair_design out. It stopped the top's second round on a tree it
# built from the global routes, for a net of three pins, two of them in one routing cell
# ("found route to 1 pins, expected 2", RSZ-0074 on '_20236_', r19), also after a fresh
# global route; the long-buffer and weak-driver rules below stand in for it on new nets.
proc eco_repair_design {} {
  if {$::first_round} {
    repair_design -slew_margin 20 -cap_margin 20
  }
}
eco_repair_design
# Nets that the repairs change lose their extracted wires and are timed with none (EST-0027),
# so the top's ECO read setup 0.23 to 0.36 ns better than the extraction after it. Placement
# estimates cannot be mixed with the extraction here (EST-0104), so the margin covers it.
# The top's second round read the canceller's worst path at +0.287 ns after its repairs, which
# sign-off put at -0.0001 ns (r29), so its margin covers twice that.
set setup_margin [expr {$level eq "demod" ? ($first_round ? 0.3 : 0.6) : 0.15}]
set setup_options [list -setup_margin $setup_margin -repair_tns 100]
# In the second round the resizer's buffering stopped the stage on a net whose global route
# reached only one of its two pins after the first round's reroute (RSZ-0074, r19), and in
# the first round it had failed on every net it tried (RSZ-0075), so the second round only
# sizes and swaps pins. Removing a buffer builds the same tree, and stopped the stage there
# too, on a gate buffer of the first round ("found route to 1 pins, expected 8", RSZ-0074,
# r20), so the second round keeps every buffer.
if {!$first_round} {
  lappend setup_options -skip_buffering -skip_gate_cloning -skip_buffer_removal
}
repair_timing -setup {*}$setup_options
eco_repair_design
if {$level eq "demod"} {
  # repair_design left weak buffers on the configuration nets that run to three partitions
  # (0.49 pF on a buf_1) and on some SRAM data inputs, so a weak buffer that drives a pin over
  # its slew or load limit, or an SRAM input, becomes a buf_8
  tee -quiet -variable limits {report_check_types -max_slew -max_capacitance -violators}
  set weak_loads [regexp -all -inline -line {^\S+/\S+(?=\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\))} $limits]
  set violators [lsort -unique $weak_loads]
  foreach sram [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} continue
    foreach iterm [$sram getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend weak_loads [$sram getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  set buffered_nets [dict create]
  set upsized 0
  set gate_nets {}
  foreach pin_name [lsort -unique $weak_loads] {
    # odb's findITerm misses a register's pin, whose name holds brackets (r20): the timer finds it
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL"} {
      error "no pin $pin_name"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[$inst isDoNotTouch]} continue
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_[124]$} $master]} {
      replace_cell [$inst getName] sg13g2_buf_8
      incr upsized
    } elseif {[regexp {^(sg13g2_\w+)_1$} $master -> function]
              && [[ord::get_db] findMaster ${function}_2] ne "NULL"} {
      # A gate of the smallest size that drives an SRAM pin directly (dec_b's A_MEN from an
      # a21oi_1 came out at 0.627 ns against 0.595 in the third pass) takes the next size
      replace_cell [$inst getName] ${function}_2
      incr upsized
    } elseif {[lsearch -exact $violators $pin_name] >= 0 && ![regexp {^sg13g2_buf_} $master]} {
      # A gate with no larger size that drives a pin over its limit gets a buf_8 at its output:
      # the canceller's xor2_1 _32596_ drove 330 um of wire to result_remainder[16] at 2.75 ns
      # of slew against 2.51 in the clean run of 712e373
      lappend gate_nets [[$iterm getNet] getName] $driver
    }
  }
  puts "flow: $upsized weak drivers upsized"
  set slew_buffers 0
  foreach {net_name driver} $gate_nets {
    if {[dict exists $buffered_nets $net_name]} continue
    dict set buffered_nets $net_name 1
    lassign [$driver getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net_name -location [list [um $x] [um $y]] \
      -buffer_name ${tag}_slew_buffer_$slew_buffers -net_name ${tag}_slew_net_$slew_buffers
    puts "flow: [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName]) drives $net_name\
      over a limit, now through a buf_8"
    incr slew_buffers
  }
  puts "flow: $slew_buffers gates over a limit buffered"

  # A buffer that the repairs add drives a net with no extracted wire yet, so no limit sees
  # its load. The second round's repair_design split the configuration bus of fiber 3 with a
  # buf_1 over 1,457 um of wire (362.5 fF at sign-off against 300, r19). Each buffer added
  # here that spans over 400 um (half-perimeter of its pins, about 100 fF of wire) becomes a
  # buf_8.
  set long_buffers 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    if {![regexp {^sg13g2_buf_[124]$} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set span [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {$span <= 400.0} continue
    replace_cell [$inst getName] sg13g2_buf_8
    puts [format "flow: %s spans %.0f um, now a buf_8" [$inst getName] $span]
    incr long_buffers
  }
  puts "flow: $long_buffers long new buffers upsized"
}
repair_timing -hold -hold_margin 0.05

# In test mode the TAP and register port run on core_clk through their clock muxes, so the
# top's hold is repaired a second time with that case analysis, for shift and capture paths
# alike (scan_en stays free). Hold does not depend on the shift period.
if {$level eq "demod"} {
  set_case_analysis 1 [get_ports test_mode]
  repair_timing -hold -hold_margin 0.05
  set_case_analysis 0 [get_ports test_mode]
  report_worst_slack -min -digits 3
  if {!$first_round} {
    source flow/demod/port_hold.tcl
  }
}

# Only new and resized cells move, so the other cells keep their wires
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]
      || [dict exists $row_cut_cells $name]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement {1000 500}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
puts "flow: ECO changed [llength $changed] cells"

# Wires of the nets on changed cells are routed again
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach name $partial_nets {
  dict set nets $name [$block findNet $name]
}
# Clock nets that an SRAM's branch buffer left or joined
if {[info exists moved]} {
  foreach net $moved {
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "flow: ECO reroutes [dict size $nets] nets"
# The top keeps one global-route overflow at a partition edge, which the reroute must accept
set incremental [list -end_incremental]
if {$level eq "demod"} {
  lappend incremental -allow_congestion
}
global_route {*}$incremental
report_check_types -max_capacitance -max_slew -violators
report_worst_slack -min -digits 3

# Wires of the changed nets
set route_options [list -output_drc $build/reports/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_options
# Each reroute for diodes can break the rule on another net, so the top checks again
set antenna_rounds [expr {$level eq "demod" ? 3 : 1}]
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
  set repair_options [list -iterations 3 -ratio_margin 30]
  if {$level eq "demod"} {
    lappend repair_options -allow_congestion
  }
  repair_antennas sg13g2_antennanp {*}$repair_options
  global_connect
  detailed_route {*}$route_options
}
# The kit's deck can read a net's ratio well above the router's own check (r22: 229.65 against
# 195.82 on Metal3 of the scan-enable net into the partition's clock gates), so one more round
# gives a diode to every net within 30% of the limit; diodes only, so that no wire changes layer
set cells_before [llength [$block getInsts]]
set repair_options [list -iterations 1 -ratio_margin 30 -diode_only]
if {$level eq "demod"} {
  lappend repair_options -allow_congestion
}
repair_antennas sg13g2_antennanp {*}$repair_options
set diodes [expr {[llength [$block getInsts]] - $cells_before}]
puts "flow: margin round added $diodes diodes"
if {$diodes > 0} {
  global_connect
  detailed_route {*}$route_options
}
if {![design_is_routed]} {
  error "nets left unrouted"
}

# Fill again
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
report_design_area
save_stage $eco_name
