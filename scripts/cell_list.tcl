# instance and master of every standard cell of one database, fill,
# decap, antenna cells and macros aside
read_db $::env(DATABASE)
set out [open $::env(CELL_LIST) w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[regexp {^(sg13g2_fill|sg13g2_decap|sg13g2_antennanp|FILLER)} $master]} {
    continue
  }
  puts $out "[$inst getName] $master"
}
close $out
