# The virus run's samples keep their first value, so the run turns quiet and
# its power must fall below the sustained workload's.
lassign $argv source target
set input [open $source r]
set output [open $target w]
set held {}
set written {}
while {[gets $input line] >= 0} {
  if {[regexp {^\$var \S+ \d+ (\S+) adc_(rx|ref)_data } $line -> code]} {
    lappend held $code
  } elseif {[regexp {^b[01xz]+ (\S+)$} $line -> code] && $code in $held} {
    if {$code in $written} {
      continue
    }
    lappend written $code
  }
  puts $output $line
}
close $input
close $output
if {[llength $held] != 2} {
  error "found [llength $held] sample ports in $source"
}
