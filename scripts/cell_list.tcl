# Every standard cell, antenna diode and macro of one database with the net
# on each signal pin, and every port with its net. A pin is written PIN<NET
# when the net flows in and PIN>NET when the pin drives it.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set out [open $::env(CELL_LIST) w]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[regexp {^(sg13g2_fill|sg13g2_decap|FILLER)} $master_name]} {
    continue
  }
  set kind cell
  if {[$master isBlock]} {
    set kind block
  } elseif {[string match sg13g2_antennanp* $master_name]} {
    set kind diode
  }
  set fields [list $kind [$inst getName] $master_name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set arrow <
    if {[$iterm getIoType] eq "OUTPUT"} {
      set arrow >
    }
    lappend fields [[$iterm getMTerm] getName]$arrow[$net getName]
  }
  puts $out [join $fields " "]
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  puts $out "port [$bterm getName] [$bterm getIoType] [$net getName]"
}
close $out
