# Top demod ECO, both rounds: early parts of the clock tree take their clock later, so that
# every core_clk sink lies within the clock skew limit of the latest
#
# On the routed r39 layout the ADC capture registers, on a subtree of their own from the clock
# pin, came 0.73 ns before the latest sink, and leaves of four decimator line gates 0.66 ns
# before it, while the latest sinks (the partitions' and the register tree's latest) had no
# room to come earlier. Here the spread is read on the extracted wires (flow/demod/
# clock_window.tcl), and the tree is walked from the clock pin: each buffer or clock gate
# with a sink more than clock_window_span before the latest sink gets buffers ahead of it, one
# at a time, until its earliest sink is within that span, if its latest sink can move as far
# and stay before the latest of all; otherwise its children are looked at instead. The second round does the same on the first round's
# extraction, since the first round's reroute moves some leaves again.
source flow/demod/clock_window.tcl
set block [ord::get_db_block]

# The clock input of a tree cell, or empty for a sink or a test clock mux
proc balance_clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_slgcp_1"} {
    return [$inst findITerm CLK]
  }
  if {[regexp {^sg13g2_(buf|inv)_} $master]} {
    return [$inst findITerm A]
  }
  return ""
}

proc balance_output_net {inst} {
  set master [[$inst getMaster] getName]
  set output [$inst findITerm [expr {$master eq "sg13g2_slgcp_1" ? "GCLK" : "X"}]]
  if {$output eq "NULL"} {
    set output [$inst findITerm Y]
  }
  if {$output eq "NULL"} {
    return "NULL"
  }
  return [$output getNet]
}

# Earliest and latest sink behind a net, through tree cells
proc balance_range {net} {
  set range [window_net_sinks $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[balance_clock_input $inst] ne $iterm} continue
    set next [balance_output_net $inst]
    if {$next eq "NULL"} continue
    set below [balance_range $next]
    if {$below eq ""} continue
    if {$range eq ""} {
      set range $below
    } else {
      set range [list [expr {min([lindex $range 0], [lindex $below 0])}] \
        [expr {max([lindex $range 1], [lindex $below 1])}]]
    }
  }
  return $range
}

# The highest tree cells with a sink before the bound that can be delayed up to it while their
# latest sink stays before the latest of all
proc balance_early_parts {net bound high} {
  set parts {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[balance_clock_input $inst] ne $iterm} continue
    set next [balance_output_net $inst]
    if {$next eq "NULL"} continue
    set range [balance_range $next]
    if {$range eq ""} continue
    lassign $range early late
    if {$early >= $bound - 0.02} continue
    if {$late + ($bound - $early) < $high} {
      lappend parts [list $inst $early $late]
    } else {
      lappend parts {*}[balance_early_parts $next $bound $high]
    }
  }
  return $parts
}

set clock_net [$block findNet core_clk]
if {$clock_net eq "NULL"} {
  error "no core_clk net"
}

# A delayed part no longer loads its parent net with its own input, so its siblings can come
# earlier (r40: a line gate's far leaves by 0.1 ns); the tree is read again, three times at most.
set balance_buffers 0
for {set balance_pass 1} {$balance_pass <= 3} {incr balance_pass} {
  lassign [clock_window] balance_low balance_high
  set balance_bound [expr {$balance_high - $clock_window_span}]
  puts [format "flow: pass %d: core_clk sinks from %.3f to %.3f ns; parts with sinks before %.3f ns are delayed" \
    $balance_pass $balance_low $balance_high $balance_bound]
  set parts [balance_early_parts $clock_net $balance_bound $balance_high]
  puts "flow: [llength $parts] parts of the tree have sinks before the bound and room to move"
  if {[llength $parts] == 0} break
  foreach part $parts {
    lassign $part inst early late
    set input [balance_clock_input $inst]
    set pin_name [$inst getName]/[[$input getMTerm] getName]
    lassign [$input getAvgXY] found x y
    set count 0
    set step 0.08
    set start $early
    while {$count < 6 && $early < $balance_bound - 0.02 && $late + $step < $balance_high} {
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $pin_name] \
        -location [list [um $x] [um $y]] -buffer_name ${tag}_balance_delay_$balance_buffers \
        -net_name ${tag}_balance_delay_net_$balance_buffers
      [$input getNet] setSigType CLOCK
      incr balance_buffers
      incr count
      report_worst_slack -max -digits 3
      set previous $early
      lassign [balance_range [balance_output_net $inst]] early late
      set step [expr {max($early - $previous, 0.02)}]
    }
    puts [format "flow: %s sinks %.3f ns on, now %.3f to %.3f ns, %d buffers" [$inst getName] \
      $start $early $late $count]
  }
}
lassign [clock_window] balance_low balance_high
puts [format "flow: %d delay buffers; core_clk sinks now from %.3f to %.3f ns (%.3f ns)" \
  $balance_buffers $balance_low $balance_high [expr {$balance_high - $balance_low}]]
