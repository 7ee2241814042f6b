# Top demod ECO, last round: hold of the core_clk inputs against sign-off's reference pin and
# the own flat check's
#
# The input delays count from the register nearest the mean clock arrival (at_mean_arrival).
# Sign-off times each corner in a session of its own, so at the fast corner that is the
# register nearest the fast corner's mean; this session holds both corners and takes the
# register nearest the mean at both, from the extraction as it was when the constraints were
# read. In r20 the ADC capture registers, on a subtree of their
# own, lay nearest the fast mean: sign-off counted the inputs from
# u_adc_capture.fiber0_data[7] at 0.990 ns, and scan_in[17] to a decimator register's scan
# input missed hold by 8 ps there (func and bist, fast), while this round had read the path
# with 65 ps to spare. Here each corner's reference is found as sign-off finds it, every input
# path from the core_clk ports is read against it or against the flat check's (below),
# whichever is earlier, and a delay cell goes in front of each register input that would keep
# less than the margin.
set port_hold_margin 0.03
# Delay cells, lightest first, with their delay at the first three loads of the platform's
# Liberty (cell_rise): least at the fast corner, most at the slow one. Each input takes the
# lightest that covers its hold and leaves 0.1 ns of its setup; where none covers the hold,
# the heaviest that the setup allows.
set port_hold_cells {
  sg13g2_dlygate4sd1_1 0.079 0.353
  sg13g2_dlygate4sd2_1 0.116 0.432
  sg13g2_dlygate4sd3_1 0.240 0.734
}
set block [ord::get_db_block]

report_worst_slack -min -digits 3
lassign [::clock_arrival::measure core_clk] clock_name pins means
if {![dict size $means]} {
  error "no core_clk register latencies"
}
# Each register's rising latency at each corner, as at_mean_arrival reads it
set rising_times {}
dict for {pin corners} $pins {
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $rising $clock_name]} continue
  lappend rising_times [list [sta::get_full_name $pin] [dict get $rising $clock_name]]
}
set rising_times [lsort -index 0 $rising_times]
proc nearest_register {rising_times means corners} {
  set best ""
  foreach entry $rising_times {
    lassign $entry name times
    set off 0.0
    foreach corner $corners {
      set off [expr {max($off, abs([dict get $times $corner] - [dict get $means $corner]))}]
    }
    if {$best eq "" || $off < $best_off} {
      set best $entry
      set best_off $off
    }
  }
  return $best
}
# This session's reference, as the constraints took it
set chosen [array names ::clock_arrival::chosen $clock_name,*]
if {[llength $chosen] != 1} {
  error "expected one core_clk reference pin in the constraints, found [llength $chosen]"
}
set session_name [lindex [split [lindex $chosen 0] ,] 1]
set session_reference [lsearch -inline -index 0 -exact $rising_times $session_name]
if {$session_reference eq ""} {
  error "no rising latency at the reference pin $session_name"
}

# The own flat check counts the partitions' registers too, so its reference lies nearer the
# partitions' mean register arrival: in r20 it counted phase_ready from 0.926 ns at the fast
# corner and read phase_ready to u_output.phase_valid 9 ps short of hold, where sign-off and
# this round had a later reference. A partition's registers count at its pin arrival plus the
# middle of its view's min and max clock-tree paths at that corner.
proc partition_register_mean {corner} {
  set file [open build/fiber/fiber_$corner.lib]
  set view [read $file]
  close $file
  set start [string first {pin("core_clk")} $view]
  if {$start < 0} {
    error "build/fiber/fiber_$corner.lib: no core_clk pin"
  }
  set pin_text [string range $view $start [expr {$start + 2000}]]
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path;" $pin_text]
    set values [string first "values(\"" $pin_text $at]
    if {$at < 0 || $values < 0 || ![regexp {^([0-9]+[.][0-9]+)"} \
        [string range $pin_text [expr {$values + 8}] [expr {$values + 20}]] -> path($kind)]} {
      error "build/fiber/fiber_$corner.lib: no ${kind}_clock_tree_path on core_clk"
    }
  }
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fiber"} continue
    set pin [sta::find_pin [$inst getName]/core_clk]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals core_clk $corner]} {
      error "no core_clk arrival at [$inst getName]/core_clk, $corner corner"
    }
    set arrival [expr {[dict get $arrivals core_clk $corner] * 1e9}]
    set sum [expr {$sum + $arrival + ($path(min) + $path(max)) / 2.0}]
    incr count
  }
  if {$count != 4} {
    error "expected 4 partitions, found $count"
  }
  return [expr {$sum / $count}]
}

# How much later this session's reference is than sign-off's or the partitions' mean
# register, whichever is earlier, at each corner
set shift {}
foreach corner [dict keys $means] {
  set own [nearest_register $rising_times $means [list $corner]]
  set session_time [expr {[dict get [lindex $session_reference 1] $corner] * 1e9}]
  set signoff_later [expr {$session_time - [dict get [lindex $own 1] $corner] * 1e9}]
  set partitions [partition_register_mean $corner]
  set later [expr {max($signoff_later, $session_time - $partitions)}]
  puts [format "flow: %s inputs count from %s (%.3f ns) here and from %s at sign-off, %.3f ns\
    apart; the partitions' mean register at %.3f ns" $corner [lindex $session_reference 0] \
    $session_time [lindex $own 0] $signoff_later $partitions]
  dict set shift $corner $later
}

# Input paths from the ports whose delays count from core_clk
set ports [get_ports {adc0_* adc1_* adc2_* adc3_* phase_ready scan_en scan_in[*]}]
set fixes [dict create]
foreach corner [dict keys $means] {
  set paths [find_timing_paths -from $ports -path_delay min -corner $corner -group_path_count 2000 \
    -endpoint_path_count 1 -slack_max [expr {$port_hold_margin + max(0.0, [dict get $shift $corner])}]]
  foreach path $paths {
    set slack [expr {[get_property $path slack] - [dict get $shift $corner]}]
    if {$slack >= $port_hold_margin} continue
    set endpoint [get_full_name [get_property $path endpoint]]
    if {![dict exists $fixes $endpoint] || $slack < [lindex [dict get $fixes $endpoint] 0]} {
      dict set fixes $endpoint [list $slack [get_property $path endpoint]]
    }
  }
}
if {[dict size $fixes] > 40} {
  error "[dict size $fixes] register inputs short of hold against sign-off's reference pin"
}
set index 0
dict for {endpoint entry} $fixes {
  lassign $entry slack pin
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    error "no pin $endpoint in the database"
  }
  set setup_paths [find_timing_paths -to $pin -path_delay max -group_path_count 1]
  set setup_slack [expr {[llength $setup_paths] ? [get_property [lindex $setup_paths 0] slack] : 1e3}]
  set need [expr {$port_hold_margin - $slack}]
  set cell ""
  foreach {candidate fast_delay slow_delay} $port_hold_cells {
    if {$setup_slack < $slow_delay + 0.1} break
    set cell $candidate
    if {$fast_delay >= $need} break
  }
  if {$cell eq ""} {
    puts [format "flow: %s at %.3f ns of hold against sign-off's reference left as it is: only %.3f ns\
      of setup" $endpoint $slack $setup_slack]
    continue
  }
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell $cell -load_pins [list $pin] \
    -location [list [um $x] [um $y]] -buffer_name ${tag}_port_hold_$index \
    -net_name ${tag}_port_hold_net_$index
  puts [format "flow: %s at %.3f ns of hold against sign-off's reference, %.3f ns of setup,\
    behind a %s" $endpoint $slack $setup_slack $cell]
  incr index
}
puts "flow: $index register inputs delayed for hold against sign-off's reference"
