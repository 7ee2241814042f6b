# Electrical repair, setup repair and detailed placement
source flow/common.tcl

load_stage 5_global_place
read_constraints flow
set_routing_layers -signal $signal_layers($level)
estimate_parasitics -placement

# A buffer at every port, so that no port meets logic directly. buffer_ports passes over
# inputs under case analysis (test_mode at the top), which get theirs by hand.
buffer_ports
foreach port [all_inputs -no_clocks] {
  set bterm [[ord::get_db_block] findBTerm [get_name $port]]
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  set master [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match sg13g2_buf* [$master getName]]} continue
  regsub -all {\W} [get_name $port] _ name
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name port_buffer_$name
}

# Top: nets shared by the partitions
# The configuration and BIST buses run from one driver to all four partitions. Buffered only
# after routing, such a net got a buf_1 sized for no wire (r11), so each partition gets its own
# buffer now, at the nearest rows east of its pins, and repair then buffers the trunk.
if {$level eq "demod"} {
  set block [ord::get_db_block]
  set shared 0
  set buffers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set partition_pins {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] ne "fiber" || ![$iterm isInputSignal]} continue
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {![sta::is_clock $pin]} {
        lappend partition_pins $iterm
      }
    }
    if {[llength $partition_pins] < 2} continue
    foreach iterm $partition_pins {
      lassign [$iterm getAvgXY] found x y
      set box [[$iterm getInst] getBBox]
      set column_x [expr {[$box xMax] + [$box xMin] + [dbu 2.0]}]
      set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set name partition_buffer_$shared
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pin_name] \
        -location [list [um $column_x] [um [expr {$y - [dbu 15.0]}]]] -buffer_name $name \
        -net_name partition_net_$shared
      lappend buffers $name
      incr shared
    }
  }
  if {$shared == 0} {
    error "no net shared by the partitions"
  }
  set_dont_touch [get_cells $buffers]
  puts "flow: $shared partition input pins on shared nets get a buffer each"
}

# Slew, capacitance and fanout first: the reset, scan enable and chain nets are long
repair_design
global_connect

# Buffers that repair drops on long nets can land in a blocked channel, far from a free row
detailed_placement -max_displacement {1000 500}
estimate_parasitics -placement

# Setup at both corners
# The top aims 0.3 ns above the period at placement, since its tree and routing cost more
set setup_margin [expr {$level eq "demod" ? 0.3 : 0.05}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_grid

estimate_parasitics -placement
report_design_area
puts [format "flow: placed, flow constraints: WNS %.3f ns, TNS %.2f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
save_stage 6_place
