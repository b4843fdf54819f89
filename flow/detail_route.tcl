source [file join [file dirname [info script]] common.tcl]

load_stage 10_global_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layer_limits
set report_dir $result_dir/reports
file mkdir $report_dir

# The router's result depends on its thread count, which is held fixed.
set_thread_count $route_threads
detailed_route -output_drc $report_dir/route_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
set_thread_count 4

check_antennas -report_file $report_dir/antenna_detail_route.rpt
save_stage 11_detail_route
