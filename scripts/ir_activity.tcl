source [file join [file dirname [info script]] flat_design.tcl]
source $::env(POWER_ACTIVITY_HOOK)

set dump $::env(IR_DUMP)
set scope $::env(POWER_SCOPE)
set partitions {u_rxquad0 u_rxquad1 u_rxquad2 u_rxquad3}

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

proc dump_unit {dump} {
  set input [open $dump r]
  set heading [read $input 4096]
  close $input
  if {![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $heading -> count unit]} {
    fail "$dump gives no time scale"
  }
  return [expr {$count * [dict get {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]}]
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

# leaf cells by level
set top_cells {}
set partition_cells [dict create]
foreach cell [get_cells *] {
  if {![get_property $cell is_hierarchical]} {
    lappend top_cells $cell
  }
}
foreach partition $partitions {
  dict set partition_cells $partition [get_cells $partition/*]
}

# per-pin activity and per-cell power up to a time in the dump
proc played_state {part} {
  activity_from_ports $part $::scope
  set unannotated [unannotated_pins]
  if {$unannotated > 0} {
    fail "the virus run leaves $unannotated pins without activity"
  }
  set pins [dict create]
  set powers [dict create]
  foreach cell [concat $::top_cells {*}[dict values $::partition_cells]] {
    dict set powers $cell [lindex [sta::instance_power $cell [sta::cmd_corner]] 3]
    foreach pin [get_pins -of_objects $cell] {
      lassign [get_property $pin activity] density duty origin
      if {$origin eq "unknown"} {
        fail "[get_full_name $pin] has no activity after the play"
      }
      dict set pins $pin [list $density $duty]
    }
  }
  return [list $pins $powers]
}

# window
# The second Walsh cycle is the first with the run's own configuration while
# the readout of the one before streams, as in the power check. Activity is
# additive over time, so the window's activity comes from playing the dump up
# to its start and up to its end.
set unit [dump_unit $dump]
set starts [rising_edges $dump fe_cycle_start]
if {[llength $starts] < 3} {
  fail "the virus run holds [llength $starts] Walsh cycle starts, too few for the window"
}
lassign [lrange $starts 1 2] from until
set seconds [expr {($until - $from) * $unit}]

set part $out_dir/virus-part.vcd
dump_until $dump $from $part
lassign [played_state $part] pins_start powers_start
dump_until $dump $until $part
lassign [played_state $part] pins_end powers_end
file delete $part

proc window_value {early late} {
  return [expr {($late * $::until - $early * $::from) / double($::until - $::from)}]
}

# power of each level over the window
set level_power [dict create]
proc add_power {level cells} {
  set sum 0.0
  foreach cell $cells {
    set sum [expr {$sum + [window_value [dict get $::powers_start $cell] [dict get $::powers_end $cell]]}]
  }
  dict set ::level_power $level $sum
}
add_power top $top_cells
foreach partition $partitions {
  add_power $partition [dict get $partition_cells $partition]
}

set busiest [lindex $partitions 0]
foreach partition $partitions {
  if {[dict get $level_power $partition] > [dict get $level_power $busiest]} {
    set busiest $partition
  }
}

# SAIF
# Each leaf cell is a scope whose nets are its pins, which is how the readers
# annotate a flat netlist. Only brackets and the divider are escaped, because
# OpenSTA matches the other characters of an escaped netlist name as they
# stand.
proc saif_name {name} {
  regsub -all {\\} $name {} name
  regsub -all {[][/]} $name {\\&} name
  return $name
}

proc write_saif {file design cells prefix} {
  set output [open $file w]
  zlib push gzip $output
  puts $output "(SAIFILE"
  puts $output "(SAIFVERSION \"2.0\")"
  puts $output "(DIRECTION \"backward\")"
  puts $output "(DESIGN \"$design\")"
  puts $output "(PROGRAM_NAME \"scripts/ir_activity.tcl\")"
  puts $output "(DIVIDER / )"
  puts $output "(TIMESCALE 1 ps)"
  set duration [expr {round($::seconds * 1e12)}]
  puts $output "(DURATION $duration)"
  puts $output "(INSTANCE $design"
  set kept 0
  foreach cell $cells {
    set name [get_full_name $cell]
    set name [string range $name [string length $prefix] end]
    puts $output "  (INSTANCE [saif_name $name]"
    puts $output "    (NET"
    foreach pin [get_pins -of_objects $cell] {
      lassign [dict get $::pins_start $pin] density_start duty_start
      lassign [dict get $::pins_end $pin] density_end duty_end
      set density [expr {max(0.0, [window_value $density_start $density_end])}]
      set duty [expr {min(1.0, max(0.0, [window_value $duty_start $duty_end]))}]
      set high [expr {round($duty * $duration)}]
      set toggles [expr {round($density * $::seconds)}]
      puts $output "      ([saif_name [get_name $pin]] (T0 [expr {$duration - $high}]) (T1 $high) (TX 0) (TC $toggles) (IG 0))"
      incr kept
    }
    puts $output "    )"
    puts $output "  )"
  }
  puts $output ")"
  puts $output ")"
  close $output
  return $kept
}

set saif_dir $::env(IR_ACTIVITY_DIR)
file mkdir $saif_dir
set top_pins [write_saif $saif_dir/calcorr.saif.gz calcorr $top_cells ""]
set partition_pins [write_saif $saif_dir/rxquad.saif.gz rxquad [dict get $partition_cells $busiest] $busiest/]
foreach partition $partitions {
  write_saif $saif_dir/rxquad_$partition.saif.gz rxquad [dict get $partition_cells $partition] $partition/
}

# power table
set output [open $saif_dir/power.tsv w]
puts $output "level\tcells\tpower_W"
puts $output "top\t[llength $top_cells]\t[format %.6e [dict get $level_power top]]"
set total [dict get $level_power top]
foreach partition $partitions {
  puts $output "$partition\t[llength [dict get $partition_cells $partition]]\t[format %.6e [dict get $level_power $partition]]"
  set total [expr {$total + [dict get $level_power $partition]}]
}
puts $output "busiest\t$busiest\t[format %.6e [dict get $level_power $busiest]]"
puts $output "window\t[format %.3f [expr {$from * $unit * 1e6}]]\t[format %.3f [expr {$seconds * 1e6}]]"
close $output

puts [format "window %.2f us from %.2f us, %d top pins and %d pins of each partition copy written, %s the busiest" \
  [expr {$seconds * 1e6}] [expr {$from * $unit * 1e6}] $top_pins $partition_pins $busiest]
puts [format "PASS: $mode $corner virus %.3f mW, top %.3f mW, busiest copy %s %.3f mW" [expr {$total * 1e3}] \
  [expr {[dict get $level_power top] * 1e3}] $busiest [expr {[dict get $level_power $busiest] * 1e3}]]
