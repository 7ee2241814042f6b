# Top demod: early static IR drop at the estimated virus power, fed from the five taps a rail
#
# The partitions draw their own run's estimate, spread over their TopMetal1 supply pins. The
# top's cells and SRAMs draw theirs from the same activity (flow/power.tcl).
source flow/common.tcl

load_stage 6_place typ
read_constraints func
estimate_parasitics -placement
set_power_activity -global -activity 0.5 -duty 0.5 -clock [get_clocks core_clk]
set_power_activity -input -activity 0.5 -duty 0.5 -clock [get_clocks core_clk]
set fiber_power [string trim [read [open build/fiber/reports/virus_power.txt]]]
foreach inst [get_cells u_fiber*] {
  set_pdnsim_inst_power -inst [get_name $inst] -power $fiber_power
}
set top_power [lindex [sta::design_power [sta::cmd_scene]] 3]
set total [expr {$top_power + 4 * $fiber_power}]

set supply 1.2
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set report [open $build/reports/ir.txt w]
puts $report [format "virus power estimate: %.1f mW (top %.1f mW, each partition %.1f mW)" \
  [expr {$total * 1e3}] [expr {$top_power * 1e3}] [expr {$fiber_power * 1e3}]]
foreach net {VDD VSS} {
  tee -quiet -variable analysis [list analyze_power_grid -net $net -voltage_file $build/reports/ir_$net.csv]
  puts $analysis
  if {![regexp {Worstcase IR drop:\s+([0-9.e+-]+)\s*(m?V)} $analysis -> drop unit]} {
    error "no worst-case drop in the analysis of $net"
  }
  set drop_mv [expr {$unit eq "V" ? $drop * 1e3 : $drop}]
  set line [format "%s worst drop %.2f mV, %.2f%% of %.2f V" $net $drop_mv \
    [expr {100 * $drop_mv / ($supply * 1e3)}] $supply]
  puts "flow: $line"
  puts $report $line
}
close $report

# Die, macros and supply pins for the map (scripts/signoff/ir_map.py)
set block [ord::get_db_block]
set die [$block getDieArea]
set table [open $build/reports/ir_map.tsv w]
puts $table [format "die\t%.3f %.3f %.3f %.3f" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $table [format "macro\t%s %.3f %.3f %.3f %.3f" [$inst getName] \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $table [format "tap\t%s %.3f %.3f %.3f %.3f" $net \
          [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
  }
}
close $table
