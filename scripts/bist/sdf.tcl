# SDF of one level at one corner, from its final database and extracted parasitics

set level $::env(BIST_LEVEL)
set corner $::env(BIST_CORNER)
set database $::env(BIST_DB)
set parasitics $::env(BIST_SPEF)
set output $::env(BIST_SDF)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Liberty of the corner
set cell_view(slow) slow_1p08V_125C
set cell_view(fast) fast_1p32V_m40C
set sram_view(slow) slow_1p08V_125C
set sram_view(fast) fast_1p32V_m55C

set masters(fiber) {RM_IHPSG13_1P_64x64_c2_bm_bist}
set masters(demod) {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist}

# Cells from the platform's Liberty (0.1.3), which the flow, the views and sign-off read; libs.ref
# holds a re-characterized 0.1.4, about 3% slower. SRAMs from the kit, as in the flow.
set cell_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_view($corner).lib
if {![file exists $cell_liberty]} {
  puts "bist: no $cell_liberty"
  exit 1
}
read_liberty $cell_liberty
foreach master $masters($level) {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_view($corner).lib
}
if {$level eq "demod"} {
  read_liberty $::env(BIST_FIBER_LIB)
}

read_db $database
read_spef $parasitics

# BIST mode, with the clock tree's own delays and slews
read_sdc constraints/${level}_bist.sdc
set_propagated_clock [all_clocks]

write_sdf -divider . -digits 4 -no_timestamp $output
puts "bist: wrote $output"
