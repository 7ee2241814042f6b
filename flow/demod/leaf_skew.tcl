# Top demod ECO, second round: leaves whose registers capture the tightest paths take their clock
# later
#
# After routing, the tree reaches part of its leaves well ahead of the rest (r26, slow corner:
# 176 of 367 leaf buffers between 2.25 and 2.42 ns, the others between 2.45 and 2.63 ns), and
# the canceller's worst paths start on late leaves and end on such early ones. A leaf whose
# registers capture a path under the repair margin, and launch with more room, gets buffers
# ahead of it. It moves by half the difference of its capture and launch slack, at most 0.3 ns
# and never past the 90th percentile of the leaves' arrivals, nor past the earliest core_clk
# sink plus the span that the ECO aims at, less the register tree's offset to flat timing
# (flow/demod/clock_window.tcl, partitions and SRAMs included), so that the spread over all
# sinks stays within the limit. This runs on the extracted wires
# of the first round, after the early parts of the tree have been delayed as in the first round
# (flow/demod/clock_balance.tcl), and names its own variables apart from the ECO's, whose scope
# it shares.
source flow/demod/clock_balance.tcl
set block [ord::get_db_block]
set skew_margin 0.3
set skew_limit 0.3
set skew_step 0.04

# Arrivals are read from the timer's paths, which a report brings up to date
proc leaf_arrival {inst} {
  tee -quiet -variable report {report_worst_slack -max -digits 3}
  set pin [sta::find_pin [$inst getName]/X]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e9}]
}

# Worst setup slack into and out of the registers of one leaf
proc leaf_slacks {inst} {
  set capture ""
  set launch ""
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst || [$load findITerm Q] eq "NULL"} continue
    foreach mterm [[$load getMaster] getMTerms] {
      set name [$mterm getName]
      if {$name eq "CLK" || [$mterm getSigType] ne "SIGNAL"} continue
      set pin [sta::find_pin [$load getName]/$name]
      if {$pin eq "NULL"} continue
      set slack [get_property $pin slack_max]
      if {$slack eq "INF"} continue
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$launch eq "" || $slack < $launch} {
          set launch $slack
        }
      } elseif {$capture eq "" || $slack < $capture} {
        set capture $slack
      }
    }
  }
  return [list $capture $launch]
}

report_worst_slack -max -digits 3
set leaves {}
set arrivals {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set arrival [leaf_arrival $inst]
  if {$arrival eq ""} continue
  lappend leaves [list $inst $arrival]
  lappend arrivals $arrival
}
if {[llength $leaves] == 0} {
  error "no clock tree leaves"
}
set arrivals [lsort -real $arrivals]
set late [lindex $arrivals [expr {int(0.9 * [llength $arrivals])}]]
puts [format "flow: %d leaves from %.3f to %.3f ns, 90th percentile %.3f ns" [llength $leaves] \
  [lindex $arrivals 0] [lindex $arrivals end] $late]
lassign [clock_window] skew_window_low skew_window_high
set late [expr {min($late, $skew_window_low + $clock_window_span - $clock_tree_offset)}]
puts [format "flow: core_clk sinks from %.3f to %.3f ns; leaves move up to %.3f ns" \
  $skew_window_low $skew_window_high $late]

set delayed 0
set buffers 0
foreach entry $leaves {
  lassign $entry inst arrival
  lassign [leaf_slacks $inst] capture launch
  if {$capture eq "" || $capture >= $skew_margin} continue
  if {$launch eq ""} {
    set launch $skew_limit
  }
  set shift [expr {min(($launch - $capture) / 2.0, $late - $arrival, $skew_limit)}]
  if {$shift < $skew_step} continue

  # Buffers go ahead of the leaf one at a time, while another brings it nearer its aim
  set target [expr {$arrival + $shift}]
  set input [$inst findITerm A]
  lassign [$input getAvgXY] found x y
  set count 0
  set now $arrival
  set step 0.1
  while {$count < 4 && $target - $now > $step / 2.0} {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins [$inst getName]/A] \
      -location [list [um $x] [um $y]] -buffer_name leaf_delay_$buffers -net_name leaf_delay_net_$buffers
    [$input getNet] setSigType CLOCK
    incr buffers
    incr count
    set previous $now
    set now [leaf_arrival $inst]
    set step [expr {max($now - $previous, 0.02)}]
  }
  puts [format "flow: %s capture %.3f launch %.3f ns, clock %.3f -> %.3f ns (aim %.3f), %d buffers" \
    [$inst getName] $capture $launch $arrival $now $target $count]
  incr delayed
}
puts "flow: $delayed leaves delayed with $buffers buffers"

report_worst_slack -max -digits 3
