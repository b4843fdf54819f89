source [file join [file dirname [info script]] common.tcl]

load_stage 3_pins
suppress_message ODB 0

set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  fail "port $scan_enable_port has no net"
}

# twin with the same name and nets, scan data left for the stitch
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set twin [scan_twin $master]
  set name [$inst getName]
  if {$twin eq "" || [matches_any $name $scan_exclude]} {
    incr kept
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename ${name}__plain
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm $scan_enable_pin] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

puts "scan swap: $swapped flops swapped, $kept sequential cells kept"
if {$swapped == 0} {
  fail "no flop was swapped"
}

save_stage 4_scan_swap
