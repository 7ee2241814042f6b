# Top demod ECO: the spread of core_clk over every sink, as the skew limit counts it
#
# The requirements' clock skew limit (0.7 ns) counts every sink of core_clk: the top's
# registers, its SRAM clock pins and the registers and SRAMs inside the four partitions. The
# ECO reads the partitions through their timing view, which gives the clock pin and the view's
# shortest and longest clock-tree paths at the slow corner (min_clock_tree_path and
# max_clock_tree_path, 1.211 and 1.449 ns), characterised at a sharp input slew. Flat, the own
# clock check read the partitions' sinks later, by more where the top's slew at the pin was
# larger: on r39 (slow corner, slews 0.129 to 0.493 ns at the four pins) the earliest sink lay
# 0.075 to 0.155 ns and the latest 0.133 to 0.235 ns behind the view's paths, which
# 0.04 + 0.27 x slew and 0.10 + 0.27 x slew meet within 0.02 ns. Those are the partitions'
# sinks here. Registers behind a test clock mux belong to reg_clk or tck and do not count.
#
# clock_window_span is the spread that the ECO aims at: it leaves 0.08 ns of the 0.7 ns limit
# for the difference between this estimate and sign-off's flat timing, the second round and
# the antenna diodes. Flat timing read the ungated register tree's leaves 0.06 to 0.09 ns later
# than this estimate on r39 (the clock gates' trees within 0.02 ns, the ADC capture registers
# 0.02 ns later), so the latest arrival of a sink on that tree counts clock_tree_offset later,
# and a step that delays register-tree leaves keeps them that much inside the span.
#
# Names are apart from those of the ECO, whose scope this shares.
set clock_window_span 0.62
set clock_tree_offset 0.09

proc window_arrival {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "no pin $name"
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e9}]
}

# Whether a clock net's path from the clock pin meets a test clock mux
proc window_behind_mux {net} {
  for {set depth 0} {$depth < 80} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_mux2_2"} {
      return 1
    } elseif {$master eq "sg13g2_slgcp_1"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return 0
    }
  }
  error "clock path of [$net getName] longer than 80 cells"
}

# Whether a clock net hangs on the ungated register tree, through buffers and inverters
proc window_register_tree {net} {
  for {set depth 0} {$depth < 80} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[regexp {core_clk_regs|^clkbuf_regs_} [$inst getName]]} {
      return 1
    }
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  error "clock path of [$net getName] longer than 80 cells"
}

# The view's clock-tree paths, once
proc window_view_paths {} {
  global window_tree_path
  if {[info exists window_tree_path(min)]} {
    return
  }
  set file [open build/fiber/fiber_slow.lib]
  set view [read $file]
  close $file
  set start [string first {pin("core_clk")} $view]
  if {$start < 0} {
    error "build/fiber/fiber_slow.lib: no core_clk pin"
  }
  set pin_text [string range $view $start [expr {$start + 2000}]]
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path;" $pin_text]
    set values [string first "values(\"" $pin_text $at]
    if {$at < 0 || $values < 0} {
      error "build/fiber/fiber_slow.lib: no ${kind}_clock_tree_path on core_clk"
    }
    set number [string range $pin_text [expr {$values + 8}] [expr {$values + 20}]]
    if {![regexp {^([0-9]+[.][0-9]+)"} $number -> window_tree_path($kind)]} {
      error "build/fiber/fiber_slow.lib: unread ${kind}_clock_tree_path value $number"
    }
  }
}

# Earliest and latest sink behind a partition's clock pin
proc window_partition_range {inst} {
  global window_tree_path
  window_view_paths
  set name [$inst getName]/core_clk
  set arrival [window_arrival $name]
  if {$arrival eq ""} {
    error "no clock arrival at $name"
  }
  set slew [get_property [get_pins $name] slew_max_rise]
  return [list [expr {$arrival + $window_tree_path(min) + 0.04 + 0.27 * $slew}] \
    [expr {$arrival + $window_tree_path(max) + 0.10 + 0.27 * $slew}]]
}

# Earliest and latest arrival among the core_clk sinks on one net, the latest with the
# register tree's offset where it applies: a list of {earliest latest}, or empty where the
# net has none
proc window_net_sinks {net} {
  set low ""
  set high ""
  set offset [expr {[window_register_tree $net] ? $::clock_tree_offset : 0.0}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "fiber"} {
      lassign [window_partition_range $inst] early late
    } elseif {[regexp {^sg13g2_s?df} $master] || [string match RM_IHPSG13_* $master]} {
      set early [window_arrival [$inst getName]/[[$iterm getMTerm] getName]]
      if {$early eq ""} continue
      set late [expr {$early + $offset}]
    } else {
      continue
    }
    if {$low eq "" || $early < $low} {
      set low $early
    }
    if {$high eq "" || $late > $high} {
      set high $late
    }
  }
  if {$low eq ""} {
    return {}
  }
  return [list $low $high]
}

# Earliest and latest core_clk sink of the whole top: {earliest latest}
proc clock_window {} {
  report_worst_slack -max -digits 3
  set low ""
  set high ""
  set seen [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fiber"} {
      set net [[$inst findITerm core_clk] getNet]
    } elseif {[regexp {^sg13g2_s?df} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match RM_IHPSG13_* $master]} {
      set net [[$inst findITerm A_CLK] getNet]
    } else {
      continue
    }
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[window_behind_mux $net]} continue
    set range [window_net_sinks $net]
    if {$range eq ""} continue
    lassign $range early late
    if {$low eq "" || $early < $low} {
      set low $early
    }
    if {$high eq "" || $late > $high} {
      set high $late
    }
  }
  if {$low eq ""} {
    error "no core_clk sinks"
  }
  return [list $low $high]
}
