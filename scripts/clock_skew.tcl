source [file join [file dirname [info script]] flat_design.tcl]

set clock clk_sample
set limit $::env(SKEW_LIMIT)

# arrival at every clock pin
# A pin's latency is the midpoint of the early and late arrival of the rising
# source edge, as sign-off takes it, so the derates do not count as skew.
set groups [dict create]
foreach pin [all_registers -clock_pins] {
  sta::redirect_string_begin
  report_arrival -digits 4 $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
    continue
  }
  if {$rise_early ne "---"} {
    set latency [expr {($rise_early + $rise_late) / 2.0}]
  } elseif {$fall_early ne "---"} {
    set latency [expr {($fall_early + $fall_late) / 2.0}]
  } else {
    continue
  }
  set name [get_full_name $pin]
  set level calcorr
  foreach partition $partitions {
    if {[string match $partition/* $name]} {
      set level $partition
    }
  }
  set kind registers
  if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master} {
    set kind SRAMs
  }
  dict lappend groups "$kind $level" [list $latency $name]
  dict lappend groups "$kind all" [list $latency $name]
}

proc summary {entries} {
  set sorted [lsort -real -index 0 $entries]
  set sum 0.0
  foreach entry $sorted {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  set first [lindex $sorted 0]
  set last [lindex $sorted end]
  return [dict create count [llength $sorted] min [lindex $first 0] max [lindex $last 0] \
    mean [expr {$sum / [llength $sorted]}] spread [expr {[lindex $last 0] - [lindex $first 0]}] \
    earliest [lindex $first 1] latest [lindex $last 1]]
}

# table by level
set output [open $out_dir/$session.row w]
puts $output "\n$corner corner"
puts $output [format "%-10s %-10s %6s %7s %7s %7s %7s" pins level count min mean max spread]
foreach kind {registers SRAMs} {
  foreach level [concat calcorr $partitions all] {
    if {![dict exists $groups "$kind $level"]} {
      fail "no $kind of $level are clocked by $clock"
    }
    set figures [summary [dict get $groups "$kind $level"]]
    puts $output [format "%-10s %-10s %6d %7.3f %7.3f %7.3f %7.3f" $kind $level \
      {*}[lmap key {count min mean max spread} {dict get $figures $key}]]
  }
}
set registers [summary [dict get $groups "registers all"]]
set srams [summary [dict get $groups "SRAMs all"]]
puts $output "earliest register [dict get $registers earliest]"
puts $output "latest register [dict get $registers latest]"
close $output

set spread [format %.3f [dict get $registers spread]]
set mean [format %.3f [dict get $registers mean]]
set line "skew $spread ns over [dict get $registers count] register clock pins (limit $limit), mean latency $mean ns,\
  SRAM clock pins [format %.3f [dict get $srams min]] to [format %.3f [dict get $srams max]] ns"
if {$spread > $limit} {
  fail $line
}
puts "PASS: $mode $corner $line"
