source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
set spef_file $::env(SPEF)
read_db $result_dir/12_final.odb

extract_parasitics -ext_model_file $rc_rules
write_spef $spef_file.nominal

# The platform's rules are nominal only. As sign-off does on this kit, the
# slow corner takes 12% more wire capacitance (max RC) and the fast corner 12%
# less (min RC), written into the unit line of the file.
set capacitance_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
set input [open $spef_file.nominal r]
set output [open $spef_file w]
set scaled 0
while {[gets $input line] >= 0} {
  if {[regexp {^\*C_UNIT ([0-9.eE+-]+) PF$} $line -> unit]} {
    puts $output "*C_UNIT [expr {$unit * $capacitance_scale}] PF"
    set scaled 1
    break
  }
  puts $output $line
}
fcopy $input $output
close $input
close $output
file delete $spef_file.nominal
if {!$scaled} {
  file delete $spef_file
  fail "$spef_file gives no capacitance unit in PF"
}
