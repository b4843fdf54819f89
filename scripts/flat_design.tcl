set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set session $mode-$corner
file mkdir $out_dir

proc fail {message} {
  puts "FAIL: $::mode $::corner $message"
  exit 1
}

foreach input {TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF} {
  if {![file readable $::env($input)]} {
    fail "cannot read $::env($input)"
  }
}

# libraries
# The SRAM's fast view is characterized at -55 C, the cells' at -40 C. The kit
# has no SRAM view at -40 C, so hold into the macros is timed a little
# optimistically at the fast corner.
set cell_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set libraries [dict create \
  slow [list $cell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib $sram_lib_dir/${sram_master}_slow_1p08V_125C.lib] \
  fast [list $cell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_lib_dir/${sram_master}_fast_1p32V_m55C.lib] \
  typ [list $cell_lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib $sram_lib_dir/${sram_master}_typ_1p20V_25C.lib]]
if {![dict exists $libraries $corner]} {
  fail "is no corner of this check"
}
foreach library [dict get $libraries $corner] {
  read_liberty $library
}

# netlists
set partitions {u_rxquad0 u_rxquad1 u_rxquad2 u_rxquad3}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design calcorr
foreach partition $partitions {
  set cells [llength [get_cells -quiet $partition/*]]
  if {$cells < 1000} {
    fail "$partition holds $cells cells, so its netlist is not linked in"
  }
}

# parasitics
# The extraction is nominal. Like sign-off on this kit, the slow corner takes
# 12% more wire capacitance (max RC) and the fast corner 12% less (min RC),
# written into the unit line of a copy of each file.
set capacitance_scale [dict get {slow 1.12 fast 0.88 typ 1} $corner]
set spef_dir $out_dir/parasitics-$session
file mkdir $spef_dir

proc scaled_spef {source target scale} {
  set input [open $source r]
  set text [read $input]
  close $input
  if {![regexp -indices {\n\*C_UNIT ([0-9.eE+-]+) PF\n} $text line unit]} {
    fail "$source gives no capacitance unit in PF"
  }
  set scaled [expr {[string range $text {*}$unit] * $scale}]
  set text [string replace $text {*}$line "\n*C_UNIT $scaled PF\n"]
  set output [open $target w]
  puts -nonewline $output $text
  close $output
}

set top_spef $spef_dir/calcorr.spef
set partition_spef $spef_dir/rxquad.spef
scaled_spef $::env(TOP_SPEF) $top_spef $capacitance_scale
scaled_spef $::env(PARTITION_SPEF) $partition_spef $capacitance_scale

proc read_parasitics {} {
  read_spef $::top_spef
  foreach partition $::partitions {
    read_spef -path $partition $::partition_spef
  }
}
read_parasitics

# Only a driver whose net has loads counts: the SRAMs' unused B_DOUT pins and
# buffers left without loads by repair have no parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend unannotated $name
  }
}
if {![regexp {Found (\d+) unannotated} $annotation]} {
  fail "cannot read the parasitic annotation report"
}
if {[llength $unannotated] > 0} {
  fail "[llength $unannotated] loaded nets have no parasitics, first [lindex $unannotated 0], so the netlists and parasitics differ"
}

# constraints
# The tree is built, so the SDC measures port budgets from the mean clock
# arrival. Its loads are only timed right once the parasitics are read again.
# a grade other than the 135 MHz one reads the constraints named after it
set grade_suffix [expr {[info exists ::env(GRADE)] && $::env(GRADE) ne "" ? "_$::env(GRADE)" : ""}]
set sdc_files [list func constraints/calcorr$grade_suffix.sdc shift constraints/calcorr${grade_suffix}_shift.sdc \
  bist constraints/calcorr${grade_suffix}_bist.sdc]
if {![dict exists $sdc_files $mode]} {
  fail "is no mode of this check"
}
set ::clock_tree_built 1
sta::redirect_string_begin
set sdc_failed [catch {read_sdc [dict get $sdc_files $mode]} sdc_error]
set sdc_messages [sta::redirect_string_end]
if {$sdc_failed} {
  fail "cannot read the constraints: $sdc_error"
}
set unmatched [regexp -all -line {^.*(not found|matches nothing|no objects).*$} $sdc_messages]
if {$unmatched > 0} {
  puts $sdc_messages
  fail "$unmatched constraints match nothing in the flat netlist"
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_parasitics
file delete -force $spef_dir

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}
