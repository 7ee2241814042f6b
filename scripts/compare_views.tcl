# The top's Liberty view at one corner against flat timing of the top and its four partitions,
# on a few port paths. Run with sta from the project's root. VIEWS_CORNER is slow or fast, and
# VIEWS_CONSTRAINTS is 'signoff' (the functional mode as signed off) or 'view' (the conditions
# under which the view is written). VIEWS_DEMOD_NETLIST, VIEWS_DEMOD_SPEF, VIEWS_FIBER_NETLIST
# and VIEWS_FIBER_SPEF name the flat session's netlists and that corner's parasitics, and
# VIEWS_LABEL names the session in the printout. Under the view's conditions every difference
# must stay within VIEWS_TOLERANCE (ns).

set corner $::env(VIEWS_CORNER)
set variant $::env(VIEWS_CONSTRAINTS)
set label $::env(VIEWS_LABEL)
foreach name {DEMOD_NETLIST DEMOD_SPEF FIBER_NETLIST FIBER_SPEF} {
  set [string tolower $name] $::env(VIEWS_$name)
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set view build/views/demod/demod_$corner.lib
set load 0.02

proc stop {message} {
  puts "VIEWS COMPARE ERROR: $message"
  exit 1
}

foreach file [list $view $demod_netlist $fiber_netlist $demod_spef $fiber_spef] {
  if {![file exists $file]} { stop "no $file" }
}
if {$variant ni {signoff view}} { stop "VIEWS_CONSTRAINTS is $variant, not signoff or view" }
if {$corner ni {slow fast}} { stop "VIEWS_CORNER is $corner, not slow or fast" }
set tolerance $::env(VIEWS_TOLERANCE)
if {![string is double -strict $tolerance] || $tolerance <= 0} { stop "VIEWS_TOLERANCE is '$tolerance'" }

# Arcs of the view: {pin related type} -> the larger of its rise and fall values, the delay
# tables taken at the outputs' load
proc table_at {index values x} {
  set index [split [string map {" " ""} $index] ,]
  set values [split [string map {" " ""} $values] ,]
  for {set i 1} {$i < [llength $index]} {incr i} {
    if {$x <= [lindex $index $i] || $i == [llength $index] - 1} break
  }
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

set arcs [dict create]
set file [open $view]
set pin ""
set index ""
while {[gets $file line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
  if {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} continue
  if {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} continue
  if {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line -> group]} {
    set index ""
    continue
  }
  if {[regexp {^\s*index_1\("([^"]+)"\)} $line -> index]} continue
  if {[regexp {^\s*values\("([^"]+)"\)} $line -> values]} {
    if {![info exists group] || $group eq ""} continue
    if {$index eq ""} {
      set value $values
    } else {
      set value [table_at $index $values $load]
    }
    set key [list $pin $related $type]
    if {![dict exists $arcs $key] || $value > [dict get $arcs $key]} {
      dict set arcs $key $value
    }
    set group ""
  }
}
close $file
if {![dict size $arcs]} { stop "no timing arcs read from $view" }

proc view_arc {pin related type} {
  global arcs
  set key [list $pin $related $type]
  if {![dict exists $arcs $key]} { stop "no $type arc from $related at $pin in the view" }
  return [dict get $arcs $key]
}

# The adc input and phase_data bit with the largest figure in the view
proc worst_pin {pattern related type} {
  global arcs
  set worst ""
  dict for {key value} $arcs {
    lassign $key pin arc_related arc_type
    if {[string match $pattern $pin] && $arc_related eq $related && $arc_type eq $type
        && ($worst eq "" || $value > [lindex $worst 1])} {
      set worst [list $pin $value]
    }
  }
  if {$worst eq ""} { stop "no $type arc at $pattern" }
  return [lindex $worst 0]
}
set adc_pin [worst_pin {adc[0-3]_data*} core_clk setup_rising]
set adc_hold_pin [worst_pin {adc[0-3]_data*} core_clk hold_rising]
set phase_pin [worst_pin {phase_data*} core_clk rising_edge]

# Flat design at the view's corner, each partition with its own parasitics. The cells' Liberty is
# the platform's copy (revision 0.1.3) that the flow, the views and sign-off read; the kit's
# libs.ref holds a re-characterized 0.1.4, about 3% slower, which made the flat figures 15 to
# 30 ps larger than the view's (r21).
set cells [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set srams [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib]
foreach size {64x64 256x16 256x48 256x32} {
  lappend libraries $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$srams.lib
}
foreach library $libraries {
  if {![file exists $library]} { stop "no $library" }
  read_liberty $library
}
read_verilog $demod_netlist
read_verilog $fiber_netlist
if {[catch {link_design -no_black_boxes demod} message]} { stop "link: $message" }
read_spef $demod_spef
set partitions [get_cells -filter "ref_name == fiber" *]
if {[llength $partitions] != 4} { stop "[llength $partitions] partitions, 4 expected" }
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $fiber_spef
}

# The view is written from the flow's constraints without port drivers, and write_timing_model
# leaves out the derating and the clock uncertainty.
set ::clock_tree_built 1
if {$variant eq "signoff"} {
  read_sdc constraints/demod_func.sdc
} else {
  rename set_driving_cell set_driving_cell_skipped
  proc set_driving_cell {args} {}
  read_sdc constraints/demod_flow.sdc
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set_clock_uncertainty 0.0 [all_clocks]
}

# Setup at an input, counted from the clock edge at the clock pin: the data's own delay from
# the pin, less the room that the capture edge leaves
proc flat_setup {port} {
  set ends [find_timing_paths -from [get_ports $port] -path_delay max]
  if {![llength $ends]} { stop "no setup path from $port" }
  set end [lindex $ends 0]
  set start [[[$end path] start_path] arrival]
  set capture [expr {[[$end target_clk_edge] time] + [[$end target_clk] period]}]
  return [sta::time_sta_ui [expr {[$end data_arrival_time] - $start - ([$end data_required_time] - $capture)}]]
}

# Hold at an input, counted the same way: the room that the capture edge needs after it, less
# the data's own shortest delay from the pin
proc flat_hold {port} {
  set ends [find_timing_paths -from [get_ports $port] -path_delay min]
  if {![llength $ends]} { stop "no hold path from $port" }
  set end [lindex $ends 0]
  set start [[[$end path] start_path] arrival]
  set capture [[$end target_clk_edge] time]
  return [sta::time_sta_ui [expr {[$end data_required_time] - $capture - ([$end data_arrival_time] - $start)}]]
}

# Clock to output, counted from the launching edge at the clock pin
proc flat_output {port clock edge} {
  set ends [find_timing_paths -to [get_ports $port] -path_delay max]
  if {![llength $ends]} { stop "no path to $port" }
  set end [lindex $ends 0]
  set launch [[sta::find_clock $clock] time $edge]
  return [sta::time_sta_ui [expr {[$end data_arrival_time] - $launch}]]
}

puts [format "views compare: %-20s %-30s %8s %8s %8s" $label path view flat difference]
set outside {}
foreach row [list \
  [list "$adc_pin setup" [view_arc $adc_pin core_clk setup_rising] [flat_setup $adc_pin]] \
  [list "$adc_hold_pin hold" [view_arc $adc_hold_pin core_clk hold_rising] [flat_hold $adc_hold_pin]] \
  [list "reg_req setup" [view_arc reg_req reg_clk setup_rising] [flat_setup reg_req]] \
  [list "$phase_pin clock to output" [view_arc $phase_pin core_clk rising_edge] \
    [flat_output $phase_pin core_clk rise]] \
  [list "tdo clock to output" [view_arc tdo tck falling_edge] [flat_output tdo tck fall]]] {
  lassign $row name from_view from_flat
  set difference [expr {$from_flat - $from_view}]
  puts [format "views compare: %-20s %-30s %8.3f %8.3f %8.3f" $label $name $from_view $from_flat $difference]
  if {abs($difference) > $tolerance} {
    lappend outside $name
  }
}

# The sign-off constraints add their own margins, so only the view's conditions are held to
# the tolerance
if {$variant eq "view" && [llength $outside]} {
  puts "VIEWS COMPARE FAIL: $label differs by more than $tolerance ns on [join $outside {, }]"
  exit 1
}
