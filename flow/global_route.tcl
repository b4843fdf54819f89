source [file join [file dirname [info script]] common.tcl]

load_stage 9_cts $repair_corners
set ::clock_tree_built 1
read_constraints
add_port_hold_margin
set_propagated_clock [all_clocks]
add_test_modes
set_layer_limits
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set report_dir $result_dir/reports
file mkdir $report_dir

# Partition abstracts carry no antenna areas, so a net across a partition's
# edge can break the rule in the GDS while the router's check passes. A diode
# goes beside every partition input and every gate that a partition drives.
if {[info exists partition_master]} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster $diode_master]
  set diodes 0
  proc add_diode {net iterm} {
    set name antenna_[incr ::diodes]
    set inst [odb::dbInst_create $::block $::diode $name]
    [$inst findITerm A] connect $net
    set box [$iterm getBBox]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setPlacementStatus PLACED
  }
  foreach partition [instances_of $partition_master] {
    foreach iterm [$partition getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      # a tie cell's output guards the gates of its net
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match $tie_cell_pattern [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      if {[$iterm isInputSignal]} {
        add_diode $net $iterm
        continue
      }
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
          add_diode $net $sink
        }
      }
    }
  }
  puts "antenna diodes at the partitions: $diodes"
  global_connect
  detailed_placement
  check_placement -verbose
}

# route
utl::teeFileBegin $report_dir/global_route.rpt
global_route -verbose
utl::teeFileEnd
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# repair on the routes
global_route -start_incremental
repair_drv -max_wire_length $max_wire_length
buffer_static_nets
repair_setup $setup_margin
repair_hold $hold_margin
share_ties
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# antennas
repair_antennas $diode_master -ratio_margin $antenna_ratio_margin
check_antennas -report_file $report_dir/antenna_global_route.rpt
check_placement -verbose

report_clock_skew
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
save_stage 10_global_route
