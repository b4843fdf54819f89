source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
set mode $::env(MODE)
set stage 12_final

load_stage $stage $corner
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_constraints
} else {
  read_constraints $mode constraints/${level}${grade_suffix}_$mode.sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# functional gates, without those of the clock mux
set gates {}
foreach gate [instances_of $clock_gate_master] {
  set masters [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[lsearch -exact $masters $clock_mux_master] < 0} {
    lappend gates $gate
  }
}
if {[llength $gates] == 0} {
  fail "no functional clock gate in $stage"
}

proc gated_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp $::clock_buffer_pattern [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[gated_pins [$output getNet]]
        }
      }
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK GATE GATE_N}} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# enable timing at the gates
set worst_setup ""
set worst_hold ""
foreach gate $gates {
  set pin [get_pins [$gate getName]/GATE]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {$worst_setup eq "" || $setup < [lindex $worst_setup 0]} {
    set worst_setup [list $setup $pin]
  }
  if {$worst_hold eq "" || $hold < [lindex $worst_hold 0]} {
    set worst_hold [list $hold $pin]
  }
}
puts [format "gates: %d functional" [llength $gates]]
puts [format "enable setup: %.3f ns at %s" [lindex $worst_setup 0] [get_full_name [lindex $worst_setup 1]]]
puts [format "enable hold: %.3f ns at %s" [lindex $worst_hold 0] [get_full_name [lindex $worst_hold 1]]]

# slew at the gated clock pins
set worst ""
set count 0
foreach gate $gates {
  foreach pin [gated_pins [[$gate findITerm GCLK] getNet]] {
    incr count
    set slew [get_property $pin slew_max]
    if {$worst eq "" || $slew > [lindex $worst 0]} {
      set worst [list $slew $pin]
    }
  }
}
if {$count == 0} {
  fail "no clock pin behind the functional gates"
}
puts [format "gated clock pins: %d, worst slew %.3f ns at %s" $count [lindex $worst 0] [get_full_name [lindex $worst 1]]]

if {$::env(PATHS) ne "0"} {
  report_checks -path_delay max -to [lindex $worst_setup 1] -format full_clock_expanded -digits 3
  report_checks -path_delay min -to [lindex $worst_hold 1] -format full_clock_expanded -digits 3
}
