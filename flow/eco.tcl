source [file join [file dirname [info script]] common.tcl]

# Hold repair on the routed layout, from its own extraction. Repairs on the
# global routes leave some input registers under the margin once the wires
# are drawn, and sign-off reads them tighter still.
load_stage 11_detail_route $repair_corners
set ::clock_tree_built 1
read_constraints
add_port_hold_margin
set_propagated_clock [all_clocks]
add_test_modes
set_layer_limits
set report_dir $result_dir/reports
file mkdir $report_dir

# parasitics of the drawn wires
extract_routed $result_dir/11_eco_routed.spef
report_worst_slack -min -digits 3

# cells before the repair, with their places
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

global_route -start_incremental
if {$eco_setup_margin > 0} {
  repair_setup $eco_setup_margin
}
repair_hold $eco_hold_margin
if {$eco_slew_margin > 0} {
  repair_drv -max_wire_length $max_wire_length -slew_margin $eco_slew_margin
} else {
  repair_drv -max_wire_length $max_wire_length
}
detailed_placement

# Nets of new or moved cells lose their wires and are routed again.
set rerouted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $rerouted wires removed"
global_route -end_incremental

set_thread_count $route_threads
detailed_route -output_drc $report_dir/eco_route_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
set_thread_count 4

check_antennas -report_file $report_dir/antenna_eco.rpt
save_stage 11_eco
