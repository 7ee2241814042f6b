# Top demod: power grid on TopMetal1 and TopMetal2, fed at five taps per rail
source flow/common.tcl

load_stage 3_scan

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal2 carries power only, in straps 10 um wide. Where a line wider than 5 um runs
# beside another for more than 50 um the kit wants 5 um between them (TM2.bR), so the
# straps keep 10 um apart. The lowest strap overlaps fiber 3, so that it meets the
# partition's TopMetal1 pins all along. TopMetal1 straps run north to south through the
# top's own area: narrow in the column, where the top routes signals on TopMetal1, and wide
# in the two side channels, which carry the current from the south taps up to fiber 0.
# Strap offsets count from the core's corner to the strap's centre.
set core [[ord::get_db_block] getCoreArea]
set core_x0 [um [$core xMin]]
set fiber_box [[find_macro fiber *u_fiber0] getBBox]
set west_channel [expr {[um [$fiber_box xMin]] - $core_x0}]
set east_channel [expr {[um [$fiber_box xMax]] - $core_x0}]
set channel_width 29.76
set column_x0 [expr {[um [$fiber_box xMax]] + $channel_width}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 8.0 -spacing 4.0 -pitch 40.0 -number_of_straps 1 \
  -offset [expr {$west_channel - $channel_width / 2 - 6.0}]
add_pdn_stripe -grid core -layer TopMetal1 -width 8.0 -spacing 4.0 -pitch 40.0 -number_of_straps 1 \
  -offset [expr {$east_channel + $channel_width / 2 - 6.0}]

# Over the SRAMs the column straps come at half the pitch. The rows beside an SRAM end at its
# halo, so their rails are fed from one side only, and a strap that meets them only at their
# last 0.3 um gets no vias. At 50 um the placed decimator and output buffer cells sat on such
# rail ends, 34 to 49 um from the last via, at up to 10 mV. The straps are phased on the
# decimator SRAMs' west edge, with a VSS strap 4 um short of the halo.
set decimator_x0 [um [[[find_macro RM_IHPSG13_1P_256x48_c2_bm_bist *u_dec_b*] getBBox] xMin]]
set dense_x0 [expr {$decimator_x0 - 5.0}]
set sparse_straps [expr {int(($dense_x0 - $column_x0) / 50.0)}]
set dense_straps [expr {int(([um [$core xMax]] - 23.6 - $dense_x0 - 12.5) / 25.0) + 1}]
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.0 -number_of_straps $sparse_straps \
  -offset [expr {$dense_x0 - 50.0 * $sparse_straps - $core_x0}]
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 25.0 -number_of_straps $dense_straps \
  -offset [expr {$dense_x0 - $core_x0}]

# One more pair at the core's east edge, east of the SRAMs. Without it the cells between the
# output buffer and the decimator SRAMs hung 65 um off the nearest VSS strap and made the
# top's worst drop. The pair stays off the SRAM halo, where the rows' Metal1 rails end.
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 10.3 -pitch 50.0 -number_of_straps 1 \
  -offset [expr {[um [$core xMax]] - $core_x0 - 17.5}]
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 40.0 -offset 32.22 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions: their TopMetal1 supply pins meet the TopMetal2 straps
define_pdn_grid -name partitions -macro -cells fiber -obstructions {TopMetal1}
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# Top SRAMs: Metal5 across their Metal4 supply bars, tied to TopMetal1
define_pdn_grid -name srams -macro -cells $sram_masters(demod) -halo {1 1 1 1}
add_pdn_stripe -grid srams -layer Metal5 -width 2.0 -pitch 8.0 -offset 2.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen

# Supply taps
# Five taps a rail on TopMetal2, where the chip's ring feeds the block: two on the west
# edge, on the ends of straps, and three on the south edge, on stubs down from each net's
# lowest strap. The stub of the upper net cuts the lower net's strap, with 5 um to spare;
# the pieces stay joined through fiber 3's TopMetal1 pins.
# Each tap pin is a 10 um square at the die edge. Positions come from the early IR run: the
# west taps sit high, toward fiber 0.
set south_taps {0.12 0.33 0.54}
set west_taps {0.62 0.88}
set tap_width 10.0
set tap_gap 5.0
set block [ord::get_db_block]
set top_layer [[ord::get_db_tech] findLayer TopMetal2]
set die [$block getDieArea]

proc net_straps {net layer} {
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getDX] > [$box getDY]} {
        lappend straps $box
      }
    }
  }
  return [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $straps]
}

proc add_tap {net layer x0 y0 x1 y1} {
  set bterm [[ord::get_db_block] findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  $bpin setPlacementStatus FIRM
}

set nets [list [$block findNet VDD] [$block findNet VSS]]
foreach net $nets {
  set straps($net) [net_straps $net $top_layer]
}
set lower [lindex $nets 0]
set upper [lindex $nets 1]
if {[[lindex $straps($lower) 0] yMin] > [[lindex $straps($upper) 0] yMin]} {
  lassign [list $upper $lower] lower upper
}

foreach fraction $west_taps {
  set target [expr {$fraction * [um [$die dy]]}]
  foreach net $nets {
    set best ""
    foreach strap $straps($net) {
      set distance [expr {abs([um [$strap yMin]] + $tap_width / 2 - $target)}]
      if {$best eq "" || $distance < $nearest} {
        set best $strap
        set nearest $distance
      }
    }
    add_tap $net $top_layer 0 [um [$best yMin]] $tap_width [um [$best yMax]]
    puts [format "flow: tap %s west at y %.2f" [$net getName] [expr {[um [$best yMin]] + $tap_width / 2}]]
  }
}

set low_strap [lindex $straps($lower) 0]
set up_strap [lindex $straps($upper) 0]
foreach fraction $south_taps {
  set x [expr {round($fraction * [um [$die dx]])}]
  add_tap $lower $top_layer $x 0 [expr {$x + $tap_width}] $tap_width
  odb::dbSBox_create [lindex [$lower getSWires] 0] $top_layer [dbu $x] 0 \
    [dbu [expr {$x + $tap_width}]] [$low_strap yMin] STRIPE

  # The upper net's stub passes through a gap in the lower net's strap
  set up_x [expr {$x + 3 * $tap_width}]
  set gap_x0 [dbu [expr {$up_x - $tap_gap}]]
  set gap_x1 [dbu [expr {$up_x + $tap_width + $tap_gap}]]
  set swire [$low_strap getSWire]
  set cut $low_strap
  set cut_y0 [$cut yMin]
  set cut_y1 [$cut yMax]
  odb::dbSBox_create $swire $top_layer [$cut xMin] [$cut yMin] $gap_x0 [$cut yMax] STRIPE
  set low_strap [odb::dbSBox_create $swire $top_layer $gap_x1 [$cut yMin] [$cut xMax] [$cut yMax] STRIPE]
  odb::dbSBox_destroy $cut

  # Vias from the strap down to fiber 3's pins would stay in the gap, under the other net's stub
  set removed 0
  foreach lower_swire [$lower getSWires] {
    foreach via_box [$lower_swire getWires] {
      if {[$via_box isVia] && [$via_box xMax] > $gap_x0 && [$via_box xMin] < $gap_x1
          && [$via_box yMax] > $cut_y0 && [$via_box yMin] < $cut_y1} {
        odb::dbSBox_destroy $via_box
        incr removed
      }
    }
  }
  add_tap $upper $top_layer $up_x 0 [expr {$up_x + $tap_width}] $tap_width
  odb::dbSBox_create [lindex [$upper getSWires] 0] $top_layer [dbu $up_x] 0 \
    [dbu [expr {$up_x + $tap_width}]] [$up_strap yMin] STRIPE
  puts [format "flow: taps %s and %s south at x %.2f and %.2f, %d vias left the gap" \
    [$lower getName] [$upper getName] \
    [expr {$x + $tap_width / 2}] [expr {$up_x + $tap_width / 2}] $removed]
}
check_grid 0
save_stage 4_grid
