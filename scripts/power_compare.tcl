source [file join [file dirname [info script]] flat_design.tcl]
source $::env(POWER_ACTIVITY_HOOK)

set scope $::env(POWER_SCOPE)
set tests {virus workload}

# window
# Power is compared over the second Walsh cycle of each run, the first one that
# runs with the run's own configuration while the readout of the one before
# streams. Energy is additive, so the window's power comes from playing the
# dump up to the window's start and up to its end.
proc rising_edges {dump signal} {
  set input [open $dump r]
  set code ""
  set edges {}
  set time 0
  while {[gets $input line] >= 0} {
    if {$code eq "" && [regexp "^\\\$var \\S+ 1 (\\S+) $signal \\\$end" $line -> found]} {
      set code $found
    } elseif {[string index $line 0] eq "#"} {
      set time [string range $line 1 end]
    } elseif {$code ne "" && $line eq "1$code"} {
      lappend edges $time
    }
  }
  close $input
  if {$code eq ""} {
    fail "$dump holds no $signal"
  }
  return $edges
}

proc dump_until {dump limit target} {
  set input [open $dump r]
  set output [open $target w]
  while {[gets $input line] >= 0} {
    if {[string index $line 0] eq "#" && [string range $line 1 end] > $limit} {
      break
    }
    puts $output $line
  }
  close $input
  close $output
}

# A port dump counts time in its own unit, which is given in its heading.
proc dump_unit {dump} {
  set input [open $dump r]
  set heading [read $input 4096]
  close $input
  if {![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $heading -> count unit]} {
    fail "$dump gives no time scale"
  }
  return [expr {$count * [dict get {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]}]
}

# power of each group
proc power_groups {} {
  sta::redirect_string_begin
  report_power -digits 6
  set text [sta::redirect_string_end]
  set groups [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line \
          -> group internal switching leakage total]} {
      dict set groups $group [list $internal $switching $leakage $total]
    }
  }
  if {![dict exists $groups Total]} {
    fail "cannot read the power report"
  }
  return $groups
}

proc unannotated_pins {} {
  sta::redirect_string_begin
  report_activity_annotation
  set text [sta::redirect_string_end]
  if {![regexp {unannotated\s+(\d+)} $text -> count]} {
    fail "cannot read the activity annotation report"
  }
  return $count
}

# activity of each run
set results [dict create]
foreach test $tests {
  set dump $::env(POWER_DUMP_DIR)/$test.vcd
  if {![file readable $dump]} {
    fail "cannot read $dump"
  }
  set unit [dump_unit $dump]
  set starts [rising_edges $dump fe_cycle_start]
  if {[llength $starts] < 3} {
    fail "$test run holds [llength $starts] Walsh cycle starts, too few for the window"
  }
  set window [lrange $starts 1 2]
  set powers {}
  foreach limit $window side {start end} {
    set part $out_dir/$test-$side.vcd
    dump_until $dump $limit $part
    activity_from_ports $part $scope
    set unannotated [unannotated_pins]
    if {$unannotated > 0} {
      fail "$test run leaves $unannotated pins without activity"
    }
    lappend powers [power_groups]
    file delete $part
  }

  # energy in the window over its length
  lassign $window from until
  set seconds [expr {($until - $from) * $unit}]
  set power [dict create]
  foreach group [dict keys [lindex $powers 1]] {
    set before [dict get [lindex $powers 0] $group]
    set after [dict get [lindex $powers 1] $group]
    set values {}
    foreach early $before late $after {
      lappend values [expr {($late * $until - $early * $from) / ($until - $from)}]
    }
    dict set power $group $values
  }
  dict set results $test [dict create power $power from [expr {$from * $unit}] seconds $seconds]
}

# report
set output [open $out_dir/$session.row w]
puts $output [format "%-9s %10s %10s %10s %10s %10s %10s" run from_us length_us internal_mW switching_mW leakage_mW total_mW]
foreach test $tests {
  set result [dict get $results $test]
  lassign [dict get $result power Total] internal switching leakage total
  puts $output [format "%-9s %10.2f %10.2f %10.3f %10.3f %10.4f %10.3f" $test \
    [expr {[dict get $result from] * 1e6}] [expr {[dict get $result seconds] * 1e6}] \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
}
puts $output ""
puts $output [format "%-9s %12s %12s" group virus_mW workload_mW]
foreach group {Sequential Combinational Clock Macro} {
  set virus [lindex [dict get $results virus power $group] 3]
  set workload [lindex [dict get $results workload power $group] 3]
  puts $output [format "%-9s %12.3f %12.3f" [string tolower $group] [expr {$virus * 1e3}] [expr {$workload * 1e3}]]
}
close $output

set virus [lindex [dict get $results virus power Total] 3]
set workload [lindex [dict get $results workload power Total] 3]
set ratio [expr {$virus / $workload}]
set line [format "virus %.3f mW, workload %.3f mW, ratio %.3f" [expr {$virus * 1e3}] [expr {$workload * 1e3}] $ratio]
if {$virus < $workload} {
  fail "$line, so the power virus is below the sustained workload"
}
puts "PASS: $mode $corner $line"
