source [file join [file dirname [info script]] .. flow common.tcl]

set ir_dir $::env(IR_DIR)
set activity_dir $::env(IR_ACTIVITY_DIR)
file mkdir $ir_dir

# routed layout at the typical corner
load_stage $::env(STAGE) typ
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $result_dir/$::env(STAGE).spef

# virus powers of the flat run
set virus [dict create]
set input [open $activity_dir/power.tsv r]
gets $input
while {[gets $input line] >= 0} {
  set fields [split $line \t]
  dict set virus [lindex $fields 0] [lrange $fields 1 end]
}
close $input

# cell kinds
proc cell_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[regexp {^sg13g2_(s?df|dll|dlh|sdl|slgcp|lgcp)} $name]} {
    return [expr {[string match *gcp* $name] ? "clock_gate" : "register"}]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return clock_buffer
    }
  }
  return logic
}

# cells of the level, partitions left out
set partition_names {}
if {[info exists partition_master]} {
  set partition_names [lmap inst [instances_of $partition_master] {$inst getName}]
}
set cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$name in $partition_names || [[$inst getMaster] isFiller]} {
    continue
  }
  set cell [sta::find_instance $name]
  if {$cell eq "NULL" || $cell eq ""} {
    continue
  }
  lappend cells [list $name [cell_kind $inst] $cell]
}

# one column of powers for each activity
# The top's cells take the top's SAIF; the partition's take each copy's own
# SAIF in turn. Every SAIF holds every pin of the level, so a later read
# leaves nothing of an earlier one.
if {$level eq "calcorr"} {
  set runs [list top $activity_dir/calcorr.saif.gz]
} else {
  set runs {}
  foreach copy [lsort [lsearch -all -inline [dict keys $virus] u_rxquad*]] {
    lappend runs $copy $activity_dir/rxquad_$copy.saif.gz
  }
  if {[llength $runs] == 0} {
    fail "$activity_dir/power.tsv gives no partition copy"
  }
}
set columns {}
set powers [dict create]
foreach {run saif} $runs {
  if {![dict exists $virus $run]} {
    fail "$activity_dir/power.tsv gives no $run power"
  }
  read_saif -scope $level $saif
  set missing 0
  set sum 0.0
  foreach entry $cells {
    lassign $entry name kind cell
    set watts [lindex [sta::instance_power $cell [sta::cmd_corner]] 3]
    dict lappend powers $name $watts
    set sum [expr {$sum + $watts}]
    foreach pin [get_pins -of_objects $cell] {
      if {[lindex [get_property $pin activity] 2] ni {saif clock}} {
        incr missing
      }
    }
  }
  if {$missing > 0} {
    fail "$missing pins of $level take no activity from $saif"
  }

  # The flat run's figure is the window's energy over its length. The timer
  # shares a cell's internal power among its inputs in proportion to their
  # activity, which is not linear in the window's average, so the cells draw
  # up to 2% more here.
  set expected [lindex [dict get $virus $run] end]
  if {abs($sum / $expected - 1.0) > 0.03} {
    fail [format "the cells of %s draw %.3f mW on %s, against %.3f mW in the flat run" \
      $run [expr {$sum * 1e3}] $saif [expr {$expected * 1e3}]]
  }
  lappend columns $run
  puts [format "%s: %.3f mW on the activity read, %.3f mW in the flat run" $run [expr {$sum * 1e3}] [expr {$expected * 1e3}]]
}

# power table
set output [open $ir_dir/${level}_power.tsv w]
puts $output "name\tkind\t[join $columns \t]"
foreach entry $cells {
  lassign $entry name kind
  puts $output "$name\t$kind\t[join [lmap watts [dict get $powers $name] {format %.6e $watts}] \t]"
}
close $output

puts "PASS: $level powers of [llength $cells] cells for [join $columns {, }]"
