# Top demod ECO, first round: each clock buffer that stands far from the sinks it drives moves
# to their middle
#
# The tree builder places a leaf buffer by its sink cluster, but the top's placement then
# pulled some clusters away: the time_tag registers of the decimator's result lines stand
# about 300 um north of their line gate, and the buf_16 leaves that clock them stayed beside
# the gate. Such a leaf drives 300 to 400 um of routed wire into its six or seven registers,
# and on r40's layout three of them gave 164 to 190 ps of clock slew at the typical corner
# (13 pins over the 150 ps limit), while a leaf beside its registers gives under 50 ps. A
# buffer moved to its sinks drives a short net, and the long wire moves to its input, where it
# loads one pin of the stronger buffer or gate above it.
#
# Every buffer whose output is a clock net with register, SRAM or clock gate clock pins on it
# moves when the middle of its loads (those pins and any buffers beside them) lies more than
# clock_move_distance from its output pin.
# On r40 the nets with 150 to 300 um between leaf and sink middle gave 28 to 90 ps, and the
# three failing ones stood 310 to 350 um away, so moves start at half the nearest failing
# distance. A moved buffer joins the cells that the ECO legalises (row_cut_cells), so both of
# its nets are routed again; the second round reads their extracted wires, and its balance
# and leaf trim (flow/demod/clock_balance.tcl, flow/demod/leaf_skew.tcl) level the arrivals
# that the moves change. This runs after the first round's balance, so that the balance reads
# the routed wires of every leaf.
set clock_move_distance 150.0

set block [ord::get_db_block]
set leaf_moves 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sg13g2_buf_} [$master getName]]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL"} continue
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set sum_x 0
  set sum_y 0
  set loads 0
  set sinks 0
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst} continue
    if {[regexp {^(sg13g2_s?df|sg13g2_slgcp|RM_IHPSG13_)} [[$load getMaster] getName]]} {
      incr sinks
    }
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    incr loads
  }
  if {$sinks == 0} continue
  set middle_x [expr {$sum_x / $loads}]
  set middle_y [expr {$sum_y / $loads}]
  lassign [$output getAvgXY] found out_x out_y
  set distance [um [expr {abs($middle_x - $out_x) + abs($middle_y - $out_y)}]]
  if {$distance <= $clock_move_distance} continue
  $inst setLocation [expr {$middle_x - [$master getWidth] / 2}] \
    [expr {$middle_y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  dict set row_cut_cells [$inst getName] 1
  puts [format "flow: %s (%s) moves %.0f um to the middle of its %d loads, %d of them sinks, on %s" \
    [$inst getName] [$master getName] $distance $loads $sinks [$net getName]]
  incr leaf_moves
}
puts "flow: $leaf_moves clock buffers moved to their sinks"
