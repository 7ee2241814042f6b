# Clock arrival at the top's port registers, by port group, at one corner, on the flat netlists.
# Run with sta from the project's root with VIEWS_CORNER (slow, typ or fast), and OWN_DEMOD and
# OWN_FIBER, the sign-off output folders that hold layout/final.v and parasitics/CORNER.spef.

set corner $::env(VIEWS_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc stop {message} {
  puts "PORT ARRIVALS ERROR: $message"
  exit 1
}

if {![dict exists {slow 1 typ 1 fast 1} $corner]} { stop "no corner $corner" }
set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set srams [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set levels [dict create demod $::env(OWN_DEMOD) fiber $::env(OWN_FIBER)]
# The cells' Liberty is the platform's copy (revision 0.1.3), as in sign-off and the flow
set files [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib \
  constraints/demod_func.sdc]
foreach size {64x64 256x16 256x48 256x32} {
  lappend files $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$srams.lib
}
dict for {level folder} $levels {
  lappend files $folder/layout/final.v $folder/parasitics/$cells.spef
}
foreach file $files {
  if {![file exists $file]} { stop "no $file" }
}

# Flat design, each partition with its own parasitics
foreach library [lsearch -all -inline -glob $files *.lib] {
  read_liberty $library
}
dict for {level folder} $levels {
  read_verilog $folder/layout/final.v
}
if {[catch {link_design -no_black_boxes demod} message]} { stop "link: $message" }
read_spef [dict get $levels demod]/parasitics/$cells.spef
set partitions [get_cells -filter "ref_name == fiber" *]
if {[llength $partitions] != 4} { stop "[llength $partitions] partitions, 4 expected" }
foreach partition $partitions {
  read_spef -path [get_full_name $partition] [dict get $levels fiber]/parasitics/$cells.spef
}

# Functional constraints with the tree's own latencies
set ::clock_tree_built 1
read_sdc constraints/demod_func.sdc
sta::worst_slack_cmd max

# Midpoint of the earliest and latest arrival of a register's clock, from its clock's edge;
# empty where a clock mux gives the register another clock in this mode
proc arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {(\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name mark]} continue
      if {$name ne $clock} continue
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      lappend times [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
    }
    $paths finish
  }
  if {![llength $times]} { return "" }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}

# Port registers: the first register behind an input, the last one ahead of an output
proc port_registers {inputs outputs} {
  global clock_pins
  set found [dict create]
  foreach {direction ports} [list from $inputs to $outputs] {
    foreach port [get_ports $ports] {
      set ends [find_timing_paths -$direction $port -path_delay max -group_path_count 1000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
      if {![llength $ends]} { stop "no timed path $direction [get_full_name $port]" }
      foreach end $ends {
        set pin [expr {$direction eq "from" ? [$end pin] : [[[$end path] start_path] pin]}]
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $clock_pins $cell]} {
          dict set found $cell [dict get $clock_pins $cell]
        }
      }
    }
  }
  return [dict values $found]
}

set groups {
  {sample_buses core_clk {adc*_data[*] adc*_frame} {}}
  {phase_stream core_clk {phase_ready} {phase_valid phase_data[*]}}
  {register_port reg_clk {reg_req reg_write reg_addr[*] reg_wdata[*]} {reg_ack reg_rdata[*]}}
  {tap tck {tms tdi} {tdo tdo_en}}
}
puts [format "port arrival %-5s %-14s %-9s %9s %9s %9s" corner group clock registers earliest latest]
foreach group $groups {
  lassign $group name clock inputs outputs
  set times {}
  foreach pin [port_registers $inputs $outputs] {
    set time [arrival $pin $clock]
    if {$time eq ""} { stop "no $clock arrival at port register [get_full_name $pin]" }
    lappend times [sta::time_sta_ui $time]
  }
  if {![llength $times]} { stop "no port registers in $name" }
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  puts [format "port arrival %-5s %-14s %-9s %9d %9.3f %9.3f" $corner $name $clock [llength $times] $earliest \
    $latest]
}
