# Cells of the release database and their masters, for eco/cones.py
read_db $::env(ECO_DB)
set out [open $::env(ECO_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $out "[string map {"\\" ""} [$inst getName]] [[$inst getMaster] getName]"
}
close $out
