source [file join [file dirname [info script]] flat_design.tcl]

# slack of every check, late and early
set row [format "%-6s %-6s" $mode $corner]
set missed {}
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e-3} {
    fail "times no $check check"
  }
  set total [sta::total_negative_slack_cmd $side]
  set failing 0
  foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$end slack] < 0} {
      incr failing
    }
  }
  append row [format " %9s %9s %7d" [ns $worst] [ns $total] $failing]
  if {$worst < 0} {
    lappend missed "$check WNS [ns $worst] ns, TNS [ns $total] ns, $failing endpoints"
  }
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $out_dir/$check-$session.rpt
}

set output [open $out_dir/$session.row w]
puts $output $row
close $output

if {[llength $missed] > 0} {
  fail [join $missed { and }]
}
puts "PASS: $mode $corner setup WNS [ns [sta::worst_slack_cmd max]] ns, hold WNS [ns [sta::worst_slack_cmd min]] ns"
