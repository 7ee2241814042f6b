# Top demod ECO: each SRAM's clock moves toward the middle of its read and write slack
#
# The tree gives every top SRAM its clock 0.3 ns ahead of the mean register. On the routed
# second pass the decimator's write data into dec_a and dec_b missed by up to 0.31 ns while
# their reads had 0.43 and 1.35 ns to spare, so the branch buffer of an SRAM with a failing
# side takes its input from the register-tree net whose arrival moves the clock toward the
# middle of the two slacks.
set block [ord::get_db_block]
report_worst_slack -max -digits 3

proc rise_arrival {name} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[sta::find_pin $name] vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "no clock arrival at $name"
  }
  return [expr {[$path arrival] * 1e9}]
}

proc worst_pin_slack {pins} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no timed pin among [llength $pins]"
  }
  return $worst
}

# The clock skew limit counts the SRAM clock pins with every other sink, so a moved SRAM clock
# stays between the earliest and the latest core_clk register of the top, and no earlier than
# the span that the ECO aims at before the latest sink of all (flow/demod/clock_window.tcl,
# partitions included). The timer also clocks the reg_clk and tck registers from core_clk
# through the test clock muxes, so a register counts only when its clock path, through
# buffers, inverters and clock gates, meets no mux.
source flow/demod/clock_window.tcl

set register_low ""
set register_high ""
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL" || [window_behind_mux $clock_net]} continue
  if {[catch {rise_arrival [$inst getName]/CLK} arrival]} continue
  if {$register_low eq "" || $arrival < $register_low} {
    set register_low $arrival
  }
  if {$register_high eq "" || $arrival > $register_high} {
    set register_high $arrival
  }
}
if {$register_low eq ""} {
  error "no register clock arrivals"
}
puts [format "flow: top register clock arrivals %.3f to %.3f ns" $register_low $register_high]
lassign [clock_window] window_low window_high
set register_low [expr {max($register_low, $window_high - $clock_window_span)}]
puts [format "flow: core_clk sinks from %.3f to %.3f ns; SRAM clocks stay within %.3f to %.3f ns" \
  $window_low $window_high $register_low $register_high]

set moved {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {![string match *CLK [get_name $pin]]} {
      lappend inputs $pin
    }
  }
  set write [worst_pin_slack $inputs]
  set read [worst_pin_slack [get_pins $name/A_DOUT*]]
  # Only a failing side moves the clock, by at most 0.5 ns so that hold repair at the SRAM
  # inputs stays small, and the reads keep 0.1 ns
  set shift 0.0
  if {$write < 0.1 && $read > $write} {
    set shift [expr {min(($read - $write) / 2.0, $read - 0.1, 0.5)}]
  } elseif {$read < 0.1 && $write > $read} {
    set shift [expr {-min(($write - $read) / 2.0, $write - 0.1, 0.5)}]
  }
  set clock_net [[$inst findITerm A_CLK] getNet]
  set branch_buffer [[$clock_net getFirstOutput] getInst]
  set input [$branch_buffer findITerm A]
  set now [rise_arrival [$branch_buffer getName]/A]
  set sram_now [rise_arrival $name/A_CLK]
  set shift [expr {max($shift, $register_low - $sram_now)}]
  set shift [expr {min($shift, $register_high - $sram_now)}]
  puts [format "flow: %s write %.3f ns, read %.3f ns, clock to move %+.3f ns" $name $write $read $shift]
  if {abs($shift) < 0.05} continue

  # Only a leaf net of the register tree within 150 um may take the branch. On r40's routed
  # database the shift hung dec_a's branch on a net two levels below the tree's root, 0.14 ns
  # earlier; its wire to the SRAM delayed every register below that net by up to 0.12 ns, and
  # the latest sink with them (2.98 to 3.10 ns). A leaf net carries only its own registers.
  lassign [$input getAvgXY] found pin_x pin_y
  set best ""
  foreach candidate [$block getInsts] {
    if {![regexp {^clkbuf_leaf_.*core_clk_regs} [$candidate getName]]} continue
    set net [[$candidate findITerm X] getNet]
    if {$net eq [$input getNet] || [llength [$net getITerms]] > 8} continue
    if {[catch {rise_arrival [$candidate getName]/X} arrival]} continue
    lassign [[$candidate findITerm X] getAvgXY] found x y
    set distance [um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    if {$distance > 150.0} continue
    set error [expr {abs($arrival + 0.0001 * $distance - ($now + $shift)) + 0.0002 * $distance}]
    if {$best eq "" || $error < $best_error} {
      set best $net
      set best_error $error
      set best_arrival $arrival
    }
  }
  if {$best eq ""} {
    puts "flow: $name keeps its clock, no register-tree leaf within 150 um"
    continue
  }
  if {abs($best_arrival - ($now + $shift)) >= abs($shift)} {
    puts [format "flow: %s keeps its clock, the nearest leaf net (%.3f ns) moves it no nearer" \
      $name $best_arrival]
    continue
  }
  set old_net [$input getNet]
  $input disconnect
  $input connect $best
  lappend moved $old_net $best
  puts [format "flow: %s clock from %s (%.3f ns) to %s (%.3f ns)" $name [$old_net getName] $now \
    [$best getName] $best_arrival]
}

# Then the early parts of the tree take their clock later, within the span of the latest sink
source flow/demod/clock_balance.tcl

# Last, clock buffers that stand far from their sinks move to them
source flow/demod/clock_leaf_moves.tcl
