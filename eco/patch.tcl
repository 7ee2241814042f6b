# Revision 2 on release 1.3's routed top: the changed registers' cones from the new netlist,
# the gates that they leave without loads swept, the new flops on a scan chain and on clock
# leaves of the register block, every start cell locked, and only the nets whose pins changed
# routed again
source flow/common.tcl

load_stage start
set ::clock_tree_built 1
set_routing_layers -signal $signal_layers($level)
set block [ord::get_db_block]
set db [ord::get_db]

# The global router follows every edit from here on, so that only changed nets are routed.
# Its grid is that of the release's global route, which starts on the partitions' west edge
# (flow/global_route.tcl). The changed nets keep below TopMetal1: in a first run the
# incremental route laid read-data nets of the partitions across the column's TopMetal1
# straps, and the detailed router stalled at 542 shorts with the supply nets. A lower top
# layer stops the router on the old nets' guides (DRT-0155), so TopMetal1 gets no capacity.
remove_fillers
set_global_routing_layer_adjustment Metal2-Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 1.0
set west_edge [[[find_macro fiber *u_fiber0] getBBox] xMin]
global_route -start_incremental -grid_origin [list [expr {$west_edge % [dbu 7.2]}] 0]

# Database names hold escaped brackets, the netlist's do not
proc plain {name} {
  return [string map {"\\" ""} $name]
}
proc base {name} {
  return [lindex [split [plain $name] "$"] 0]
}
set instances [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
  dict set instances [plain [$inst getName]] $inst
  if {[$inst findITerm Q] ne "NULL"} {
    dict set registers [base [$inst getName]] $inst
  }
}
set ports [dict create]
foreach bterm [$block getBTerms] {
  dict set ports [plain [$bterm getName]] $bterm
}
set start_cells [dict size $instances]
set start_nets [llength [$block getNets]]

# Pins of every net at the start, so that the nets whose pins change are found at the end
proc pin_set {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set start_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [pin_set $net]
  }
}

proc find_register {name} {
  if {![dict exists $::registers $name]} {
    error "no register $name in the database"
  }
  return [dict get $::registers $name]
}
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin is on no net"
  }
  return [$iterm getNet]
}

# Net of a reference in the patch
set eco_nets [dict create]
set ties 0
proc reference_net {ref} {
  global block db eco_nets ports instances ties
  lassign $ref kind first second
  switch $kind {
    eco {
      if {![dict exists $eco_nets $first]} {
        dict set eco_nets $first [odb::dbNet_create $block eco_net_$first]
      }
      return [dict get $eco_nets $first]
    }
    register -
    input {
      return [pin_net [find_register $first] $second]
    }
    macro -
    old {
      if {![dict exists $instances $first]} {
        error "no cell $first in the database"
      }
      return [pin_net [dict get $instances $first] $second]
    }
    port {
      if {![dict exists $ports $first]} {
        error "no port $first in the database"
      }
      return [[dict get $ports $first] getNet]
    }
    constant {
      set master [expr {$first eq "1" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set pin [expr {$first eq "1" ? "L_HI" : "L_LO"}]
      set tie [odb::dbInst_create $block [$db findMaster $master] eco_tie_$ties]
      set net [odb::dbNet_create $block eco_tie_net_$ties]
      [$tie findITerm $pin] connect $net
      incr ties
      return $net
    }
  }
  error "unknown reference $ref"
}

# Patch from the new netlist (eco/cones.py)
set patch_file [open $::env(ECO_PATCH)]
set patch_lines [split [string trim [read $patch_file]] "\n"]
close $patch_file
set new_cells {}
set new_registers {}
set scan_master(sg13g2_dfrbpq_1) sg13g2_sdfrbpq_1
set scan_master(sg13g2_dfrbpq_2) sg13g2_sdfrbpq_2

# New flops first, since the cones read them
foreach line $patch_lines {
  if {[lindex $line 0] ne "register" || [lindex $line 4] ne "new"} continue
  lassign $line kind register cell master state pins
  set name [string map {"\[" "\\\[" "\]" "\\\]"} $cell]
  set inst [odb::dbInst_create $block [$db findMaster $scan_master($master)] $name]
  dict set registers $register $inst
  dict set instances $cell $inst
  lappend new_registers $inst
}

# Cone cells
foreach line $patch_lines {
  if {[lindex $line 0] ne "cell"} continue
  lassign $line kind cell master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] eco_[string trim $cell _]]
  lappend new_cells $inst
  foreach {pin ref} $pins {
    [$inst findITerm $pin] connect [reference_net $ref]
  }
}

# Register pins, the old nets kept for the sweep
set released {}
foreach line $patch_lines {
  if {[lindex $line 0] ne "register"} continue
  lassign $line kind register cell master state pins
  set inst [find_register $register]
  foreach {pin ref} $pins {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $iterm disconnect
      lappend released [$old getName]
    }
    $iterm connect [reference_net $ref]
  }
}
puts "flow: [llength $new_cells] cone cells, [llength $new_registers] new flops, $ties ties"

# Sweep: a gate whose outputs reach no load goes, then the gates that fed only it. Antenna
# diodes count as no load and go with their net. The queue holds names, because a destroyed
# object must not be touched again.
proc is_load {iterm} {
  return [expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"}]
}
proc net_is_dead {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[is_load $iterm]} {
      return 0
    }
  }
  return 1
}
set swept {}
set swept_nets 0
set queue $released
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || ![net_is_dead $net]} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || [$inst findITerm Q] ne "NULL"} continue
    set dead 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![net_is_dead [$iterm getNet]]} {
        set dead 0
      }
    }
    if {!$dead} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        lappend queue [[$iterm getNet] getName]
      }
    }
    lappend swept [$inst getName]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      lappend queue [$input getName]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      lappend swept [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
  incr swept_nets
}
puts "flow: swept [llength $swept] cells and $swept_nets nets"
set report [open $build/reports/eco_swept.txt w]
puts $report [join [lmap name $swept {plain $name}] "\n"]
close $report

# Places: each new cell moves to the mean of the pins that it shares nets with, which pulls
# the cones next to their fan-in. Nets of over 16 pins (resets, selects) and the pins of
# partitions and SRAMs do not pull, so that the cones stay in the column beside the register
# block, where the logic that they replace was.
set new_insts [concat $new_registers $new_cells]
foreach inst [$block getInsts] {
  if {[string match eco_tie_* [$inst getName]]} {
    lappend new_insts $inst
  }
}
set is_new [dict create]
foreach inst $new_insts {
  dict set is_new [$inst getName] 1
}
set reference_inst [find_register u_reg_block.status\[1\]]
lassign [$reference_inst getLocation] home_x home_y
foreach inst $new_insts {
  $inst setLocation $home_x $home_y
}
for {set pass 0} {$pass < 40} {incr pass} {
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      set pins [$net getITerms]
      if {[llength $pins] > 16} continue
      foreach other $pins {
        if {[$other getInst] eq $inst || [[[$other getInst] getMaster] isBlock]} continue
        lassign [[$other getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    }
  }
}

# A rectifying gate (eco/cones.py) sits beside the register that it feeds, so that the
# release's path to that register keeps its wire and gains only the gate: in a first run a
# mux2 placed by the mean of its pins added a 29 fF wire to a read path of the release.
foreach inst $new_cells {
  if {![string match eco_rectify_* [$inst getName]]} continue
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $inst setLocation {*}[[$iterm getInst] getLocation]
    }
  }
}

# Legal places in the free sites, with every other cell locked. The channels between the
# partitions hold their nets' tracks and take no new cell: a first run put a tenth of the
# cones there, and the global route overflowed. New cells keep a site free on each side, which
# eases the router's pin access next to the locked cells.
global_connect
set east_edge 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fiber"} {
    set east_edge [expr {max($east_edge, [[$inst getBBox] xMax])}]
  }
}
set core [$block getCoreArea]
proc legalize {movable} {
  global block core east_edge
  set channels [odb::dbBlockage_create $block [$core xMin] [$core yMin] [expr {$east_edge + [dbu 10.0]}] \
    [$core yMax]]
  set names [dict create]
  foreach inst $movable {
    dict set names [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $names [$inst getName]]} {
      $inst setPlacementStatus PLACED
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -instances [get_cells eco_*] -left 1 -right 1
  detailed_placement -max_displacement {300 100}
  set_placement_padding -instances [get_cells eco_*] -left 0 -right 0
  odb::dbBlockage_destroy $channels
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize $new_insts

# A new cell reads a signal of the release on the nearest net of its buffer tree that has room
# under the fanout limit of 8. Taken at the root, a partition's read data ran from the
# partition's pin to the column and drove 0.92 pF at 5.8 ns of slew in a first run.
proc buffer_tree {net} {
  set tree [list $net]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    foreach iterm [[lindex $tree $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend tree $output
      }
    }
  }
  return $tree
}
set retapped 0
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[string match eco_* [$net getName]]} continue
    set tree [buffer_tree $net]
    if {[llength $tree] == 1} continue
    set best $net
    set best_distance ""
    foreach candidate $tree {
      set loads [expr {[llength [$candidate getITerms]] - 1}]
      if {$candidate ne $net && $loads >= 8} continue
      set driver [$candidate getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [[$driver getInst] getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr retapped
    }
  }
}
puts "flow: $retapped cone inputs moved to a nearer net of their signal's buffer tree"

# A release net that feeds new pins from a gate, or that they take past the fanout limit of 8,
# feeds them through a buffer of its own at the driver, so that the release's paths keep their
# loads and the buffer drives the wire to the new cells. In a first run the read select
# _35087_, a nor3_1, drove 19 pins at 2.3 ns of slew and the read-data paths missed setup by
# 2.26 ns. With buffers at the new pins and for two or more of them only, its 7 pins still came
# to 1.14 ns, against 0.48 ns of delay in release 1.3.
set split 0
set split_buffers {}
set split_distance 40.0
set near_taps 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [string match eco_* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set loads [expr {[llength [$net getITerms]] - 1}]
  set added {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && [string match eco_* $name]} {
      lappend added $iterm
    }
  }
  if {![llength $added] || [llength $added] == $loads} continue
  set driver_master [[[$driver getInst] getMaster] getName]
  if {[regexp {^sg13g2_(buf|dlygate)} $driver_master] && $loads <= 8} continue
  # Each split costs a net, so new pins near the driver, within the fanout limit, hang on the
  # release net itself
  lassign [$driver getAvgXY] found x y
  set far 0
  foreach iterm $added {
    lassign [[$iterm getInst] getLocation] ix iy
    set far [expr {max($far, abs($ix - $x) + abs($iy - $y))}]
  }
  if {$loads <= 8 && $far <= [dbu $split_distance]} {
    incr near_taps
    continue
  }
  lassign [$driver getAvgXY] found x y
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] eco_split_$split]
  set branch [odb::dbNet_create $block eco_split_net_$split]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach iterm $added {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  lappend new_insts $buffer
  dict set is_new [$buffer getName] 1
  puts "flow: [$net getName] drove $loads pins, [llength $added] of them new, now through eco_split_$split"
  lappend split_buffers $buffer
  incr split
}
puts "flow: $near_taps release nets take their new pins without a buffer, within [format %.0f $split_distance] um of the driver"

# A new net past the fanout limit of 8 drives its loads through buffers, one to each group of
# up to 8 loads taken in order of place. The resynthesised netlist has no fanout repair: in a
# first run two read-select gates of the cone drove 10 pins each.
set fanout 0
foreach net [$block getNets] {
  if {![string match eco_* [$net getName]] || [$net getSigType] ne "SIGNAL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] ix iy
      lappend loads [list $ix $iy $iterm]
    }
  }
  if {[llength $loads] <= 8} continue
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] eco_fanout_$fanout]
    set branch [odb::dbNet_create $block eco_fanout_net_$fanout]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member ix iy iterm
      incr sum_x $ix
      incr sum_y $iy
      $iterm disconnect
      $iterm connect $branch
    }
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    lappend new_insts $buffer
    dict set is_new [$buffer getName] 1
    lappend split_buffers $buffer
    incr fanout
  }
  puts "flow: [$net getName] drove [llength $loads] pins, now through $groups buffers"
}
global_connect
if {[llength $split_buffers]} {
  legalize $split_buffers
}

# Clock and scan of the new flops, each on the nearest net of its kind that feeds the register
# block's flops and has room under the fanout limit of 8
proc family {pin} {
  global block
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {![string match u_reg_block.* [$inst getName]] || [$inst findITerm Q] eq "NULL"} continue
    if {[dict exists $::is_new [$inst getName]]} continue
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    dict set nets [$net getName] $net
  }
  return [dict values $nets]
}
# Each net is judged by its driver, so that the new pins hang on leaves of the tree and not on
# its trunk: a reset net taken by its nearest pin was the reset tree's root, an o21ai_1, and
# the added wire put its slew at 2.1 ns in a first run
set attached [dict create]
proc attach {inst pin nets} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach net $nets {
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads >= 8} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {$pin ne "CLK" && ![regexp {^sg13g2_buf_\d+$} [[[$driver getInst] getMaster] getName]]} continue
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    # A net that an earlier new flop took counts 40 um nearer, since it changes anyway
    set cost [expr {[dict exists $::attached [$net getName]] ? $distance - [dbu 40.0] : $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_distance $distance
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no $pin net with room for [$inst getName]"
  }
  dict set ::attached [$best getName] 1
  [$inst findITerm $pin] connect $best
  puts [format "flow: %s %s on %s, %.1f um from its driver" [plain [$inst getName]] $pin [$best getName] \
    [um $best_distance]]
}
# Reset and scan enable: any buffered net of the tree that carries the register block's signal
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_\d+$} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
proc signal_nets {pin} {
  set roots [lsort -unique [lmap net [family $pin] {[tree_root $net] getName}]]
  if {[llength $roots] != 1} {
    error "the register block's $pin pins hang on [llength $roots] trees: $roots"
  }
  return [buffer_tree [[ord::get_db_block] findNet [lindex $roots 0]]]
}
set clock_nets [family CLK]
set enable_nets [signal_nets SCE]
set reset_nets [signal_nets RESET_B]
foreach inst $new_registers {
  attach $inst CLK $clock_nets
  attach $inst SCE $enable_nets
  # The reset taken from the patch is one of these nets, so the nearest one replaces it
  set reset [$inst findITerm RESET_B]
  set patched [$reset getNet]
  $reset disconnect
  if {[lsearch -exact [lmap net $reset_nets {$net getName}] [$patched getName]] < 0} {
    error "[plain [$inst getName]] reset [$patched getName] is not on the register block's reset tree"
  }
  attach $inst RESET_B $reset_nets
}

# Scan: the new flops go into the chain ahead of the register-block flop nearest them whose
# scan input comes from another flop, so that every chain keeps its ends
set sum_x 0
set sum_y 0
foreach inst $new_registers {
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set centre_x [expr {$sum_x / [llength $new_registers]}]
set centre_y [expr {$sum_y / [llength $new_registers]}]
proc scan_source {net} {
  # Flop behind a scan input, through buffers
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm Q] ne "NULL"} {
      return $inst
    }
    set input [$inst findITerm A]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [$input getNet]
  }
}
set link ""
set link_distance 0
foreach inst [$block getInsts] {
  if {![string match u_reg_block.* [$inst getName]] || [dict exists $is_new [$inst getName]]} continue
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} continue
  set source [scan_source [$scan_in getNet]]
  if {$source eq "" || ![string match u_reg_block.* [$source getName]]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$link eq "" || $distance < $link_distance} {
    set link $inst
    set link_distance $distance
  }
}
if {$link eq ""} {
  error "no scan link in the register block"
}
# Order: a walk from the flop ahead of the link to the nearest flop not yet taken
set scan_in [$link findITerm SCD]
set feed [$scan_in getNet]
set order {}
set left $new_registers
lassign [[scan_source $feed] getLocation] x y
while {[llength $left]} {
  set next ""
  foreach inst $left {
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$next eq "" || $distance < $next_distance} {
      set next $inst
      set next_distance $distance
    }
  }
  lappend order $next
  set left [lsearch -all -inline -not -exact $left $next]
  lassign [$next getLocation] x y
}
$scan_in disconnect
foreach inst $order {
  [$inst findITerm SCD] connect $feed
  set feed [[$inst findITerm Q] getNet]
}
$scan_in connect $feed
puts "flow: [llength $order] new flops on the scan chain ahead of [plain [$link getName]]"

# Routing of the nets whose pins changed, and of the new nets
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [pin_set $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "flow: [dict size $eco_nets] new nets; $rerouted nets new or with changed pins"
global_route -end_incremental -allow_congestion
puts "flow: cells [llength [$block getInsts]] (start $start_cells), nets [llength [$block getNets]] (start $start_nets)"
save_stage eco_place

# Detailed routing of the changed nets. The router also moves wires of the release next to
# them where it repairs a violation. Antennas and fill follow in eco/fill.tcl, in a session of
# its own: repair_antennas here crashed on the global router's state after the sweep.
detailed_route -output_drc $build/reports/eco_patch_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "nets left unrouted"
}
save_stage eco_patch
