# Partition fiber: the top's view of the routed partition, the LEF or one corner's Liberty
source flow/common.tcl

set corner $::env(FLOW_CORNER)
if {$corner eq "lef"} {
  load_stage final slow
  write_abstract_lef $build/fiber_abstract.lef

  # The partition owns Metal1 to Metal5 everywhere, so the view blocks them over the whole
  # outline. TopMetal1 carries only the supply straps, which are pins.
  set die [[ord::get_db_block] getDieArea]
  set blocked "  OBS\n"
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    append blocked [format "    LAYER %s ;\n      RECT 0 0 %.3f %.3f ;\n" $layer [um [$die dx]] [um [$die dy]]]
  }
  append blocked "  END\n"
  set file [open $build/fiber_abstract.lef]
  set view [read $file]
  close $file
  file delete $build/fiber_abstract.lef
  if {![regsub {\n  OBS\n.*?\n  END\n} $view "\n$blocked" view]} {
    error "no obstruction section in the abstract"
  }

  set file [open $build/fiber.lef w]
  puts -nonewline $file $view
  close $file
  puts "flow: wrote $build/fiber.lef"
  exit
}

# One corner in the session, so each view keeps its own clock to output. The constraints
# leave the scan pins free, so that the view has the shift arcs too, and carry no drivers.
# The built tree's latency goes into every arc, so the top balances against it. The corner's
# parasitics are the extraction scaled as sign-off reads it at that corner.
load_stage final $corner
set ::timing_model_view 1
set ::clock_tree_built 1
read_spef $build/final_$corner.spef
read_constraints flow
read_spef $build/final_$corner.spef
write_timing_model -library_name fiber_$corner -cell_name fiber $build/fiber_$corner.lib
puts "flow: wrote $build/fiber_$corner.lib"
