source [file join [file dirname [info script]] common.tcl]

# Detailed routing of the patch's nets on the routed partition. Antenna
# repair adds diodes only on the nets that break the rule, and each round
# routes again.
load_stage 13_eco_patch
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layer_limits
set report_dir $result_dir/reports
file mkdir $report_dir

set_thread_count $route_threads
detailed_route -output_drc $report_dir/eco_route_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1

for {set round 1} {$round <= 3} {incr round} {
  set antennas [check_antennas -report_file $report_dir/eco_antenna_$round.rpt]
  puts "eco route: round $round, $antennas antenna violations"
  if {$antennas == 0} {
    break
  }
  repair_antennas $diode_master -ratio_margin $antenna_ratio_margin
  detailed_route -output_drc $report_dir/eco_route_drc.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
}
set_thread_count 4
save_stage 14_eco_route
