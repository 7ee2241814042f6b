# Top demod: the SRAM and test clock mux pins join the built register tree, once its delay
# chain is trimmed
#
# Each pin group gets a buffer of its own beside it, fed from the register-tree net whose
# arrival best meets the group's target at the slow corner. The SRAMs aim 0.1 ns ahead of the
# mean register, since their read paths are the top's longest and their inputs have hold
# to spare after repair. At 0.3 ns ahead (r33) the earliest SRAM clock pin came 0.21 ns before
# the earliest register, and the spread over every sink reached 0.744 ns against 0.7. A clock
# mux aims so that, in test mode, the registers behind it see core_clk at the mean register
# arrival.
#
# Tree buffers whose sinks lie far apart are split first (flow/demod/clock_leaves.tcl), so
# that the trim and the branches below see the leaves that are routed.
source flow/demod/clock_leaves.tcl
estimate_parasitics -placement
source flow/demod/register_latency.tcl

set block [ord::get_db_block]
set buffer_delay 0.12
set wire_delay 0.0001

proc rise_arrival {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "no pin $name"
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "no clock arrival at $name"
  }
  return [expr {[$path arrival] * 1e9}]
}

proc mean_arrival {pattern} {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    # Clock gates sit upstream of their registers
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    if {![string match $pattern [[register_clock_net [$iterm getNet]] getName]]} continue
    set sum [expr {$sum + [rise_arrival [$inst getName]/CLK]}]
    incr count
  }
  if {$count == 0} {
    error "no registers on nets $pattern"
  }
  return [expr {$sum / $count}]
}

# Arrivals are read from the timer's paths, which a report brings up to date
report_worst_slack -max -digits 3

# Register-tree nets with room for one more load
# The delay chain left ahead of the register tree's root counts too: a clock mux far from the
# tree's top wants an early net.
set candidates {}
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf.*core_clk_regs} [$inst getName]] && [lsearch -exact $chain $inst] < 0
      && [$inst getName] ne "clkbuf_regs_0_core_clk"} continue
  set net [[$inst findITerm X] getNet]
  if {[llength [$net getITerms]] > 8} continue
  # Dummy loads that the tree builder leaves carry no clock
  if {[catch {rise_arrival [$inst getName]/X} arrival]} continue
  lassign [[$inst findITerm X] getAvgXY] found x y
  lappend candidates [list $net $arrival $x $y]
}
puts "flow: [llength $candidates] register-tree nets can take a branch"

set register_mean [mean_arrival *core_clk*]
puts [format "flow: mean register clock arrival %.3f ns" $register_mean]

# Targets
set sram_lead 0.1
set targets [dict create]
foreach sink $::detached_sinks {
  lassign $sink inst_name pin_name
  set inst [$block findInst $inst_name]
  if {[[$inst getMaster] getName] eq "sg13g2_mux2_2"} {
    set output_net [[$inst findITerm X] getNet]
    set subtree [expr {[mean_arrival *[$output_net getName]*] - [rise_arrival $inst_name/A0]}]
    dict lappend targets $inst_name [expr {$register_mean - $subtree}] $pin_name
  } else {
    if {![dict exists $targets $inst_name]} {
      dict set targets $inst_name [list [expr {$register_mean - $sram_lead}]]
    }
    dict lappend targets $inst_name $pin_name
  }
}

# Branches
set index 0
set branch_of [dict create]
dict for {inst_name entry} $targets {
  set pins [lassign $entry target]
  set inst [$block findInst $inst_name]
  lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] found pin_x pin_y
  set best ""
  foreach candidate $candidates {
    lassign $candidate net arrival x y
    set distance [um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set error [expr {abs($arrival + $buffer_delay + $wire_delay * $distance - $target) + 0.0002 * $distance}]
    if {$best eq "" || $error < $best_error} {
      set best $candidate
      set best_error $error
    }
  }
  lassign $best net arrival
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_branch_$index]
  set branch [odb::dbNet_create $block clock_branch_$index]
  $branch setSigType CLOCK
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  foreach pin_name $pins {
    [$inst findITerm $pin_name] connect $branch
  }
  set candidates [lsearch -all -inline -not -index 0 $candidates $net]
  dict set branch_of $inst_name [list $buffer $best]
  puts [format "flow: %s %s from %s (%.3f ns), aiming at %.3f ns" $inst_name $pins [$net getName] \
    $arrival $target]
  incr index
}
global_connect

# The choice above assumes the branch buffer's delay and a wire delay per um. In r19 the
# register clock mux's input came out 0.18 ns behind its aim and the SRAMs' 0.06 to 0.11 ns
# behind theirs, which left the register port's flops the latest of all in shift. Each
# branch's arrival is now read back from the estimate, and where it misses its aim by more
# than 30 ps the buffer takes its input from the net that corrects the miss, three times at
# most.
set used {}
set history [dict create]
dict for {inst_name entry} $branch_of {
  lappend used [lindex $entry 1]
}
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -placement
  report_worst_slack -max -digits 3
  set moved 0
  dict for {inst_name entry} $targets {
    set pins [lassign $entry target]
    lassign [dict get $branch_of $inst_name] buffer current
    lassign $current net arrival x y
    set achieved [rise_arrival $inst_name/[lindex $pins 0]]
    set miss [expr {$achieved - $target}]
    dict lappend history $inst_name [list [expr {abs($miss)}] $current]
    if {abs($miss) <= 0.03} continue
    set inst [$block findInst $inst_name]
    lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] found pin_x pin_y
    set current_distance [um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set branch_delay [expr {$achieved - $arrival - $wire_delay * $current_distance}]
    set best ""
    foreach candidate [concat $candidates $used] {
      lassign $candidate candidate_net candidate_arrival cx cy
      if {$candidate_net eq $net || [llength [$candidate_net getITerms]] > 8} continue
      set distance [um [expr {abs($cx - $pin_x) + abs($cy - $pin_y)}]]
      set error [expr {abs($candidate_arrival + $branch_delay + $wire_delay * $distance - $target) \
        + 0.0002 * $distance}]
      if {$best eq "" || $error < $best_error} {
        set best $candidate
        set best_error $error
      }
    }
    if {$best ne ""} {
      set expected [expr {[lindex $best 1] + $branch_delay + $wire_delay * \
        [um [expr {abs([lindex $best 2] - $pin_x) + abs([lindex $best 3] - $pin_y)}]]}]
    }
    if {$best eq "" || abs($expected - $target) >= abs($miss) - 0.01} {
      puts [format "flow: %s at %.3f ns for %.3f ns, no better net" $inst_name $achieved $target]
      continue
    }
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [lindex $best 0]
    set candidates [lsearch -all -inline -not -index 0 $candidates [lindex $best 0]]
    lappend used $best
    lappend candidates $current
    dict set branch_of $inst_name [list $buffer $best]
    puts [format "flow: %s at %.3f ns for %.3f ns; branch moved from %s to %s (%.3f ns)" $inst_name \
      $achieved $target [$net getName] [[lindex $best 0] getName] [lindex $best 1]]
    incr moved
  }
  if {$moved == 0} break
}

# Branches whose input nets load one another can swing from pass to pass: each keeps the net
# that gave it the smallest miss.
estimate_parasitics -placement
report_worst_slack -max -digits 3
set restored 0
dict for {inst_name entry} $targets {
  set pins [lassign $entry target]
  lassign [dict get $branch_of $inst_name] buffer current
  set miss [expr {abs([rise_arrival $inst_name/[lindex $pins 0]] - $target)}]
  dict lappend history $inst_name [list $miss $current]
  set best [lindex [lsort -real -index 0 [dict get $history $inst_name]] 0]
  if {[lindex $best 0] < $miss - 0.005} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [lindex $best 1 0]
    dict set branch_of $inst_name [list $buffer [lindex $best 1]]
    puts [format "flow: %s back on %s (miss %.3f ns against %.3f ns)" $inst_name \
      [[lindex $best 1 0] getName] [lindex $best 0] $miss]
    incr restored
  }
}
if {$restored} {
  estimate_parasitics -placement
}

# Outcome, after legalisation by the caller
proc report_branches {} {
  global targets
  report_worst_slack -max -digits 3
  dict for {inst_name entry} $targets {
    set pins [lassign $entry target]
    puts [format "flow: %s clock at %.3f ns, target %.3f ns" $inst_name \
      [rise_arrival $inst_name/[lindex $pins 0]] $target]
  }
}
