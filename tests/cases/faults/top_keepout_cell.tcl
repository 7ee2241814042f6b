# deliberate test bug: overwrites CI's placed top with one cell moved into the keep-out; the floorplan check must fail
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set top build/ci_top/build
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach size {256x16 256x48 256x32} {
  read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}
read_lef $top/fiber/fiber.lef
read_db $top/demod/5_global_place.odb

set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setLocation [expr {[$die xMax] - 20000}] [expr {[$die yMax] - 20000}]
    puts "moved [$inst getName] into the keep-out"
    break
  }
}
write_db $top/demod/5_global_place.odb
