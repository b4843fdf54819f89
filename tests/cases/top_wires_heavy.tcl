# Every wire of the top level gets three times its extracted capacitance, so
# the long paths across the strip miss setup at the slow corner.
lassign $argv source target
set input [open $source r]
set text [read $input]
close $input
if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT 3 PF\n" text]} {
  error "$source gives no capacitance unit of 1 PF"
}
set output [open $target w]
puts -nonewline $output $text
close $output
