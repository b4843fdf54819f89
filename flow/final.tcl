source [file join [file dirname [info script]] common.tcl]

load_stage 11_eco $repair_corners
set report_dir $result_dir/reports
file mkdir $report_dir

# fill, without decap cells, which break the kit's Metal1 spacing
filler_placement $fill_masters
global_connect
check_placement -verbose
check_supplies

drt::check_drc -output_file $report_dir/final_drc.rpt
set violations [regexp -all -line {^violation type} [read [open $report_dir/final_drc.rpt]]]
set antennas [check_antennas -report_file $report_dir/antenna_final.rpt]

# Extraction drops the router's patches, so the database and the DEF are
# written ahead of it.
save_stage 12_final
write_def $result_dir/12_final.def

# routed timing
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
add_test_modes
extract_routed $result_dir/12_final.spef
set timing [open $report_dir/routed_timing.txt w]
foreach scene [lmap scene [get_scenes *] {get_name $scene}] {
  foreach side {max min} {
    utl::teeStringBegin
    report_checks -path_delay $side -scenes $scene -format slack_only
    puts $timing "$scene $side: [string trim [utl::teeStringEnd]]"
  }
  report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report_dir/setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 10 -digits 3 > $report_dir/hold_$scene.rpt
}
close $timing
foreach corner $repair_corners {
  report_clock_skew -scenes $corner -digits 3 > $report_dir/clock_skew_$corner.rpt
  report_clock_latency -scenes $corner -digits 3 > $report_dir/clock_latency_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/routed_electrical.rpt

# mean register latency behind the clock port at the slow corner, to which
# the top aligns this level's clock pin
if {[info exists register_latency_clock]} {
  # counted from the pin past the port's driving cell, which the top replaces
  set loads [get_pins -of_objects [get_nets -of_objects [get_ports $register_latency_clock]] -filter "direction==input"]
  if {[llength $loads] == 0} {
    fail "$register_latency_clock drives no pin"
  }
  set port_arrival [tcl::mathfunc::max {*}[lmap load $loads {get_property $load arrival_max_rise}]]
  set mean [mean_clock_arrival $register_latency_clock slow]
  set latency [open $report_dir/register_latency.txt w]
  puts $latency [format "%s slow %.4f" $register_latency_clock [expr {$mean - $port_arrival}]]
  close $latency
}

# cells
set counts [dict create cells 0 fill 0 diodes 0 clock_cells 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master isFiller]} {
    dict incr counts fill
    continue
  }
  if {[$master getName] eq $diode_master} {
    dict incr counts diodes
    continue
  }
  dict incr counts cells
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      dict incr counts clock_cells
      break
    }
  }
}
set summary [open $report_dir/routed.txt w]
dict for {name value} $counts {
  puts $summary "$name $value"
}
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antennas"
close $summary
puts [read [open $report_dir/routed.txt]]
puts [read [open $report_dir/routed_timing.txt]]
