# Flat power of demod and its four partitions from one run's activity, typical corner
# sta -no_init -exit scripts/signoff/power_session.tcl, with OWN_DEMOD_NETLIST, OWN_FIBER_NETLIST,
# OWN_DEMOD_SPEF, OWN_FIBER_SPEF, OWN_SAIF, OWN_SCOPE and OWN_OUT (the table to write).
# With OWN_LEVEL=fiber the partition stands alone, and the demod files are not read.

proc stop {message} {
  puts "POWER ERROR: $message"
  exit 1
}

if {[catch {
  # Views
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  # Cells from the platform's copy of the Liberty (0.1.3), which the signoff command reads
  if {![info exists ::env(FLOW_HOME)]} { stop "FLOW_HOME is not set" }
  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  foreach size {64x64 256x16 256x48 256x32} {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_typ_1p20V_25C.lib
  }
  set level demod
  if {[info exists ::env(OWN_LEVEL)]} { set level $::env(OWN_LEVEL) }
  set files {OWN_FIBER_NETLIST OWN_FIBER_SPEF OWN_SAIF}
  if {$level eq "demod"} { lappend files OWN_DEMOD_NETLIST OWN_DEMOD_SPEF }
  foreach name $files {
    if {![file exists $::env($name)]} { stop "no file $::env($name)" }
  }
  read_verilog $::env(OWN_FIBER_NETLIST)
  if {$level eq "demod"} {
    read_verilog $::env(OWN_DEMOD_NETLIST)
    link_design -no_black_boxes demod
    set partitions [get_cells -filter "ref_name == fiber" *]
    if {[llength $partitions] != 4} { stop "[llength $partitions] partitions, 4 expected" }
  } elseif {$level eq "fiber"} {
    link_design -no_black_boxes fiber
    set partitions {}
  } else {
    stop "unknown level $level"
  }

  # Parasitics of the top, and of each partition from its own extraction
  if {$level eq "demod"} {
    read_spef $::env(OWN_DEMOD_SPEF)
    foreach partition $partitions {
      read_spef -path [get_full_name $partition] $::env(OWN_FIBER_SPEF)
    }
  } else {
    read_spef $::env(OWN_FIBER_SPEF)
  }
  with_output_to_variable parasitics { report_parasitic_annotation }
  if {![regexp -line {^Found (\d+) unannotated drivers} $parasitics -> unannotated]} {
    stop "parasitic annotation report unread"
  }

  # Constraints and activity
  set ::clock_tree_built 1
  read_sdc constraints/${level}_func.sdc
  set_propagated_clock [all_clocks]
  read_saif -scope $::env(OWN_SCOPE) $::env(OWN_SAIF)
  with_output_to_variable annotation { report_activity_annotation }
  puts $annotation
  if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated]
      || ![regexp -line {^unannotated\s+(\d+)} $annotation -> missing]} {
    stop "activity annotation report unread"
  }

  # Whole design, groups, and each partition
  set out [open $::env(OWN_OUT).part w]
  lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total
  foreach {key value} [list total $total internal $internal switching $switching leakage $leakage] {
    puts $out [format "%s_mw\t%.4f" $key [expr {$value * 1e3}]]
  }
  with_output_to_variable groups { report_power -digits 6 }
  puts $groups
  foreach group {Sequential Combinational Clock Macro} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $groups -> power]} {
      stop "no $group line in the power report"
    }
    puts $out [format "%s_mw\t%.4f" [string tolower $group] [expr {$power * 1e3}]]
  }
  # with_output_to_variable runs its body in a scope of its own, which can't see the partitions
  set report ""
  if {$partitions ne {}} {
    sta::redirect_string_begin
    report_power -instances $partitions -digits 6
    set report [sta::redirect_string_end]
    puts $report
  }
  set partition_power 0.0
  foreach partition $partitions {
    set name [get_full_name $partition]
    if {![regexp -line "^\\s*\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)\\s+$name\\s*\$" $report -> power]} {
      stop "no power line for $name"
    }
    set partition_power [expr {$partition_power + $power}]
    puts $out [format "%s_mw\t%.4f" $name [expr {$power * 1e3}]]
  }
  puts $out [format "top_mw\t%.4f" [expr {($total - $partition_power) * 1e3}]]
  puts $out [format "annotated_pct\t%.2f" [expr {100.0 * $annotated / max($annotated + $missing, 1)}]]
  puts $out "unannotated_drivers\t$unannotated"
  puts $out "done\t1"
  close $out
} message]} {
  stop $message
}
file rename -force $::env(OWN_OUT).part $::env(OWN_OUT)
