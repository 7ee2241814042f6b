# Views, corners and stage hand-over shared by the stages of both levels

set level $::env(FLOW_LEVEL)
set build build/$level
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $build/reports
set_thread_count $::env(FLOW_THREADS)

# Cell timing comes from the platform's copy of the kit's Liberty (revision 0.1.3), which
# synthesis and the signoff command read. The kit's libs.ref holds a re-characterized 0.1.4
# that reads long paths about 3% slower (r12), so the flow would repair against other delays.
set cell_views $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib

# Memories of each level
set sram_masters(fiber) {RM_IHPSG13_1P_64x64_c2_bm_bist}
set sram_masters(demod) {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist}

# Signal layers of each level
set signal_layers(fiber) Metal2-Metal5
set signal_layers(demod) Metal2-TopMetal1

# Cells that the kit keeps from synthesis and repair
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Corners: Liberty name endings of the cells and of the SRAMs
set corner_views(slow) {slow_1p08V_125C slow_1p08V_125C}
set corner_views(fast) {fast_1p32V_m40C fast_1p32V_m55C}
set corner_views(typ) {typ_1p20V_25C typ_1p20V_25C}

# The top's SRAM inputs came out of sign-off at up to 0.71 ns of slew against the macros'
# 0.595 ns (r11), so the top's flow reads a copy of each SRAM view whose pin limits are a
# quarter tighter. Sign-off reads the kit's own views.
proc tight_sram_view {path} {
  global build
  file mkdir $build/views
  set file [open $path]
  set text [read $file]
  close $file
  set tight ""
  set start 0
  set count 0
  while {[regexp -start $start -indices {(\n\s*)max_transition\s*:\s*"([0-9.]+)"} $text whole lead value]} {
    set limit [string range $text {*}$value]
    append tight [string range $text $start [expr {[lindex $whole 0] - 1}]]
    append tight [string range $text {*}$lead] [format {max_transition : "%.4f"} [expr {0.75 * $limit}]]
    set start [expr {[lindex $whole 1] + 1}]
    incr count
  }
  append tight [string range $text $start end]
  if {$count == 0} {
    error "no pin max_transition in $path"
  }
  set copy $build/views/[file tail $path]
  set file [open $copy w]
  puts -nonewline $file $tight
  close $file
  return $copy
}

proc read_views {{corners {slow fast}}} {
  global kit level sram_masters corner_views cell_views
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach master $sram_masters($level) {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
  if {$level eq "demod"} {
    read_lef build/fiber/fiber.lef
  }

  define_corners {*}$corners
  foreach corner $corners {
    lassign $corner_views($corner) cells srams
    read_liberty -corner $corner $cell_views/sg13g2_stdcell_$cells.lib
    foreach master $sram_masters($level) {
      set view $kit/sg13g2_sram/lib/${master}_$srams.lib
      if {$level eq "demod"} {
        set view [tight_sram_view $view]
      }
      read_liberty -corner $corner $view
    }
    if {$level eq "demod"} {
      read_liberty -corner $corner build/fiber/fiber_$corner.lib
    }
  }
}

# Wire parasitics for estimates, once a design is linked
# The platform estimates clock wires at 2.5 ohm/um. The top's long clock runs came out of
# extraction at about a quarter of that (r08), close to Metal4's own values.
proc set_wire_model {} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  set_wire_rc -clock -layer Metal4
}

proc load_stage {name {corners {slow fast}}} {
  global build
  read_views $corners
  read_db $build/$name.odb
  set_wire_model
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
  puts "saved $build/$name.odb"
}

# Constraints of one mode; a warning while reading them (a name that matches nothing, for
# example) stops the stage.
proc read_constraints {mode} {
  global level
  tee -quiet -variable messages [list read_sdc constraints/${level}_$mode.sdc]
  puts $messages
  set warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $messages]
  if {[llength $warnings]} {
    error "constraints/${level}_$mode.sdc: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

# Every endpoint must be constrained
proc check_constraints {} {
  tee -quiet -variable messages {check_setup -verbose -unconstrained_endpoints}
  puts $messages
  set found [regexp -all -inline -line {^Warning: .*$} $messages]
  if {[llength $found]} {
    error "check_setup: [join $found {; }]"
  }
}

# Macros by master name and instance-name pattern
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Worst slack and total negative slack, setup and hold, at each loaded corner
proc report_stage_slack {} {
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    puts [format "flow: %-4s setup WNS %7.3f ns TNS %9.2f ns, hold WNS %7.3f ns TNS %9.2f ns" $name \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Every macro fixed, on the manufacturing grid, inside the core and clear of the others
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set errors {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend errors "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend errors "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend errors "$name lies outside the core"
    }
    foreach other $macros {
      if {$other eq $inst} break
      set next [$other getBBox]
      if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
          && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
        lappend errors "$name overlaps [$other getName]"
      }
    }
    puts [format "flow: macro %s %s at (%.2f, %.2f) %s" [[$inst getMaster] getName] $name \
      [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
  }
  if {[llength $errors]} {
    error "illegal macro placement: [join $errors {; }]"
  }
}

# Supplies: every supply pin on its net, and each net's grid connected throughout. Before
# the cells are legal on the rows only the grid and the macros are judged.
proc check_grid {{placed 1} {nets {VDD VSS}}} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend loose [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] supply pins on no net: [lrange $loose 0 9]"
  }
  foreach net $nets {
    set command [list check_power_grid -net $net]
    if {!$placed} {
      lappend command -floorplanning
    }
    if {[catch {tee -quiet -variable messages $command} failure]} {
      error "check_power_grid $net: $failure"
    }
    puts $messages
    set found [regexp -all -inline -line {^\[(WARNING|ERROR) PSM-[0-9]+\].*$} $messages]
    if {[llength $found]} {
      error "check_power_grid $net: [lindex $found 0]"
    }
  }
}
