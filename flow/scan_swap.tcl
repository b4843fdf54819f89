source [file join [file dirname [info script]] common.tcl]

load_stage 3_pins
suppress_message ODB 0

set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  fail "port $scan_enable_port has no net"
}

# Flops kept off the chains: those named in scan_exclude, the first stage of
# every synchronizer, whose output must reach only its second stage, and
# flops on the clocks in scan_exclude_clocks. Clocks are looked up before
# the first edit, which would else make the timer update for every flop.
set exclude [concat $scan_exclude $sync_first_stages]
set excluded_by_clock {}
if {[info exists scan_exclude_clocks]} {
  read_constraints
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [$inst findITerm $scan_clock_pin] eq "NULL"} {
      continue
    }
    set clocks [get_property [get_pins [$inst getName]/$scan_clock_pin] clocks]
    foreach clock $clocks {
      if {[lsearch -exact $scan_exclude_clocks [get_property $clock name]] >= 0} {
        lappend excluded_by_clock [$inst getName]
        break
      }
    }
  }
  puts "scan swap: [llength $excluded_by_clock] flops on $scan_exclude_clocks kept off the chains"
  if {[llength $excluded_by_clock] == 0} {
    fail "no flop is clocked by $scan_exclude_clocks"
  }
}
set excluded_by_clock [lsort $excluded_by_clock]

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
  if {$twin eq "" || [matches_any $name $exclude] || [lsearch -sorted -exact $excluded_by_clock $name] >= 0} {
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
