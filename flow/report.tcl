source [file join [file dirname [info script]] common.tcl]

load_stage 8_detail_place
read_constraints
set_layer_limits
set report_dir $result_dir/reports
file mkdir $report_dir

# placed timing, slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
check_setup -verbose > $report_dir/check_setup.rpt
utl::teeStringBegin
report_worst_slack -max -digits 3
report_tns -digits 3
set slack_text [utl::teeStringEnd]
regexp -line {^worst slack.*?(-?[0-9.]+)$} $slack_text -> wns
regexp -line {^tns.*?(-?[0-9.]+)$} $slack_text -> tns

# cells
set block [ord::get_db_block]
set cells 0
set flops 0
set scan_flops 0
set buffers 0
set macro_keepout 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set width [um [expr {[$box dx] + ($halo eq "NULL" ? 0 : [$halo xMin] + [$halo xMax])}]]
    set height [um [expr {[$box dy] + ($halo eq "NULL" ? 0 : [$halo yMin] + [$halo yMax])}]]
    set macro_keepout [expr {$macro_keepout + $width * $height}]
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  incr cells
  if {[$master isSequential]} {
    incr flops
  }
  if {[$master findMTerm $scan_data_pin] ne "NULL"} {
    incr scan_flops
  }
  if {[string match sg13g2_buf_* [$master getName]]} {
    incr buffers
  }
}
set cell_area [standard_cell_area]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set die [$block getDieArea]
set utilization [expr {$cell_area / ($core_area - $macro_keepout)}]

# congestion
utl::teeFileBegin $report_dir/congestion.rpt
global_route -allow_congestion -verbose
utl::teeFileEnd

set summary [open $report_dir/summary.txt w]
puts $summary [format "die_um %.2f x %.2f" [um [$die dx]] [um [$die dy]]]
puts $summary [format "core_um %.2f x %.2f" [um [$core dx]] [um [$core dy]]]
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "macro_keepout_um2 %.0f" $macro_keepout]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * $utilization}]]
puts $summary "cells $cells"
puts $summary "flops $flops"
puts $summary "scan_flops $scan_flops"
puts $summary "buffers $buffers"
puts $summary "setup_wns_ns $wns"
puts $summary "setup_tns_ns $tns"
close $summary
puts [read [open $report_dir/summary.txt]]
