# Top demod: the chip's view of the routed block, the LEF or one corner's Liberty
source flow/common.tcl

set corner $::env(FLOW_CORNER)
if {$corner eq "lef"} {
  load_stage final slow
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [um [$die dx]]
  set height [um [$die dy]]

  # Keep-out, from the floorplan's own obstruction at the north-east corner
  set keepout {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "TopMetal1" && [$box xMax] == [$die xMax]
        && [$box yMax] == [$die yMax]} {
      lappend keepout $box
    }
  }
  if {[llength $keepout] != 1} {
    error "expected one keep-out obstruction at the north-east corner, found [llength $keepout]"
  }
  set keepout_x0 [um [[lindex $keepout 0] xMin]]
  set keepout_y0 [um [[lindex $keepout 0] yMin]]
  puts [format "flow: keep-out from (%.2f, %.2f) um to (%.2f, %.2f) um" $keepout_x0 $keepout_y0 \
    $width $height]

  # Supply taps: the 10 um squares at the edge
  # The grid generator also leaves a pin at each end of every TopMetal2 strap. The view drops
  # them, so that the chip connects at the five taps a rail that the IR analysis assumes.
  set tap_size [dbu 10.0]
  foreach net {VDD VSS} {
    set taps 0
    foreach bpin [[$block findBTerm $net] getBPins] {
      set boxes [$bpin getBoxes]
      set box [lindex $boxes 0]
      if {[llength $boxes] != 1 || [$box getDX] != $tap_size || [$box getDY] != $tap_size} {
        odb::dbBPin_destroy $bpin
        continue
      }
      incr taps
      set edge [expr {[$box yMin] == 0 ? "south" : "west"}]
      puts [format "flow: tap %s %s centre (%.2f, %.2f) um on %s" $net $edge \
        [expr {[um [$box xMin]] + 5.0}] [expr {[um [$box yMin]] + 5.0}] [[$box getTechLayer] getName]]
    }
    if {$taps != 5} {
      error "$net has $taps taps, 5 expected"
    }
  }

  write_abstract_lef $build/demod_abstract.lef

  # The block owns every layer up to TopMetal1 outside the keep-out, and TopMetal2 over the
  # whole outline, because its straps cross the keep-out too. Only the keep-out below
  # TopMetal2 is left to the chip.
  set blocked "  OBS\n"
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    append blocked [format "    LAYER %s ;\n      RECT 0 0 %.3f %.3f ;\n      RECT 0 %.3f %.3f %.3f ;\n" \
      $layer $width $keepout_y0 $keepout_y0 $keepout_x0 $height]
  }
  append blocked [format "    LAYER TopMetal2 ;\n      RECT 0 0 %.3f %.3f ;\n" $width $height]
  append blocked "  END\n"
  set file [open $build/demod_abstract.lef]
  set view [read $file]
  close $file
  file delete $build/demod_abstract.lef
  if {![regsub {\n  OBS\n.*?\n  END\n} $view "\n$blocked" view]} {
    error "no obstruction section in the abstract"
  }

  set file [open $build/demod.lef w]
  puts -nonewline $file $view
  close $file
  puts "flow: wrote $build/demod.lef"
  exit
}

# One corner in the session, so each view keeps its own delays. The view carries no port
# drivers, as the partition's does, because the chip times its own drivers into the pins.
# The constraints' set_driving_cell is skipped here for that reason.
# The parasitics are read again after the constraints, to drop the delays that their
# mean-arrival search leaves behind. Without it every output table counts the 0.02 pF load
# twice, about 0.09 ns too slow at the slow corner. The corner's parasitics are the extraction
# scaled as sign-off reads it at that corner.
load_stage final $corner
set ::clock_tree_built 1
read_spef $build/final_$corner.spef
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
read_constraints flow
read_spef $build/final_$corner.spef
write_timing_model -library_name demod_$corner -cell_name demod $build/demod_$corner.lib
puts "flow: wrote $build/demod_$corner.lib"
