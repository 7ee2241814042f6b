# Hand-off netlists, or one mode's constraints written out resolved, of either level
source flow/common.tcl

set out build/views/$level
file mkdir $out
set view $::env(FLOW_VIEW)

if {$view eq "netlist"} {
  read_views slow
  read_db $build/final.odb
  write_verilog $out/$level.v
  write_verilog -include_pwr_gnd $out/${level}_supply.v
  puts "flow: wrote $out/$level.v and $out/${level}_supply.v"
  exit
}

# Both corners are loaded, each with its own parasitics, so that the reference pin of each
# port budget is the register nearest the mean arrival at both, as in the block's own timing.
load_stage final
set ::clock_tree_built 1
foreach corner {slow fast} {
  read_spef -corner $corner $build/final_$corner.spef
}
read_constraints $view
write_sdc -no_timestamp -digits 4 $out/${level}_$view.sdc
puts "flow: wrote $out/${level}_$view.sdc"
