# Top demod: tree buffers whose sinks lie far apart drive them from more buffers, each beside
# its own group
#
# A clock gate's registers can stand in two places: each decimator line gate clocks 25
# registers, ten of them 300 um from the other fifteen. The tree builder gave such a gate four
# buffers of seven sinks each, mixed across both places, so that one buffer drove up to 440 um
# of wire and its flops saw 188 ps of slew at the typical corner (r39, against the 150 ps
# limit). Every tree buffer whose registers and SRAM clock pins span more than
# clock_leaf_span in half-perimeter has them split by the widest gap along the longer side,
# again and again, until no group spans more than clock_group_span; the buffer keeps the group
# nearest to it and moves to its middle, and each other group gets a buffer of the same kind
# from the same input net. The tree builder's dummy loads stay on the first buffer. A split
# that would give the input net more than eight loads (Liberty's fanout limit) is left out and
# reported. The trim of the delay chains, which follows, balances the new leaves.
set clock_leaf_span 200.0
set clock_group_span 120.0

proc sink_span {sinks} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list [um $dx] [um $dy]]
}

proc split_sinks {sinks limit} {
  if {[llength $sinks] < 2} {
    return [list $sinks]
  }
  lassign [sink_span $sinks] dx dy
  if {$dx + $dy <= $limit} {
    return [list $sinks]
  }
  set index [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {[lindex $sorted $i $index] - [lindex $sorted [expr {$i - 1}] $index]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
    [split_sinks [lrange $sorted $cut end] $limit]]
}

proc group_middle {sinks} {
  set sx 0
  set sy 0
  foreach sink $sinks {
    incr sx [lindex $sink 1]
    incr sy [lindex $sink 2]
  }
  return [list [expr {$sx / [llength $sinks]}] [expr {$sy / [llength $sinks]}]]
}

set block [ord::get_db_block]
set split_leaves 0
set new_leaves 0
set kept_leaves 0
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf} [$inst getName]]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  set sinks {}
  set others 0
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst} continue
    if {[regexp {^(sg13g2_s?df|RM_IHPSG13_)} [[$load getMaster] getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    } else {
      incr others
    }
  }
  if {[llength $sinks] < 2} continue
  lassign [sink_span $sinks] dx dy
  if {$dx + $dy <= $clock_leaf_span} continue
  set groups [split_sinks $sinks $clock_group_span]
  set input_net [[$inst findITerm A] getNet]
  set input_loads [llength [$input_net getITerms]]
  incr input_loads -1
  if {$input_loads + [llength $groups] - 1 > 8} {
    puts [format "flow: %s spans %.0f um over %d sinks; %d groups would give %s %d loads, left as built" \
      [$inst getName] [expr {$dx + $dy}] [llength $sinks] [llength $groups] [$input_net getName] \
      [expr {$input_loads + [llength $groups] - 1}]]
    incr kept_leaves
    continue
  }

  # The buffer keeps the group nearest to it
  lassign [$inst getLocation] bx by
  set nearest 0
  set best ""
  for {set i 0} {$i < [llength $groups]} {incr i} {
    lassign [group_middle [lindex $groups $i]] gx gy
    set distance [expr {abs($gx - $bx) + abs($gy - $by)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $i
    }
  }
  set master [$inst getMaster]
  set half_x [expr {[$master getWidth] / 2}]
  set half_y [expr {[$master getHeight] / 2}]
  for {set i 0} {$i < [llength $groups]} {incr i} {
    set group [lindex $groups $i]
    lassign [group_middle $group] gx gy
    if {$i == $nearest} {
      $inst setLocation [expr {$gx - $half_x}] [expr {$gy - $half_y}]
      continue
    }
    set buffer [odb::dbInst_create $block $master clkbuf_split_$new_leaves]
    set branch [odb::dbNet_create $block clknet_split_$new_leaves]
    $branch setSigType CLOCK
    $buffer setLocation [expr {$gx - $half_x}] [expr {$gy - $half_y}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $branch
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $branch
    }
    incr new_leaves
  }
  puts [format "flow: %s spanned %.0f um over %d sinks, now %d groups" [$inst getName] \
    [expr {$dx + $dy}] [llength $sinks] [llength $groups]]
  incr split_leaves
}
global_connect
puts "flow: $split_leaves tree buffers split with $new_leaves new buffers, $kept_leaves left as built"
