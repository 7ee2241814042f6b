# Static IR drop of one level at one run's power, typical corner
# openroad -exit scripts/signoff/ir_session.tcl, with OWN_LEVEL, OWN_DB, OWN_SPEF, OWN_SAIF,
# OWN_SCOPE (the level's instance in the trace), OWN_PARTITION_MW (demod only: the four
# partitions' power from the flat run), OWN_FIBER_LEF and OWN_FIBER_LIB (demod only),
# OWN_VOLTAGES (prefix of the voltage files), OWN_OUT (the table to write) and OWN_FACTOR
# (optional, the multiple of the run's power that the grid carries)

set level $::env(OWN_LEVEL)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set supply 1.2
set factor 1.0
if {[info exists ::env(OWN_FACTOR)]} {
  set factor $::env(OWN_FACTOR)
}
proc stop {message} {
  puts "IR ERROR: $message"
  exit 1
}
proc um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

if {[catch {
  # Views
  foreach name {OWN_DB OWN_SPEF OWN_SAIF} {
    if {![file exists $::env($name)]} { stop "no file $::env($name)" }
  }
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  # Cells from the platform's copy of the Liberty (0.1.3), which the signoff command reads
  if {![info exists ::env(FLOW_HOME)]} { stop "FLOW_HOME is not set" }
  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  foreach size {64x64 256x16 256x48 256x32} {
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_typ_1p20V_25C.lib
  }
  if {$level eq "demod"} {
    foreach name {OWN_FIBER_LEF OWN_FIBER_LIB} {
      if {![file exists $::env($name)]} { stop "no file $::env($name)" }
    }
    read_lef $::env(OWN_FIBER_LEF)
    read_liberty $::env(OWN_FIBER_LIB)
  }
  read_db $::env(OWN_DB)
  set block [ord::get_db_block]
  read_spef $::env(OWN_SPEF)

  # Activity of this level's cells
  set ::clock_tree_built 1
  read_sdc constraints/${level}_func.sdc
  set_propagated_clock [all_clocks]
  sta::redirect_string_begin
  read_saif -scope $::env(OWN_SCOPE) $::env(OWN_SAIF)
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  puts $annotation
  if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated] || $annotated == 0} {
    stop "no activity annotated from $::env(OWN_SAIF) under $::env(OWN_SCOPE)"
  }
  set power [lindex [sta::design_power [sta::cmd_scene]] 3]

  if {$level eq "demod"} {
    # The partitions draw their flat run's power over their own supply pins
    set index 0
    foreach milliwatts $::env(OWN_PARTITION_MW) {
      set_pdnsim_inst_power -inst u_fiber$index -power [expr {$milliwatts * 1e-3}]
      set power [expr {$power + $milliwatts * 1e-3}]
      incr index
    }
    if {$index != 4} { stop "$index partition powers given, 4 expected" }

    # Sources: the five taps a rail on TopMetal2, three on the south edge and two on the west.
    # Every other block pin of a supply net is removed in this session, so that only the taps
    # feed the grid.
    set die [$block getDieArea]
    foreach net {VDD VSS} {
      set taps {}
      foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
          set keep 0
          foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer eq "TopMetal2" && [um [$box getDX]] >= 5.0 && [um [$box getDY]] >= 5.0} {
              set keep 1
              set side other
              if {[$box yMin] == [$die yMin]} {
                set side south
              } elseif {[$box xMin] == [$die xMin]} {
                set side west
              }
              lappend taps [format "%s (%.1f, %.1f)" $side [um [$box xMin]] [um [$box yMin]]]
            }
          }
          if {!$keep} { odb::dbBPin_destroy $bpin }
        }
      }
      puts "ir: $net taps [join $taps {, }]"
      set south [llength [lsearch -all $taps south*]]
      set west [llength [lsearch -all $taps west*]]
      if {[llength $taps] != 5 || $south != 3 || $west != 2} {
        stop "$net has [llength $taps] taps ([join $taps {, }]), 3 south and 2 west expected"
      }
    }
  }

  # Solve each rail
  # The solver draws each cell's power as a current at the VDD voltage it is given. For a
  # multiple of the power we give it 1.2 V divided by the factor, so every current grows by the
  # factor while the cells' power stays that of the run. The grid is linear, so the drop from
  # that source voltage is the drop at 1.2 V with the larger currents.
  if {!([string is double -strict $factor] && $factor > 0)} { stop "OWN_FACTOR $factor is not a positive number" }
  set source [expr {$supply / $factor}]
  set out [open $::env(OWN_OUT).part w]
  puts $out [format "power_mw\t%.4f" [expr {$power * 1e3}]]
  puts $out [format "factor\t%.4f" $factor]
  puts $out [format "source_v\t%.6f" $source]
  set die [$block getDieArea]
  puts $out [format "die\t%.3f %.3f %.3f %.3f" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
  set_pdnsim_net_voltage -net VDD -voltage $source
  set_pdnsim_net_voltage -net VSS -voltage 0.0
  foreach net {VDD VSS} {
    sta::redirect_string_begin
    analyze_power_grid -net $net -voltage_file $::env(OWN_VOLTAGES)_$net.csv
    set analysis [sta::redirect_string_end]
    puts $analysis
    if {![regexp -line {^Worstcase IR drop:\s+(\S+)\s*V} $analysis -> drop]
        || ![regexp -line {^Total power\s*:\s+(\S+)\s*W} $analysis -> solved]} {
      stop "no worst drop or total power in the analysis of $net"
    }
    puts $out [format "%s_drop_mv\t%.4f" $net [expr {$drop * 1e3}]]
    puts $out [format "%s_solved_mw\t%.4f" $net [expr {$solved * 1e3}]]
  }

  # Macros and taps for the picture
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $out [format "macro\t%s %.3f %.3f %.3f %.3f" [$inst getName] [um [$box xMin]] [um [$box yMin]] \
        [um [$box xMax]] [um [$box yMax]]]
    }
  }
  foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          puts $out [format "tap\t%s %.3f %.3f %.3f %.3f" $net [um [$box xMin]] [um [$box yMin]] \
            [um [$box xMax]] [um [$box yMax]]]
        }
      }
    }
  }
  puts $out "done\t1"
  close $out
} message]} {
  stop $message
}
file rename -force $::env(OWN_OUT).part $::env(OWN_OUT)
